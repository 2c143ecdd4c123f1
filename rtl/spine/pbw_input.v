// West input buffer and launch

module pbw_input (
    input  wire        clk,
    input  wire        reset,

    input  wire        prim_valid,
    output wire        prim_ready,
    input  wire [95:0] prim_data,

    input  wire        iso_sync,
    input  wire [7:0]  live,
    input  wire        pass_ready,
    input  wire        heads_reserved,
    input  wire        discard,
    input  wire [19:0] pass_base,
    input  wire [7:0]  credit_return,

    output reg  [7:0]  launch_valid,
    output wire        launch_base,
    output wire [95:0] launch_data,
    output reg  [7:0]  queue_empty,
    output wire        marker_launched,
    output wire        word_accepted,
    output wire        marker_accepted
);

    localparam [2:0] QUEUE_DEPTH = 3'd6;

    // Decode the slices that a rectangle touches
    wire [4:0] x_first = prim_data[64:60];
    wire [4:0] x_last  = prim_data[69:65];
    wire [3:0] y_first = prim_data[73:70];
    wire [3:0] y_last  = prim_data[77:74];
    wire       marker  = prim_data[90];

    wire [4:0] x_span = x_last - x_first;
    wire [3:0] y_span = y_last - y_first;
    wire       x_some = (x_last >= x_first);
    wire       y_some = (y_last >= y_first);

    wire [3:0] column_hit;
    wire [1:0] row_hit;

    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : g_column
            wire [1:0] offset = column[1:0] - x_first[1:0];
            assign column_hit[column] = x_some & ((x_span >= 5'd3) | ({3'b000, offset} <= x_span));
        end
    endgenerate

    assign row_hit[0] = y_some & ((y_span != 4'd0) | ~y_first[0]);
    assign row_hit[1] = y_some & ((y_span != 4'd0) | y_first[0]);

    wire [7:0] touch_mask = marker ? 8'hff : {column_hit & {4{row_hit[1]}}, column_hit & {4{row_hit[0]}}};

    // Buffer two words
    reg  [95:0] head_data;
    reg  [7:0]  head_mask;
    reg  [95:0] second_data;
    reg  [7:0]  second_mask;
    reg  [1:0]  count;
    reg         ready_q;
    reg         marker_waiting;

    wire push = prim_valid & ready_q;
    wire pop;

    assign prim_ready      = ready_q;
    assign word_accepted   = push;
    assign marker_accepted = push & marker;

    // Track credits and pending bases
    reg  [2:0] credit [0:7];
    reg  [7:0] credit_return_q;
    reg  [7:0] live_q;
    reg  [7:0] need_base;
    reg  [7:0] has_credit;
    integer    slice;
    integer    entry;
    integer    check;

    always @(*) begin
        for (slice = 0; slice < 8; slice = slice + 1) begin
            has_credit[slice]  = live[slice] & (credit[slice] != 3'd0);
            queue_empty[slice] = (credit[slice] == QUEUE_DEPTH);
        end
    end

    wire [7:0] base_due    = need_base & live;
    wire [7:0] base_mask   = base_due & has_credit;
    wire       base_launch = pass_ready & (base_mask != 8'h00);

    // Launch a word once each touched slice has a credit
    wire head_valid   = (count != 2'd0) & ~iso_sync;
    wire head_marker  = head_data[90];
    wire head_empty   = (head_mask == 8'h00);
    wire prim_launch  = head_valid & ~head_empty & ~base_launch & (base_due == 8'h00) & ((head_mask & ~has_credit) == 8'h00);
    wire noop_pop     = head_valid & head_empty;

    assign pop             = prim_launch | noop_pop;
    assign marker_launched = prim_launch & head_marker;
    assign launch_base     = base_launch;
    assign launch_data     = base_launch ? {76'd0, pass_base} : head_data;

    always @(*) begin
        if (base_launch) begin
            launch_valid = base_mask;
        end else if (prim_launch) begin
            launch_valid = head_mask;
        end else begin
            launch_valid = 8'h00;
        end
    end

    // Update the buffer
    wire [1:0] count_next = iso_sync ? 2'd0 : count + {1'b0, push} - {1'b0, pop};
    wire       marker_waiting_next = (marker_waiting | marker_accepted) & ~heads_reserved & ~discard;

    always @(posedge clk) begin
        if (push & ((count == 2'd0) | ((count == 2'd1) & pop))) begin
            head_data <= prim_data;
            head_mask <= touch_mask;
        end else if (pop) begin
            head_data <= second_data;
            head_mask <= second_mask;
        end
        if (push & (count == 2'd1) & ~pop) begin
            second_data <= prim_data;
            second_mask <= touch_mask;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            count          <= 2'd0;
            ready_q        <= 1'b0;
            marker_waiting <= 1'b0;
        end else begin
            count          <= count_next;
            ready_q        <= ~iso_sync & pass_ready & ~marker_waiting_next & (&live) & (count_next != 2'd2);
            marker_waiting <= marker_waiting_next;
        end
    end

    // Count credits per slice
    always @(posedge clk) begin
        if (reset) begin
            credit_return_q <= 8'h00;
            live_q          <= 8'h00;
            need_base       <= 8'hff;
            for (entry = 0; entry < 8; entry = entry + 1) begin
                credit[entry] <= 3'd0;
            end
        end else begin
            credit_return_q <= credit_return;
            live_q          <= live;
            for (entry = 0; entry < 8; entry = entry + 1) begin
                if (~live[entry]) begin
                    credit[entry] <= 3'd0;
                end else if (~live_q[entry]) begin
                    credit[entry] <= QUEUE_DEPTH;
                end else begin
                    credit[entry] <= credit[entry] - {2'b00, launch_valid[entry]} + {2'b00, credit_return_q[entry]};
                end
                if (~live[entry] | heads_reserved) begin
                    need_base[entry] <= 1'b1;
                end else if (base_launch & base_mask[entry]) begin
                    need_base[entry] <= 1'b0;
                end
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
            assert (!(push && count == 2'd2)) else $error("pbw_input: word accepted into a full buffer");
            for (check = 0; check < 8; check = check + 1) begin
                assert (!(live_q[check] && launch_valid[check] && credit[check] == 3'd0)) else $error("pbw_input: word sent to slice %0d without a credit", check);
                assert (!(live_q[check] && credit[check] == QUEUE_DEPTH && credit_return_q[check] && !launch_valid[check])) else $error("pbw_input: slice %0d returned more credits than it was given", check);
            end
        end
    end
`endif

endmodule
