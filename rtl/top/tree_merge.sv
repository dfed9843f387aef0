// Candidate merge

module tree_merge #(
    parameter int WIDTH = 4
) (
    input  logic [3:0]           lower_valid,
    input  logic [4*WIDTH-1:0]   lower_strip,
    input  logic [3:0]           upper_valid,
    input  logic [4*WIDTH-1:0]   upper_strip,
    output logic [3:0]           merged_valid,
    output logic [4*WIDTH+3:0]   merged_strip
);

    logic [2:0] lower_count;

    // Count the lower entries, which are packed from entry 0
    always_comb begin
        if (lower_valid[3]) begin
            lower_count = 3'd4;
        end else if (lower_valid[2]) begin
            lower_count = 3'd3;
        end else if (lower_valid[1]) begin
            lower_count = 3'd2;
        end else if (lower_valid[0]) begin
            lower_count = 3'd1;
        end else begin
            lower_count = 3'd0;
        end
    end

    // Take the lower entries first and fill the rest from the upper input
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            merged_valid[j] = lower_valid[j];
            merged_strip[(WIDTH+1)*j +: WIDTH+1] = {1'b0, lower_strip[WIDTH*j +: WIDTH]};
            for (int i = 0; i < 4; i++) begin
                if (!lower_valid[j] && i <= j && lower_count == 3'(j - i)) begin
                    merged_valid[j] = upper_valid[i];
                    merged_strip[(WIDTH+1)*j +: WIDTH+1] = {1'b1, upper_strip[WIDTH*i +: WIDTH]};
                end
            end
        end
    end

endmodule
