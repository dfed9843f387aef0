// Tree arbiter and trigger primitive output

module tree_arbiter (
    input  logic        clk,
    input  logic        rst_n,

    // candidates, partition k in valid[4k+3:4k] and strip[16k+15:16k]
    input  logic [15:0] cand_valid,
    input  logic [63:0] cand_strip,

    // crossing of the sample at the input register
    input  logic        crossing_first,
    input  logic [11:0] crossing_number,
    input  logic        tp_enable,

    output logic [39:0] tp_word,
    output logic        tp_valid
);

    // The counter describes the sample at the input register, nine cycles before the tp_word load.
    localparam int DELAY = 9;

    logic [3:0]  south_valid;
    logic [19:0] south_strip;
    logic [3:0]  north_valid;
    logic [19:0] north_strip;
    logic [3:0]  level1_south_valid;
    logic [19:0] level1_south_strip;
    logic [3:0]  level1_north_valid;
    logic [19:0] level1_north_strip;
    logic [3:0]  level2_valid;
    logic [23:0] level2_strip;

    logic [11:0] number_delay [DELAY];
    logic [DELAY-1:0] first_delay;

    // Merge level 1 into the mid-height registers
    tree_merge #(.WIDTH(4)) u_south (
        .lower_valid  (cand_valid[3:0]),
        .lower_strip  (cand_strip[15:0]),
        .upper_valid  (cand_valid[7:4]),
        .upper_strip  (cand_strip[31:16]),
        .merged_valid (south_valid),
        .merged_strip (south_strip)
    );

    tree_merge #(.WIDTH(4)) u_north (
        .lower_valid  (cand_valid[11:8]),
        .lower_strip  (cand_strip[47:32]),
        .upper_valid  (cand_valid[15:12]),
        .upper_strip  (cand_strip[63:48]),
        .merged_valid (north_valid),
        .merged_strip (north_strip)
    );

    always_ff @(posedge clk) begin
        level1_south_valid <= south_valid;
        level1_south_strip <= south_strip;
        level1_north_valid <= north_valid;
        level1_north_strip <= north_strip;
    end

    // Merge level 2 straight into the output register
    tree_merge #(.WIDTH(5)) u_east (
        .lower_valid  (level1_south_valid),
        .lower_strip  (level1_south_strip),
        .upper_valid  (level1_north_valid),
        .upper_strip  (level1_north_strip),
        .merged_valid (level2_valid),
        .merged_strip (level2_strip)
    );

    // Delay the crossing to the output register
    always_ff @(posedge clk) begin
        number_delay[0] <= crossing_number;
        for (int i = 1; i < DELAY; i++) begin
            number_delay[i] <= number_delay[i-1];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_delay <= '0;
        end else begin
            first_delay <= {first_delay[DELAY-2:0], crossing_first};
        end
    end

    // Load the output register, clearing empty entries
    always_ff @(posedge clk) begin
        tp_word[39:28] <= number_delay[DELAY-1];
        tp_word[27:24] <= level2_valid;
        for (int j = 0; j < 4; j++) begin
            tp_word[6*j +: 6] <= level2_strip[6*j +: 6] & {6{level2_valid[j]}};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tp_valid <= 1'b0;
        end else begin
            tp_valid <= first_delay[DELAY-1] & (|level2_valid) & tp_enable;
        end
    end

endmodule
