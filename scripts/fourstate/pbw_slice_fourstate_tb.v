// Four-state reset bench of pbw_slice

`timescale 1ns/1ps

module pbw_slice_fourstate_tb;

    // The spine holds the slice reset for a few cycles, and this bench for a few more
    localparam RESET_CYCLES = 16;

    // Check every output from this edge of the first reset to the end of the run, across the later reset.
    // The slice registers rst_n at its port and then resets its units, and an output register takes
    // a third edge, so the fourth is the first at which every output must hold a known value.
    localparam ARM_EDGES = 4;

    localparam [2:0] SLICE = 3'd5;
    localparam       QUEUE_DEPTH = 6;
    localparam       POOL_DEPTH = 4;

    reg          clk;
    reg          rst_n;
    reg          scan_en;
    reg          scan_in;
    wire         scan_out;
    reg          cfg_strip_en;
    reg          bc_valid;
    reg          bc_base;
    reg  [95:0]  bc_data;
    wire         bc_credit;
    reg          ptr_valid;
    reg  [19:0]  ptr_index;
    wire         ptr_taken;
    wire         blk_req;
    wire [19:0]  blk_req_index;
    reg          blk_grant;
    wire [127:0] blk_data;
    wire         sts_ready;
    wire         sts_flushed;

    pbw_slice dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .slice_id      (SLICE),
        .cfg_strip_en  (cfg_strip_en),
        .bc_valid      (bc_valid),
        .bc_base       (bc_base),
        .bc_data       (bc_data),
        .bc_credit     (bc_credit),
        .ptr_valid     (ptr_valid),
        .ptr_index     (ptr_index),
        .ptr_taken     (ptr_taken),
        .blk_req       (blk_req),
        .blk_req_index (blk_req_index),
        .blk_grant     (blk_grant),
        .blk_data      (blk_data),
        .sts_ready     (sts_ready),
        .sts_flushed   (sts_flushed)
    );

    // Clock, 850 MHz
    initial begin
        clk = 1'b0;
        forever #0.588 clk = ~clk;
    end

    // Tick in mid-cycle, where outputs are settled and inputs change
    event   tick;
    integer cycle;

    initial begin
        cycle = 0;
        forever begin
            @(negedge clk);
            #0.2;
            cycle = cycle + 1;
            -> tick;
        end
    end

    // Count reset edges and arm the checks
    integer reset_edges;
    reg     armed;

    initial begin
        reset_edges = 0;
        armed       = 1'b0;
    end

    always @(posedge clk) begin
        reset_edges = rst_n ? 0 : reset_edges + 1;
        if (reset_edges >= ARM_EDGES) begin
            armed = 1'b1;
        end
    end

    // Check the outputs
    integer unknown_count;
    integer idle_index;
    integer idle_scan_out;
    integer checks;

    task report_unknown(input [8*16-1:0] name, input [127:0] value);
        begin
            unknown_count = unknown_count + 1;
            if (unknown_count <= 20) begin
                $display("FOURSTATE UNKNOWN: %0s = %0b at cycle %0d (%0t)", name, value, cycle, $time);
            end
        end
    endtask

    initial begin
        unknown_count = 0;
        idle_index    = 0;
        idle_scan_out = 0;
        checks        = 0;
    end

    always @(tick) begin
        if (armed) begin
            checks = checks + 1;

            // Control outputs, at all times
            if (^bc_credit === 1'bx)   report_unknown("bc_credit", bc_credit);
            if (^ptr_taken === 1'bx)   report_unknown("ptr_taken", ptr_taken);
            if (^blk_req === 1'bx)     report_unknown("blk_req", blk_req);
            if (^sts_ready === 1'bx)   report_unknown("sts_ready", sts_ready);
            if (^sts_flushed === 1'bx) report_unknown("sts_flushed", sts_flushed);

            // Block bus, zero outside its beats, so known at all times
            if (^blk_data === 1'bx)    report_unknown("blk_data", blk_data);

            // Request index, while a request is up
            if (blk_req === 1'b1 && ^blk_req_index === 1'bx) report_unknown("blk_req_index", blk_req_index);

            // Count the unknown values that are allowed, to show them in the summary
            if (blk_req !== 1'b1 && ^blk_req_index === 1'bx) idle_index = idle_index + 1;
            if (^scan_out === 1'bx)                          idle_scan_out = idle_scan_out + 1;
        end
    end

    // Stop on any failure of the run itself
    task fail(input [8*60-1:0] text);
        begin
            $display("FOURSTATE FAIL: %0s at cycle %0d (%0t)", text, cycle, $time);
            $finish;
        end
    endtask

    // Spine side: credits, base, words, pool and grants
    reg  [95:0] words [0:255];
    integer     words_queued;
    integer     words_sent;
    integer     credits;
    reg         need_base;
    reg  [19:0] pass_base;
    reg         ready_seen;
    integer     pool_count;
    reg         pool_open;
    reg         marker_out;
    reg  [19:0] next_pointer;
    integer     cooldown;
    reg         request_registered;
    reg         grant_registered;
    integer     grants;
    integer     flushes;
    integer     total_words;

    initial begin
        scan_en      = 1'b0;
        scan_in      = 1'b0;
        cfg_strip_en = 1'b1;
        bc_valid     = 1'b0;
        bc_base      = 1'b0;
        bc_data      = 96'd0;
        ptr_valid    = 1'b0;
        ptr_index    = 20'd0;
        blk_grant    = 1'b0;
        words_queued = 0;
        words_sent   = 0;
        credits      = 0;
        need_base    = 1'b0;
        pass_base    = 20'd0;
        ready_seen   = 1'b0;
        pool_count   = 0;
        pool_open    = 1'b0;
        marker_out   = 1'b0;
        next_pointer = 20'd512;
        cooldown     = 0;
        request_registered = 1'b0;
        grant_registered   = 1'b0;
        grants       = 0;
        flushes      = 0;
        total_words  = 0;
    end

    always @(tick) begin
        bc_valid  = 1'b0;
        bc_base   = 1'b0;
        bc_data   = 96'd0;
        ptr_valid = 1'b0;
        ptr_index = 20'd0;
        blk_grant = 1'b0;

        if (!rst_n || sts_ready !== 1'b1) begin
            // Nothing goes to a slice in reset or clearing, and every count starts again
            words_queued = rst_n ? words_queued : 0;
            words_sent   = rst_n ? words_sent : 0;
            credits      = 0;
            pool_count   = 0;
            pool_open    = 1'b0;
            ready_seen   = 1'b0;
            marker_out   = 1'b0;
            cooldown     = 0;
            request_registered = 1'b0;
            grant_registered   = 1'b0;
        end else begin
            if (!ready_seen) begin
                ready_seen = 1'b1;
                credits    = QUEUE_DEPTH;
                need_base  = 1'b1;
                pool_open  = 1'b1;
            end

            // Take back credits and pointers
            if (bc_credit === 1'b1) credits = credits + 1;
            if (ptr_taken === 1'b1) pool_count = pool_count - 1;

            // End of pass: stop the pool once every credit is back, clear it at the flush
            if (marker_out && credits == QUEUE_DEPTH) pool_open = 1'b0;
            if (sts_flushed === 1'b1) begin
                flushes    = flushes + 1;
                marker_out = 1'b0;
                pool_count = 0;
                pool_open  = 1'b1;
                pass_base  = pass_base + 20'd1024;
                need_base  = 1'b1;
            end

            // Send the base first, then the queued words
            if (credits > 0 && need_base) begin
                bc_valid  = 1'b1;
                bc_base   = 1'b1;
                bc_data   = {76'd0, pass_base};
                credits   = credits - 1;
                need_base = 1'b0;
            end else if (credits > 0 && !marker_out && words_sent < words_queued) begin
                bc_valid   = 1'b1;
                bc_data    = words[words_sent % 256];
                credits    = credits - 1;
                marker_out  = bc_data[90];
                words_sent  = words_sent + 1;
                total_words = total_words + 1;
            end

            // Fill the pool
            if (pool_open && pool_count < POOL_DEPTH) begin
                ptr_valid    = 1'b1;
                ptr_index    = next_pointer;
                next_pointer = next_pointer + 20'd1;
                pool_count   = pool_count + 1;
            end

            // Register the request, decide in the next cycle and drive the grant from a register, as the
            // spine's arbiter does. A grant any earlier finds the block's first beats not yet buffered.
            blk_grant = grant_registered;
            if (cooldown > 0) begin
                cooldown         = cooldown - 1;
                grant_registered = 1'b0;
            end else if (request_registered) begin
                grant_registered = 1'b1;
                grants           = grants + 1;
                cooldown         = 5;
            end else begin
                grant_registered = 1'b0;
            end
            request_registered = (blk_req === 1'b1);
        end
    end

    function [95:0] prim_word(input [19:0] v0, input [19:0] v1, input [19:0] v2, input [4:0] x0, input [4:0] x1,
                              input [3:0] y0, input [3:0] y1, input [11:0] draw, input cut);
        prim_word = {4'd0, cut, 1'b0, draw, y1, y0, x1, x0, v2, v1, v0};
    endfunction

    task queue_word(input [95:0] word);
        begin
            words[words_queued % 256] = word;
            words_queued = words_queued + 1;
        end
    endtask

    task queue_marker;
        begin
            queue_word({5'd0, 1'b1, 90'd0});
        end
    endtask

    // Queue small rectangles that start on one of this slice's bins
    integer seed;
    integer vertex;

    task queue_random(input integer count);
        integer index;
        reg [4:0] x0;
        reg [3:0] y0;
        begin
            for (index = 0; index < count; index = index + 1) begin
                x0 = 4 * ($unsigned($random(seed)) % 7) + SLICE[1:0];
                y0 = 2 * ($unsigned($random(seed)) % 7) + SLICE[2];
                queue_word(prim_word(vertex, vertex + 1, vertex + 2, x0, x0 + ($unsigned($random(seed)) % 6),
                                     y0, y0 + ($unsigned($random(seed)) % 3), 12'h05a, 1'b0));
                vertex = vertex + (($unsigned($random(seed)) % 2) ? 1 : 3);
            end
        end
    endtask

    task queue_full_screen(input integer count);
        integer index;
        begin
            for (index = 0; index < count; index = index + 1) begin
                queue_word(prim_word(vertex, vertex + 1, vertex + 2, 5'd0, 5'd31, 4'd0, 4'd15, 12'h100 + index, 1'b1));
                vertex = vertex + 3;
            end
        end
    endtask

    // Waits with limits
    task wait_ready(input integer limit);
        integer waited;
        begin
            waited = 0;
            while (!ready_seen) begin
                @(tick);
                waited = waited + 1;
                if (waited > limit) fail("sts_ready did not rise");
            end
        end
    endtask

    task wait_flushes(input integer count, input integer limit);
        integer waited;
        begin
            waited = 0;
            while (flushes < count) begin
                @(tick);
                waited = waited + 1;
                if (waited > limit) fail("sts_flushed did not pulse");
            end
        end
    endtask

    task wait_grants(input integer count, input integer limit);
        integer waited;
        integer start;
        begin
            waited = 0;
            start  = grants;
            while (grants - start < count) begin
                @(tick);
                waited = waited + 1;
                if (waited > limit) fail("burst requests stopped");
            end
        end
    endtask

    task slice_reset;
        begin
            @(tick);
            rst_n = 1'b0;
            repeat (RESET_CYCLES) @(tick);
            rst_n = 1'b1;
        end
    endtask

    // Sequence
    initial begin
        seed   = 11;
        vertex = 16;
        rst_n  = 1'b0;

        // Power-on reset from an unknown state
        $display("FOURSTATE: power-on reset of slice %0d", SLICE);
        repeat (RESET_CYCLES) @(tick);
        rst_n = 1'b1;
        if (!armed) fail("checks not armed after the power-on reset");

        // Clear, then idle
        wait_ready(200);
        $display("FOURSTATE: sts_ready at cycle %0d", cycle);
        repeat (200) @(tick);

        // First pass
        $display("FOURSTATE: traffic from cycle %0d", cycle);
        queue_random(24);
        queue_full_screen(8);
        queue_random(8);
        queue_marker;
        wait_flushes(1, 20000);
        $display("FOURSTATE: pass 1 flushed at cycle %0d after %0d grants", cycle, grants);
        repeat (100) @(tick);

        // Reset while the end-of-pass blocks go out
        queue_full_screen(8);
        queue_marker;
        wait_grants(12, 20000);
        $display("FOURSTATE: slice reset in mid-traffic at cycle %0d", cycle);
        slice_reset;
        wait_ready(200);
        $display("FOURSTATE: sts_ready again at cycle %0d", cycle);
        queue_random(16);
        queue_full_screen(2);
        queue_marker;
        wait_flushes(2, 20000);
        $display("FOURSTATE: pass after the reset flushed at cycle %0d", cycle);

        // Idle tail
        repeat (300) @(tick);

        // Verdict
        $display("FOURSTATE: %0d cycles checked, %0d words, %0d grants, %0d flushes", checks, total_words, grants, flushes);
        $display("FOURSTATE: allowed unknowns in %0d blk_req_index and %0d scan_out samples", idle_index, idle_scan_out);
        if (checks < 1000 || grants < 100 || flushes < 2) begin
            fail("too little was checked");
        end else if (unknown_count != 0) begin
            $display("FOURSTATE FAIL: %0d unknown output values", unknown_count);
        end else begin
            $display("FOURSTATE PASS");
        end
        $finish;
    end

    // Time limit
    initial begin
        #1000000;
        fail("time limit of 1 ms reached");
    end

endmodule
