// Ring reset skew testbench

module ring_reset_skew_tb;

  import tpg_model_pkg::*;

  localparam int NODES = 1 + PARTITIONS;
  localparam realtime RESET_LENGTH = 200.0;
  localparam int IDLE_LIMIT = 200;

  // clocks
  real period_ns;
  logic clk_core;
  logic clk_ring;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.475;
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // Start the ring clock off the core grid, since the two clocks are asynchronous.
  initial begin
    clk_ring = 1'b0;
    #3.3;
    forever #25.0 clk_ring = ~clk_ring;
  end

  // design ports
  logic         rst_core_n;
  logic         rst_ring_n;
  logic         ring_in;
  logic         ring_out;
  logic         ring_shift;
  logic         ring_update;
  logic         ring_busy;

  tpg_top dut (
    .clk_core    (clk_core),
    .clk_ring    (clk_ring),
    .rst_core_n  (rst_core_n),
    .rst_ring_n  (rst_ring_n),
    .sample_data (640'd0),
    .sample_bcr  (1'b0),
    .tp_word     (),
    .tp_valid    (),
    .rd_data     (),
    .rd_valid    (),
    .rd_ready    (1'b1),
    .l0_bcid     (12'd0),
    .l0_valid    (1'b0),
    .l0_ready    (),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_busy   (ring_busy),
    .scan_en     (1'b0),
    .scan_in     (25'd0),
    .scan_out    ()
  );

  int errors;
  int points;
  int failed_points;

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic void progress(string message);
    $display("[%0.1f ns] ring_reset_skew: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // nodes

  function automatic string node_name(int node);
    if (node == 0) return "top node";
    return $sformatf("u_part%0d", node - 1);
  endfunction

  function automatic string image_name(int image);
    if (image == 1) return "S1";
    if (image == 2) return "S2";
    return "neither";
  endfunction

  function automatic int node_first(int node);
    return node == 0 ? 0 : TOP_NODE_BITS + PARTITION_NODE_BITS * (node - 1);
  endfunction

  function automatic int node_width(int node);
    return node == 0 ? TOP_NODE_BITS : PARTITION_NODE_BITS;
  endfunction

  function automatic logic [PARTITION_NODE_BITS-1:0] node_settings(int node);
    case (node)
      0: return PARTITION_NODE_BITS'(dut.top_settings);
      1: return dut.u_part0.settings;
      2: return dut.u_part1.settings;
      3: return dut.u_part2.settings;
      default: return dut.u_part3.settings;
    endcase
  endfunction

  function automatic logic [PARTITION_NODE_BITS-1:0] node_slice(logic [RING_BITS-1:0] image, int node);
    logic [PARTITION_NODE_BITS-1:0] slice;
    slice = '0;
    for (int b = 0; b < node_width(node); b++) slice[b] = image[node_first(node) + b];
    return slice;
  endfunction

  // Name the image that a node's shadow copy holds: 1 for the first, 2 for the second, 0 for neither
  function automatic int node_holds(int node, logic [RING_BITS-1:0] first, logic [RING_BITS-1:0] second);
    logic [PARTITION_NODE_BITS-1:0] value;
    value = node_settings(node);
    if (value === node_slice(first, node)) return 1;
    if (value === node_slice(second, node)) return 2;
    return 0;
  endfunction

  task automatic set_arrivals(realtime arrivals[PARTITIONS]);
    dut.u_part0.arrival_delay = arrivals[0];
    dut.u_part1.arrival_delay = arrivals[1];
    dut.u_part2.arrival_delay = arrivals[2];
    dut.u_part3.arrival_delay = arrivals[3];
  endtask

  // Draw an image whose every node differs from the other image, so that each shadow copy tells which it holds.
  function automatic logic [RING_BITS-1:0] random_image(logic [RING_BITS-1:0] other);
    logic [RING_BITS-1:0] image;
    for (int i = 0; i < RING_BITS; i++) image[i] = 1'($urandom);
    for (int node = 0; node < NODES; node++) begin
      if (node_slice(image, node) === node_slice(other, node)) image[node_first(node)] = ~image[node_first(node)];
    end
    return image;
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // ring procedures

  task automatic wait_ring_idle(string what);
    int waited;
    waited = 0;
    @(negedge clk_ring);
    while (ring_busy !== 1'b0) begin
      @(negedge clk_ring);
      waited++;
      if (waited > IDLE_LIMIT) begin
        fail($sformatf("ring_busy still high %0d ring cycles after %s", IDLE_LIMIT, what));
        return;
      end
    end
  endtask

  // Shift a whole image in, checking that ring_out reads the previous one back.
  task automatic ring_write(logic [RING_BITS-1:0] image, logic [RING_BITS-1:0] previous, bit check_readback);
    int mismatches;
    int first_wrong;
    mismatches = 0;
    first_wrong = -1;
    for (int i = RING_BITS - 1; i >= 0; i--) begin
      @(negedge clk_ring);
      if (ring_busy !== 1'b0) begin
        fail($sformatf("ring_busy high during a write, %0d bits left", i + 1));
        ring_shift = 1'b0;
        return;
      end
      if (check_readback && ring_out !== previous[i]) begin
        mismatches++;
        if (first_wrong < 0) first_wrong = i;
      end
      ring_in = image[i];
      ring_shift = 1'b1;
    end
    @(negedge clk_ring);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    if (mismatches > 0) begin
      fail($sformatf("readback differs from the previous image in %0d bits, first at position %0d", mismatches,
                     first_wrong));
    end
  endtask

  task automatic ring_update_pulse();
    @(negedge clk_ring);
    ring_update = 1'b1;
    @(negedge clk_ring);
    ring_update = 1'b0;
    wait_ring_idle("an update");
  endtask

  // Check that every node holds the given image, or say which do not.
  task automatic expect_all(logic [RING_BITS-1:0] image, logic [RING_BITS-1:0] other, string what);
    string wrong;
    wrong = "";
    for (int node = 0; node < NODES; node++) begin
      if (node_holds(node, image, other) != 1) wrong = {wrong, " ", node_name(node)};
    end
    if (wrong != "") fail($sformatf("%s: not held by%s", what, wrong));
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // one point of the sweep

  // Load S1, shift S2 in without an update, then hold ring_update high in the cycle that ends at edge E while
  // rst_ring_n falls lead ns before E (after E for a negative lead) and rises four ring cycles later.
  task automatic skew_point(realtime arrivals[PARTITIONS], realtime lead, ref logic [RING_BITS-1:0] last_image,
                            ref bit last_known);
    logic [RING_BITS-1:0] first_image;
    logic [RING_BITS-1:0] second_image;
    realtime edge_time;
    realtime fall_time;
    int holds[NODES];
    int count[3];
    string line;
    string side;
    string verdict;
    string rule;
    bit pass;

    points++;
    set_arrivals(arrivals);
    first_image = random_image(last_image);
    second_image = random_image(first_image);

    // S1 into every shadow copy
    ring_write(first_image, last_image, last_known);
    ring_update_pulse();
    expect_all(first_image, second_image, "S1 after its update");

    // S2 into the shift registers only
    ring_write(second_image, first_image, 1'b1);
    expect_all(first_image, second_image, "S1 after S2 was shifted in without an update");
    last_image = second_image;
    last_known = 1'b1;

    // Update at E and the ring reset around it
    @(negedge clk_ring);
    ring_update = 1'b1;
    edge_time = $realtime + 25.0;
    fall_time = edge_time - lead;
    fork
      begin
        #(fall_time - $realtime);
        rst_ring_n = 1'b0;
        #(RESET_LENGTH);
        rst_ring_n = 1'b1;
      end
      begin
        @(posedge clk_ring);
        if ($realtime != edge_time) fail($sformatf("test sequencing: edge E at %0.1f ns, planned %0.1f ns", $realtime,
                                                   edge_time));
        @(negedge clk_ring);
        ring_update = 1'b0;
      end
    join
    wait_ring_idle("the ring reset");

    // Judge the shadow copies
    count = '{0, 0, 0};
    line = "";
    for (int node = 0; node < NODES; node++) begin
      holds[node] = node_holds(node, first_image, second_image);
      count[holds[node]]++;
      if (node > 0) line = {line, ", "};
      line = {line, node_name(node), " ", image_name(holds[node])};
    end
    if (count[0] > 0) verdict = "a node holds neither image";
    else if (count[1] == NODES) verdict = "all S1";
    else if (count[2] == NODES) verdict = "all S2";
    else verdict = "nodes end with different settings";

    // A reset at least 6 ns before E acts at E, and one after E acts at the next edge.
    if (lead < 0.0) begin
      rule = "every node takes the update";
      pass = count[2] == NODES;
    end else if (lead >= 6.0) begin
      rule = "no node takes the update";
      pass = count[1] == NODES;
    end else begin
      rule = "every node or none takes the update";
      pass = count[1] == NODES || count[2] == NODES;
    end
    if (lead < 0.0) side = "after";
    else side = "before";
    line = $sformatf("arrivals %0.1f %0.1f %0.1f %0.1f ns, rst_ring_n %0.1f ns %s E: %s: %s",
                     arrivals[0], arrivals[1], arrivals[2], arrivals[3], lead < 0.0 ? -lead : lead, side, line,
                     verdict);
    if (pass) begin
      progress(line);
    end else begin
      failed_points++;
      fail($sformatf("%s, where %s", line, rule));
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // run

  initial begin
    int seed;
    logic [RING_BITS-1:0] last_image;
    bit last_known;
    realtime arrival_sets[4][PARTITIONS];
    realtime leads[11];

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors = 0;
    points = 0;
    failed_points = 0;
    progress($sformatf("seed %0d, clk_core period %0.3f ns", seed, period_ns));

    // Keep every arrival off the leads, so that no arrival meets edge E.
    arrival_sets = '{'{0.5, 3.5, 0.5, 3.5}, '{3.5, 0.5, 2.3, 1.1}, '{0.9, 1.7, 4.3, 2.8}, '{4.7, 3.3, 0.3, 0.1}};
    leads = '{-2.0, 0.2, 0.6, 1.0, 1.5, 2.0, 2.5, 3.0, 4.0, 5.0, 8.0};

    if ($bits(dut.u_part0.settings) != PARTITION_NODE_BITS || $bits(dut.top_settings) != TOP_NODE_BITS) begin
      fail("node widths differ from the ring layout of the model");
    end

    // Power on
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    set_arrivals(arrival_sets[0]);
    repeat (20) @(posedge clk_ring);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    wait_ring_idle("the power-on reset");
    progress("out of reset");

    // The shift registers start unknown, so the first write reads nothing back.
    last_image = '0;
    last_known = 1'b0;
    foreach (arrival_sets[set]) begin
      progress($sformatf("arrivals at u_part0 to u_part3 %0.1f %0.1f %0.1f %0.1f ns after the top node",
                         arrival_sets[set][0], arrival_sets[set][1], arrival_sets[set][2], arrival_sets[set][3]));
      foreach (leads[index]) skew_point(arrival_sets[set], leads[index], last_image, last_known);
    end

    progress($sformatf("%0d points, %0d failed", points, failed_points));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL ring_reset_skew: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns)) limit_ns = 20_000_000;
    #(limit_ns * 1.0);
    $display("ERROR watchdog: the run did not finish in %0d ns", limit_ns);
    $display("BENCH FAIL ring_reset_skew: watchdog");
    $finish;
  end

endmodule
