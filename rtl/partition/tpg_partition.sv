// Strip partition

module tpg_partition #(
    parameter int SHAPER_WINDOW = 8,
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

endmodule
