// Partition with its ring node only

module tpg_partition #(
    parameter int SHAPER_WINDOW = 6,
    parameter int HIT_WINDOW = 8
) (
    input  logic         clk_core,
    input  logic         clk_ring,
    input  logic         rst_core_n,
    input  logic         rst_ring_n,

    // strip samples, west edge
    input  logic [159:0] sample_data,
    input  logic         sample_bcr,

    // neighbor flags, south and north edges
    input  logic         nbr_lo_in,
    output logic         nbr_lo_out,
    input  logic         nbr_hi_in,
    output logic         nbr_hi_out,

    // candidates and hit words, east edge
    output logic [3:0]   cand_valid,
    output logic [15:0]  cand_strip,
    output logic         hit_valid,
    output logic [31:0]  hit_data,

    // register ring
    input  logic         ring_in,
    output logic         ring_out,
    input  logic         ring_shift,
    input  logic         ring_update,
    output logic         ring_busy,

    // scan
    input  logic         scan_en,
    input  logic [4:0]   scan_in,
    output logic [4:0]   scan_out
);

    localparam int SUM_WIDTH = 10 + $clog2(SHAPER_WINDOW);
    localparam int FIELD_WIDTH = SUM_WIDTH + 12;

    // Arrival of the top's signals, in ns after they leave the top, set by the testbench
    realtime arrival_delay = 0.0;

    logic [4:0]                from_top;
    logic [4:0]                arrived;
    logic                      rst_core_arrived_n;
    logic                      rst_ring_arrived_n;
    logic                      ring_in_arrived;
    logic                      ring_shift_arrived;
    logic                      ring_update_arrived;
    logic [16*FIELD_WIDTH-1:0] settings;

    // Delay every signal from the top to the node
    // The clocks arrive undelayed, since the clock tree balances them, and scan_en stays low in these runs.
    // The loop takes the start value as well as every change, and each change arrives after its own delay.
    assign from_top = {rst_core_n, rst_ring_n, ring_in, ring_shift, ring_update};

    always begin
        arrived <= #(arrival_delay) from_top;
        @(from_top);
    end

    assign {rst_core_arrived_n, rst_ring_arrived_n, ring_in_arrived, ring_shift_arrived, ring_update_arrived} = arrived;

    // Hold the strip settings as the partition does
    ring_node #(
        .WIDTH       (16 * FIELD_WIDTH),
        .RESET_VALUE ({16{1'b0, 1'b1, {SUM_WIDTH{1'b1}}, 10'd0}})
    ) u_ring_node (
        .clk_ring     (clk_ring),
        .rst_ring_n   (rst_ring_arrived_n),
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_arrived_n),
        .scan_en      (scan_en),
        .shift_in     (ring_in_arrived),
        .shift_out    (ring_out),
        .shift_enable (ring_shift_arrived),
        .update       (ring_update_arrived),
        .busy         (ring_busy),
        .settings     (settings)
    );

    // Tie the outputs that the ring does not drive
    assign nbr_lo_out = 1'b0;
    assign nbr_hi_out = 1'b0;
    assign cand_valid = 4'd0;
    assign cand_strip = 16'd0;
    assign hit_valid = 1'b0;
    assign hit_data = 32'd0;
    assign scan_out = 5'd0;

endmodule
