// Pass control

module pbw_pass_control (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire        word_accepted,
    input  wire        marker_accepted,
    input  wire        pass_end,
    input  wire [19:0] pass_base,
    input  wire [19:0] end_index,
    input  wire [4:0]  bursts_in_flight,
    input  wire        burst_done,
    input  wire        iso_rise,

    output reg         prim_pass_done,
    output wire        pass_open,
    output wire        discard,
    output reg         iso_error,
    output reg         draining,
    output reg  [19:0] last_pass_base,
    output reg  [19:0] last_pass_end,
    output reg  [15:0] pass_count
);

    reg        words_open;
    reg        flushing;
    reg  [4:0] drain_count;
    reg  [19:0] ended_base;
    reg  [19:0] ended_next;

    assign pass_open = words_open | flushing | draining;

    // Discard a pass that isolation meets before every slice has ended its lists.
    // A pass already draining has all its blocks past the clamps, so it completes.
    assign discard = iso_rise & (words_open | flushing);

    wire drained = draining & (drain_count == 5'd0);

    // Keep the bounds of the pass that ended
    wire ended_clk;

    pbw_clock_gate u_ended_gate (
        .clk       (clk),
        .enable    (pass_end),
        .scan_en   (scan_en),
        .gated_clk (ended_clk)
    );

    always @(posedge ended_clk) begin
        ended_base <= pass_base;
        ended_next <= end_index;
    end

    // Record a pass once it has drained
    wire record_clk;

    pbw_clock_gate u_record_gate (
        .clk       (clk),
        .enable    (reset | drained),
        .scan_en   (scan_en),
        .gated_clk (record_clk)
    );

    always @(posedge record_clk) begin
        if (reset) begin
            last_pass_base <= 20'd0;
            last_pass_end  <= 20'd0;
            pass_count     <= 16'd0;
        end else begin
            last_pass_base <= ended_base;
            last_pass_end  <= ended_next;
            pass_count     <= pass_count + 16'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            prim_pass_done <= 1'b0;
            iso_error      <= 1'b0;
            draining       <= 1'b0;
            drain_count    <= 5'd0;
            words_open     <= 1'b0;
            flushing       <= 1'b0;
        end else begin
            prim_pass_done <= drained;

            if (discard) begin
                iso_error <= 1'b1;
            end

            // Wait for the responses of every burst granted before the last flush
            if (pass_end) begin
                draining    <= 1'b1;
                drain_count <= bursts_in_flight - {4'd0, burst_done};
            end else if (drained) begin
                draining <= 1'b0;
            end else if (draining & burst_done) begin
                drain_count <= drain_count - 5'd1;
            end

            if (marker_accepted | discard) begin
                words_open <= 1'b0;
            end else if (word_accepted) begin
                words_open <= 1'b1;
            end

            if (discard | pass_end) begin
                flushing <= 1'b0;
            end else if (marker_accepted) begin
                flushing <= 1'b1;
            end
        end
    end

`ifndef SYNTHESIS
    // Arm the checks once a reset has been seen, because a random start can break them before
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        if (reset)
            checks_armed <= 1'b1;
        if (checks_armed && !reset) begin
            assert (!(pass_end && draining)) else $error("pbw_pass_control: a pass ended while the one before was still draining");
            assert (!(pass_end && !flushing)) else $error("pbw_pass_control: pass end without a marker");
            assert (!(marker_accepted && flushing)) else $error("pbw_pass_control: marker while the pass before was still ending");
        end
    end
`endif

endmodule
