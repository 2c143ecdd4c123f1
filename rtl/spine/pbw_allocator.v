// Block allocator and pointer pools

module pbw_allocator (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire        cfg_enable,
    input  wire [19:0] cfg_size,
    input  wire [19:0] cfg_free_index,

    input  wire [7:0]  live,
    input  wire [7:0]  queue_empty,
    input  wire        word_accepted,
    input  wire        marker_launched,
    input  wire        discard,
    input  wire        drain_busy,
    input  wire [7:0]  pointer_taken,
    input  wire [7:0]  slice_flushed,

    output wire        pass_ready,
    output wire        heads_reserved,
    output reg  [19:0] pass_base,
    output wire        pass_end,
    output wire [19:0] next_index,
    output wire [19:0] end_index,
    output reg  [7:0]  ptr_valid,
    output reg  [19:0] ptr_index,
    output wire        alloc_stall
);

    localparam [1:0] STATE_IDLE    = 2'd0;
    localparam [1:0] STATE_RESERVE = 2'd1;
    localparam [1:0] STATE_OPEN    = 2'd2;
    localparam [1:0] STATE_FLUSH   = 2'd3;

    localparam [20:0] HEAD_BLOCKS = 21'd512;
    localparam [2:0]  POOL_DEPTH  = 3'd4;

    reg  [1:0]  state;
    reg  [19:0] next;
    reg         lap;
    reg         base_lap;
    reg  [20:0] free_q;
    reg  [20:0] need_q;
    reg  [19:0] base_candidate_q;
    reg         heads_end_q;
    reg  [1:0]  settle;
    reg         took_q;
    reg  [7:0]  flushed_seen;
    reg  [7:0]  marker_taken;
    reg         pass_started;
    reg  [7:0]  pointer_taken_q;
    reg  [7:0]  slice_flushed_q;
    reg  [2:0]  pool_count [0:7];
    reg  [2:0]  pool_turn;
    integer     slice;
    integer     entry;
    integer     check;

    assign pass_ready = (state == STATE_OPEN);
    assign next_index = next;

    // Derive free space and the next reservation from registered state
    // Block 0 reads as 0 or as N, alternately each time next passes the region's end, so that
    // a FREE_INDEX naming block 0 of the lap after next frees every block up to the region's end.
    wire        free_at_zero = (cfg_free_index == 20'd0) | (cfg_free_index == cfg_size);
    wire        free_ahead   = free_at_zero & ((cfg_free_index == cfg_size) != lap);
    wire [19:0] free_index   = (cfg_free_index == cfg_size) ? 20'd0 : cfg_free_index;
    wire [20:0] distance     = {1'b0, free_index} - {1'b0, next} - 21'd1;
    wire [20:0] free_wrapped = distance[20] ? distance + {1'b0, cfg_size} : distance;
    wire [20:0] free_d       = free_ahead ? {1'b0, cfg_size} - 21'd1 : free_wrapped;
    wire        heads_fit    = ({1'b0, next} + HEAD_BLOCKS) <= {1'b0, cfg_size};
    wire [20:0] need_d       = heads_fit ? HEAD_BLOCKS : HEAD_BLOCKS + {1'b0, cfg_size} - {1'b0, next};

    reg heads_fit_q;

    always @(posedge clk) begin
        free_q           <= free_d;
        need_q           <= need_d;
        heads_fit_q      <= heads_fit;
        base_candidate_q <= heads_fit ? next : 20'd0;
        // Wrap next when the heads end exactly at the region's end
        heads_end_q      <= heads_fit ? ({1'b0, next} + HEAD_BLOCKS == {1'b0, cfg_size}) : (HEAD_BLOCKS == {1'b0, cfg_size});
    end

    // End a pass where the next heads begin, with the skipped blocks up to the region's end
    wire        end_at_zero = ~heads_fit | (next == 20'd0);
    wire        end_lap     = heads_fit ? lap : ~lap;

    assign end_index = end_at_zero ? (end_lap ? cfg_size : 20'd0) : next;

    wire [20:0] heads_end   = {1'b0, pass_base} + HEAD_BLOCKS;
    wire        rewind_wrap = (heads_end == {1'b0, cfg_size});
    wire [19:0] rewind_next = rewind_wrap ? 20'd0 : heads_end[19:0];

    // Free space lags next by one cycle, so discount a block taken on the last edge
    wire fresh        = (settle == 2'd0);
    wire reserve_wait  = (state == STATE_RESERVE) & fresh & ~took_q;
    wire reserve_ready = reserve_wait & cfg_enable;
    wire reserve_go    = reserve_ready & (free_q >= need_q);
    wire pointer_free = fresh & (free_q > {20'd0, took_q});
    wire rewind       = discard & ((state == STATE_OPEN) | (state == STATE_FLUSH));

    assign heads_reserved = reserve_go;
    assign pass_end       = (state == STATE_FLUSH) & (flushed_seen == 8'hff) & ~drain_busy & ~discard;

    // Refill pools round robin, one index a cycle
    reg  [7:0] pool_wants;
    reg  [7:0] pool_pick;
    reg  [2:0] pick_slice;
    reg        pick_found;
    reg  [2:0] candidate;
    integer    step;

    // Fill the pools only once the pass has a word, so that slices switched off between passes lose no indices.
    // Keep refilling after the marker until the slice has taken it, because the words queued ahead of it can close more blocks than a pool holds.
    always @(*) begin
        for (slice = 0; slice < 8; slice = slice + 1) begin
            pool_wants[slice] = (((state == STATE_OPEN) & pass_started) | ((state == STATE_FLUSH) & ~marker_taken[slice])) & live[slice] & (pool_count[slice] < POOL_DEPTH);
        end
        pick_found = 1'b0;
        pick_slice = 3'd0;
        for (step = 1; step <= 8; step = step + 1) begin
            candidate = pool_turn + step[2:0];
            if (~pick_found & pool_wants[candidate]) begin
                pick_found = 1'b1;
                pick_slice = candidate;
            end
        end
        pool_pick = 8'h00;
        if (pick_found & pointer_free) begin
            pool_pick[pick_slice] = 1'b1;
        end
    end

    // Decide a refill without waiting for the pick, to keep the gate enables shallow
    wire refill_wanted = (pool_wants != 8'h00);
    wire take          = refill_wanted & pointer_free;

    assign alloc_stall = (reserve_wait & (free_q < need_q)) | (refill_wanted & fresh & ~pointer_free);

    always @(posedge clk) begin
        if (reset) begin
            state           <= STATE_IDLE;
            settle          <= 2'd0;
            took_q          <= 1'b0;
            pass_started    <= 1'b0;
            pointer_taken_q <= 8'h00;
            slice_flushed_q <= 8'h00;
            pool_turn       <= 3'd7;
            ptr_valid       <= 8'h00;
            for (entry = 0; entry < 8; entry = entry + 1) begin
                pool_count[entry] <= 3'd0;
            end
        end else begin
            pointer_taken_q <= pointer_taken;
            slice_flushed_q <= slice_flushed;
            took_q          <= take;
            ptr_valid       <= pool_pick;

            if (settle != 2'd0) begin
                settle <= settle - 2'd1;
            end

            // Step the pass state
            case (state)
                STATE_IDLE: begin
                    if (cfg_enable) begin
                        state <= STATE_RESERVE;
                    end
                end
                STATE_RESERVE: begin
                    if (~cfg_enable) begin
                        state <= STATE_IDLE;
                    end else if (reserve_go) begin
                        state  <= STATE_OPEN;
                        settle <= 2'd2;
                    end
                end
                STATE_OPEN: begin
                    if (marker_launched) begin
                        state <= STATE_FLUSH;
                    end
                end
                default: begin
                    if (discard) begin
                        state <= STATE_OPEN;
                    end else if (pass_end) begin
                        state <= cfg_enable ? STATE_RESERVE : STATE_IDLE;
                    end
                end
            endcase

            if (take) begin
                pool_turn <= pick_slice;
            end

            if (rewind) begin
                settle <= 2'd2;
            end

            if (heads_reserved | discard) begin
                pass_started <= 1'b0;
            end else if (word_accepted) begin
                pass_started <= 1'b1;
            end

            for (entry = 0; entry < 8; entry = entry + 1) begin
                if (~live[entry] | slice_flushed_q[entry]) begin
                    pool_count[entry] <= 3'd0;
                end else begin
                    pool_count[entry] <= pool_count[entry] + {2'b00, pool_pick[entry]} - {2'b00, pointer_taken_q[entry]};
                end
            end
        end
    end

    // Open a pass at the reserved heads
    // The gates below leave the space comparisons to the registers' own logic, so
    // that no enable waits for a 21-bit compare. They also open while a reservation
    // or a refill waits for space, which is rare.
    wire base_clk;

    pbw_clock_gate u_base_gate (
        .clk       (clk),
        .enable    (reset | reserve_ready),
        .scan_en   (scan_en),
        .gated_clk (base_clk)
    );

    always @(posedge base_clk) begin
        if (reset) begin
            pass_base <= 20'd0;
            base_lap  <= 1'b0;
        end else if (reserve_go) begin
            pass_base <= base_candidate_q;
            base_lap  <= heads_fit_q ? lap : ~lap;
        end
    end

    // Step the next index, and restart a discarded pass above its own heads
    wire next_clk;

    pbw_clock_gate u_next_gate (
        .clk       (clk),
        .enable    (reset | reserve_ready | refill_wanted | rewind),
        .scan_en   (scan_en),
        .gated_clk (next_clk)
    );

    always @(posedge next_clk) begin
        if (reset) begin
            next <= 20'd0;
            lap  <= 1'b0;
        end else if (rewind) begin
            next <= rewind_next;
            lap  <= base_lap ^ rewind_wrap;
        end else if (take) begin
            next <= (next == cfg_size - 20'd1) ? 20'd0 : next + 20'd1;
            lap  <= lap ^ (next == cfg_size - 20'd1);
        end else if (reserve_go) begin
            next <= heads_end_q ? 20'd0 : base_candidate_q + HEAD_BLOCKS[19:0];
            lap  <= lap ^ ~heads_fit_q ^ heads_end_q;
        end
    end

    // Hand out the next index
    wire index_clk;

    pbw_clock_gate u_index_gate (
        .clk       (clk),
        .enable    (refill_wanted & ~reset),
        .scan_en   (scan_en),
        .gated_clk (index_clk)
    );

    always @(posedge index_clk) begin
        if (take) begin
            ptr_index <= next;
        end
    end

    // Clear the flush flags at the marker and collect them until the pass ends
    wire flush_clk;

    pbw_clock_gate u_flush_gate (
        .clk       (clk),
        .enable    (reset | ((state == STATE_OPEN) & marker_launched) | ((state == STATE_FLUSH) & ~discard & ~pass_end)),
        .scan_en   (scan_en),
        .gated_clk (flush_clk)
    );

    always @(posedge flush_clk) begin
        if (reset | (state != STATE_FLUSH)) begin
            flushed_seen <= 8'h00;
            marker_taken <= 8'h00;
        end else begin
            flushed_seen <= flushed_seen | slice_flushed_q;
            marker_taken <= marker_taken | queue_empty;
        end
    end

`ifndef SYNTHESIS
    // Arm the checks once a reset has been seen, because a random start can break them before
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        if (reset)
            checks_armed <= 1'b1;
        if (checks_armed && !reset) begin
            assert (!(take && reserve_go)) else $error("pbw_allocator: pool refill during a reservation");
            assert (!(state != STATE_IDLE && next >= cfg_size)) else $error("pbw_allocator: next index outside the region");
            for (check = 0; check < 8; check = check + 1) begin
                assert (!(live[check] && !slice_flushed_q[check] && pointer_taken_q[check] && pool_count[check] == 3'd0 && !pool_pick[check])) else $error("pbw_allocator: slice %0d took an index that it was never sent", check);
                assert (pool_count[check] <= POOL_DEPTH) else $error("pbw_allocator: pool count of slice %0d above four", check);
            end
        end
    end
`endif

endmodule
