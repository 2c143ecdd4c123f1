// Input and allocator against a mutated allocator

module allocator_flush_record (
    input         clk,
    input         reset,
    input         scan_en,
    input         prim_valid,
    input  [95:0] prim_data,
    input         iso_sync,
    input  [7:0]  live,
    input  [7:0]  credit_return,
    input         cfg_enable,
    input  [19:0] cfg_size,
    input  [19:0] cfg_free_index,
    input         iso_rise_open,
    input         drain_busy,
    input  [7:0]  pointer_taken,
    input  [7:0]  slice_flushed
);

    // A discard is the rise of the synchronized pwr_iso_en in an open pass, so iso_sync is high with it.
    wire discard = iso_rise_open & iso_sync;

    wire        gold_prim_ready;
    wire [7:0]  gold_launch_valid;
    wire        gold_launch_base;
    wire [95:0] gold_launch_data;
    wire [7:0]  gold_queue_empty;
    wire        gold_marker_launched;
    wire        gold_word_accepted;
    wire        gold_marker_accepted;
    wire        gold_pass_ready;
    wire        gold_heads_reserved;
    wire [19:0] gold_pass_base;
    wire        gold_pass_end;
    wire [19:0] gold_next_index;
    wire [19:0] gold_end_index;
    wire [7:0]  gold_ptr_valid;
    wire [19:0] gold_ptr_index;
    wire        gold_alloc_stall;

    wire        mutant_prim_ready;
    wire [7:0]  mutant_launch_valid;
    wire        mutant_launch_base;
    wire [95:0] mutant_launch_data;
    wire [7:0]  mutant_queue_empty;
    wire        mutant_marker_launched;
    wire        mutant_word_accepted;
    wire        mutant_marker_accepted;
    wire        mutant_pass_ready;
    wire        mutant_heads_reserved;
    wire [19:0] mutant_pass_base;
    wire        mutant_pass_end;
    wire [19:0] mutant_next_index;
    wire [19:0] mutant_end_index;
    wire [7:0]  mutant_ptr_valid;
    wire [19:0] mutant_ptr_index;
    wire        mutant_alloc_stall;

    // Start in reset (Interface, Resets)
    initial assume (reset);

    // Keep scan_en low in functional use (Interface, Top-level ports)
    always @(*) begin
        assume (!scan_en);
    end

    // Gold input and allocator
    pbw_input u_gold_input (
        .clk             (clk),
        .reset           (reset),
        .prim_valid      (prim_valid),
        .prim_ready      (gold_prim_ready),
        .prim_data       (prim_data),
        .iso_sync        (iso_sync),
        .live            (live),
        .pass_ready      (gold_pass_ready),
        .heads_reserved  (gold_heads_reserved),
        .discard         (discard),
        .pass_base       (gold_pass_base),
        .credit_return   (credit_return),
        .launch_valid    (gold_launch_valid),
        .launch_base     (gold_launch_base),
        .launch_data     (gold_launch_data),
        .queue_empty     (gold_queue_empty),
        .marker_launched (gold_marker_launched),
        .word_accepted   (gold_word_accepted),
        .marker_accepted (gold_marker_accepted)
    );

    pbw_allocator u_gold_allocator (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .cfg_enable      (cfg_enable),
        .cfg_size        (cfg_size),
        .cfg_free_index  (cfg_free_index),
        .live            (live),
        .queue_empty     (gold_queue_empty),
        .word_accepted   (gold_word_accepted),
        .marker_launched (gold_marker_launched),
        .discard         (discard),
        .drain_busy      (drain_busy),
        .pointer_taken   (pointer_taken),
        .slice_flushed   (slice_flushed),
        .pass_ready      (gold_pass_ready),
        .heads_reserved  (gold_heads_reserved),
        .pass_base       (gold_pass_base),
        .pass_end        (gold_pass_end),
        .next_index      (gold_next_index),
        .end_index       (gold_end_index),
        .ptr_valid       (gold_ptr_valid),
        .ptr_index       (gold_ptr_index),
        .alloc_stall     (gold_alloc_stall)
    );

    // Gold input and mutated allocator
    pbw_input u_mutant_input (
        .clk             (clk),
        .reset           (reset),
        .prim_valid      (prim_valid),
        .prim_ready      (mutant_prim_ready),
        .prim_data       (prim_data),
        .iso_sync        (iso_sync),
        .live            (live),
        .pass_ready      (mutant_pass_ready),
        .heads_reserved  (mutant_heads_reserved),
        .discard         (discard),
        .pass_base       (mutant_pass_base),
        .credit_return   (credit_return),
        .launch_valid    (mutant_launch_valid),
        .launch_base     (mutant_launch_base),
        .launch_data     (mutant_launch_data),
        .queue_empty     (mutant_queue_empty),
        .marker_launched (mutant_marker_launched),
        .word_accepted   (mutant_word_accepted),
        .marker_accepted (mutant_marker_accepted)
    );

    pbw_allocator_mutant u_mutant_allocator (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .cfg_enable      (cfg_enable),
        .cfg_size        (cfg_size),
        .cfg_free_index  (cfg_free_index),
        .live            (live),
        .queue_empty     (mutant_queue_empty),
        .word_accepted   (mutant_word_accepted),
        .marker_launched (mutant_marker_launched),
        .discard         (discard),
        .drain_busy      (drain_busy),
        .pointer_taken   (pointer_taken),
        .slice_flushed   (slice_flushed),
        .pass_ready      (mutant_pass_ready),
        .heads_reserved  (mutant_heads_reserved),
        .pass_base       (mutant_pass_base),
        .pass_end        (mutant_pass_end),
        .next_index      (mutant_next_index),
        .end_index       (mutant_end_index),
        .ptr_valid       (mutant_ptr_valid),
        .ptr_index       (mutant_ptr_index),
        .alloc_stall     (mutant_alloc_stall)
    );

    // Compare what leaves the two units
    reg past_valid = 1'b0;

    always @(posedge clk) begin
        past_valid <= 1'b1;
    end

    always @(*) begin
        if (past_valid) begin
            assert (gold_prim_ready == mutant_prim_ready);
            assert (gold_launch_valid == mutant_launch_valid);
            assert (gold_launch_base == mutant_launch_base);
            assert (gold_launch_data == mutant_launch_data);
            assert (gold_queue_empty == mutant_queue_empty);
            assert (gold_marker_launched == mutant_marker_launched);
            assert (gold_word_accepted == mutant_word_accepted);
            assert (gold_marker_accepted == mutant_marker_accepted);
            assert (gold_pass_ready == mutant_pass_ready);
            assert (gold_heads_reserved == mutant_heads_reserved);
            assert (gold_pass_base == mutant_pass_base);
            assert (gold_pass_end == mutant_pass_end);
            assert (gold_next_index == mutant_next_index);
            assert (gold_end_index == mutant_end_index);
            assert (gold_ptr_valid == mutant_ptr_valid);
            assert (gold_ptr_index == mutant_ptr_index);
            assert (gold_alloc_stall == mutant_alloc_stall);
        end
    end

endmodule
