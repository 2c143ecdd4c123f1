// Outbound block buffer

module pbw_slice_outbound (
    input              clk,
    input              reset,
    input              claim,
    input      [19:0]  claim_index,
    input              half0_write,
    input      [255:0] half0_data,
    input              half1_write,
    input      [255:0] half1_data,
    input              blk_grant,
    output reg         blk_req,
    output reg [19:0]  blk_req_index,
    output reg [127:0] blk_data,
    output             slot_ready,
    output             empty
);

    reg [511:0] slot_data_0;
    reg [511:0] slot_data_1;
    reg [19:0]  slot_index_0;
    reg [19:0]  slot_index_1;
    reg [1:0]   busy;
    reg [1:0]   waiting;
    reg         claim_slot;
    reg         fill_slot;
    reg         second_slot;
    reg         request_slot;
    reg         send_slot;
    reg         sending;
    reg [1:0]   beat;
    reg         grant;

    wire last_beat = sending & beat == 2'd3;

    // send in claim order
    wire start_send = grant & waiting[request_slot];

    always @(posedge clk) begin
        if (reset) begin
            grant <= 1'b0;
        end else begin
            grant <= blk_grant;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            busy         <= 2'b00;
            waiting      <= 2'b00;
            claim_slot   <= 1'b0;
            fill_slot    <= 1'b0;
            request_slot <= 1'b0;
            send_slot    <= 1'b0;
            sending      <= 1'b0;
            beat         <= 2'd0;
        end else begin
            if (last_beat) begin
                busy[send_slot] <= 1'b0;
                send_slot       <= ~send_slot;
                sending         <= 1'b0;
            end
            if (start_send || sending) begin
                beat <= beat + 2'd1;
            end
            if (start_send) begin
                waiting[request_slot] <= 1'b0;
                request_slot          <= ~request_slot;
                sending               <= 1'b1;
            end
            if (claim) begin
                busy[claim_slot]    <= 1'b1;
                waiting[claim_slot] <= 1'b1;
                fill_slot           <= claim_slot;
                claim_slot          <= ~claim_slot;
            end
        end
    end

    // The next claim can move the fill slot before half 1 arrives, so half 1 keeps its own slot.
    always @(posedge clk) begin
        if (half0_write) begin
            second_slot <= fill_slot;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            slot_index_0 <= 20'd0;
            slot_index_1 <= 20'd0;
        end else begin
            if (slot_ready && !claim_slot) begin
                slot_index_0 <= claim_index;
            end
            if (slot_ready && claim_slot) begin
                slot_index_1 <= claim_index;
            end
        end
    end

    always @(posedge clk) begin
        if (half0_write && !fill_slot) begin
            slot_data_0[255:0] <= half0_data;
        end
        if (half0_write && fill_slot) begin
            slot_data_1[255:0] <= half0_data;
        end
        if (half1_write && !second_slot) begin
            slot_data_0[511:256] <= half1_data;
        end
        if (half1_write && second_slot) begin
            slot_data_1[511:256] <= half1_data;
        end
    end

    // drive beats, zero otherwise
    // Blocks leave in claim order, so the slot to send is known before the grant arrives.
    wire [511:0] send_data = send_slot ? slot_data_1 : slot_data_0;

    always @(posedge clk) begin
        if (reset) begin
            blk_data <= 128'd0;
        end else if (start_send || sending) begin
            blk_data <= send_data[128*beat +: 128];
        end else begin
            blk_data <= 128'd0;
        end
    end

    // Show the oldest waiting block. The index of a new claim is loaded whether or not the claim comes,
    // so only blk_req waits for the close decision.
    wire        next_request_slot = start_send ? ~request_slot : request_slot;
    wire [1:0]  still_waiting     = waiting & ~({1'b0, start_send} << request_slot);
    wire        older_waiting     = still_waiting[next_request_slot];
    wire        claim_oldest      = claim & claim_slot == next_request_slot;
    wire [19:0] older_index       = next_request_slot ? slot_index_1 : slot_index_0;

    always @(posedge clk) begin
        if (reset) begin
            blk_req       <= 1'b0;
            blk_req_index <= 20'd0;
        end else begin
            blk_req       <= older_waiting | claim_oldest;
            blk_req_index <= older_waiting ? older_index : claim_index;
        end
    end

    assign slot_ready = ~busy[claim_slot] | (last_beat & send_slot == claim_slot);
    assign empty      = busy == 2'b00;

endmodule
