// Four-state reset bench of pbw_top

`timescale 1ns/1ps

module pbw_top_fourstate_tb;

    // Shortest resets that Interface allows
    localparam CORE_RESET_CLK_CYCLES  = 16;
    localparam CORE_RESET_RING_CYCLES = 4;
    localparam RING_RESET_RING_CYCLES = 4;

    // Check every output from this edge of the first reset to the end of the run, across every later reset.
    // The reset synchronizer takes two edges and an output register a third, so the fourth is the first
    // edge at which every output must hold a known value.
    localparam ARM_CLK_EDGES  = 4;
    localparam ARM_RING_EDGES = 4;

    localparam NODE_ID        = 4'd2;
    localparam REG_CTRL       = 8'd0;
    localparam REG_PB_BASE_LO = 8'd1;
    localparam REG_PB_BASE_HI = 8'd2;
    localparam REG_PB_SIZE    = 8'd3;
    localparam REG_FREE_INDEX = 8'd4;
    localparam REG_COMMIT     = 8'd5;
    localparam REG_STATUS     = 8'd8;

    reg          clk;
    reg          rst_n;
    reg          scan_en;
    reg  [9:0]   scan_in;
    wire [9:0]   scan_out;
    reg          pwr_iso_en;
    reg          prim_valid;
    wire         prim_ready;
    reg  [95:0]  prim_data;
    wire         prim_pass_done;
    wire         axi_awvalid;
    reg          axi_awready;
    wire [39:0]  axi_awaddr;
    wire [7:0]   axi_awlen;
    wire [2:0]   axi_awsize;
    wire [1:0]   axi_awburst;
    wire         axi_wvalid;
    reg          axi_wready;
    wire [127:0] axi_wdata;
    wire [15:0]  axi_wstrb;
    wire         axi_wlast;
    reg          axi_bvalid;
    wire         axi_bready;
    reg  [1:0]   axi_bresp;
    reg          ring_clk;
    reg          ring_rst_n;
    reg          ring_in_valid;
    reg  [7:0]   ring_in_data;
    wire         ring_out_valid;
    wire [7:0]   ring_out_data;

    pbw_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .pwr_iso_en     (pwr_iso_en),
        .prim_valid     (prim_valid),
        .prim_ready     (prim_ready),
        .prim_data      (prim_data),
        .prim_pass_done (prim_pass_done),
        .axi_awvalid    (axi_awvalid),
        .axi_awready    (axi_awready),
        .axi_awaddr     (axi_awaddr),
        .axi_awlen      (axi_awlen),
        .axi_awsize     (axi_awsize),
        .axi_awburst    (axi_awburst),
        .axi_wvalid     (axi_wvalid),
        .axi_wready     (axi_wready),
        .axi_wdata      (axi_wdata),
        .axi_wstrb      (axi_wstrb),
        .axi_wlast      (axi_wlast),
        .axi_bvalid     (axi_bvalid),
        .axi_bready     (axi_bready),
        .axi_bresp      (axi_bresp),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    // Clocks, 850 MHz and an unrelated 100 MHz
    initial begin
        clk = 1'b0;
        forever #0.588 clk = ~clk;
    end

    initial begin
        ring_clk = 1'b0;
        #3.37;
        forever #5.0 ring_clk = ~ring_clk;
    end

    // Tick in mid-cycle, where outputs are settled and inputs change
    event core_tick;
    event ring_tick;
    integer cycle;
    integer ring_cycle;

    initial begin
        cycle = 0;
        forever begin
            @(negedge clk);
            #0.2;
            cycle = cycle + 1;
            -> core_tick;
        end
    end

    initial begin
        ring_cycle = 0;
        forever begin
            @(negedge ring_clk);
            #1.0;
            ring_cycle = ring_cycle + 1;
            -> ring_tick;
        end
    end

    // Count reset edges and arm the checks
    integer core_reset_edges;
    integer ring_reset_edges;
    integer core_reset_ring_edges;
    reg     core_armed;
    reg     ring_armed;

    initial begin
        core_reset_edges      = 0;
        ring_reset_edges      = 0;
        core_reset_ring_edges = 0;
        core_armed            = 1'b0;
        ring_armed            = 1'b0;
    end

    always @(posedge clk) begin
        core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
        if (core_reset_edges >= ARM_CLK_EDGES) begin
            core_armed = 1'b1;
        end
    end

    always @(posedge ring_clk) begin
        ring_reset_edges      = ring_rst_n ? 0 : ring_reset_edges + 1;
        core_reset_ring_edges = rst_n ? 0 : core_reset_ring_edges + 1;
        if (ring_reset_edges >= ARM_RING_EDGES) begin
            ring_armed = 1'b1;
        end
    end

    // Check the outputs
    integer unknown_count;
    integer idle_awaddr;
    integer idle_wdata;
    integer idle_ring_data;
    integer idle_scan_out;
    integer core_checks;
    integer ring_checks;

    task report_unknown(input [8*16-1:0] name, input [127:0] value);
        begin
            unknown_count = unknown_count + 1;
            if (unknown_count <= 20) begin
                $display("FOURSTATE UNKNOWN: %0s = %0b at clk cycle %0d, ring_clk cycle %0d (%0t)", name, value, cycle, ring_cycle, $time);
            end
        end
    endtask

    initial begin
        unknown_count = 0;
        idle_awaddr    = 0;
        idle_wdata     = 0;
        idle_ring_data = 0;
        idle_scan_out  = 0;
        core_checks   = 0;
        ring_checks   = 0;
    end

    always @(core_tick) begin
        if (core_armed) begin
            core_checks = core_checks + 1;

            // Control outputs, at all times
            if (^prim_ready === 1'bx)     report_unknown("prim_ready", prim_ready);
            if (^prim_pass_done === 1'bx) report_unknown("prim_pass_done", prim_pass_done);
            if (^axi_awvalid === 1'bx)    report_unknown("axi_awvalid", axi_awvalid);
            if (^axi_wvalid === 1'bx)     report_unknown("axi_wvalid", axi_wvalid);
            if (^axi_wlast === 1'bx)      report_unknown("axi_wlast", axi_wlast);
            if (^axi_bready === 1'bx)     report_unknown("axi_bready", axi_bready);

            // Fixed burst fields, at all times
            if (^axi_awlen === 1'bx)      report_unknown("axi_awlen", axi_awlen);
            if (^axi_awsize === 1'bx)     report_unknown("axi_awsize", axi_awsize);
            if (^axi_awburst === 1'bx)    report_unknown("axi_awburst", axi_awburst);
            if (^axi_wstrb === 1'bx)      report_unknown("axi_wstrb", axi_wstrb);

            // Payloads, while their valid is high
            if (axi_awvalid === 1'b1 && ^axi_awaddr === 1'bx) report_unknown("axi_awaddr", axi_awaddr);
            if (axi_wvalid === 1'b1 && ^axi_wdata === 1'bx)   report_unknown("axi_wdata", axi_wdata);

            // Count the unknown payloads that are allowed, to show them in the summary
            if (axi_awvalid !== 1'b1 && ^axi_awaddr === 1'bx) idle_awaddr = idle_awaddr + 1;
            if (axi_wvalid !== 1'b1 && ^axi_wdata === 1'bx)   idle_wdata = idle_wdata + 1;
            if (^scan_out === 1'bx)                           idle_scan_out = idle_scan_out + 1;
        end
    end

    always @(ring_tick) begin
        if (ring_armed) begin
            ring_checks = ring_checks + 1;
            if (^ring_out_valid === 1'bx) report_unknown("ring_out_valid", ring_out_valid);
            if (ring_out_valid === 1'b1 && ^ring_out_data === 1'bx) report_unknown("ring_out_data", ring_out_data);
            if (ring_out_valid !== 1'b1 && ^ring_out_data === 1'bx) idle_ring_data = idle_ring_data + 1;
        end
    end

    // Stop on any failure of the run itself
    task fail(input [8*60-1:0] text);
        begin
            $display("FOURSTATE FAIL: %0s at cycle %0d (%0t)", text, cycle, $time);
            $finish;
        end
    endtask

    // Front end
    reg  [95:0] words [0:255];
    integer     words_queued;
    integer     words_sent;

    initial begin
        prim_valid   = 1'b0;
        prim_data    = 96'd0;
        words_queued = 0;
        words_sent   = 0;
    end

    always @(core_tick) begin
        if (!rst_n) begin
            words_queued = 0;
            words_sent   = 0;
            prim_valid   = 1'b0;
            prim_data    = 96'd0;
        end else if (words_sent < words_queued) begin
            prim_valid = 1'b1;
            prim_data  = words[words_sent % 256];
            if (prim_ready === 1'b1) begin
                words_sent = words_sent + 1;
            end
        end else begin
            prim_valid = 1'b0;
            prim_data  = 96'd0;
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

    // Queue small random rectangles on one draw, with some shared vertices
    integer seed;
    integer vertex;

    task queue_random(input integer count);
        integer index;
        reg [4:0] x0;
        reg [3:0] y0;
        begin
            for (index = 0; index < count; index = index + 1) begin
                x0 = $unsigned($random(seed)) % 30;
                y0 = $unsigned($random(seed)) % 14;
                queue_word(prim_word(vertex, vertex + 1, vertex + 2, x0, x0 + ($unsigned($random(seed)) % 3),
                                     y0, y0 + ($unsigned($random(seed)) % 2), 12'h05a, 1'b0));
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

    // AXI4 slave, reset with the block
    integer aw_count;
    integer w_beats;
    integer w_bursts;
    integer b_count;
    integer b_due [0:63];
    integer total_aw;
    integer total_beats;
    integer total_b;

    initial begin
        axi_awready = 1'b0;
        axi_wready  = 1'b0;
        axi_bvalid  = 1'b0;
        axi_bresp   = 2'b00;
        aw_count    = 0;
        w_beats     = 0;
        w_bursts    = 0;
        b_count     = 0;
        total_aw    = 0;
        total_beats = 0;
        total_b     = 0;
    end

    always @(core_tick) begin
        if (!rst_n) begin
            axi_awready = 1'b0;
            axi_wready  = 1'b0;
            axi_bvalid  = 1'b0;
            aw_count    = 0;
            w_beats     = 0;
            w_bursts    = 0;
            b_count     = 0;
        end else begin
            // Hold each ready low about one cycle in eight
            axi_awready = ($unsigned($random(seed)) % 8) != 0;
            axi_wready  = ($unsigned($random(seed)) % 8) != 0;
            if (axi_awvalid === 1'b1 && axi_awready) begin
                aw_count = aw_count + 1;
                total_aw = total_aw + 1;
            end
            if (axi_wvalid === 1'b1 && axi_wready) begin
                w_beats     = w_beats + 1;
                total_beats = total_beats + 1;
                if (axi_wlast === 1'b1) begin
                    b_due[w_bursts % 64] = cycle + 3;
                    w_bursts = w_bursts + 1;
                end
            end

            // Respond in order, a few cycles after the last beat and never before the address
            axi_bvalid = (b_count < w_bursts) && (b_count < aw_count) && (cycle >= b_due[b_count % 64]);
            if (axi_bvalid && axi_bready === 1'b1) begin
                b_count = b_count + 1;
                total_b = total_b + 1;
            end
        end
    end

    // Count passes
    integer passes_done;

    initial passes_done = 0;

    always @(core_tick) begin
        if (prim_pass_done === 1'b1) begin
            passes_done = passes_done + 1;
        end
    end

    // Ring driver
    reg [7:0] reply [0:5];
    integer   reply_count;

    initial begin
        ring_in_valid = 1'b0;
        ring_in_data  = 8'd0;
        reply_count   = 0;
    end

    always @(ring_tick) begin
        if (ring_out_valid === 1'b1 && reply_count < 6) begin
            reply[reply_count] = ring_out_data;
            reply_count = reply_count + 1;
        end
    end

    task ring_frame(input write, input [7:0] number, input [31:0] data);
        integer position;
        reg [7:0] byte_value;
        begin
            reply_count = 0;
            for (position = 0; position < 6; position = position + 1) begin
                case (position)
                    0:       byte_value = {3'b000, write, NODE_ID};
                    1:       byte_value = number;
                    default: byte_value = data[8*(position-2) +: 8];
                endcase
                @(ring_tick);
                ring_in_valid = 1'b1;
                ring_in_data  = byte_value;
            end
            @(ring_tick);
            ring_in_valid = 1'b0;
            ring_in_data  = 8'd0;
            repeat (3) @(ring_tick);
        end
    endtask

    task ring_write(input [7:0] number, input [31:0] data);
        begin
            ring_frame(1'b1, number, data);
        end
    endtask

    task configure;
        begin
            ring_write(REG_PB_BASE_LO, 32'h0400_0000);
            ring_write(REG_PB_BASE_HI, 32'h0000_0000);
            ring_write(REG_PB_SIZE, 32'd4096);
            ring_write(REG_FREE_INDEX, 32'd0);
            ring_write(REG_CTRL, 32'd3);
            ring_write(REG_COMMIT, 32'd0);
        end
    endtask

    // Waits with limits
    task wait_ready(input integer limit);
        integer waited;
        begin
            waited = 0;
            while (prim_ready !== 1'b1) begin
                @(core_tick);
                waited = waited + 1;
                if (waited > limit) fail("prim_ready did not rise");
            end
        end
    endtask

    task wait_passes(input integer count, input integer limit);
        integer waited;
        begin
            waited = 0;
            while (passes_done < count) begin
                @(core_tick);
                waited = waited + 1;
                if (waited > limit) fail("prim_pass_done did not pulse");
            end
        end
    endtask

    task wait_beats(input integer count, input integer limit);
        integer waited;
        integer start;
        begin
            waited = 0;
            start  = total_beats;
            while (total_beats - start < count) begin
                @(core_tick);
                waited = waited + 1;
                if (waited > limit) fail("W beats stopped");
            end
        end
    endtask

    // Core reset of the shortest allowed length
    task core_reset;
        begin
            @(core_tick);
            rst_n = 1'b0;
            while (core_reset_edges < CORE_RESET_CLK_CYCLES || core_reset_ring_edges < CORE_RESET_RING_CYCLES) begin
                @(core_tick);
            end
            rst_n = 1'b1;
        end
    endtask

    // Sequence
    integer passes_before;

    initial begin
        seed       = 7;
        vertex     = 16;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        pwr_iso_en = 1'b0;
        scan_en    = 1'b0;
        scan_in    = 10'd0;

        // Power-on resets, both at once from an unknown state
        $display("FOURSTATE: power-on reset of rst_n and ring_rst_n");
        while (core_reset_edges < CORE_RESET_CLK_CYCLES || core_reset_ring_edges < CORE_RESET_RING_CYCLES
               || ring_reset_edges < RING_RESET_RING_CYCLES) begin
            @(core_tick);
        end
        rst_n = 1'b1;
        @(ring_tick);
        ring_rst_n = 1'b1;
        if (!core_armed || !ring_armed) fail("checks not armed after the power-on reset");

        // Idle, then configure and wait for the slices
        $display("FOURSTATE: idle from cycle %0d", cycle);
        repeat (200) @(core_tick);
        $display("FOURSTATE: configure over the ring at cycle %0d", cycle);
        configure;
        wait_ready(4000);
        $display("FOURSTATE: prim_ready at cycle %0d", cycle);

        // First pass
        queue_random(24);
        queue_full_screen(2);
        queue_random(8);
        queue_marker;
        wait_passes(1, 20000);
        $display("FOURSTATE: pass 1 done at cycle %0d, %0d W beats so far", cycle, total_beats);
        repeat (100) @(core_tick);

        // rst_n alone while the end-of-pass blocks go out
        queue_full_screen(4);
        queue_marker;
        wait_beats(40, 20000);
        $display("FOURSTATE: rst_n alone in mid-traffic at cycle %0d", cycle);
        core_reset;
        $display("FOURSTATE: rst_n released at cycle %0d", cycle);
        repeat (50) @(core_tick);
        ring_write(REG_COMMIT, 32'd0);
        wait_ready(4000);
        $display("FOURSTATE: prim_ready again at cycle %0d", cycle);
        passes_before = passes_done;
        queue_random(16);
        queue_marker;
        wait_passes(passes_before + 1, 20000);
        $display("FOURSTATE: pass after rst_n done at cycle %0d", cycle);

        // ring_rst_n alone in mid-frame, with traffic in the core
        queue_random(24);
        queue_full_screen(1);
        queue_marker;
        passes_before = passes_done;
        fork
            begin
                @(ring_tick);
                ring_in_valid = 1'b1;
                ring_in_data  = {3'b000, 1'b1, NODE_ID};
                @(ring_tick);
                ring_in_data  = REG_CTRL;
                @(ring_tick);
                ring_in_data  = 8'h03;
                $display("FOURSTATE: ring_rst_n alone in mid-frame at ring cycle %0d", ring_cycle);
                ring_rst_n = 1'b0;
                @(ring_tick);
                ring_in_data  = 8'h00;
                @(ring_tick);
                @(ring_tick);
                ring_in_valid = 1'b0;
                ring_in_data  = 8'h00;
                while (ring_reset_edges < RING_RESET_RING_CYCLES) @(ring_tick);
                ring_rst_n = 1'b1;
                $display("FOURSTATE: ring_rst_n released at ring cycle %0d", ring_cycle);
                ring_frame(1'b0, REG_STATUS, 32'd0);
                ring_frame(1'b0, REG_STATUS, 32'd0);
                if (reply_count != 6) fail("no whole reply to a STATUS read after ring_rst_n");
                if (reply[0][6] !== 1'b1) fail("STATUS read after ring_rst_n not acknowledged");
                $display("FOURSTATE: STATUS reads 0x%02x after ring_rst_n", reply[2]);
            end
            wait_passes(passes_before + 1, 20000);
        join
        $display("FOURSTATE: pass after ring_rst_n done at cycle %0d", cycle);

        // Idle tail
        repeat (300) @(core_tick);

        // Verdict
        $display("FOURSTATE: %0d clk and %0d ring_clk cycles checked, %0d AW, %0d W beats, %0d B, %0d passes",
                 core_checks, ring_checks, total_aw, total_beats, total_b, passes_done);
        $display("FOURSTATE: allowed unknowns in %0d axi_awaddr, %0d axi_wdata, %0d ring_out_data and %0d scan_out samples",
                 idle_awaddr, idle_wdata, idle_ring_data, idle_scan_out);
        if (core_checks < 1000 || ring_checks < 100 || total_beats == 0 || passes_done < 3) begin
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
        #2000000;
        fail("time limit of 2 ms reached");
    end

endmodule
