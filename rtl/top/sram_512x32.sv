// 512x32 SRAM, one write port and one read port

module sram_512x32 (
    input  logic        clk,

    // write port
    input  logic        write_enable,
    input  logic [8:0]  write_addr,
    input  logic [31:0] write_data,

    // read port: data valid after the falling edge that follows the address edge
    input  logic        read_enable,
    input  logic [8:0]  read_addr,
    output logic [31:0] read_data
);

    logic [31:0] unused_dout0;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~write_enable),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (write_addr),
        .din0   (write_data),
        .dout0  (unused_dout0),
        .clk1   (clk),
        .csb1   (~read_enable),
        .addr1  (read_addr),
        .dout1  (read_data)
    );

endmodule
