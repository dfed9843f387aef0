// Crossing counter

module crossing_counter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bcr,
    output logic        phase,
    output logic [11:0] number,
    output logic [11:0] count,
    output logic        first
);

    logic        expected_phase;
    logic [11:0] expected_number;
    logic [11:0] previous_count;
    logic [11:0] advanced_count;

    // Describe the sample at the input register
    assign first = bcr | ~expected_phase;
    assign phase = ~first;
    assign number = bcr ? 12'd0 : expected_number;
    assign count = first ? advanced_count : previous_count;

    // Predict the next sample as if it had no bcr
    // The reset state stands for phase 1 of crossing 4095 with count 4095, so that the first sample after reset is
    // phase 0 of crossing 0 with count 0. The bcr register in front must be cleared by the same reset.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            expected_phase <= 1'b1;
            expected_number <= 12'd4095;
            previous_count <= 12'd4095;
            advanced_count <= 12'd0;
        end else begin
            expected_phase <= first;
            expected_number <= number + {11'd0, phase};
            previous_count <= count;
            advanced_count <= count + 12'd1;
        end
    end

endmodule
