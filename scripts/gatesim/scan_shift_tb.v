// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
    localparam CHAINS = 10;
`else
    localparam CHAINS = 1;
`endif
    localparam MAX_CYCLES = 40000;
    localparam TAIL = 128;

    reg               clk;
    reg  [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    // Hold the shift mode
    // scan_en is high and pwr_iso_en low, as in the shift constraints. Both clocks run together
    // at 10 ns, and the resets are held asserted, though either value would do because every
    // reset is synchronous.
`ifdef TOP_LEVEL
    pbw_top dut (
        .clk            (clk),
        .rst_n          (1'b0),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .pwr_iso_en     (1'b0),
        .prim_valid     (1'b0),
        .prim_ready     (),
        .prim_data      (96'd0),
        .prim_pass_done (),
        .axi_awvalid    (),
        .axi_awready    (1'b0),
        .axi_awaddr     (),
        .axi_awlen      (),
        .axi_awsize     (),
        .axi_awburst    (),
        .axi_wvalid     (),
        .axi_wready     (1'b0),
        .axi_wdata      (),
        .axi_wstrb      (),
        .axi_wlast      (),
        .axi_bvalid     (1'b0),
        .axi_bready     (),
        .axi_bresp      (2'd0),
        .ring_clk       (clk),
        .ring_rst_n     (1'b0),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (),
        .ring_out_data  ()
    );
`else
    pbw_slice dut (
        .clk           (clk),
        .rst_n         (1'b0),
        .scan_en       (1'b1),
        .scan_in       (scan_in[0]),
        .scan_out      (scan_out[0]),
        .slice_id      (3'd0),
        .cfg_strip_en  (1'b0),
        .bc_valid      (1'b0),
        .bc_base       (1'b0),
        .bc_data       (96'd0),
        .bc_credit     (),
        .ptr_valid     (1'b0),
        .ptr_index     (20'd0),
        .ptr_taken     (),
        .blk_req       (),
        .blk_req_index (),
        .blk_grant     (1'b0),
        .blk_data      (),
        .sts_ready     (),
        .sts_flushed   ()
    );
`endif

    // Take the lengths and inversions from the chain trace
    integer chain_length   [0:CHAINS-1];
    integer chain_inverted [0:CHAINS-1];
    integer chains_traced;

    reg pattern [0:CHAINS-1][0:MAX_CYCLES-1];
    reg sample  [0:CHAINS-1][0:MAX_CYCLES-1];

    reg [31:0] random_state [0:CHAINS-1];
    integer    chain;
    integer    cycle;
    integer    cycles;
    integer    longest;
    integer    compared;
    integer    mismatches;
    integer    unknown;
    integer    failures;
    integer    delay;
    integer    found;
    integer    matched_direct;
    integer    matched_inverted;
    integer    position;

    // Take the next bit of a chain's pseudo-random pattern
    task next_bit;
        input integer index;
        reg [31:0] state;
        begin
            state = random_state[index];
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            state = state ^ (state << 5);
            random_state[index] = state;
        end
    endtask

    initial begin
        chains_traced = 0;
`include "chains.vh"
        if (chains_traced != CHAINS) begin
            $display("scan_shift: FAIL the netlist has %0d traced chains, the bench expects %0d", chains_traced, CHAINS);
            $display("SCAN SHIFT FAIL");
            $finish;
        end

        // Shift for three times the longest chain, which makes every pattern over twice its chain
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (chain_length[chain] < 1) begin
                $display("scan_shift: FAIL chain %0d has no stage", chain);
                $display("SCAN SHIFT FAIL");
                $finish;
            end
            if (chain_length[chain] > longest) begin
                longest = chain_length[chain];
            end
            random_state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
        end
        cycles = 3 * longest + TAIL;
        if (cycles > MAX_CYCLES) begin
            $display("scan_shift: FAIL %0d cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
            $display("SCAN SHIFT FAIL");
            $finish;
        end
        $display("scan_shift: %0d chains, longest %0d stages, %0d shift cycles", CHAINS, longest, cycles);

        // Draw the patterns
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                next_bit(chain);
                pattern[chain][cycle] = random_state[chain][31];
            end
        end

        // Shift at 10 ns, sampling scan_out on the falling edge just before scan_in changes
        clk = 1'b0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            scan_in[chain] = pattern[chain][0];
        end
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            #5.0 clk = 1'b1;
            #5.0 clk = 1'b0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                sample[chain][cycle] = scan_out[chain];
                if (cycle + 1 < cycles) begin
                    scan_in[chain] = pattern[chain][cycle + 1];
                end
            end
            if ((cycle + 1) % 2000 == 0) begin
                $display("scan_shift: %0d of %0d cycles", cycle + 1, cycles);
            end
        end

        // Compare each chain's output with its input delayed by the traced length
        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            compared = 0;
            mismatches = 0;
            unknown = 0;
            for (cycle = chain_length[chain] - 1; cycle < cycles; cycle = cycle + 1) begin
                compared = compared + 1;
                if (sample[chain][cycle] !== 1'b0 && sample[chain][cycle] !== 1'b1) begin
                    unknown = unknown + 1;
                end else if (sample[chain][cycle] !== (pattern[chain][cycle + 1 - chain_length[chain]] ^ chain_inverted[chain][0])) begin
                    mismatches = mismatches + 1;
                end
            end
            if (mismatches == 0 && unknown == 0 && compared > 2 * chain_length[chain]) begin
                $display("scan_shift: chain %0d, %0d stages, %0s: %0d bits compared, PASS",
                         chain, chain_length[chain], chain_inverted[chain] ? "inverting" : "not inverting", compared);
            end else begin
                failures = failures + 1;
                $display("scan_shift: chain %0d, %0d stages, %0s: %0d bits compared, %0d differ, %0d unknown, FAIL",
                         chain, chain_length[chain], chain_inverted[chain] ? "inverting" : "not inverting",
                         compared, mismatches, unknown);

                // Find the delay that the chain really has, over the last bits shifted
                found = 0;
                for (delay = 1; delay + TAIL < cycles && !found; delay = delay + 1) begin
                    matched_direct = 0;
                    matched_inverted = 0;
                    for (position = cycles - TAIL; position < cycles; position = position + 1) begin
                        if (sample[chain][position] === pattern[chain][position + 1 - delay]) begin
                            matched_direct = matched_direct + 1;
                        end
                        if (sample[chain][position] === !pattern[chain][position + 1 - delay]) begin
                            matched_inverted = matched_inverted + 1;
                        end
                    end
                    if (matched_direct == TAIL || matched_inverted == TAIL) begin
                        found = 1;
                        $display("scan_shift: chain %0d shifts like %0d stages, %0s, where %0d were traced",
                                 chain, delay, matched_inverted == TAIL ? "inverting" : "not inverting", chain_length[chain]);
                    end
                end
                if (!found) begin
                    $display("scan_shift: chain %0d follows its input at no delay up to %0d cycles", chain, cycles - TAIL - 1);
                end
            end
        end

        if (failures == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
        end
        $finish;
    end

endmodule
