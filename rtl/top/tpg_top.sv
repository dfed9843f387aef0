// Hit-processing core

module tpg_top (
    // clocks and resets, west edge
    input  logic         clk_core,
    input  logic         clk_ring,
    input  logic         rst_core_n,
    input  logic         rst_ring_n,

    // strip samples, west edge
    input  logic [639:0] sample_data,
    input  logic         sample_bcr,

    // trigger primitives, east edge
    output logic [39:0]  tp_word,
    output logic         tp_valid,

    // readout and L0 requests, east edge
    output logic [31:0]  rd_data,
    output logic         rd_valid,
    input  logic         rd_ready,
    input  logic [11:0]  l0_bcid,
    input  logic         l0_valid,
    output logic         l0_ready,

    // register ring
    input  logic         ring_in,
    output logic         ring_out,
    input  logic         ring_shift,
    input  logic         ring_update,
    output logic         ring_busy,

    // scan
    input  logic         scan_en,
    input  logic [24:0]  scan_in,
    output logic [24:0]  scan_out
);

endmodule
