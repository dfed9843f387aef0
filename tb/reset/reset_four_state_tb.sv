// Four-state reset testbench

`timescale 1ns / 1ps

module reset_four_state_tb;

  localparam real CORE_PERIOD = 12.475;
  localparam real RING_PERIOD = 50.0;
  localparam real FALL_TIME = 1.0;
  localparam real ACT_TIME = 6.0;
  localparam int CORE_MINIMUM = 8;
  localparam int RING_MINIMUM = 4;
  localparam int CYCLES_AFTER = 150;

  // Run the ring clock off the core grid, since the two clocks are asynchronous
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  initial forever #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #3.3;
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // Drive the resets at the top's pins, unknown at power-up and low from 1 ns
  // The fall must be an event, because a low start value would never trigger the synchronizers' asynchronous reset.
  logic rst_core_pin_n;
  logic rst_ring_pin_n;
  realtime core_rise = -1.0;
  realtime ring_rise = -1.0;
  string order;

  initial begin
    if (!$value$plusargs("order=%s", order)) order = "core_first";
    #(FALL_TIME);
    rst_core_pin_n = 1'b0;
    rst_ring_pin_n = 1'b0;
    if (order == "core_first") begin
      #(CORE_MINIMUM * CORE_PERIOD);
      @(posedge clk_core) #2 rst_core_pin_n = 1'b1;
      core_rise = $realtime;
      #(FALL_TIME + RING_MINIMUM * RING_PERIOD - $realtime);
      @(posedge clk_ring) #2 rst_ring_pin_n = 1'b1;
      ring_rise = $realtime;
    end else begin
      #(RING_MINIMUM * RING_PERIOD);
      @(posedge clk_ring) #2 rst_ring_pin_n = 1'b1;
      ring_rise = $realtime;
      #(CORE_MINIMUM * CORE_PERIOD);
      @(posedge clk_core) #2 rst_core_pin_n = 1'b1;
      core_rise = $realtime;
    end
    $display("order %s: rst_core_n released at %0.3f ns, rst_ring_n at %0.3f ns", order, core_rise, ring_rise);
  end

  // Number the edges: E0 and R0 are the first edges 6 ns after the falls, E1 and R1 after the rises
  int core_edge = 0;
  int ring_edge = 0;
  int e0 = -1;
  int e1 = -1;
  int r0 = -1;
  int r1 = -1;

  function automatic string edge_name(string prefix, int index, int first, int release_edge);
    if (first < 0 || index < first)
      return $sformatf("%s0-%0d", prefix, first < 0 ? 1 : first - index);
    if (release_edge >= 0 && index >= release_edge + 2)
      return $sformatf("%s3+%0d", prefix, index - release_edge - 2);
    return $sformatf("%s0+%0d", prefix, index - first);
  endfunction

  // Drive random samples from 2 ns after each core edge, and keep every other input idle
  logic [639:0] sample_data = '0;

  always @(posedge clk_core) begin
    #2;
    for (int word = 0; word < 20; word++)
      sample_data[32 * word +: 32] = $urandom;
  end

`ifdef TOP_LEVEL
  localparam int CONTROLS = 4;
  logic        tp_valid;
  logic        rd_valid;
  logic        l0_ready;
  logic        ring_busy;

  tpg_top dut (
    .clk_core    (clk_core),
    .clk_ring    (clk_ring),
    .rst_core_n  (rst_core_pin_n),
    .rst_ring_n  (rst_ring_pin_n),
    .sample_data (sample_data),
    .sample_bcr  (1'b0),
    .tp_word     (),
    .tp_valid    (tp_valid),
    .rd_data     (),
    .rd_valid    (rd_valid),
    .rd_ready    (1'b1),
    .l0_bcid     (12'd0),
    .l0_valid    (1'b0),
    .l0_ready    (l0_ready),
    .ring_in     (1'b0),
    .ring_out    (),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .ring_busy   (ring_busy),
    .scan_en     (1'b0),
    .scan_in     (25'd0),
    .scan_out    ()
  );
`else
  localparam int CONTROLS = 5;
  logic        hit_valid;
  logic [3:0]  cand_valid;
  logic        nbr_lo_out;
  logic        nbr_hi_out;
  logic        ring_busy;

  // The partition takes its core reset from the top's synchronizer: low from the fall, high from 1 ns after E2
  // Its ring reset comes from the top's ring reset register, which samples the synchronizer at every clk_ring edge,
  // so it falls 1 ns after the first edge after the fall and rises 1 ns after R3.
  logic rst_core_n;
  logic rst_ring_synchronized_n;
  logic rst_ring_n;

  always @(negedge rst_core_pin_n) rst_core_n = 1'b0;
  always @(negedge rst_ring_pin_n) rst_ring_synchronized_n = 1'b0;
  always @(posedge clk_ring) rst_ring_n <= #1 rst_ring_synchronized_n;

  tpg_partition dut (
    .clk_core    (clk_core),
    .clk_ring    (clk_ring),
    .rst_core_n  (rst_core_n),
    .rst_ring_n  (rst_ring_n),
    .sample_data (sample_data[159:0]),
    .sample_bcr  (1'b0),
    .nbr_lo_in   (1'b0),
    .nbr_lo_out  (nbr_lo_out),
    .nbr_hi_in   (1'b0),
    .nbr_hi_out  (nbr_hi_out),
    .cand_valid  (cand_valid),
    .cand_strip  (),
    .hit_valid   (hit_valid),
    .hit_data    (),
    .ring_in     (1'b0),
    .ring_out    (),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .ring_busy   (ring_busy),
    .scan_en     (1'b0),
    .scan_in     (5'd0),
    .scan_out    ()
  );
`endif

  // Count the checked cycles and the misses of each control output
  string control [CONTROLS];
  string defined_from [CONTROLS];
  int checked [CONTROLS];
  int unknown [CONTROLS];
  int wrong [CONTROLS];
  string first_problem [CONTROLS];
  bit unknown_at_start [CONTROLS];

  // Note at the first edge whether the output starts unknown, so that a pass is not a pass by default
  task automatic judge(input int index, input logic [3:0] value, input bit has_expected, input logic [3:0] expected,
                       input string cycle, input bit first_edge);
    if (first_edge) begin
      unknown_at_start[index] = $isunknown(value);
      return;
    end
    checked[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      if (first_problem[index] == "") first_problem[index] = $sformatf("unknown (%b) in cycle %s", value, cycle);
    end else if (has_expected && value !== expected) begin
      wrong[index]++;
      if (first_problem[index] == "")
        first_problem[index] = $sformatf("%0d in cycle %s, expected %0d", value, cycle, expected);
    end
  endtask

  // Sample each control at the edge that ends its cycle
  string core_cycle;
  string ring_cycle;

  always @(posedge clk_core) begin
    if (e0 < 0 && $realtime >= FALL_TIME + ACT_TIME) e0 = core_edge;
    if (e1 < 0 && core_rise >= 0 && $realtime >= core_rise + ACT_TIME) e1 = core_edge;
    core_cycle = edge_name("E", core_edge, e0, e1);
    if (core_edge == 0 || (e0 >= 0 && core_edge > e0)) begin
`ifdef TOP_LEVEL
      judge(0, tp_valid, 1'b1, 4'd0, core_cycle, core_edge == 0);
      judge(1, rd_valid, 1'b1, 4'd0, core_cycle, core_edge == 0);
      judge(2, l0_ready, 1'b1, (e1 >= 0 && core_edge > e1 + 2) ? 4'd1 : 4'd0, core_cycle, core_edge == 0);
`else
      judge(0, hit_valid, 1'b1, 4'd0, core_cycle, core_edge == 0);
      judge(1, cand_valid, 1'b1, 4'd0, core_cycle, core_edge == 0);
      judge(2, nbr_lo_out, 1'b1, 4'd0, core_cycle, core_edge == 0);
      judge(3, nbr_hi_out, 1'b1, 4'd0, core_cycle, core_edge == 0);
`endif
    end
`ifndef TOP_LEVEL
    if (e1 >= 0 && core_edge == e1 + 1) rst_core_n <= #1 1'b1;
`endif
    core_edge++;
  end

  always @(posedge clk_ring) begin
    if (r0 < 0 && $realtime >= FALL_TIME + ACT_TIME) r0 = ring_edge;
    if (r1 < 0 && ring_rise >= 0 && $realtime >= ring_rise + ACT_TIME) r1 = ring_edge;
    ring_cycle = edge_name("R", ring_edge, r0, r1);
`ifdef TOP_LEVEL
    if (ring_edge == 0 || (r0 >= 0 && ring_edge > r0))
      judge(3, ring_busy, r1 < 0 || ring_edge <= r1 + 2, 4'd1, ring_cycle, ring_edge == 0);
`else
    // The partition's ring reset acts first at the edge after R0, so its ring_busy is known from the cycle after that.
    if (ring_edge == 0 || (r0 >= 0 && ring_edge > r0 + 1))
      judge(4, ring_busy, 1'b1, 4'd0, ring_cycle, ring_edge == 0);
`endif
`ifndef TOP_LEVEL
    if (r1 >= 0 && ring_edge == r1 + 1) rst_ring_synchronized_n <= #1 1'b1;
`endif
    ring_edge++;
  end

  // Check the valids, l0_ready and ring_busy. The data outputs (tp_word, rd_data, cand_strip, hit_data) have no reset
  // value and are read only with their valid, and ring_out and scan_out show shift registers that are never reset.
  initial begin
    int failures;
`ifdef TOP_LEVEL
    control = '{"tp_valid", "rd_valid", "l0_ready", "ring_busy"};
    defined_from = '{"E0+1", "E0+1", "E0+1", "R0+1"};
`else
    control = '{"hit_valid", "cand_valid", "nbr_lo_out", "nbr_hi_out", "ring_busy"};
    defined_from = '{"E0+1", "E0+1", "E0+1", "E0+1", "R0+2"};
`endif

    // Run well past both releases
    wait (e1 >= 0 && r1 >= 0);
    while (core_edge < e1 + 2 + CYCLES_AFTER || ring_edge < r1 + 4) @(posedge clk_core);
    #1;

`ifdef TOP_LEVEL
    // With both resets over and no update, the ring must be idle
    judge(3, ring_busy, 1'b1, 4'd0, "at the end", 1'b0);
`endif

    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] == 0 && wrong[index] == 0) begin
        if (unknown_at_start[index])
          $display("CONTROL %s from %s checked %0d cycles, unknown at the first edge, pass", control[index],
                   defined_from[index], checked[index]);
        else
          $display("CONTROL %s from %s checked %0d cycles, known at the first edge, pass", control[index],
                   defined_from[index], checked[index]);
      end else begin
        failures++;
        $display("CONTROL %s from %s checked %0d cycles, unknown %0d, wrong %0d, first %s, FAIL", control[index],
                 defined_from[index], checked[index], unknown[index], wrong[index], first_problem[index]);
      end
    end
    $display("E0 at %0d, E3 at %0d, R0 at %0d, R3 at %0d, ran to core edge %0d", e0, e1 + 2, r0, r1 + 2, core_edge);
    if (failures == 0) $display("RESET PASS");
    else $display("RESET FAIL %0d", failures);
    $finish;
  end

endmodule
