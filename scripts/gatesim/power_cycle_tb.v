// Slice power-cycle bench

`timescale 1ns/1ps

module power_cycle_tb;

    localparam real    PERIOD         = 1.176;
    localparam         NODE_ID        = 2;
    localparam         OTHER_NODE     = 5;
    localparam [39:0]  REGION_BASE    = 40'h12_3456_7000;
    localparam         REGION_BLOCKS  = 4096;
    localparam         BINS           = 512;
    localparam         MAX_WORDS      = 4096;
    localparam         MAX_PASSES     = 8;
    localparam         MAX_BLOCKS     = 8192;
    localparam         OFF_CYCLES     = 300;
    localparam         SHORT_CYCLES   = 12;
    localparam         CYCLE_LIMIT    = 40000;
    localparam         MAX_FAILURES   = 20;
    localparam         UNKNOWN_LIMIT  = 100;
    localparam         OUTPUT_BITS    = 222;

    localparam REG_CTRL           = 0;
    localparam REG_PB_BASE_LO     = 1;
    localparam REG_PB_BASE_HI     = 2;
    localparam REG_PB_SIZE        = 3;
    localparam REG_FREE_INDEX     = 4;
    localparam REG_COMMIT         = 5;
    localparam REG_STATUS         = 8;
    localparam REG_PASS_BASE      = 9;
    localparam REG_LAST_PASS_BASE = 10;
    localparam REG_LAST_PASS_END  = 11;
    localparam REG_PASS_COUNT     = 12;

    // Connect the design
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

`define DUT dut
`include "power_cycle_watch.vh"

    // Slice pins and clamp enables
    wire [7:0]   slice_clk;
    wire [7:0]   slice_rst_n;
    wire [7:0]   slice_bc_valid;
    wire [7:0]   slice_bc_base;
    wire [7:0]   slice_ptr_valid;
    wire [7:0]   slice_sts_ready;
    wire [159:0] slice_base_index;
    wire [7:0]   clamp_open;
`include "power_cycle_slices.vh"

    wire [OUTPUT_BITS-1:0] block_outputs = {prim_ready, prim_pass_done, axi_awvalid, axi_awaddr, axi_awlen, axi_awsize,
                                            axi_awburst, axi_wvalid, axi_wdata, axi_wstrb, axi_wlast, axi_bready,
                                            ring_out_valid, ring_out_data, scan_out};

    // Track the run
    reg [8*16:1] scenario;
    integer cycle;
    integer failures;
    integer pass_done_count;
    integer pass_done_cycle;
    reg     booted;
    reg     finished;
    integer isolated_cycles;
    integer iso_high_cycles;
    integer unknown_edges;
    integer blocks_compared;
    integer blocks_before;
    integer minimum_isolated;
    integer w_beats;

    task finish_run;
        begin
            if (!finished) begin
                finished = 1'b1;
                $display("power_cycle: scenario %0s: %0d isolated cycles, %0d spine registers and clock gates (%0d input pins) and %0d output bits watched, %0d edges with an unknown, %0d beats compared with the model (%0d after power-up), %0d failures",
                         scenario, isolated_cycles, WATCHED_CELLS, WATCHED_PINS, OUTPUT_BITS, unknown_edges,
                         4 * blocks_compared, 4 * (blocks_compared - blocks_before), failures);
                $display("RESULT scenario=%0s isolated=%0d cells=%0d pins=%0d outputs=%0d unknowns=%0d beats=%0d after=%0d cycles=%0d failures=%0d",
                         scenario, isolated_cycles, WATCHED_CELLS, WATCHED_PINS, OUTPUT_BITS, unknown_edges,
                         4 * blocks_compared, 4 * (blocks_compared - blocks_before), cycle, failures);
                if (failures == 0) begin
                    $display("POWER CYCLE PASS %0s", scenario);
                end else begin
                    $display("POWER CYCLE FAIL %0s", scenario);
                end
            end
            $finish;
        end
    endtask

    task fail;
        input [8*200:1] text;
        begin
            failures = failures + 1;
            $display("power_cycle: FAIL %0s (cycle %0d)", text, cycle);
            if (failures >= MAX_FAILURES) begin
                finish_run;
            end
        end
    endtask

    // Run the core clock at its period and the ring clock at 10 ns
    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2.0) clk = !clk;
    end

    initial begin
        ring_clk = 1'b0;
        #3.37;
        forever #5.0 ring_clk = !ring_clk;
    end

    initial cycle = 0;
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > CYCLE_LIMIT) begin
            fail("watchdog: the run took too many cycles");
            finish_run;
        end
    end

    // Take the stimulus and expected lists from the reference model
    reg [95:0]  words [0:MAX_WORDS-1];
    reg [479:0] expected_blocks [0:MAX_BLOCKS-1];
    reg [15:0]  expected_count [0:MAX_PASSES*BINS-1];
    reg [31:0]  sizes [0:3];
    integer     word_total;
    integer     words_before_power_down;
    integer     pass_total;
    integer     block_total;
    integer     expected_next;

    // Drive the front end on the falling edge, so that clock buffers cannot race it
    integer next_word;
    integer send_limit;
    reg     input_closed;

    always @(negedge clk) begin
        if (next_word < send_limit) begin
            prim_valid <= 1'b1;
            prim_data  <= words[next_word];
        end else begin
            prim_valid <= 1'b0;
            prim_data  <= {$random, $random, $random};
        end
    end

    always @(posedge clk) begin
        if (prim_valid === 1'b1 && prim_ready === 1'b1) begin
            next_word <= next_word + 1;
        end
        if (input_closed && prim_ready !== 1'b0) begin
            fail("prim_ready is not 0 while the slices are off or clearing");
        end
        if (prim_pass_done === 1'b1 && booted) begin
            pass_done_count <= pass_done_count + 1;
            pass_done_cycle <= cycle;
        end
    end

    // Answer as an AXI4 write slave with a memory of the region
    reg [511:0] memory [0:REGION_BLOCKS-1];
    integer     write_count [0:REGION_BLOCKS-1];
    integer     response_cycle [0:REGION_BLOCKS-1];
    integer     aw_index [0:63];
    integer     aw_head;
    integer     aw_tail;
    integer     response_index [0:63];
    integer     response_due [0:63];
    integer     response_head;
    integer     response_tail;
    integer     beat;
    reg [511:0] burst;
    integer     block;

    always @(negedge clk) begin
        axi_awready <= ($random & 15) != 0;
        axi_wready  <= ($random & 15) != 0;
        axi_bvalid  <= response_head != response_tail && response_due[response_head % 64] <= cycle;
        axi_bresp   <= 2'b00;
    end

    always @(posedge clk) begin
        if (rst_n && booted) begin
            if (axi_awvalid === 1'b1 && axi_awready) begin
                block = axi_awaddr[39:6] - REGION_BASE[39:6];
                if (pwr_iso_en && iso_high_cycles >= 4) begin
                    fail("an AW request went out with the slices isolated");
                end
                if (axi_awaddr[5:0] != 0 || axi_awlen != 3 || axi_awsize != 4 || axi_awburst != 1) begin
                    fail("AW request is not an aligned burst of four 16-byte beats");
                end
                if (block < 0 || block >= REGION_BLOCKS) begin
                    fail("AW address lies outside the region");
                    block = 0;
                end
                if (aw_tail - aw_head >= 64) begin
                    fail("more than 64 bursts wait for their W beats");
                end
                aw_index[aw_tail % 64] = block;
                aw_tail = aw_tail + 1;
            end
            if (axi_wvalid === 1'b1 && axi_wready) begin
                w_beats = w_beats + 1;
                if (aw_head == aw_tail) begin
                    fail("a W beat came before its AW");
                end
                if (axi_wstrb !== 16'hffff || axi_wlast !== (beat == 3)) begin
                    fail("W strobe or last is wrong");
                end
                burst[128 * beat +: 128] = axi_wdata;
                if (beat == 3) begin
                    block = aw_index[aw_head % 64];
                    aw_head = aw_head + 1;
                    memory[block] = burst;
                    write_count[block] = write_count[block] + 1;
                    response_index[response_tail % 64] = block;
                    response_due[response_tail % 64] = cycle + 1 + ($random & 3);
                    response_tail = response_tail + 1;
                    beat = 0;
                end else begin
                    beat = beat + 1;
                end
            end
            if (axi_bvalid && axi_bready === 1'b1) begin
                response_cycle[response_index[response_head % 64]] = cycle;
                response_head = response_head + 1;
            end
        end
    end

    // Send and receive ring frames
    reg [7:0] reply [0:15];
    integer   reply_length;
    integer   reply_done;

    always @(posedge ring_clk) begin
        if (ring_out_valid === 1'b1) begin
            if (reply_length < 16) begin
                reply[reply_length] = ring_out_data;
            end
            reply_length = reply_length + 1;
        end else if (reply_length > 0) begin
            reply_done = 1;
        end
    end

    task ring_frame;
        input  [7:0]  header;
        input  [7:0]  number;
        input  [31:0] value;
        output [31:0] answer;
        integer wait_cycles;
        begin
            reply_length = 0;
            reply_done = 0;
            @(posedge ring_clk);
            #2.5;
            ring_in_valid = 1'b1;
            ring_in_data = header;
            @(posedge ring_clk);
            #2.5;
            ring_in_data = number;
            @(posedge ring_clk);
            #2.5;
            ring_in_data = value[7:0];
            @(posedge ring_clk);
            #2.5;
            ring_in_data = value[15:8];
            @(posedge ring_clk);
            #2.5;
            ring_in_data = value[23:16];
            @(posedge ring_clk);
            #2.5;
            ring_in_data = value[31:24];
            @(posedge ring_clk);
            #2.5;
            ring_in_valid = 1'b0;
            ring_in_data = 8'd0;
            wait_cycles = 0;
            while (!reply_done && wait_cycles < 24) begin
                @(posedge ring_clk);
                wait_cycles = wait_cycles + 1;
            end
            answer = {reply[5], reply[4], reply[3], reply[2]};
            if (header[3:0] == NODE_ID) begin
                if (reply_length != 6 || reply[0] !== (header | 8'h40) || reply[1] !== number) begin
                    fail("a ring frame came back without its acknowledge");
                end
            end else if (reply_length != 6 || reply[0] !== header || reply[1] !== number || answer !== value) begin
                fail("a frame for another node did not pass unchanged");
            end
        end
    endtask

    task ring_write;
        input [7:0]  number;
        input [31:0] value;
        reg   [31:0] answer;
        begin
            ring_frame(NODE_ID | 8'h10, number, value, answer);
        end
    endtask

    task ring_read;
        input  [7:0]  number;
        output [31:0] value;
        begin
            // Let the ring side's copy of the core state catch up first
            repeat (18) @(posedge ring_clk);
            ring_frame(NODE_ID, number, 32'h5aa53cc3, value);
        end
    endtask

    // Start every register and macro word at random, as after power-on
    integer word;
    integer start_seed;

    task random_start;
        begin
`define STATE $random(start_seed)
`define WORD {$random(start_seed), $random(start_seed)}
`include "spine_state.vh"
`include "each_block_state.vh"
`define READ_STATE {$random(start_seed), $random(start_seed)}
`include "power_cycle_macros.vh"
`undef STATE
`undef WORD
`undef READ_STATE
        end
    endtask

    // Switch the slices off, with every register, macro word and output unknown
    task slices_off;
        begin
`define STATE 1'bx
`define WORD {64{1'bx}}
`include "each_block_state.vh"
`define READ_STATE {64{1'bx}}
`include "power_cycle_macros.vh"
`undef STATE
`undef WORD
`undef READ_STATE
`define EACH_OUTPUT(name, width) force `BLOCK.name = {width{1'bx}};
`include "each_block_outputs.vh"
`undef EACH_OUTPUT
            $display("power_cycle: slices off at cycle %0d, every slice register, macro word and output unknown", cycle);
        end
    endtask

    // Count the slice outputs that the forces failed to make unknown
    integer outputs_known;

    task count_known_outputs;
        begin
            outputs_known = 0;
`define EACH_OUTPUT(name, width) if ((^`BLOCK.name) !== 1'bx) outputs_known = outputs_known + 1;
`include "each_block_outputs.vh"
`undef EACH_OUTPUT
        end
    endtask

    // Restore the rail, so that the outputs follow the unknown registers again
    task slices_on;
        begin
`define EACH_OUTPUT(name, width) release `BLOCK.name;
`include "each_block_outputs.vh"
`undef EACH_OUTPUT
            $display("power_cycle: rail restored at cycle %0d", cycle);
        end
    endtask

    // Watch every spine register input and every block output on both clocks
    integer unknown_reports;

    task report_unknowns;
        integer index;
        integer shown;
        begin
            shown = 0;
            for (index = 0; index < WATCHED_PINS; index = index + 1) begin
                if (watched_pins[index] !== 1'b0 && watched_pins[index] !== 1'b1 && shown < 8) begin
                    $display("power_cycle: unknown at %0s", watched_name[index]);
                    shown = shown + 1;
                end
            end
            for (index = 0; index < OUTPUT_BITS; index = index + 1) begin
                if (block_outputs[index] !== 1'b0 && block_outputs[index] !== 1'b1 && shown < 16) begin
                    $display("power_cycle: unknown at output bit %0d of the block", index);
                    shown = shown + 1;
                end
            end
        end
    endtask

    task check_unknowns;
        begin
            if ((^watched_pins) === 1'bx || (^block_outputs) === 1'bx) begin
                if (unknown_edges == 0) begin
                    fail("an unknown reaches a spine register, clock gate or block output");
                end
                if (unknown_reports < 2) begin
                    report_unknowns;
                    unknown_reports = unknown_reports + 1;
                end
                unknown_edges = unknown_edges + 1;
                if (unknown_edges >= UNKNOWN_LIMIT) begin
                    $display("power_cycle: unknowns on %0d edges, stopping", unknown_edges);
                    finish_run;
                end
            end
        end
    endtask

    always @(posedge clk) begin
        if (booted) begin
            check_unknowns;
        end
        if (pwr_iso_en) begin
            isolated_cycles = isolated_cycles + 1;
            iso_high_cycles = iso_high_cycles + 1;
            if (iso_high_cycles >= 5) begin
                input_closed = 1'b1;
            end

            // Allow for words and indices already on their way when the synchronizer sees the enable
            if (iso_high_cycles >= 6) begin
                if (slice_bc_valid !== 8'd0 || slice_ptr_valid !== 8'd0) begin
                    fail("a word or an index went to a slice that is switched off");
                end
            end
        end else begin
            iso_high_cycles = 0;
        end
    end

    always @(posedge ring_clk) begin
        if (booted) begin
            check_unknowns;
        end
    end

    // Follow each slice through reset, clamp release and the bin-state clear after power-up
    reg     monitoring;
    integer reset_closed_edges [0:7];
    integer reset_open_edges [0:7];
    integer clear_edges [0:7];
    integer pointers [0:7];
    reg     released [0:7];
    reg     ready_seen [0:7];
    reg     base_seen [0:7];
    reg [19:0] base_sent [0:7];

    genvar slice_index;
    generate
        for (slice_index = 0; slice_index < 8; slice_index = slice_index + 1) begin : g_monitor
            always @(posedge slice_clk[slice_index]) begin
                if (monitoring) begin
                    if (slice_rst_n[slice_index] === 1'b0) begin
                        if (released[slice_index]) begin
                            fail("a slice reset came back after its release");
                        end
                        if (clamp_open[slice_index] === 1'b1) begin
                            reset_open_edges[slice_index] = reset_open_edges[slice_index] + 1;
                        end else begin
                            reset_closed_edges[slice_index] = reset_closed_edges[slice_index] + 1;
                        end
                    end else if (slice_rst_n[slice_index] === 1'b1) begin
                        if (!released[slice_index]) begin
                            released[slice_index] = 1'b1;
                            if (clamp_open[slice_index] !== 1'b1) begin
                                fail("a slice left reset with its clamps closed");
                            end
                        end
                        if (!ready_seen[slice_index] && (slice_bc_valid[slice_index] !== 1'b0 || slice_ptr_valid[slice_index] !== 1'b0)) begin
                            fail("a word or an index went to a slice that is still clearing");
                        end
                        if (slice_bc_valid[slice_index] === 1'b1) begin
                            if (slice_bc_base[slice_index] === 1'b1) begin
                                if (!base_seen[slice_index]) begin
                                    base_sent[slice_index] = slice_base_index[20 * slice_index +: 20];
                                end
                                base_seen[slice_index] = 1'b1;
                            end else if (!base_seen[slice_index]) begin
                                fail("a primitive reached a slice before the base after power-up");
                            end
                        end
                        if (slice_ptr_valid[slice_index] === 1'b1) begin
                            pointers[slice_index] = pointers[slice_index] + 1;
                        end
                        if (!ready_seen[slice_index]) begin
                            if (slice_sts_ready[slice_index] === 1'b1) begin
                                ready_seen[slice_index] = 1'b1;
                            end else begin
                                clear_edges[slice_index] = clear_edges[slice_index] + 1;
                            end
                        end
                    end else begin
                        fail("a slice reset is unknown after power-up");
                    end
                end
            end
        end
    endgenerate

    task start_power_up_monitor;
        integer index;
        begin
            for (index = 0; index < 8; index = index + 1) begin
                reset_closed_edges[index] = 0;
                reset_open_edges[index] = 0;
                clear_edges[index] = 0;
                pointers[index] = 0;
                released[index] = 1'b0;
                ready_seen[index] = 1'b0;
                base_seen[index] = 1'b0;
                base_sent[index] = 20'd0;
            end
            monitoring = 1'b1;
        end
    endtask

    // Expect prim_ready again once every slice has cleared
    always @(posedge clk) begin
        if (monitoring && !pwr_iso_en && input_closed) begin
            if (ready_seen[0] && ready_seen[1] && ready_seen[2] && ready_seen[3] &&
                ready_seen[4] && ready_seen[5] && ready_seen[6] && ready_seen[7]) begin
                input_closed = 1'b0;
            end
        end
    end

    task check_power_up;
        input integer base;
        integer index;
        begin
            monitoring = 1'b0;
            for (index = 0; index < 8; index = index + 1) begin
                $display("power_cycle: slice %0d: %0d reset edges with the clamps closed and %0d open, bin-state clear in %0d edges, base %0d, %0d pointers",
                         index, reset_closed_edges[index], reset_open_edges[index], clear_edges[index],
                         base_sent[index], pointers[index]);
                if (reset_closed_edges[index] < 2) begin
                    fail("a slice was not clocked in reset with its clamps closed");
                end
                if (reset_open_edges[index] < 1) begin
                    fail("the clamps did not open before the slice reset was released");
                end
                if (!released[index] || !ready_seen[index]) begin
                    fail("a slice did not leave reset and report ready");
                end
                if (clear_edges[index] < 64) begin
                    fail("a slice reported ready in fewer edges than its 64 bin states need");
                end
                if (!base_seen[index] || base_sent[index] !== base) begin
                    fail("a slice did not get the pass base after power-up");
                end
                if (pointers[index] < 4) begin
                    fail("a slice's pool was not refilled after power-up");
                end
            end
        end
    endtask

    // Follow every list of one pass from its head block
    integer checked_base;

    task check_pass;
        input integer pass;
        reg   [31:0]  base_value;
        integer       base;
        integer       bin;
        integer       index;
        integer       count;
        integer       position;
        integer       first_bad;
        reg   [511:0] data;
        begin
            ring_read(REG_LAST_PASS_BASE, base_value);
            base = base_value[19:0];
            checked_base = base;
            if (base + BINS > REGION_BLOCKS) begin
                fail("LAST_PASS_BASE leaves no room for the head blocks");
                base = 0;
            end
            for (bin = 0; bin < BINS; bin = bin + 1) begin
                index = base + bin;
                count = expected_count[pass * BINS + bin];
                for (position = 0; position < count; position = position + 1) begin
                    if (index < 0 || index >= REGION_BLOCKS) begin
                        $display("power_cycle: pass %0d bin %0d block %0d has index %0d", pass, bin, position, index);
                        fail("a list leaves the region");
                        position = count;
                    end else if (write_count[index] != 1) begin
                        $display("power_cycle: pass %0d bin %0d block %0d (index %0d) written %0d times",
                                 pass, bin, position, index, write_count[index]);
                        fail("a block of a list was not written exactly once");
                        position = count;
                    end else begin
                        data = memory[index];
                        if (response_cycle[index] < 0 || response_cycle[index] >= pass_done_cycle) begin
                            fail("a block had no write response before prim_pass_done");
                        end
                        if (data[479:0] !== expected_blocks[expected_next]) begin
                            first_bad = 0;
                            while (first_bad < 479 && data[first_bad] === expected_blocks[expected_next][first_bad]) begin
                                first_bad = first_bad + 1;
                            end
                            $display("power_cycle: pass %0d bin %0d block %0d (index %0d) differs from the model from bit %0d",
                                     pass, bin, position, index, first_bad);
                            fail("a block differs from the reference model");
                        end
                        if (data[511:500] !== 12'd0 || (position == count - 1 && data[499:480] !== 20'd0)) begin
                            fail("a block has a wrong next index or nonzero top bits");
                        end
                        blocks_compared = blocks_compared + 1;
                        write_count[index] = 0;
                        response_cycle[index] = -1;
                        index = data[499:480];
                    end
                    expected_next = expected_next + 1;
                end
            end
            $display("power_cycle: pass %0d checked against the model, base %0d, %0d blocks compared so far", pass, base, blocks_compared);
        end
    endtask

    // Send words up to a limit, then wait for the pass to end
    task wait_pass;
        input integer pass;
        input integer last_word;
        integer deadline;
        begin
            send_limit = last_word;
            deadline = cycle + 20000;
            while (pass_done_count <= pass && prim_pass_done !== 1'b1 && cycle < deadline) begin
                @(posedge clk);
            end
            if (pass_done_count <= pass && prim_pass_done !== 1'b1) begin
                fail("prim_pass_done did not come");
                finish_run;
            end
            $display("power_cycle: pass %0d done at cycle %0d, %0d W beats so far", pass, cycle, w_beats);
        end
    endtask

    function integer pass_end_word;
        input integer first;
        integer position;
        begin
            position = first + 1;
            while (position < word_total && !words[position - 1][90]) begin
                position = position + 1;
            end
            pass_end_word = position;
        end
    endfunction

    // Raise pwr_iso_en at a phase of the core clock, then remove the rail
    reg [31:0] status;
    reg [31:0] value;
    integer    pass_base_before;

    task isolate;
        input real phase;
        begin
            #(PERIOD * phase);
            pwr_iso_en = 1'b1;
            $display("power_cycle: pwr_iso_en high at cycle %0d", cycle);
        end
    endtask

    task remove_rail;
        begin
            slices_off;
            #0.1;
            count_known_outputs;
            if (outputs_known != 0) begin
                fail("the forces left slice outputs known");
            end
        end
    endtask

    // Use the ring while the slices are off
    task ring_while_off;
        reg [31:0] pass_end_value;
        begin
            ring_read(REG_STATUS, status);
            $display("power_cycle: STATUS 0x%02h with the slices off", status[7:0]);
            if (status[0] !== 1'b1 || status[1] !== 1'b0 || status[2] !== 1'b0 || status[5] !== 1'b0) begin
                fail("STATUS with the slices off is not ENABLED without SLICES_READY, ISO_ERROR and PASS_OPEN");
            end
            ring_read(REG_PASS_COUNT, value);
            if (value[15:0] !== 16'd1) begin
                fail("PASS_COUNT is not 1 with the slices off");
            end
            ring_read(REG_PASS_BASE, value);
            pass_base_before = value[19:0];
            ring_read(REG_LAST_PASS_END, pass_end_value);
            ring_write(REG_FREE_INDEX, pass_end_value[19:0]);
            ring_write(REG_COMMIT, 32'h1);
            ring_read(REG_FREE_INDEX, value);
            if (value[19:0] !== pass_end_value[19:0]) begin
                fail("FREE_INDEX did not take its write with the slices off");
            end
            ring_frame(OTHER_NODE | 8'h10, REG_CTRL, 32'hc3a5_5a3c, value);
            $display("power_cycle: ring answered with the slices off, PASS_BASE %0d, FREE_INDEX %0d", pass_base_before, pass_end_value[19:0]);
        end
    endtask

    integer seed;
    integer entry;
    integer deadline;
    integer pass;
    integer next_end;
    integer off_start;

    initial begin
        failures = 0;
        finished = 1'b0;
        pass_done_count = 0;
        pass_done_cycle = 0;
        booted = 1'b0;
        monitoring = 1'b0;
        input_closed = 1'b0;
        isolated_cycles = 0;
        iso_high_cycles = 0;
        unknown_edges = 0;
        unknown_reports = 0;
        blocks_compared = 0;
        blocks_before = 0;
        minimum_isolated = OFF_CYCLES;
        pass_base_before = -1;
        next_word = 0;
        send_limit = 0;
        aw_head = 0;
        aw_tail = 0;
        response_head = 0;
        response_tail = 0;
        beat = 0;
        w_beats = 0;
        expected_next = 0;
        reply_length = 0;
        reply_done = 0;
        for (entry = 0; entry < REGION_BLOCKS; entry = entry + 1) begin
            write_count[entry] = 0;
            response_cycle[entry] = -1;
        end
        if (!$value$plusargs("scenario=%s", scenario)) begin
            scenario = "none";
        end
        if (scenario != "pass_done" && scenario != "ring_traffic" && scenario != "short_off") begin
            $display("power_cycle: FAIL unknown scenario %0s", scenario);
            failures = 1;
            finish_run;
        end

        // Read the model's stimulus and lists
        $readmemh("sizes.hex", sizes);
        word_total = sizes[0];
        words_before_power_down = sizes[1];
        pass_total = sizes[2];
        block_total = sizes[3];
        if (word_total < 1 || word_total > MAX_WORDS || pass_total < 2 || pass_total > MAX_PASSES || block_total > MAX_BLOCKS) begin
            $display("power_cycle: FAIL the stimulus sizes %0d words, %0d passes, %0d blocks are out of range",
                     word_total, pass_total, block_total);
            failures = 1;
            finish_run;
        end
        $readmemh("stimulus.hex", words, 0, word_total - 1);
        $readmemh("expected_counts.hex", expected_count, 0, pass_total * BINS - 1);
        $readmemh("expected_blocks.hex", expected_blocks, 0, block_total - 1);
        $display("power_cycle: scenario %0s, %0d words, %0d passes, %0d blocks from the reference model",
                 scenario, word_total, pass_total, block_total);

        // Reset from a random start
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        start_seed = seed;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        pwr_iso_en = 1'b0;
        scan_en = 1'b0;
        scan_in = 10'd0;
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;
        prim_valid = 1'b0;
        prim_data = 96'd0;
        axi_awready = 1'b0;
        axi_wready = 1'b0;
        axi_bvalid = 1'b0;
        axi_bresp = 2'b00;
        random_start;
        $display("power_cycle: registers and macros set at random, seed %0d", seed);
        #80.3;
        ring_rst_n = 1'b1;
        #7.77;
        rst_n = 1'b1;
        booted = 1'b1;
        repeat (8) @(posedge ring_clk);

        // Configure the region and enable the core
        ring_write(REG_PB_BASE_LO, REGION_BASE[31:0]);
        ring_write(REG_PB_BASE_HI, REGION_BASE[39:32]);
        ring_write(REG_PB_SIZE, REGION_BLOCKS);
        ring_write(REG_FREE_INDEX, 0);
        ring_write(REG_CTRL, 32'h3);
        ring_write(REG_COMMIT, 32'h1);
        deadline = cycle + 3000;
        while (prim_ready !== 1'b1 && cycle < deadline) begin
            @(posedge clk);
        end
        if (prim_ready !== 1'b1) begin
            fail("prim_ready did not rise after the first commit");
            finish_run;
        end
        $display("power_cycle: core enabled at cycle %0d", cycle);

        // Send the first pass
        next_end = words_before_power_down;
        if (scenario == "short_off") begin

            // Isolate and remove the rail while prim_pass_done is high, and restore both a few cycles later
            send_limit = next_end;
            deadline = cycle + 20000;
            while (prim_pass_done !== 1'b1 && cycle < deadline) begin
                @(negedge clk);
            end
            if (prim_pass_done !== 1'b1) begin
                fail("prim_pass_done did not come");
                finish_run;
            end
            $display("power_cycle: pass 0 done at cycle %0d, %0d W beats so far", cycle, w_beats);
            isolate(0.1);
            #(PERIOD * 0.2);
            remove_rail;
            repeat (SHORT_CYCLES) @(posedge clk);
            #(PERIOD * 0.6);
            slices_on;
            @(posedge clk);
            #(PERIOD * 0.25);
            start_power_up_monitor;
            pwr_iso_en = 1'b0;
            $display("power_cycle: pwr_iso_en low at cycle %0d", cycle);
            minimum_isolated = SHORT_CYCLES;

            // Read the ring while the slices clear
            check_pass(0);

        end else begin
            wait_pass(0, next_end);
        end

        if (scenario == "pass_done") begin

            // Isolate and remove the rail in the cycle after prim_pass_done
            isolate(0.3);
            #(PERIOD * 0.3);
            remove_rail;
            off_start = cycle;
            check_pass(0);
            ring_while_off;
            while (cycle < off_start + OFF_CYCLES) begin
                @(posedge clk);
            end

            // Restore the rail, then lower pwr_iso_en away from any ring frame
            slices_on;
            repeat (4) @(posedge clk);
            #(PERIOD * 0.43);
            start_power_up_monitor;
            pwr_iso_en = 1'b0;
            $display("power_cycle: pwr_iso_en low at cycle %0d", cycle);

        end else if (scenario == "ring_traffic") begin

            // Wait until the next pass has its heads and the block idles
            check_pass(0);
            deadline = cycle + 3000;
            while (prim_ready !== 1'b1 && cycle < deadline) begin
                @(posedge clk);
            end
            repeat (40) @(posedge clk);
            $display("power_cycle: block idle with prim_ready high at cycle %0d", cycle);

            // Isolate in the middle of a STATUS read, then remove the rail
            fork
                ring_read(REG_STATUS, status);
                begin
                    wait (ring_in_valid === 1'b1);
                    repeat (3) @(posedge ring_clk);
                    isolate(0.77);
                    repeat (2) @(posedge clk);
                    remove_rail;
                end
            join
            off_start = cycle;

            // Offer the next pass's first word while the slices are off
            repeat (8) @(posedge clk);
            next_end = pass_end_word(next_end);
            send_limit = next_end;
            ring_while_off;
            while (cycle < off_start + OFF_CYCLES) begin
                @(posedge clk);
            end

            // Restore the rail, then lower pwr_iso_en in the middle of a commit frame
            slices_on;
            repeat (4) @(posedge clk);
            fork
                ring_write(REG_COMMIT, 32'h1);
                begin
                    wait (ring_in_valid === 1'b1);
                    repeat (2) @(posedge ring_clk);
                    #3.1;
                    start_power_up_monitor;
                    pwr_iso_en = 1'b0;
                    $display("power_cycle: pwr_iso_en low at cycle %0d, during a commit frame", cycle);
                end
            join
        end

        // Wait for the front end to open again
        deadline = cycle + 5000;
        while (prim_ready !== 1'b1 && cycle < deadline) begin
            @(posedge clk);
        end
        if (prim_ready !== 1'b1) begin
            fail("prim_ready did not rise after power-up");
            finish_run;
        end
        $display("power_cycle: prim_ready high at cycle %0d after %0d isolated cycles", cycle, isolated_cycles);
        ring_read(REG_STATUS, status);
        if (status[1] !== 1'b1 || status[2] !== 1'b0) begin
            fail("STATUS after power-up does not show the slices ready without an isolation error");
        end

        // Run the workload after power-up and check the power-up sequence against its base
        blocks_before = blocks_compared;
        for (pass = 1; pass < pass_total; pass = pass + 1) begin
            if (pass > 1 || scenario != "ring_traffic") begin
                next_end = pass_end_word(next_end);
            end
            wait_pass(pass, next_end);
            repeat (2) @(posedge clk);
            check_pass(pass);
            if (pass == 1) begin
                check_power_up(checked_base);
                if (pass_base_before >= 0) begin
                    $display("power_cycle: PASS_BASE %0d with the slices off, pass %0d base %0d", pass_base_before, pass, checked_base);
                end
                if (checked_base != pass_base_before && scenario == "ring_traffic") begin
                    fail("the pass after power-up lost the heads reserved before it");
                end
            end
        end

        // Check that every write belongs to a checked list
        repeat (64) @(posedge clk);
        if (next_word != word_total) begin
            fail("not every word of the stimulus was accepted");
        end
        if (expected_next != block_total) begin
            fail("not every block of the model was checked");
        end
        for (entry = 0; entry < REGION_BLOCKS; entry = entry + 1) begin
            if (write_count[entry] != 0) begin
                $display("power_cycle: block %0d was written %0d times outside every list", entry, write_count[entry]);
                fail("a block outside every list was written");
            end
        end
        if (aw_head != aw_tail || response_head != response_tail || beat != 0) begin
            fail("bursts are still open at the end");
        end
        if (isolated_cycles < minimum_isolated) begin
            fail("fewer isolated cycles were checked than the slices were off");
        end
        $display("power_cycle: %0d cycles, %0d W beats", cycle, w_beats);
        finish_run;
    end

endmodule
