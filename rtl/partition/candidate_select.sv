// Candidate selection

module candidate_select (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] start,
    input  logic [15:0] start_next,
    input  logic        continuing,
    input  logic        load,
    output logic [3:0]  cand_valid,
    output logic [15:0] cand_strip
);

    // A list holds up to four strips in {valid[3:0], strip3, strip2, strip1, strip0}, valid entries packed from strip0
    logic [15:0]      started;
    logic [7:0][19:0] pairs;
    logic [3:0][19:0] quads;
    logic [1:0][19:0] halves;
    logic [19:0]      lowest;

    // Keep the lower list first and fill the rest from the upper one
    function automatic logic [19:0] merge(input logic [19:0] lower, input logic [19:0] upper);
        logic [19:0] merged;
        merged = lower;
        for (int j = 0; j < 4; j++) begin
            if (!lower[16]) begin
                merged[16+j] = upper[16+j];
                merged[4*j +: 4] = upper[4*j +: 4];
            end
            for (int k = 0; k < j; k++) begin
                if (lower[16+j-k-1] && !lower[16+j-k]) begin
                    merged[16+j] = upper[16+k];
                    merged[4*j +: 4] = upper[4*k +: 4];
                end
            end
        end
        return merged;
    endfunction

    // Collect the starts of both samples of a crossing
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            started <= '0;
        end else begin
            started <= start | (continuing ? start_next : 16'd0);
        end
    end

    // Select the four lowest strips
    for (genvar p = 0; p < 8; p++) begin : g_pair
        assign pairs[p][19:16] = {2'b00, started[2*p] & started[2*p+1], started[2*p] | started[2*p+1]};
        assign pairs[p][15:8] = 8'd0;
        assign pairs[p][7:4] = 4'(2*p+1);
        assign pairs[p][3:0] = started[2*p] ? 4'(2*p) : 4'(2*p+1);
    end

    for (genvar q = 0; q < 4; q++) begin : g_quad
        assign quads[q] = merge(pairs[2*q], pairs[2*q+1]);
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
        assign halves[h] = merge(quads[2*h], quads[2*h+1]);
    end

    assign lowest = merge(halves[0], halves[1]);

    // Load once per crossing
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cand_valid <= '0;
        end else if (load) begin
            cand_valid <= lowest[19:16];
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            for (int j = 0; j < 4; j++) begin
                cand_strip[4*j +: 4] <= lowest[16+j] ? lowest[4*j +: 4] : 4'd0;
            end
        end
    end

endmodule
