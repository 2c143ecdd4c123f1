// Parameter-buffer writer top

module pbw_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    // Chains 8 and 9 through the spine are stitched after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [9:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [9:0]   scan_out,
    input  wire         pwr_iso_en,

    input  wire         prim_valid,
    output wire         prim_ready,
    input  wire [95:0]  prim_data,
    output wire         prim_pass_done,

    output wire         axi_awvalid,
    input  wire         axi_awready,
    output wire [39:0]  axi_awaddr,
    output wire [7:0]   axi_awlen,
    output wire [2:0]   axi_awsize,
    output wire [1:0]   axi_awburst,
    output wire         axi_wvalid,
    input  wire         axi_wready,
    output wire [127:0] axi_wdata,
    output wire [15:0]  axi_wstrb,
    output wire         axi_wlast,
    input  wire         axi_bvalid,
    output wire         axi_bready,
    input  wire [1:0]   axi_bresp,

    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_in_valid,
    input  wire [7:0]   ring_in_data,
    output wire         ring_out_valid,
    output wire [7:0]   ring_out_data
);

    // Synchronize the resets
    wire core_reset_n;
    wire ring_reset_n;
    wire ring_core_reset_n;

    pbw_sync u_core_reset_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (core_reset_n)
    );

    pbw_sync u_ring_reset_sync (
        .clk (ring_clk),
        .d   (ring_rst_n),
        .q   (ring_reset_n)
    );

    pbw_sync u_ring_core_reset_sync (
        .clk (ring_clk),
        .d   (rst_n),
        .q   (ring_core_reset_n)
    );

    wire reset           = ~core_reset_n;
    wire ring_reset      = ~ring_reset_n;
    wire ring_core_reset = ~ring_core_reset_n;

    // Clamped slice outputs
    wire [7:0]    bc_credit;
    wire [7:0]    ptr_taken;
    wire [7:0]    blk_req;
    wire [159:0]  blk_req_index;
    wire [1023:0] blk_data;
    wire [7:0]    sts_ready;
    wire [7:0]    sts_flushed;
    wire [7:0]    slice_scan_out;

    // Spine outputs to the slices
    wire [7:0]  bc_valid;
    wire        bc_base;
    wire [95:0] bc_data;
    wire [7:0]  ptr_valid;
    wire [19:0] ptr_index;
    wire [7:0]  blk_grant;

    // Configuration
    wire        cfg_enable;
    wire        cfg_strip_en;
    wire [33:0] cfg_base;
    wire [19:0] cfg_size;
    wire [19:0] cfg_free_index;

    // Power control
    wire       iso_sync;
    wire       iso_rise;
    wire       clamp_hold;
    wire       slice_clock_enable;
    wire       slice_reset_n;
    wire [7:0] live;

    pbw_power_control u_power_control (
        .clk           (clk),
        .reset         (reset),
        .pwr_iso_en    (pwr_iso_en),
        .slice_ready   (sts_ready),
        .iso_sync      (iso_sync),
        .iso_rise      (iso_rise),
        .hold          (clamp_hold),
        .clock_enable  (slice_clock_enable),
        .slice_reset_n (slice_reset_n),
        .live          (live)
    );

    // The hold flop is in a scan chain, so it must not close the clamps during shift
    wire clamp_hold_functional = clamp_hold & ~scan_en;

    // Input and launch
    wire [7:0]  launch_valid;
    wire        launch_base;
    wire [95:0] launch_data;
    wire        marker_launched;
    wire [7:0]  queue_empty;
    wire        word_accepted;
    wire        marker_accepted;
    wire        pass_ready;
    wire        heads_reserved;
    wire        discard;
    wire [19:0] pass_base;

    pbw_input u_input (
        .clk             (clk),
        .reset           (reset),
        .prim_valid      (prim_valid),
        .prim_ready      (prim_ready),
        .prim_data       (prim_data),
        .iso_sync        (iso_sync),
        .live            (live),
        .pass_ready      (pass_ready),
        .heads_reserved  (heads_reserved),
        .discard         (discard),
        .pass_base       (pass_base),
        .credit_return   (bc_credit),
        .launch_valid    (launch_valid),
        .launch_base     (launch_base),
        .launch_data     (launch_data),
        .queue_empty     (queue_empty),
        .marker_launched (marker_launched),
        .word_accepted   (word_accepted),
        .marker_accepted (marker_accepted)
    );

    pbw_broadcast u_broadcast (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .launch_valid (launch_valid),
        .launch_base  (launch_base),
        .launch_data  (launch_data),
        .bc_valid     (bc_valid),
        .bc_base      (bc_base),
        .bc_data      (bc_data)
    );

    // Allocator and pass control
    wire        pass_end;
    wire [19:0] end_index;
    wire        alloc_stall;
    wire        draining;
    wire [4:0]  bursts_in_flight;
    wire        burst_done;
    wire        pass_open;
    wire        iso_error;
    wire [19:0] last_pass_base;
    wire [19:0] last_pass_end;
    wire [15:0] pass_count;

    pbw_allocator u_allocator (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .cfg_enable      (cfg_enable),
        .cfg_size        (cfg_size),
        .cfg_free_index  (cfg_free_index),
        .live            (live),
        .queue_empty     (queue_empty),
        .word_accepted   (word_accepted),
        .marker_launched (marker_launched),
        .discard         (discard),
        .drain_busy      (draining),
        .pointer_taken   (ptr_taken),
        .slice_flushed   (sts_flushed),
        .pass_ready      (pass_ready),
        .heads_reserved  (heads_reserved),
        .pass_base       (pass_base),
        .pass_end        (pass_end),
        .next_index      (),
        .end_index       (end_index),
        .ptr_valid       (ptr_valid),
        .ptr_index       (ptr_index),
        .alloc_stall     (alloc_stall)
    );

    pbw_pass_control u_pass_control (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .word_accepted    (word_accepted),
        .marker_accepted  (marker_accepted),
        .pass_end         (pass_end),
        .pass_base        (pass_base),
        .end_index        (end_index),
        .bursts_in_flight (bursts_in_flight),
        .burst_done       (burst_done),
        .iso_rise         (iso_rise),
        .prim_pass_done   (prim_pass_done),
        .pass_open        (pass_open),
        .discard          (discard),
        .iso_error        (iso_error),
        .draining         (draining),
        .last_pass_base   (last_pass_base),
        .last_pass_end    (last_pass_end),
        .pass_count       (pass_count)
    );

    // East arbiter, merge and AXI master
    wire        grant_allowed;
    wire        grant_issued;
    wire        burst_cancel;
    wire        aw_push;
    wire [33:0] aw_block;
    wire        beat_valid;
    wire        beat_last;
    wire [7:0]  beat_due;
    wire        merged_valid;
    wire        merged_last;
    wire [127:0] merged_data;
    wire        bresp_error;

    pbw_arbiter u_arbiter (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .request       (blk_req),
        .request_index (blk_req_index),
        .grant_allowed (grant_allowed),
        .iso_sync      (iso_sync),
        .hold          (clamp_hold),
        .cfg_base      (cfg_base),
        .grant         (blk_grant),
        .grant_issued  (grant_issued),
        .burst_cancel  (burst_cancel),
        .aw_push       (aw_push),
        .aw_block      (aw_block),
        .beat_valid    (beat_valid),
        .beat_last     (beat_last),
        .beat_due      (beat_due)
    );

    pbw_merge u_merge (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .slice_data   (blk_data),
        .beat_valid   (beat_valid),
        .beat_last    (beat_last),
        .beat_due     (beat_due),
        .merged_valid (merged_valid),
        .merged_last  (merged_last),
        .merged_data  (merged_data)
    );

    pbw_axi_master u_axi_master (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .grant_issued     (grant_issued),
        .burst_cancel     (burst_cancel),
        .aw_push          (aw_push),
        .aw_block         (aw_block),
        .beat_valid       (merged_valid),
        .beat_last        (merged_last),
        .beat_data        (merged_data),
        .grant_allowed    (grant_allowed),
        .bursts_in_flight (bursts_in_flight),
        .burst_done       (burst_done),
        .bresp_error      (bresp_error),
        .axi_awvalid      (axi_awvalid),
        .axi_awready      (axi_awready),
        .axi_awaddr       (axi_awaddr),
        .axi_awlen        (axi_awlen),
        .axi_awsize       (axi_awsize),
        .axi_awburst      (axi_awburst),
        .axi_wvalid       (axi_wvalid),
        .axi_wready       (axi_wready),
        .axi_wdata        (axi_wdata),
        .axi_wstrb        (axi_wstrb),
        .axi_wlast        (axi_wlast),
        .axi_bvalid       (axi_bvalid),
        .axi_bready       (axi_bready),
        .axi_bresp        (axi_bresp)
    );

    // Ring node and crossings
    wire [1:0]  ring_ctrl;
    wire [25:0] ring_pb_base_low;
    wire [7:0]  ring_pb_base_high;
    wire [19:0] ring_pb_size;
    wire [19:0] ring_free_index;
    wire        commit;
    wire [81:0] ring_status;

    pbw_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_reset     (ring_reset),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .status         (ring_status[5:0]),
        .pass_base      (ring_status[25:6]),
        .last_pass_base (ring_status[45:26]),
        .last_pass_end  (ring_status[65:46]),
        .pass_count     (ring_status[81:66]),
        .ctrl           (ring_ctrl),
        .pb_base_low    (ring_pb_base_low),
        .pb_base_high   (ring_pb_base_high),
        .pb_size        (ring_pb_size),
        .free_index     (ring_free_index),
        .commit         (commit)
    );

    pbw_config_crossing u_config_crossing (
        .scan_en           (scan_en),
        .ring_clk          (ring_clk),
        .ring_core_reset   (ring_core_reset),
        .commit            (commit),
        .ring_ctrl         (ring_ctrl),
        .ring_pb_base_low  (ring_pb_base_low),
        .ring_pb_base_high (ring_pb_base_high),
        .ring_pb_size      (ring_pb_size),
        .ring_free_index   (ring_free_index),
        .clk               (clk),
        .reset             (reset),
        .cfg_enable        (cfg_enable),
        .cfg_strip_en      (cfg_strip_en),
        .cfg_base          (cfg_base),
        .cfg_size          (cfg_size),
        .cfg_free_index    (cfg_free_index)
    );

    wire [5:0] core_status = {pass_open, alloc_stall, bresp_error, iso_error, &live, cfg_enable};

    pbw_status_crossing u_status_crossing (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .core_status     ({pass_count, last_pass_end, last_pass_base, pass_base, core_status}),
        .ring_clk        (ring_clk),
        .ring_core_reset (ring_core_reset),
        .ring_status     (ring_status)
    );

    // Raw slice outputs, before the clamps
    wire [7:0]    slice_clk;
    wire [7:0]    raw_bc_credit;
    wire [7:0]    raw_ptr_taken;
    wire [7:0]    raw_blk_req;
    wire [159:0]  raw_blk_req_index;
    wire [1023:0] raw_blk_data;
    wire [7:0]    raw_sts_ready;
    wire [7:0]    raw_sts_flushed;
    wire [7:0]    raw_scan_out;

    assign scan_out = {2'b00, slice_scan_out};

    // Slice 0
    pbw_clock_gate u_clock_gate_0 (
        .clk       (clk),
        .enable    (slice_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (slice_clk[0])
    );

    pbw_slice u_slice_0 (
        .clk           (slice_clk[0]),
        .rst_n         (slice_reset_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[0]),
        .scan_out      (raw_scan_out[0]),
        .slice_id      (3'd0),
        .cfg_strip_en  (cfg_strip_en),
        .bc_valid      (bc_valid[0]),
        .bc_base       (bc_base),
        .bc_data       (bc_data),
        .bc_credit     (raw_bc_credit[0]),
        .ptr_valid     (ptr_valid[0]),
        .ptr_index     (ptr_index),
        .ptr_taken     (raw_ptr_taken[0]),
        .blk_req       (raw_blk_req[0]),
        .blk_req_index (raw_blk_req_index[19:0]),
        .blk_grant     (blk_grant[0]),
        .blk_data      (raw_blk_data[127:0]),
        .sts_ready     (raw_sts_ready[0]),
        .sts_flushed   (raw_sts_flushed[0])
    );

    pbw_clamp #(
        .WIDTH (154)
    ) u_clamp_0 (
        .data_in  ({raw_scan_out[0], raw_sts_flushed[0], raw_sts_ready[0], raw_blk_data[127:0], raw_blk_req_index[19:0], raw_blk_req[0], raw_ptr_taken[0], raw_bc_credit[0]}),
        .isolate  (pwr_iso_en),
        .hold     (clamp_hold_functional),
        .data_out ({slice_scan_out[0], sts_flushed[0], sts_ready[0], blk_data[127:0], blk_req_index[19:0], blk_req[0], ptr_taken[0], bc_credit[0]})
    );

    // Slice 1
    pbw_clock_gate u_clock_gate_1 (
        .clk       (clk),
        .enable    (slice_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (slice_clk[1])
    );

    pbw_slice u_slice_1 (
        .clk           (slice_clk[1]),
        .rst_n         (slice_reset_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[1]),
        .scan_out      (raw_scan_out[1]),
        .slice_id      (3'd1),
        .cfg_strip_en  (cfg_strip_en),
        .bc_valid      (bc_valid[1]),
        .bc_base       (bc_base),
        .bc_data       (bc_data),
        .bc_credit     (raw_bc_credit[1]),
        .ptr_valid     (ptr_valid[1]),
        .ptr_index     (ptr_index),
        .ptr_taken     (raw_ptr_taken[1]),
        .blk_req       (raw_blk_req[1]),
        .blk_req_index (raw_blk_req_index[39:20]),
        .blk_grant     (blk_grant[1]),
        .blk_data      (raw_blk_data[255:128]),
        .sts_ready     (raw_sts_ready[1]),
        .sts_flushed   (raw_sts_flushed[1])
    );

    pbw_clamp #(
        .WIDTH (154)
    ) u_clamp_1 (
        .data_in  ({raw_scan_out[1], raw_sts_flushed[1], raw_sts_ready[1], raw_blk_data[255:128], raw_blk_req_index[39:20], raw_blk_req[1], raw_ptr_taken[1], raw_bc_credit[1]}),
        .isolate  (pwr_iso_en),
        .hold     (clamp_hold_functional),
        .data_out ({slice_scan_out[1], sts_flushed[1], sts_ready[1], blk_data[255:128], blk_req_index[39:20], blk_req[1], ptr_taken[1], bc_credit[1]})
    );

    // Slice 2
    pbw_clock_gate u_clock_gate_2 (
        .clk       (clk),
        .enable    (slice_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (slice_clk[2])
    );

    pbw_slice u_slice_2 (
        .clk           (slice_clk[2]),
        .rst_n         (slice_reset_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[2]),
        .scan_out      (raw_scan_out[2]),
        .slice_id      (3'd2),
        .cfg_strip_en  (cfg_strip_en),
        .bc_valid      (bc_valid[2]),
        .bc_base       (bc_base),
        .bc_data       (bc_data),
        .bc_credit     (raw_bc_credit[2]),
        .ptr_valid     (ptr_valid[2]),
        .ptr_index     (ptr_index),
        .ptr_taken     (raw_ptr_taken[2]),
        .blk_req       (raw_blk_req[2]),
        .blk_req_index (raw_blk_req_index[59:40]),
        .blk_grant     (blk_grant[2]),
        .blk_data      (raw_blk_data[383:256]),
        .sts_ready     (raw_sts_ready[2]),
        .sts_flushed   (raw_sts_flushed[2])
    );

    pbw_clamp #(
        .WIDTH (154)
    ) u_clamp_2 (
        .data_in  ({raw_scan_out[2], raw_sts_flushed[2], raw_sts_ready[2], raw_blk_data[383:256], raw_blk_req_index[59:40], raw_blk_req[2], raw_ptr_taken[2], raw_bc_credit[2]}),
        .isolate  (pwr_iso_en),
        .hold     (clamp_hold_functional),
        .data_out ({slice_scan_out[2], sts_flushed[2], sts_ready[2], blk_data[383:256], blk_req_index[59:40], blk_req[2], ptr_taken[2], bc_credit[2]})
    );

    // Slice 3
    pbw_clock_gate u_clock_gate_3 (
        .clk       (clk),
        .enable    (slice_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (slice_clk[3])
    );

    pbw_slice u_slice_3 (
        .clk           (slice_clk[3]),
        .rst_n         (slice_reset_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3]),
        .scan_out      (raw_scan_out[3]),
        .slice_id      (3'd3),
        .cfg_strip_en  (cfg_strip_en),
        .bc_valid      (bc_valid[3]),
        .bc_base       (bc_base),
        .bc_data       (bc_data),
        .bc_credit     (raw_bc_credit[3]),
        .ptr_valid     (ptr_valid[3]),
        .ptr_index     (ptr_index),
        .ptr_taken     (raw_ptr_taken[3]),
        .blk_req       (raw_blk_req[3]),
        .blk_req_index (raw_blk_req_index[79:60]),
        .blk_grant     (blk_grant[3]),
        .blk_data      (raw_blk_data[511:384]),
        .sts_ready     (raw_sts_ready[3]),
        .sts_flushed   (raw_sts_flushed[3])
    );

    pbw_clamp #(
        .WIDTH (154)
    ) u_clamp_3 (
        .data_in  ({raw_scan_out[3], raw_sts_flushed[3], raw_sts_ready[3], raw_blk_data[511:384], raw_blk_req_index[79:60], raw_blk_req[3], raw_ptr_taken[3], raw_bc_credit[3]}),
        .isolate  (pwr_iso_en),
        .hold     (clamp_hold_functional),
        .data_out ({slice_scan_out[3], sts_flushed[3], sts_ready[3], blk_data[511:384], blk_req_index[79:60], blk_req[3], ptr_taken[3], bc_credit[3]})
    );

    // Slice 4
    pbw_clock_gate u_clock_gate_4 (
        .clk       (clk),
        .enable    (slice_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (slice_clk[4])
    );

    pbw_slice u_slice_4 (
        .clk           (slice_clk[4]),
        .rst_n         (slice_reset_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[4]),
        .scan_out      (raw_scan_out[4]),
        .slice_id      (3'd4),
        .cfg_strip_en  (cfg_strip_en),
        .bc_valid      (bc_valid[4]),
        .bc_base       (bc_base),
        .bc_data       (bc_data),
        .bc_credit     (raw_bc_credit[4]),
        .ptr_valid     (ptr_valid[4]),
        .ptr_index     (ptr_index),
        .ptr_taken     (raw_ptr_taken[4]),
        .blk_req       (raw_blk_req[4]),
        .blk_req_index (raw_blk_req_index[99:80]),
        .blk_grant     (blk_grant[4]),
        .blk_data      (raw_blk_data[639:512]),
        .sts_ready     (raw_sts_ready[4]),
        .sts_flushed   (raw_sts_flushed[4])
    );

    pbw_clamp #(
        .WIDTH (154)
    ) u_clamp_4 (
        .data_in  ({raw_scan_out[4], raw_sts_flushed[4], raw_sts_ready[4], raw_blk_data[639:512], raw_blk_req_index[99:80], raw_blk_req[4], raw_ptr_taken[4], raw_bc_credit[4]}),
        .isolate  (pwr_iso_en),
        .hold     (clamp_hold_functional),
        .data_out ({slice_scan_out[4], sts_flushed[4], sts_ready[4], blk_data[639:512], blk_req_index[99:80], blk_req[4], ptr_taken[4], bc_credit[4]})
    );

    // Slice 5
    pbw_clock_gate u_clock_gate_5 (
        .clk       (clk),
        .enable    (slice_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (slice_clk[5])
    );

    pbw_slice u_slice_5 (
        .clk           (slice_clk[5]),
        .rst_n         (slice_reset_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[5]),
        .scan_out      (raw_scan_out[5]),
        .slice_id      (3'd5),
        .cfg_strip_en  (cfg_strip_en),
        .bc_valid      (bc_valid[5]),
        .bc_base       (bc_base),
        .bc_data       (bc_data),
        .bc_credit     (raw_bc_credit[5]),
        .ptr_valid     (ptr_valid[5]),
        .ptr_index     (ptr_index),
        .ptr_taken     (raw_ptr_taken[5]),
        .blk_req       (raw_blk_req[5]),
        .blk_req_index (raw_blk_req_index[119:100]),
        .blk_grant     (blk_grant[5]),
        .blk_data      (raw_blk_data[767:640]),
        .sts_ready     (raw_sts_ready[5]),
        .sts_flushed   (raw_sts_flushed[5])
    );

    pbw_clamp #(
        .WIDTH (154)
    ) u_clamp_5 (
        .data_in  ({raw_scan_out[5], raw_sts_flushed[5], raw_sts_ready[5], raw_blk_data[767:640], raw_blk_req_index[119:100], raw_blk_req[5], raw_ptr_taken[5], raw_bc_credit[5]}),
        .isolate  (pwr_iso_en),
        .hold     (clamp_hold_functional),
        .data_out ({slice_scan_out[5], sts_flushed[5], sts_ready[5], blk_data[767:640], blk_req_index[119:100], blk_req[5], ptr_taken[5], bc_credit[5]})
    );

    // Slice 6
    pbw_clock_gate u_clock_gate_6 (
        .clk       (clk),
        .enable    (slice_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (slice_clk[6])
    );

    pbw_slice u_slice_6 (
        .clk           (slice_clk[6]),
        .rst_n         (slice_reset_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[6]),
        .scan_out      (raw_scan_out[6]),
        .slice_id      (3'd6),
        .cfg_strip_en  (cfg_strip_en),
        .bc_valid      (bc_valid[6]),
        .bc_base       (bc_base),
        .bc_data       (bc_data),
        .bc_credit     (raw_bc_credit[6]),
        .ptr_valid     (ptr_valid[6]),
        .ptr_index     (ptr_index),
        .ptr_taken     (raw_ptr_taken[6]),
        .blk_req       (raw_blk_req[6]),
        .blk_req_index (raw_blk_req_index[139:120]),
        .blk_grant     (blk_grant[6]),
        .blk_data      (raw_blk_data[895:768]),
        .sts_ready     (raw_sts_ready[6]),
        .sts_flushed   (raw_sts_flushed[6])
    );

    pbw_clamp #(
        .WIDTH (154)
    ) u_clamp_6 (
        .data_in  ({raw_scan_out[6], raw_sts_flushed[6], raw_sts_ready[6], raw_blk_data[895:768], raw_blk_req_index[139:120], raw_blk_req[6], raw_ptr_taken[6], raw_bc_credit[6]}),
        .isolate  (pwr_iso_en),
        .hold     (clamp_hold_functional),
        .data_out ({slice_scan_out[6], sts_flushed[6], sts_ready[6], blk_data[895:768], blk_req_index[139:120], blk_req[6], ptr_taken[6], bc_credit[6]})
    );

    // Slice 7
    pbw_clock_gate u_clock_gate_7 (
        .clk       (clk),
        .enable    (slice_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (slice_clk[7])
    );

    pbw_slice u_slice_7 (
        .clk           (slice_clk[7]),
        .rst_n         (slice_reset_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7]),
        .scan_out      (raw_scan_out[7]),
        .slice_id      (3'd7),
        .cfg_strip_en  (cfg_strip_en),
        .bc_valid      (bc_valid[7]),
        .bc_base       (bc_base),
        .bc_data       (bc_data),
        .bc_credit     (raw_bc_credit[7]),
        .ptr_valid     (ptr_valid[7]),
        .ptr_index     (ptr_index),
        .ptr_taken     (raw_ptr_taken[7]),
        .blk_req       (raw_blk_req[7]),
        .blk_req_index (raw_blk_req_index[159:140]),
        .blk_grant     (blk_grant[7]),
        .blk_data      (raw_blk_data[1023:896]),
        .sts_ready     (raw_sts_ready[7]),
        .sts_flushed   (raw_sts_flushed[7])
    );

    pbw_clamp #(
        .WIDTH (154)
    ) u_clamp_7 (
        .data_in  ({raw_scan_out[7], raw_sts_flushed[7], raw_sts_ready[7], raw_blk_data[1023:896], raw_blk_req_index[159:140], raw_blk_req[7], raw_ptr_taken[7], raw_bc_credit[7]}),
        .isolate  (pwr_iso_en),
        .hold     (clamp_hold_functional),
        .data_out ({slice_scan_out[7], sts_flushed[7], sts_ready[7], blk_data[1023:896], blk_req_index[159:140], blk_req[7], ptr_taken[7], bc_credit[7]})
    );

endmodule
