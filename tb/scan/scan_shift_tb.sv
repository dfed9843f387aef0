// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 25;
`else
  localparam int CHAINS = 5;
`endif
  localparam int MAX_EDGES = 16384;
  localparam int MARGIN = 64;
  localparam real PERIOD = 50.0;

  // Hold the shift mode, with both clocks at 50 ns in phase, the resets released and every other input low
  logic              clk_core = 1'b0;
  logic              clk_ring = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  tpg_top dut (
    .clk_core    (clk_core),
    .clk_ring    (clk_ring),
    .rst_core_n  (1'b1),
    .rst_ring_n  (1'b1),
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
    .ring_in     (1'b0),
    .ring_out    (),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .ring_busy   (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  tpg_partition dut (
    .clk_core    (clk_core),
    .clk_ring    (clk_ring),
    .rst_core_n  (1'b1),
    .rst_ring_n  (1'b1),
    .sample_data (160'd0),
    .sample_bcr  (1'b0),
    .nbr_lo_in   (1'b0),
    .nbr_lo_out  (),
    .nbr_hi_in   (1'b0),
    .nbr_hi_out  (),
    .cand_valid  (),
    .cand_strip  (),
    .hit_valid   (),
    .hit_data    (),
    .ring_in     (1'b0),
    .ring_out    (),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .ring_busy   (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS * MAX_EDGES];
  logic observed [CHAINS * MAX_EDGES];
  int edges;
  int seed;
  int failures;

  // Give each chain its own pseudo-random pattern
  function automatic void make_patterns();
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ (chain * 32'h85eb_ca6b);
      if (state == 0) state = 1;
      for (int edge_index = 0; edge_index < edges; edge_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain * MAX_EDGES + edge_index] = state[31];
      end
    end
  endfunction

  // Find the shift count after which the pattern's first bits come out, for the report
  function automatic int matching_length(int chain);
    bit matched;
    for (int candidate = 1; candidate + MARGIN <= edges; candidate++) begin
      matched = 1'b1;
      for (int bit_index = 0; bit_index < MARGIN && matched; bit_index++)
        if (observed[chain * MAX_EDGES + candidate - 1 + bit_index] !== pattern[chain * MAX_EDGES + bit_index])
          matched = 1'b0;
      if (matched) return candidate;
    end
    return 0;
  endfunction

  // Judge one chain, true when every bit came out right
  function automatic bit check_chain(int chain);
    int checked = 0;
    int wrong = 0;
    int unknown = 0;
    int first_miss = -1;
    int found;
    string seen;
    logic value;
    if (length[chain] == 0) begin
      $display("CHAIN %0d not simulated, FAIL", chain);
      return 1'b0;
    end
    for (int bit_index = 0; length[chain] - 1 + bit_index < edges; bit_index++) begin
      value = observed[chain * MAX_EDGES + length[chain] - 1 + bit_index];
      checked++;
      if (value !== 1'b0 && value !== 1'b1) unknown++;
      else if (value !== pattern[chain * MAX_EDGES + bit_index]) wrong++;
      if (value !== pattern[chain * MAX_EDGES + bit_index] && first_miss < 0) first_miss = bit_index;
    end
    if (wrong == 0 && unknown == 0) begin
      $display("CHAIN %0d %0d flops, %0d bits checked, pass", chain, length[chain], checked);
      return 1'b1;
    end
    found = matching_length(chain);
    if (found > 0) seen = $sformatf("the pattern comes out after %0d shifts", found);
    else seen = "the pattern never comes out";
    $display("CHAIN %0d %0d flops, %0d bits checked, %0d wrong, %0d unknown, first miss at bit %0d, %s, FAIL",
             chain, length[chain], checked, wrong, unknown, first_miss, seen);
    return 1'b0;
  endfunction

  initial begin
    int longest;
    int value;
    longest = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = 0;
      length[chain] = $value$plusargs($sformatf("length_%0d=%%d", chain), value) ? value : 0;
      value = 0;
      if ($value$plusargs($sformatf("inverted_%0d=%%d", chain), value)) inverted[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
    end
    edges = 2 * longest + MARGIN;
    if (longest == 0 || edges > MAX_EDGES) begin
      $display("SCAN FAIL longest chain %0d cannot be shifted (bench limit %0d edges)", longest, MAX_EDGES);
      $finish;
    end
    make_patterns();
    $display("shifting %0d edges at %0.1f ns", edges, PERIOD);
    $fflush;

    // Drive each bit at the falling edge and sample a quarter period after the rising edge
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain * MAX_EDGES + edge_index];
      #(PERIOD / 2);
      clk_core = 1'b1;
      clk_ring = 1'b1;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain * MAX_EDGES + edge_index] = scan_out[chain] ^ inverted[chain];
      #(PERIOD / 4);
      clk_core = 1'b0;
      clk_ring = 1'b0;
      if (edge_index % 500 == 499) begin
        $display("  %0d edges shifted", edge_index + 1);
        $fflush;
      end
    end

    // Compare each chain's output with its own input, delayed by the traced length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (!check_chain(chain)) failures++;
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d", failures);
    $finish;
  end

endmodule
