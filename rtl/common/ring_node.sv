// Register ring node

module ring_node #(
    parameter int WIDTH = 11,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk_ring,
    input  logic             rst_ring_n,
    input  logic             clk_core,
    input  logic             rst_core_n,
    input  logic             scan_en,
    input  logic             shift_in,
    output logic             shift_out,
    input  logic             shift_enable,
    input  logic             update,
    output logic             busy,
    output logic [WIDTH-1:0] settings
);

    logic             shift_clk;
    logic [WIDTH-1:0] shift_register;
    logic             request;
    logic             ring_acknowledge;
    logic             core_request;
    logic             acknowledge;
    logic             load;
    logic             shadow_clk;

    // Shift register
    clock_gate u_shift_gate (
        .clk         (clk_ring),
        .enable      (shift_enable),
        .test_enable (scan_en),
        .gated_clk   (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
        shift_register <= {shift_register[WIDTH-2:0], shift_in};
    end

    assign shift_out = shift_register[WIDTH-1];

    // Raise the request when idle, drop it on the acknowledge
    always_ff @(posedge clk_ring) begin
        if (!rst_ring_n) begin
            request <= 1'b0;
        end else begin
            request <= ~ring_acknowledge & (request | update);
        end
    end

    assign busy = request | ring_acknowledge;

    // Synchronize the request and the acknowledge
    sync_2ff u_request_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (request),
        .q     (core_request)
    );

    sync_2ff u_acknowledge_sync (
        .clk   (clk_ring),
        .rst_n (rst_ring_n),
        .d     (acknowledge),
        .q     (ring_acknowledge)
    );

    // Load once per request and acknowledge
    assign load = core_request & ~acknowledge;

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= core_request;
        end
    end

    // Shadow copy
    clock_gate u_shadow_gate (
        .clk         (clk_core),
        .enable      (load | ~rst_core_n),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
        if (!rst_core_n) begin
            settings <= RESET_VALUE;
        end else begin
            settings <= shift_register;
        end
    end

endmodule
