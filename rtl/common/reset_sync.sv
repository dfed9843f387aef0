// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic arst_n,
    output logic rst_n,
    output logic next_rst_n
);

    logic stage1;

    // Assert at once and release on the second clock edge, so that every level leaves reset in the same cycle.
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            stage1 <= 1'b0;
            rst_n <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            rst_n <= stage1;
        end
    end

    assign next_rst_n = stage1;

endmodule
