// Hit-processing core

module tpg_top (
    // clocks and resets, west edge
    input  logic         clk_core,
    input  logic         clk_ring,
    input  logic         rst_core_n,
    input  logic         rst_ring_n,

    // strip samples, west edge
    input  logic [639:0] sample_data,
    input  logic         sample_bcr,

    // trigger primitives, east edge
    output logic [39:0]  tp_word,
    output logic         tp_valid,

    // readout and L0 requests, east edge
    output logic [31:0]  rd_data,
    output logic         rd_valid,
    input  logic         rd_ready,
    input  logic [11:0]  l0_bcid,
    input  logic         l0_valid,
    output logic         l0_ready,

    // register ring
    input  logic         ring_in,
    output logic         ring_out,
    input  logic         ring_shift,
    input  logic         ring_update,
    output logic         ring_busy,

    // scan
    input  logic         scan_en,
    input  logic [24:0]  scan_in,
    output logic [24:0]  scan_out
);

    logic        core_rst_n;
    logic        ring_rst_n;
    logic        ring_run;
    logic        ring_update_taken;
    logic        core_running_ring;

    logic        sample_bcr_q;
    logic        crossing_first;
    logic [11:0] crossing_number;
    logic [11:0] crossing_count;
    logic        count_wrap;
    logic [11:0] count_high;
    logic [11:0] count_high_next;
    logic [11:0] count_high_inc;
    logic        count_full;
    logic [23:0] crossing_count_wide;

    logic        ring_enable;
    logic        ring_shift_gated;
    logic        ring_update_gated;
    logic        top_ring_busy;
    logic [4:0]  ring_chain;
    logic [3:0]  part_ring_busy;
    // Minimum L0 latency D, in crossings
    localparam logic [9:0] MINIMUM_LATENCY = 10'd32;

    logic [10:0] top_settings;
    logic [9:0]  max_latency;
    logic        tp_enable;

    logic [2:0]  nbr_north;
    logic [2:0]  nbr_south;
    logic [15:0] cand_valid;
    logic [63:0] cand_strip;
    logic [3:0]  hit_valid;
    logic [31:0] hit_data [4];

    logic        flush;
    logic [10:0] write_pointer [4];
    logic [10:0] visible_pointer [4];
    logic [10:0] free_pointer [4];
    logic [1:0]  write_bank [4];
    logic [8:0]  write_addr [4];
    logic [31:0] write_data [4];
    logic [1:0]  read_bank [4];
    logic [8:0]  read_addr [4];
    logic [31:0] bank0_data [4];
    logic [31:0] bank1_data [4];

    logic [3:0]  request_valid;
    logic [3:0]  request_ready;
    logic [95:0] request_count;
    logic [3:0]  request_take;
    logic [23:0] retire_limit;
    logic        head_valid;
    logic [11:0] head_bcid;
    logic [1:0]  head_kind;
    logic        head_pop;

    logic [3:0]  part_ready;
    logic [19:0] part_count;
    logic [3:0]  part_lost;
    logic [3:0]  part_dropped;
    logic        part_take;
    logic [3:0]  word_available;
    logic [107:0] words;
    logic [3:0]  word_pop;

    // Reset synchronizers
    reset_sync u_core_reset (
        .clk        (clk_core),
        .arst_n     (rst_core_n),
        .rst_n      (core_rst_n),
        .next_rst_n ()
    );

    reset_sync u_ring_reset (
        .clk        (clk_ring),
        .arst_n     (rst_ring_n),
        .rst_n      (ring_rst_n),
        .next_rst_n ()
    );

    // Bring the core reset into clk_ring with a plain synchronizer, so that ring_busy rises at a ring edge and
    // every node sees the gated ring controls change at the same edge. It has no reset, so that a ring reset does
    // not hide a core reset from the ring.
    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_core_reset_ring (
        .clk   (clk_ring),
        .rst_n (1'b1),
        .d     (rst_core_n),
        .q     (core_running_ring)
    );

    // Ring reset register
    // The ring reset clears its synchronizer at once, at any time within a clk_ring cycle, and the synchronizer's
    // output would reach the nodes at different times. The ring side of every node and the gates of the ring controls
    // therefore take the ring reset from this one register, so that every node sees it change at the same edge.
    always_ff @(posedge clk_ring) begin
        ring_run <= ring_rst_n;
    end

    // Count crossings in the top's own copy
    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            sample_bcr_q <= 1'b0;
        end else begin
            sample_bcr_q <= sample_bcr;
        end
    end

    crossing_counter u_crossing (
        .clk    (clk_core),
        .rst_n  (core_rst_n),
        .bcr    (sample_bcr_q),
        .phase  (),
        .number (crossing_number),
        .count  (crossing_count),
        .first  (crossing_first)
    );

    // Extend the crossing count to 24 bits
    // Ages and order are compared on this count, whose half range is far beyond the longest time that a request can
    // wait or that a FIFO can hold a group while retirement is held. The high bits reset to all ones, like the
    // counter's own reset state, so that the first sample after a reset has count 0.
    // The wrap and the incremented high bits come from registers, so that the wide count is a mux behind the counter:
    // the counter's next first sample counts 0 exactly when its count was 4095 at the last edge or a reset came.
    assign count_wrap = crossing_first & count_full;
    assign count_high_next = count_wrap ? count_high_inc : count_high;
    assign crossing_count_wide = {count_high_next, crossing_count};

    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            count_high <= 12'hfff;
            count_high_inc <= 12'h000;
            count_full <= 1'b1;
        end else begin
            count_high <= count_high_next;
            count_high_inc <= count_high_next + 12'd1;
            count_full <= (crossing_count == 12'hfff);
        end
    end

    // Gate the ring controls with the global busy
    // The gates take only clk_ring registers and the ports. ring_busy also rises as soon as the ring reset falls.
    assign ring_busy = top_ring_busy | (|part_ring_busy) | ring_update_taken | ~ring_rst_n | ~ring_run
                       | ~core_running_ring;
    assign ring_enable = ~(top_ring_busy | (|part_ring_busy) | ring_update_taken | ~ring_run | ~core_running_ring);
    assign ring_shift_gated = ring_shift & ring_enable;
    assign ring_update_gated = ring_update & ring_enable;

    // Take the update in one register for every node
    // Each node starts its handshake at the next edge, unless the ring reset register has fallen there, and that
    // register is the same for every node, so that either every node takes an update or none does.
    always_ff @(posedge clk_ring) begin
        if (!ring_run) begin
            ring_update_taken <= 1'b0;
        end else begin
            ring_update_taken <= ring_update_gated;
        end
    end

    ring_node #(
        .WIDTH       (11),
        .RESET_VALUE (11'h590)
    ) u_ring_node (
        .clk_ring     (clk_ring),
        .rst_ring_n   (ring_run),
        .clk_core     (clk_core),
        .rst_core_n   (core_rst_n),
        .scan_en      (scan_en),
        .shift_in     (ring_in),
        .shift_out    (ring_chain[0]),
        .shift_enable (ring_shift_gated),
        .update       (ring_update_taken),
        .busy         (top_ring_busy),
        .settings     (top_settings)
    );

    // Take a maximum latency below D as D, in classification, retirement and the stall flush alike
    assign max_latency = (top_settings[9:0] < MINIMUM_LATENCY) ? MINIMUM_LATENCY : top_settings[9:0];
    assign tp_enable = top_settings[10];
    assign ring_out = ring_chain[4];

    // Partitions, south to north

    tpg_partition u_part0 (
        .clk_core    (clk_core),
        .clk_ring    (clk_ring),
        .rst_core_n  (core_rst_n),
        .rst_ring_n  (ring_run),
        .sample_data (sample_data[159:0]),
        .sample_bcr  (sample_bcr),
        .nbr_lo_in   (1'b0),
        .nbr_lo_out  (),
        .nbr_hi_in   (nbr_south[0]),
        .nbr_hi_out  (nbr_north[0]),
        .cand_valid  (cand_valid[3:0]),
        .cand_strip  (cand_strip[15:0]),
        .hit_valid   (hit_valid[0]),
        .hit_data    (hit_data[0]),
        .ring_in     (ring_chain[0]),
        .ring_out    (ring_chain[1]),
        .ring_shift  (ring_shift_gated),
        .ring_update (ring_update_taken),
        .ring_busy   (part_ring_busy[0]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[9:5]),
        .scan_out    (scan_out[9:5])
    );

    tpg_partition u_part1 (
        .clk_core    (clk_core),
        .clk_ring    (clk_ring),
        .rst_core_n  (core_rst_n),
        .rst_ring_n  (ring_run),
        .sample_data (sample_data[319:160]),
        .sample_bcr  (sample_bcr),
        .nbr_lo_in   (nbr_north[0]),
        .nbr_lo_out  (nbr_south[0]),
        .nbr_hi_in   (nbr_south[1]),
        .nbr_hi_out  (nbr_north[1]),
        .cand_valid  (cand_valid[7:4]),
        .cand_strip  (cand_strip[31:16]),
        .hit_valid   (hit_valid[1]),
        .hit_data    (hit_data[1]),
        .ring_in     (ring_chain[1]),
        .ring_out    (ring_chain[2]),
        .ring_shift  (ring_shift_gated),
        .ring_update (ring_update_taken),
        .ring_busy   (part_ring_busy[1]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[14:10]),
        .scan_out    (scan_out[14:10])
    );

    tpg_partition u_part2 (
        .clk_core    (clk_core),
        .clk_ring    (clk_ring),
        .rst_core_n  (core_rst_n),
        .rst_ring_n  (ring_run),
        .sample_data (sample_data[479:320]),
        .sample_bcr  (sample_bcr),
        .nbr_lo_in   (nbr_north[1]),
        .nbr_lo_out  (nbr_south[1]),
        .nbr_hi_in   (nbr_south[2]),
        .nbr_hi_out  (nbr_north[2]),
        .cand_valid  (cand_valid[11:8]),
        .cand_strip  (cand_strip[47:32]),
        .hit_valid   (hit_valid[2]),
        .hit_data    (hit_data[2]),
        .ring_in     (ring_chain[2]),
        .ring_out    (ring_chain[3]),
        .ring_shift  (ring_shift_gated),
        .ring_update (ring_update_taken),
        .ring_busy   (part_ring_busy[2]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[19:15]),
        .scan_out    (scan_out[19:15])
    );

    tpg_partition u_part3 (
        .clk_core    (clk_core),
        .clk_ring    (clk_ring),
        .rst_core_n  (core_rst_n),
        .rst_ring_n  (ring_run),
        .sample_data (sample_data[639:480]),
        .sample_bcr  (sample_bcr),
        .nbr_lo_in   (nbr_north[2]),
        .nbr_lo_out  (nbr_south[2]),
        .nbr_hi_in   (1'b0),
        .nbr_hi_out  (),
        .cand_valid  (cand_valid[15:12]),
        .cand_strip  (cand_strip[63:48]),
        .hit_valid   (hit_valid[3]),
        .hit_data    (hit_data[3]),
        .ring_in     (ring_chain[3]),
        .ring_out    (ring_chain[4]),
        .ring_shift  (ring_shift_gated),
        .ring_update (ring_update_taken),
        .ring_busy   (part_ring_busy[3]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[24:20]),
        .scan_out    (scan_out[24:20])
    );

    // Tie the top's own chains, which the flow stitches
    assign scan_out[4:0] = 5'd0;

    // Tree arbiter
    tree_arbiter u_tree (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .cand_valid      (cand_valid),
        .cand_strip      (cand_strip),
        .crossing_first  (crossing_first),
        .crossing_number (crossing_number),
        .tp_enable       (tp_enable),
        .tp_word         (tp_word),
        .tp_valid        (tp_valid)
    );

    // Register the hit words beside the partitions
    // The room check shares its pointers with the scanners in the east strip, so a hit word taken straight from the
    // partition pin crossed the SRAM block within its cycle.
    logic [3:0]  hit_valid_pin;
    logic [31:0] hit_data_pin [4];

    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            hit_valid_pin <= 4'd0;
        end else begin
            hit_valid_pin <= hit_valid;
        end
    end

    always_ff @(posedge clk_core) begin
        for (int k = 0; k < 4; k++) begin
            hit_data_pin[k] <= hit_data[k];
        end
    end

    // Hit FIFO 0
    hit_fifo_write #(
        .PARTITION (2'd0)
    ) u_fifo0_write (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .hit_valid       (hit_valid_pin[0]),
        .crossing_count  (crossing_count_wide),
        .hit_data        (hit_data_pin[0]),
        .free_pointer    (free_pointer[0]),
        .flush           (flush),
        .write_pointer   (write_pointer[0]),
        .visible_pointer (visible_pointer[0]),
        .write_bank      (write_bank[0]),
        .write_addr      (write_addr[0]),
        .write_data      (write_data[0])
    );

    sram_512x32 u_fifo0_bank0 (
        .clk          (clk_core),
        .write_enable (write_bank[0][0]),
        .write_addr   (write_addr[0]),
        .write_data   (write_data[0]),
        .read_enable  (read_bank[0][0]),
        .read_addr    (read_addr[0]),
        .read_data    (bank0_data[0])
    );

    sram_512x32 u_fifo0_bank1 (
        .clk          (clk_core),
        .write_enable (write_bank[0][1]),
        .write_addr   (write_addr[0]),
        .write_data   (write_data[0]),
        .read_enable  (read_bank[0][1]),
        .read_addr    (read_addr[0]),
        .read_data    (bank1_data[0])
    );

    fifo_scanner u_fifo0_scanner (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .flush           (flush),
        .request_valid   (request_valid[0]),
        .request_ready   (request_ready[0]),
        .request_count   (request_count[23:0]),
        .request_take    (request_take[0]),
        .retire_limit    (retire_limit),
        .write_pointer   (write_pointer[0]),
        .visible_pointer (visible_pointer[0]),
        .free_pointer    (free_pointer[0]),
        .read_bank       (read_bank[0]),
        .read_addr       (read_addr[0]),
        .bank0_data      (bank0_data[0]),
        .bank1_data      (bank1_data[0]),
        .part_ready      (part_ready[0]),
        .part_count      (part_count[4:0]),
        .part_lost       (part_lost[0]),
        .part_dropped    (part_dropped[0]),
        .part_take       (part_take),
        .word_available  (word_available[0]),
        .word            (words[26:0]),
        .word_pop        (word_pop[0])
    );

    // Hit FIFO 1
    hit_fifo_write #(
        .PARTITION (2'd1)
    ) u_fifo1_write (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .hit_valid       (hit_valid_pin[1]),
        .crossing_count  (crossing_count_wide),
        .hit_data        (hit_data_pin[1]),
        .free_pointer    (free_pointer[1]),
        .flush           (flush),
        .write_pointer   (write_pointer[1]),
        .visible_pointer (visible_pointer[1]),
        .write_bank      (write_bank[1]),
        .write_addr      (write_addr[1]),
        .write_data      (write_data[1])
    );

    sram_512x32 u_fifo1_bank0 (
        .clk          (clk_core),
        .write_enable (write_bank[1][0]),
        .write_addr   (write_addr[1]),
        .write_data   (write_data[1]),
        .read_enable  (read_bank[1][0]),
        .read_addr    (read_addr[1]),
        .read_data    (bank0_data[1])
    );

    sram_512x32 u_fifo1_bank1 (
        .clk          (clk_core),
        .write_enable (write_bank[1][1]),
        .write_addr   (write_addr[1]),
        .write_data   (write_data[1]),
        .read_enable  (read_bank[1][1]),
        .read_addr    (read_addr[1]),
        .read_data    (bank1_data[1])
    );

    fifo_scanner u_fifo1_scanner (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .flush           (flush),
        .request_valid   (request_valid[1]),
        .request_ready   (request_ready[1]),
        .request_count   (request_count[47:24]),
        .request_take    (request_take[1]),
        .retire_limit    (retire_limit),
        .write_pointer   (write_pointer[1]),
        .visible_pointer (visible_pointer[1]),
        .free_pointer    (free_pointer[1]),
        .read_bank       (read_bank[1]),
        .read_addr       (read_addr[1]),
        .bank0_data      (bank0_data[1]),
        .bank1_data      (bank1_data[1]),
        .part_ready      (part_ready[1]),
        .part_count      (part_count[9:5]),
        .part_lost       (part_lost[1]),
        .part_dropped    (part_dropped[1]),
        .part_take       (part_take),
        .word_available  (word_available[1]),
        .word            (words[53:27]),
        .word_pop        (word_pop[1])
    );

    // Hit FIFO 2
    hit_fifo_write #(
        .PARTITION (2'd2)
    ) u_fifo2_write (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .hit_valid       (hit_valid_pin[2]),
        .crossing_count  (crossing_count_wide),
        .hit_data        (hit_data_pin[2]),
        .free_pointer    (free_pointer[2]),
        .flush           (flush),
        .write_pointer   (write_pointer[2]),
        .visible_pointer (visible_pointer[2]),
        .write_bank      (write_bank[2]),
        .write_addr      (write_addr[2]),
        .write_data      (write_data[2])
    );

    sram_512x32 u_fifo2_bank0 (
        .clk          (clk_core),
        .write_enable (write_bank[2][0]),
        .write_addr   (write_addr[2]),
        .write_data   (write_data[2]),
        .read_enable  (read_bank[2][0]),
        .read_addr    (read_addr[2]),
        .read_data    (bank0_data[2])
    );

    sram_512x32 u_fifo2_bank1 (
        .clk          (clk_core),
        .write_enable (write_bank[2][1]),
        .write_addr   (write_addr[2]),
        .write_data   (write_data[2]),
        .read_enable  (read_bank[2][1]),
        .read_addr    (read_addr[2]),
        .read_data    (bank1_data[2])
    );

    fifo_scanner u_fifo2_scanner (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .flush           (flush),
        .request_valid   (request_valid[2]),
        .request_ready   (request_ready[2]),
        .request_count   (request_count[71:48]),
        .request_take    (request_take[2]),
        .retire_limit    (retire_limit),
        .write_pointer   (write_pointer[2]),
        .visible_pointer (visible_pointer[2]),
        .free_pointer    (free_pointer[2]),
        .read_bank       (read_bank[2]),
        .read_addr       (read_addr[2]),
        .bank0_data      (bank0_data[2]),
        .bank1_data      (bank1_data[2]),
        .part_ready      (part_ready[2]),
        .part_count      (part_count[14:10]),
        .part_lost       (part_lost[2]),
        .part_dropped    (part_dropped[2]),
        .part_take       (part_take),
        .word_available  (word_available[2]),
        .word            (words[80:54]),
        .word_pop        (word_pop[2])
    );

    // Hit FIFO 3
    hit_fifo_write #(
        .PARTITION (2'd3)
    ) u_fifo3_write (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .hit_valid       (hit_valid_pin[3]),
        .crossing_count  (crossing_count_wide),
        .hit_data        (hit_data_pin[3]),
        .free_pointer    (free_pointer[3]),
        .flush           (flush),
        .write_pointer   (write_pointer[3]),
        .visible_pointer (visible_pointer[3]),
        .write_bank      (write_bank[3]),
        .write_addr      (write_addr[3]),
        .write_data      (write_data[3])
    );

    sram_512x32 u_fifo3_bank0 (
        .clk          (clk_core),
        .write_enable (write_bank[3][0]),
        .write_addr   (write_addr[3]),
        .write_data   (write_data[3]),
        .read_enable  (read_bank[3][0]),
        .read_addr    (read_addr[3]),
        .read_data    (bank0_data[3])
    );

    sram_512x32 u_fifo3_bank1 (
        .clk          (clk_core),
        .write_enable (write_bank[3][1]),
        .write_addr   (write_addr[3]),
        .write_data   (write_data[3]),
        .read_enable  (read_bank[3][1]),
        .read_addr    (read_addr[3]),
        .read_data    (bank1_data[3])
    );

    fifo_scanner u_fifo3_scanner (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .flush           (flush),
        .request_valid   (request_valid[3]),
        .request_ready   (request_ready[3]),
        .request_count   (request_count[95:72]),
        .request_take    (request_take[3]),
        .retire_limit    (retire_limit),
        .write_pointer   (write_pointer[3]),
        .visible_pointer (visible_pointer[3]),
        .free_pointer    (free_pointer[3]),
        .read_bank       (read_bank[3]),
        .read_addr       (read_addr[3]),
        .bank0_data      (bank0_data[3]),
        .bank1_data      (bank1_data[3]),
        .part_ready      (part_ready[3]),
        .part_count      (part_count[19:15]),
        .part_lost       (part_lost[3]),
        .part_dropped    (part_dropped[3]),
        .part_take       (part_take),
        .word_available  (word_available[3]),
        .word            (words[107:81]),
        .word_pop        (word_pop[3])
    );

    // L0 requests and readout
    request_queue u_requests (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .flush           (flush),
        .l0_bcid         (l0_bcid),
        .l0_valid        (l0_valid),
        .l0_ready        (l0_ready),
        .bcr             (sample_bcr_q),
        .crossing_number (crossing_number),
        .crossing_count  (crossing_count_wide),
        .max_latency     (max_latency),
        .request_valid   (request_valid),
        .request_ready   (request_ready),
        .request_count   (request_count),
        .request_take    (request_take),
        .retire_limit    (retire_limit),
        .head_valid      (head_valid),
        .head_bcid       (head_bcid),
        .head_kind       (head_kind),
        .head_pop        (head_pop)
    );

    l0_matcher u_matcher (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .max_latency    (max_latency),
        .flush          (flush),
        .head_valid     (head_valid),
        .head_bcid      (head_bcid),
        .head_kind      (head_kind),
        .head_pop       (head_pop),
        .part_ready     (part_ready),
        .part_count     (part_count),
        .part_lost      (part_lost),
        .part_dropped   (part_dropped),
        .part_take      (part_take),
        .word_available (word_available),
        .words          (words),
        .word_pop       (word_pop),
        .rd_data        (rd_data),
        .rd_valid       (rd_valid),
        .rd_ready       (rd_ready)
    );

endmodule
