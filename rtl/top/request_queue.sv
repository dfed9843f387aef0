// L0 request queue

module request_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,

    // L0 requests
    input  logic [11:0] l0_bcid,
    input  logic        l0_valid,
    output logic        l0_ready,

    // crossing of the sample at the input register
    input  logic        bcr,
    input  logic [11:0] crossing_number,
    input  logic [23:0] crossing_count,
    input  logic [9:0]  max_latency,

    // oldest request that each FIFO has not taken
    output logic [3:0]  request_valid,
    output logic [3:0]  request_ready,
    output logic [95:0] request_count,
    input  logic [3:0]  request_take,

    // groups at or before this crossing count may be retired
    output logic [23:0] retire_limit,

    // oldest request to answer
    output logic        head_valid,
    output logic [11:0] head_bcid,
    output logic [1:0]  head_kind,
    input  logic        head_pop
);

    localparam logic [1:0] KIND_SERVE = 2'd0;
    localparam logic [1:0] KIND_RETIRED = 2'd1;
    localparam logic [1:0] KIND_ORDER = 2'd2;
    localparam logic [1:0] KIND_LOST = 2'd3;

    // Retirement never starts below D - 1 crossings, where a group may still be incomplete.
    localparam logic [23:0] COMPLETION = 24'd32;
    localparam logic [9:0]  RETIRE_MINIMUM = 10'd31;

    // Retire one crossing late, because a request in classification took its age from a count that can be one
    // crossing behind the limit and is not yet visible to the FIFOs.
    localparam logic [23:0] CLASSIFY_MARGIN = 24'd1;

    // The present age of the last served request saturates here.
    localparam logic [23:0] PRESENT_AGE_LIMIT = 24'd2048;

    logic        accept;
    logic [3:0]  occupancy;
    logic [3:0]  occupancy_next;

    logic [11:0] previous_number;
    logic        sample_seen;
    logic        previous_valid;
    logic        orbit_end;
    logic        orbit_valid;
    logic        orbit_valid_now;
    logic [11:0] orbit_last;
    logic [11:0] orbit_last_now;

    logic        age_valid;
    logic [11:0] age_bcid;
    logic [12:0] same_orbit;
    logic [11:0] last_orbit;
    logic        in_orbit;

    logic        count_valid;
    logic        count_flushed;
    logic [11:0] count_bcid;
    logic [23:0] count_now;
    logic [11:0] count_age;
    logic        count_exists;

    logic        kind_valid;
    logic        kind_flushed;
    logic [11:0] kind_bcid;
    logic [23:0] kind_count;
    logic        kind_retired;
    logic [23:0] order_difference;
    logic        kind_order;
    logic [1:0]  kind;
    logic        write_serve;

    logic [23:0] last_serve;
    logic        last_serve_live;
    logic [23:0] last_serve_age;

    logic [11:0] bcids [8];
    logic [1:0]  kinds [8];
    logic [3:0]  answer_write;
    logic [3:0]  answer_read;

    logic [23:0] counts [8];
    logic [3:0]  serve_write;
    logic [3:0]  scan_index [4];

    logic [23:0] ready_limit;
    logic [23:0] ready_difference [4];
    logic [9:0]  retire_latency;

    // Count the requests from acceptance to their header
    assign accept = l0_valid & l0_ready;
    assign occupancy_next = occupancy + {3'd0, accept} - {3'd0, head_pop};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            occupancy <= 4'd0;
            l0_ready <= 1'b0;
        end else begin
            occupancy <= occupancy_next;
            l0_ready <= occupancy_next != 4'd8;
        end
    end

    // Keep the last crossing number of the last orbit
    // An orbit ends with the sample at the input register when that sample has bcr or wraps the number to 0, and the
    // request accepted with that sample already uses the new length. The sample captured at E3 has no sample before
    // it, so it ends no orbit, and the length stays 0 from the reset until the first orbit ends.
    assign orbit_end = previous_valid & (bcr | ((previous_number == 12'd4095) & (crossing_number == 12'd0)));
    assign orbit_valid_now = orbit_valid | orbit_end;
    assign orbit_last_now = orbit_end ? previous_number : orbit_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sample_seen <= 1'b0;
            previous_valid <= 1'b0;
            orbit_valid <= 1'b0;
        end else begin
            sample_seen <= 1'b1;
            previous_valid <= sample_seen;
            orbit_valid <= orbit_valid_now;
        end
    end

    always_ff @(posedge clk) begin
        previous_number <= crossing_number;
        orbit_last <= orbit_last_now;
    end

    // Compute the age from the crossing of the sample captured with the request
    always_ff @(posedge clk) begin
        if (accept) begin
            age_bcid <= l0_bcid;
        end
    end

    assign same_orbit = {1'b0, crossing_number} - {1'b0, age_bcid};
    assign last_orbit = crossing_number + orbit_last_now + 12'd1 - age_bcid;
    assign in_orbit = orbit_valid_now & (age_bcid <= orbit_last_now);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            age_valid <= 1'b0;
            count_valid <= 1'b0;
            kind_valid <= 1'b0;
        end else begin
            age_valid <= accept;
            count_valid <= age_valid;
            kind_valid <= count_valid;
        end
    end

    // Mark the requests that the flush meets in the pipeline
    // A request accepted at the flush edge sees the flush in its age stage; one accepted later is served.
    always_ff @(posedge clk) begin
        count_flushed <= flush;
        kind_flushed <= count_flushed | flush;
    end

    always_ff @(posedge clk) begin
        count_bcid <= age_bcid;
        count_now <= crossing_count;
        count_age <= same_orbit[12] ? last_orbit : same_orbit[11:0];
        count_exists <= ~same_orbit[12] | in_orbit;
    end

    // Compute the crossing count and retirement
    always_ff @(posedge clk) begin
        kind_bcid <= count_bcid;
        kind_count <= count_now - {12'd0, count_age};
        kind_retired <= ~count_exists | (count_age > {2'd0, max_latency});
    end

    // Check the order against the last served request
    assign order_difference = last_serve - kind_count;
    assign kind_order = last_serve_live & ~order_difference[23];

    always_comb begin
        if (kind_retired) begin
            kind = KIND_RETIRED;
        end else if (kind_order) begin
            kind = KIND_ORDER;
        end else if (kind_flushed || flush) begin
            kind = KIND_LOST;
        end else begin
            kind = KIND_SERVE;
        end
    end

    assign write_serve = kind_valid & (kind == KIND_SERVE);

    // Forget the last served crossing once its present age reaches the saturation limit
    // No request that is not retired is older than 1,023 crossings, so none is order from then on.
    assign last_serve_age = crossing_count - last_serve;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_serve_live <= 1'b0;
        end else if (kind_valid && !kind_retired && !kind_order) begin
            last_serve_live <= 1'b1;
        end else if (last_serve_age >= PRESENT_AGE_LIMIT) begin
            last_serve_live <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (kind_valid && !kind_retired && !kind_order) begin
            last_serve <= kind_count;
        end
    end

    // Queue every request for its header
    always_ff @(posedge clk) begin
        for (int i = 0; i < 8; i++) begin
            if (kind_valid && answer_write[2:0] == i[2:0]) begin
                bcids[i] <= kind_bcid;
                kinds[i] <= kind;
            end else if (flush && kinds[i] == KIND_SERVE) begin
                kinds[i] <= KIND_LOST;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            answer_write <= 4'd0;
            answer_read <= 4'd0;
        end else begin
            answer_write <= answer_write + {3'd0, kind_valid};
            answer_read <= answer_read + {3'd0, head_pop};
        end
    end

    assign head_valid = answer_write != answer_read;
    assign head_bcid = bcids[answer_read[2:0]];
    assign head_kind = kinds[answer_read[2:0]];

    // List the crossing counts of the served requests
    always_ff @(posedge clk) begin
        if (write_serve) begin
            counts[serve_write[2:0]] <= kind_count;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            serve_write <= 4'd0;
        end else begin
            serve_write <= serve_write + {3'd0, write_serve};
        end
    end

    // Keep one index per FIFO into the list
    // A flush turns every waiting request into a lost one, so each index jumps to the end of the list.
    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (!rst_n) begin
                scan_index[k] <= 4'd0;
            end else if (flush) begin
                scan_index[k] <= serve_write;
            end else begin
                scan_index[k] <= scan_index[k] + {3'd0, request_take[k]};
            end
        end
    end

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            request_valid[k] = scan_index[k] != serve_write;
            request_count[24*k +: 24] = counts[scan_index[k][2:0]];
            ready_difference[k] = ready_limit - counts[scan_index[k][2:0]];
            request_ready[k] = request_valid[k] & ~ready_difference[k][23];
        end
    end

    // Register the limits of readiness and retirement
    assign retire_latency = (max_latency < RETIRE_MINIMUM) ? RETIRE_MINIMUM : max_latency;

    always_ff @(posedge clk) begin
        ready_limit <= crossing_count - COMPLETION;
        retire_limit <= crossing_count + ~({14'd0, retire_latency} + CLASSIFY_MARGIN);
    end

endmodule
