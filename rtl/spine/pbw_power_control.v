// Slice power control

module pbw_power_control (
    input  wire       clk,
    input  wire       reset,
    input  wire       pwr_iso_en,
    input  wire [7:0] slice_ready,

    output wire       iso_sync,
    output wire       iso_rise,
    output reg        hold,
    output reg        clock_enable,
    output reg        slice_reset_n,
    output reg  [7:0] live
);

    localparam [1:0] STATE_OFF   = 2'd0;
    localparam [1:0] STATE_RESET = 2'd1;
    localparam [1:0] STATE_CLAMP = 2'd2;
    localparam [1:0] STATE_RUN   = 2'd3;

    reg  [1:0] state;
    reg  [2:0] wait_count;
    reg        iso_previous;
    reg  [7:0] slice_ready_q;

    pbw_sync u_iso_sync (
        .clk (clk),
        .d   (pwr_iso_en),
        .q   (iso_sync)
    );

    assign iso_rise = iso_sync & ~iso_previous;

    // Sequence the slices out of reset after every power-up
    reg  [1:0] state_next;

    always @(*) begin
        state_next = state;
        if (iso_sync) begin
            state_next = STATE_OFF;
        end else begin
            case (state)
                STATE_OFF:   state_next = STATE_RESET;
                STATE_RESET: state_next = (wait_count == 3'd0) ? STATE_CLAMP : STATE_RESET;
                STATE_CLAMP: state_next = (wait_count == 3'd0) ? STATE_RUN : STATE_CLAMP;
                default:     state_next = STATE_RUN;
            endcase
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            state         <= STATE_OFF;
            wait_count    <= 3'd0;
            iso_previous  <= 1'b1;
            slice_ready_q <= 8'h00;
            hold          <= 1'b1;
            clock_enable  <= 1'b0;
            slice_reset_n <= 1'b0;
            live          <= 8'h00;
        end else begin
            state         <= state_next;
            iso_previous  <= iso_sync;
            slice_ready_q <= slice_ready;

            if (state_next != state) begin
                wait_count <= (state_next == STATE_RESET) ? 3'd7 : 3'd1;
            end else if (wait_count != 3'd0) begin
                wait_count <= wait_count - 3'd1;
            end

            hold          <= (state_next == STATE_OFF) | (state_next == STATE_RESET);
            clock_enable  <= (state_next != STATE_OFF);
            slice_reset_n <= (state_next == STATE_RUN);
            live          <= {8{state_next == STATE_RUN}} & {8{state == STATE_RUN}} & (live | slice_ready_q);
        end
    end

endmodule
