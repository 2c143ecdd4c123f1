// Slice power-cycle bench

`timescale 1ns/1ps

module power_cycle_tb;

    localparam real    PERIOD         = 1.176;
    localparam         NODE_ID        = 2;
    localparam [39:0]  REGION_BASE    = 40'h12_3456_7000;
    localparam         REGION_BLOCKS  = 4096;
    localparam         BINS           = 512;
    localparam         MAX_WORDS      = 4096;
    localparam         MAX_PASSES     = 8;
    localparam         MAX_BLOCKS     = 8192;
    localparam         OFF_CYCLES     = 400;
    localparam         CYCLE_LIMIT    = 200000;
    localparam         MAX_FAILURES   = 20;

    localparam REG_CTRL           = 0;
    localparam REG_PB_BASE_LO     = 1;
    localparam REG_PB_BASE_HI     = 2;
    localparam REG_PB_SIZE        = 3;
    localparam REG_FREE_INDEX     = 4;
    localparam REG_COMMIT         = 5;
    localparam REG_STATUS         = 8;
    localparam REG_LAST_PASS_BASE = 10;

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
`include "spine_inputs.vh"

    // Track the run
    integer cycle;
    integer failures;
    integer pass_done_count;
    integer pass_done_cycle;
    reg     strict;
    reg     booted;
    reg     powered_up;
    integer unknown_after_power_up;
    integer off_cycles_checked;
    integer unknown_spine_cycles;
    integer unknown_output_cycles;

    task fail;
        input [8*200:1] text;
        begin
            failures = failures + 1;
            $display("power_cycle: FAIL %0s (cycle %0d)", text, cycle);
            if (failures >= MAX_FAILURES) begin
                $display("POWER CYCLE FAIL: %0d failures", failures);
                $finish;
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
            $display("POWER CYCLE FAIL: %0d failures", failures);
            $finish;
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
    integer     w_beats;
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
            if (reply_length != 6 || reply[0] !== (header | 8'h40) || reply[1] !== number) begin
                fail("a ring frame came back without its acknowledge");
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
`undef STATE
`undef WORD
        end
    endtask

    // Switch the slices off, with every register, macro word and output unknown
    task slices_off;
        begin
`define STATE 1'bx
`define WORD {64{1'bx}}
`include "each_block_state.vh"
`undef STATE
`undef WORD
`define EACH_OUTPUT(name, width) force `BLOCK.name = {width{1'bx}};
`include "each_block_outputs.vh"
`undef EACH_OUTPUT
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
        end
    endtask

    // Watch the spine and the block's ports for unknowns
    // Every register starts from a known value, so an unknown in the spine can only come
    // from a slice. Each kind is reported on its first cycle and counted after that.
    wire [3:0] controls = {prim_ready, prim_pass_done, axi_bready, ring_out_valid};

    always @(posedge clk) begin
        if (strict) begin
            if ((^spine_inputs) !== 1'b0 && (^spine_inputs) !== 1'b1) begin
                if (unknown_spine_cycles == 0) begin
                    fail("an unknown reaches a spine register or clock gate input");
                    report_spine_inputs;
                end
                unknown_spine_cycles = unknown_spine_cycles + 1;
            end
            if ((^{prim_ready, prim_pass_done, axi_awvalid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst,
                   axi_wvalid, axi_wdata, axi_wstrb, axi_wlast, axi_bready, ring_out_valid, ring_out_data, scan_out}) === 1'bx) begin
                if (unknown_output_cycles == 0) begin
                    fail("an output of the block is unknown");
                end
                unknown_output_cycles = unknown_output_cycles + 1;
            end
            if (pwr_iso_en) begin
                off_cycles_checked = off_cycles_checked + 1;
            end
            if (unknown_spine_cycles + unknown_output_cycles >= 100) begin
                $display("power_cycle: unknowns in %0d cycles, stopping", unknown_spine_cycles + unknown_output_cycles);
                $display("POWER CYCLE FAIL: %0d failures", failures);
                $finish;
            end
        end else if (booted) begin
            if ((^controls) === 1'bx || (^{axi_awvalid, axi_wvalid}) === 1'bx) begin
                fail("a control output is unknown");
            end
            if (axi_awvalid && (^axi_awaddr) === 1'bx) begin
                fail("axi_awaddr is unknown while axi_awvalid is high");
            end
            if (axi_wvalid && (^{axi_wdata, axi_wlast}) === 1'bx) begin
                fail("axi_wdata is unknown while axi_wvalid is high");
            end
            if (powered_up && (^spine_inputs) === 1'bx) begin
                unknown_after_power_up = unknown_after_power_up + 1;
            end
        end
    end

    // Follow every list of one pass from its head block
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
                        write_count[index] = 0;
                        response_cycle[index] = -1;
                        index = data[499:480];
                    end
                    expected_next = expected_next + 1;
                end
            end
            $display("power_cycle: pass %0d checked against the model, base %0d", pass, base);
        end
    endtask

    // Send words up to a limit, then wait for the pass to end and check it
    task run_pass;
        input integer pass;
        input integer last_word;
        integer deadline;
        begin
            send_limit = last_word;
            deadline = cycle + 60000;
            while (pass_done_count <= pass && cycle < deadline) begin
                @(posedge clk);
            end
            if (pass_done_count <= pass) begin
                fail("prim_pass_done did not come");
            end else begin
                $display("power_cycle: pass %0d done at cycle %0d, %0d W beats so far", pass, cycle, w_beats);
                check_pass(pass);
            end
        end
    endtask

    reg [31:0] status;
    integer    seed;
    integer    entry;
    integer    deadline;
    integer    pass;
    integer    end_of_pass;

    initial begin
        failures = 0;
        pass_done_count = 0;
        pass_done_cycle = 0;
        strict = 1'b0;
        booted = 1'b0;
        powered_up = 1'b0;
        unknown_after_power_up = 0;
        off_cycles_checked = 0;
        unknown_spine_cycles = 0;
        unknown_output_cycles = 0;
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

        // Read the model's stimulus and lists
        $readmemh("sizes.hex", sizes);
        word_total = sizes[0];
        words_before_power_down = sizes[1];
        pass_total = sizes[2];
        block_total = sizes[3];
        if (word_total < 1 || word_total > MAX_WORDS || pass_total < 2 || pass_total > MAX_PASSES || block_total > MAX_BLOCKS) begin
            $display("power_cycle: FAIL the stimulus sizes %0d words, %0d passes, %0d blocks are out of range",
                     word_total, pass_total, block_total);
            $display("POWER CYCLE FAIL: no stimulus");
            $finish;
        end
        $readmemh("stimulus.hex", words, 0, word_total - 1);
        $readmemh("expected_counts.hex", expected_count, 0, pass_total * BINS - 1);
        $readmemh("expected_blocks.hex", expected_blocks, 0, block_total - 1);
        $display("power_cycle: %0d words, %0d passes, %0d blocks from the reference model", word_total, pass_total, block_total);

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
        end
        $display("power_cycle: core enabled at cycle %0d", cycle);
        strict = 1'b1;

        // Send a little traffic before power-down
        run_pass(0, words_before_power_down);

        // Drain, then isolate and switch the slices off
        ring_read(REG_STATUS, status);
        if (status[5] !== 1'b0) begin
            fail("PASS_OPEN is still set after the pass ended");
        end
        @(posedge clk);
        #(PERIOD * 0.3);
        pwr_iso_en = 1'b1;
        repeat (2) @(posedge clk);
        slices_off;
        #0.1;
        count_known_outputs;
        if (outputs_known != 0) begin
            fail("the forces left slice outputs known");
        end
        $display("power_cycle: slices off at cycle %0d", cycle);
        repeat (4) @(posedge clk);
        if (prim_ready !== 1'b0) begin
            fail("prim_ready is still high four cycles after pwr_iso_en rose");
        end
        repeat (OFF_CYCLES) @(posedge clk);

        // Restore the rail, then lower the isolation enable
        slices_on;
        repeat (4) @(posedge clk);
        #(PERIOD * 0.43);
        pwr_iso_en = 1'b0;
        $display("power_cycle: pwr_iso_en low at cycle %0d", cycle);
        deadline = cycle + 5000;
        while (prim_ready !== 1'b1 && cycle < deadline) begin
            @(posedge clk);
        end
        if (prim_ready !== 1'b1) begin
            fail("prim_ready did not rise after power-up");
        end
        strict = 1'b0;
        powered_up = 1'b1;
        $display("power_cycle: prim_ready high at cycle %0d, %0d isolated cycles checked for unknowns", cycle, off_cycles_checked);
        if (off_cycles_checked < OFF_CYCLES) begin
            fail("fewer isolated cycles were checked than the slices were off");
        end
        ring_read(REG_STATUS, status);
        if (status[1] !== 1'b1 || status[2] !== 1'b0) begin
            fail("STATUS after power-up does not show the slices ready without an isolation error");
        end

        // Run the workload after power-up, one pass after the other
        end_of_pass = words_before_power_down;
        for (pass = 1; pass < pass_total; pass = pass + 1) begin
            end_of_pass = end_of_pass + 1;
            while (end_of_pass < word_total && !words[end_of_pass - 1][90]) begin
                end_of_pass = end_of_pass + 1;
            end
            run_pass(pass, end_of_pass);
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

        $display("power_cycle: %0d cycles, %0d W beats, %0d cycles after power-up with an unknown register input",
                 cycle, w_beats, unknown_after_power_up);
        if (failures == 0) begin
            $display("POWER CYCLE PASS");
        end else begin
            $display("POWER CYCLE FAIL: %0d failures", failures);
        end
        $finish;
    end

endmodule
