// Hit FIFO write control

module hit_fifo_write #(
    parameter logic [1:0] PARTITION = 2'd0
) (
    input  logic        clk,
    input  logic        rst_n,

    // crossing count of the sample at the input register
    input  logic [23:0] crossing_count,

    // hit words from the partition
    input  logic        hit_valid,
    input  logic [31:0] hit_data,

    // read side
    input  logic [10:0] free_pointer,
    input  logic        flush,
    output logic [10:0] write_pointer,
    output logic [10:0] visible_pointer,

    // macro write port
    output logic [1:0]  write_bank,
    output logic [8:0]  write_addr,
    output logic [31:0] write_data
);

    logic        is_marker;
    logic [4:0]  hit_count;
    logic [10:0] room;
    logic        group_fits;
    logic        in_loss;
    logic        accepting;
    logic        write_word;
    logic        loss_marker;
    logic [10:0] room_sum;
    logic [11:0] marker_high;
    logic [23:0] previous_count;
    logic [11:0] previous_high_less;

    assign is_marker = hit_data[31];
    assign hit_count = hit_data[6:2];

    // Check the room of a group at its marker
    // A flush empties the FIFO behind the write pointer, so every group fits in that cycle.
    assign group_fits = flush | (room >= {6'd0, hit_count} + 11'd2);

    assign loss_marker = hit_valid & is_marker & ~group_fits & ~in_loss;
    assign write_word = hit_valid & (is_marker ? (group_fits | ~in_loss) : (accepting & ~flush));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accepting <= 1'b0;
            in_loss <= 1'b0;
        end else if (hit_valid && is_marker) begin
            accepting <= group_fits;
            in_loss <= ~group_fits;
        end else if (flush) begin
            accepting <= 1'b0;
        end
    end

    // Extend the marker's crossing count to the top's 24 bits
    // A marker reaches the write control less than 4096 crossings after its crossing, so its count is at most one wrap
    // behind the top's. The high bits take the place of the crossing number, which no reader of the FIFO uses.
    // The extension uses the count of the previous cycle, held here beside the write register: a marker leaves the
    // partition several cycles after the top's counter took its crossing's first sample, so its count is never above
    // that count either, and both counts give the same high bits.
    always_ff @(posedge clk) begin
        previous_count <= crossing_count;
        previous_high_less <= crossing_count[23:12] - 12'd1;
    end

    assign marker_high = (hit_data[18:7] > previous_count[11:0]) ? previous_high_less : previous_count[23:12];

    // Register the write at the macro pins
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_bank <= 2'b00;
        end else begin
            write_bank <= {write_word & write_pointer[9], write_word & ~write_pointer[9]};
        end
    end

    always_ff @(posedge clk) begin
        write_addr <= write_pointer[8:0];
        write_data[31] <= is_marker;
        write_data[30:29] <= is_marker ? marker_high[11:10] : PARTITION;
        write_data[28:19] <= is_marker ? marker_high[9:0] : hit_data[28:19];
        write_data[18:7] <= hit_data[18:7];
        write_data[6:2] <= loss_marker ? 5'd0 : hit_count;
        write_data[1] <= hit_data[1] & ~loss_marker;
        write_data[0] <= loss_marker;
    end

    // Advance the write pointer
    // A word is readable from the cycle after it reaches the macro pins, so the read side sees the pointer one cycle late.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 11'd0;
            visible_pointer <= 11'd0;
        end else begin
            write_pointer <= write_pointer + {10'd0, write_word};
            visible_pointer <= write_pointer;
        end
    end

    // Compute the room after this cycle's write
    // Fold this cycle's write into the carry-in, so that the room takes one adder.
    assign room_sum = free_pointer + ~write_pointer + {10'd0, ~write_word};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            room <= 11'd1024;
        end else if (flush) begin
            room <= write_word ? 11'd1023 : 11'd1024;
        end else begin
            room <= {~room_sum[10], room_sum[9:0]};
        end
    end

endmodule
