// Hit FIFO scanner

module fifo_scanner (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,

    // oldest request that this FIFO has not taken
    input  logic        request_valid,
    input  logic        request_ready,
    input  logic [23:0] request_count,
    output logic        request_take,

    // groups at or before this crossing count may be retired
    input  logic [23:0] retire_limit,

    // write side
    input  logic [10:0] write_pointer,
    input  logic [10:0] visible_pointer,
    output logic [10:0] free_pointer,

    // macro read port
    output logic [1:0]  read_bank,
    output logic [8:0]  read_addr,
    input  logic [31:0] bank0_data,
    input  logic [31:0] bank1_data,

    // this FIFO's part of the response
    output logic        part_ready,
    output logic [4:0]  part_count,
    output logic        part_lost,
    output logic        part_dropped,
    input  logic        part_take,

    // prefetch queue
    output logic        word_available,
    output logic [26:0] word,
    input  logic        word_pop
);

    // A popped slot is refilled three cycles later, so three words let a part stream one word per cycle.
    localparam logic [1:0] QUEUE_DEPTH = 2'd3;

    logic [30:0] bank0_word;
    logic [30:0] bank1_word;
    logic [30:0] arrived;

    logic        tag_marker_sent;
    logic        tag_hit_sent;
    logic        tag_bank_sent;
    logic        tag_marker_back;
    logic        tag_hit_back;
    logic        tag_bank_back;

    logic [10:0] read_pointer;
    logic        head_valid;
    logic [30:0] head;
    logic [30:0] marker;
    logic        marker_known;
    logic [23:0] marker_crossing;
    logic [4:0]  marker_hits;
    logic        marker_dropped;
    logic        marker_loss;
    logic        loss_range;

    logic        finding;
    logic [23:0] target;
    logic        streaming;
    logic [10:0] stream_pointer;
    logic [4:0]  stream_left;

    logic [23:0] target_difference;
    logic        older_than_target;
    logic        at_target;
    logic [23:0] retire_difference;
    logic        retire_age;

    logic        idle;
    logic        retire_allowed;
    logic        fifo_empty;
    logic [10:0] available;
    logic [10:0] next_marker;
    logic        skip;
    logic        conclude;
    logic        found;
    logic        found_group;
    logic        pass_marker;
    logic        stream_last;
    logic        pass;

    logic        plain_read;
    logic        chain_read;
    logic        hit_read;
    logic        can_reserve;
    logic        read_enable;
    logic [10:0] read_address;

    logic        part_valid;
    logic [26:0] entries [3];
    logic [1:0]  write_index;
    logic [1:0]  read_index;
    logic [1:0]  queue_count;
    logic [1:0]  reserved;

    // Register the read data at the macro pins
    always_ff @(posedge clk) begin
        bank0_word <= bank0_data[30:0];
        bank1_word <= bank1_data[30:0];
    end

    assign arrived = tag_bank_back ? bank1_word : bank0_word;

    // Take the head marker fresh from the macro or from its register
    assign marker_known = tag_marker_back | head_valid;
    assign marker = tag_marker_back ? arrived : head;
    assign marker_crossing = {marker[30:19], marker[18:7]};
    assign marker_hits = marker[6:2];
    assign marker_dropped = marker[1];
    assign marker_loss = marker[0];

    // Compare 24-bit crossing counts
    assign target_difference = marker_crossing - target;
    assign older_than_target = target_difference[23];
    assign at_target = marker_crossing == target;
    assign retire_difference = retire_limit - marker_crossing;
    assign retire_age = ~retire_difference[23];

    // Decide on the head marker
    assign idle = ~finding & ~streaming;
    assign request_take = idle & request_valid & request_ready;
    assign retire_allowed = idle & ~(request_valid & request_ready);
    assign fifo_empty = read_pointer == visible_pointer;
    assign skip = marker_known & (finding ? older_than_target : (retire_allowed & retire_age));
    assign conclude = finding & ~part_valid & (marker_known ? ~older_than_target : (~tag_marker_sent & fifo_empty));
    assign found = conclude & marker_known & at_target;
    assign found_group = found & ~marker_loss & (marker_hits != 5'd0);
    assign pass_marker = skip | (found & ~found_group);
    assign stream_last = hit_read & (stream_left == 5'd1);
    assign pass = pass_marker | stream_last;
    assign next_marker = read_pointer + 11'd1 + {6'd0, marker_hits};

    // Choose the read of this cycle
    // A fresh marker starts the read of the next marker at once, before the decision on it is known, so that a skip
    // takes two cycles. The read is made only where the next marker is already written, and is kept only on a pass.
    assign available = visible_pointer - read_pointer;
    assign can_reserve = (reserved != QUEUE_DEPTH) | word_pop;
    assign hit_read = streaming & can_reserve;
    assign chain_read = tag_marker_back & ({6'd0, marker_hits} + 11'd1 < available);
    assign plain_read = ~streaming & ~marker_known & ~tag_marker_sent & ~fifo_empty;
    assign read_enable = hit_read | chain_read | plain_read;

    always_comb begin
        if (hit_read) begin
            read_address = stream_pointer;
        end else if (chain_read) begin
            read_address = next_marker;
        end else begin
            read_address = read_pointer;
        end
    end

    assign read_bank = {read_enable & read_address[9], read_enable & ~read_address[9]};
    assign read_addr = read_address[8:0];

    // Track the reads in flight
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            tag_marker_sent <= 1'b0;
            tag_hit_sent <= 1'b0;
            tag_marker_back <= 1'b0;
            tag_hit_back <= 1'b0;
        end else begin
            tag_marker_sent <= plain_read | (chain_read & pass_marker);
            tag_hit_sent <= hit_read;
            tag_marker_back <= tag_marker_sent;
            tag_hit_back <= tag_hit_sent;
        end
    end

    always_ff @(posedge clk) begin
        tag_bank_sent <= read_address[9];
        tag_bank_back <= tag_bank_sent;
    end

    // Advance the read pointer past a group
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= 11'd0;
            head_valid <= 1'b0;
            loss_range <= 1'b0;
        end else if (flush) begin
            read_pointer <= write_pointer;
            head_valid <= 1'b0;
            loss_range <= 1'b1;
        end else if (pass) begin
            read_pointer <= next_marker;
            head_valid <= 1'b0;
            loss_range <= marker_loss;
        end else if (tag_marker_back) begin
            head_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (tag_marker_back) begin
            head <= arrived;
        end
    end

    assign free_pointer = read_pointer;

    // Take the next request
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            finding <= 1'b0;
        end else if (request_take) begin
            finding <= 1'b1;
        end else if (conclude) begin
            finding <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (request_take) begin
            target <= request_count;
        end
    end

    // Stream the hit words of the requested group
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            streaming <= 1'b0;
        end else if (found_group) begin
            streaming <= 1'b1;
        end else if (stream_last) begin
            streaming <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (found_group) begin
            stream_pointer <= read_pointer + 11'd1;
            stream_left <= marker_hits;
        end else if (hit_read) begin
            stream_pointer <= stream_pointer + 11'd1;
            stream_left <= stream_left - 5'd1;
        end
    end

    // Hold the part until the header takes it
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            part_valid <= 1'b0;
        end else if (conclude) begin
            part_valid <= 1'b1;
        end else if (part_take) begin
            part_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (conclude) begin
            part_count <= found_group ? marker_hits : 5'd0;
            part_lost <= found ? marker_loss : loss_range;
            part_dropped <= found & marker_dropped;
        end
    end

    // Queue the streamed words
    always_ff @(posedge clk) begin
        if (tag_hit_back) begin
            entries[write_index] <= arrived[28:2];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            write_index <= 2'd0;
            read_index <= 2'd0;
            queue_count <= 2'd0;
            reserved <= 2'd0;
        end else begin
            if (tag_hit_back) begin
                write_index <= (write_index == QUEUE_DEPTH - 2'd1) ? 2'd0 : write_index + 2'd1;
            end
            if (word_pop) begin
                read_index <= (read_index == QUEUE_DEPTH - 2'd1) ? 2'd0 : read_index + 2'd1;
            end
            queue_count <= queue_count + {1'b0, tag_hit_back} - {1'b0, word_pop};
            reserved <= reserved + {1'b0, hit_read} - {1'b0, word_pop};
        end
    end

    assign word_available = queue_count != 2'd0;
    assign word = entries[read_index];
    // Report the part ready once its first words are in the queue
    // The flag is registered to keep the compare off the header path, and it drops with the take so that it is never stale.
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            part_ready <= 1'b0;
        end else begin
            part_ready <= part_valid & ~part_take & ((queue_count == QUEUE_DEPTH) | ({3'd0, queue_count} >= part_count));
        end
    end

endmodule
