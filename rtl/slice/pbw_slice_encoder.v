// Encoder

module pbw_slice_encoder #(
    parameter REUSE_DEPTH = 6
) (
    input                        clk,
    input                        reset,
    input                        cfg_strip_en,
    input                        hold,
    input                        claim_ok,
    input      [19:0]            pool_head,
    input                        st_valid,
    input                        st_flush,
    input      [5:0]             st_bin,
    input      [59:0]            st_verts,
    input      [11:0]            st_draw,
    input                        st_cut,
    input      [19:0]            st_head,
    input      [20*REUSE_DEPTH+108:0] st_state,
    input                        st_forward,
    output                       claim,
    output                       claim_pointer,
    output     [19:0]            claim_index,
    output reg                   en_valid,
    output reg                   en_close,
    output reg                   en_flush,
    output reg                   en_go,
    output reg [5:0]             en_bin,
    output reg [77:0]            en_code,
    output reg [6:0]             en_length,
    output reg [8:0]             en_offset,
    output reg [63:0]            en_pw,
    output reg [19:0]            en_next,
    output reg [20*REUSE_DEPTH+44:0] en_state
);

    localparam FIFO_WIDTH   = 20 * REUSE_DEPTH;
    localparam ENCODE_WIDTH = 45 + FIFO_WIDTH;
    localparam STATE_WIDTH  = ENCODE_WIDTH + 64;
    localparam [69:0] LENGTHS = {7'd78, 7'd61, 7'd44, 7'd27, 7'd66, 7'd49, 7'd32, 7'd15, 7'd23, 7'd6};

    reg [19:0] en_block;

    // stored copy and the copy of the pair ahead
    wire [ENCODE_WIDTH-1:0] stored = st_state[STATE_WIDTH-1:64];

    wire [8:0]            stored_offset = stored[8:0];
    wire [19:0]           stored_block  = stored[28:9];
    wire [11:0]           stored_draw   = stored[40:29];
    wire                  stored_wind   = stored[41];
    wire [2:0]            stored_fill   = stored[44:42];
    wire [FIFO_WIDTH-1:0] stored_fifo   = stored[ENCODE_WIDTH-1:45];

    wire [8:0]            ahead_offset = en_state[8:0];
    wire [19:0]           ahead_block  = en_state[28:9];
    wire [11:0]           ahead_draw   = en_state[40:29];
    wire                  ahead_wind   = en_state[41];
    wire [2:0]            ahead_fill   = en_state[44:42];
    wire [FIFO_WIDTH-1:0] ahead_fifo   = en_state[ENCODE_WIDTH-1:45];

    wire strip_enable = cfg_strip_en & ~st_cut;

    // match both copies in parallel
    wire [2:0]  stored_hit;
    wire [8:0]  stored_index;
    wire        stored_continue;
    wire        stored_swap;
    wire        stored_draw_flag;
    wire [9:0]  stored_fits;
    wire [89:0] stored_sums;

    pbw_slice_match #(
        .REUSE_DEPTH (REUSE_DEPTH)
    ) u_match_stored (
        .fifo           (stored_fifo),
        .fill           (stored_fill),
        .winding        (stored_wind),
        .last_draw      (stored_draw),
        .offset         (stored_offset),
        .verts          (st_verts),
        .draw           (st_draw),
        .strip_enable   (strip_enable),
        .hit            (stored_hit),
        .index          (stored_index),
        .strip_continue (stored_continue),
        .strip_swap     (stored_swap),
        .draw_flag      (stored_draw_flag),
        .fits           (stored_fits),
        .sums           (stored_sums)
    );

    wire [2:0]  ahead_hit;
    wire [8:0]  ahead_index;
    wire        ahead_continue;
    wire        ahead_swap;
    wire        ahead_draw_flag;
    wire [9:0]  ahead_fits;
    wire [89:0] ahead_sums;

    pbw_slice_match #(
        .REUSE_DEPTH (REUSE_DEPTH)
    ) u_match_ahead (
        .fifo           (ahead_fifo),
        .fill           (ahead_fill),
        .winding        (ahead_wind),
        .last_draw      (ahead_draw),
        .offset         (ahead_offset),
        .verts          (st_verts),
        .draw           (st_draw),
        .strip_enable   (strip_enable),
        .hit            (ahead_hit),
        .index          (ahead_index),
        .strip_continue (ahead_continue),
        .strip_swap     (ahead_swap),
        .draw_flag      (ahead_draw_flag),
        .fits           (ahead_fits),
        .sums           (ahead_sums)
    );

    // select late
    wire                  forward   = st_forward;
    wire [2:0]            hit       = forward ? ahead_hit : stored_hit;
    wire [8:0]            index     = forward ? ahead_index : stored_index;
    wire                  continues = forward ? ahead_continue : stored_continue;
    wire                  swaps     = forward ? ahead_swap : stored_swap;
    wire                  draw_flag = forward ? ahead_draw_flag : stored_draw_flag;
    wire [9:0]            fits      = forward ? ahead_fits : stored_fits;
    wire [89:0]           sums      = forward ? ahead_sums : stored_sums;
    wire [8:0]            offset    = forward ? ahead_offset : stored_offset;
    wire [19:0]           block     = forward ? ahead_block : stored_block;
    wire                  winding   = forward ? ahead_wind : stored_wind;
    wire [2:0]            fill      = forward ? ahead_fill : stored_fill;
    // the oldest entry is dropped by every push
    /* verilator lint_off UNUSEDSIGNAL */
    wire [FIFO_WIDTH-1:0] fifo      = forward ? ahead_fifo : stored_fifo;
    /* verilator lint_on UNUSEDSIGNAL */

    // code length, one hot
    wire strip = continues | swaps;
    wire [1:0] misses = {1'b0, ~hit[0]} + {1'b0, ~hit[1]} + {1'b0, ~hit[2]};
    wire [3:0] restart_choice = {draw_flag & misses == 2'd3, draw_flag & misses == 2'd2,
                                 draw_flag & misses == 2'd1, draw_flag & misses == 2'd0};
    wire [3:0] plain_choice   = {~draw_flag & misses == 2'd3, ~draw_flag & misses == 2'd2,
                                 ~draw_flag & misses == 2'd1, ~draw_flag & misses == 2'd0};
    wire [9:0] choice = strip ? {8'd0, ~hit[2], hit[2]} : {restart_choice, plain_choice, 2'd0};

    reg [6:0] length;
    reg [8:0] sum;
    reg       fit;
    integer   option;

    always @* begin
        length = 7'd0;
        sum    = 9'd0;
        fit    = 1'b0;
        for (option = 0; option < 10; option = option + 1) begin
            length = length | (LENGTHS[7*option +: 7] & {7{choice[option]}});
            sum    = sum | (sums[9*option +: 9] & {9{choice[option]}});
            fit    = fit | (fits[option] & choice[option]);
        end
    end

    wire close = st_flush | ~fit;

    // references, flag first
    wire [20:0] reference_long_0  = {st_verts[19:0], 1'b0};
    wire [20:0] reference_long_1  = {st_verts[39:20], 1'b0};
    wire [20:0] reference_long_2  = {st_verts[59:40], 1'b0};
    wire [3:0]  reference_short_0 = {index[2:0], 1'b1};
    wire [3:0]  reference_short_1 = {index[5:3], 1'b1};
    wire [3:0]  reference_short_2 = {index[8:6], 1'b1};

    wire [20:0] last_reference = hit[2] ? {17'd0, reference_short_2} : reference_long_2;
    wire [41:0] two_references = hit[1] ? {17'd0, last_reference, reference_short_1} :
                                          {last_reference, reference_long_1};
    wire [62:0] references     = hit[0] ? {17'd0, two_references, reference_short_0} :
                                          {two_references, reference_long_0};

    // opcodes 0 continue, 1 swap, 2 restart, low bit first
    wire [77:0] strip_code   = {55'd0, last_reference, 1'b0, swaps};
    wire [77:0] restart_code = draw_flag ? {references, st_draw, 3'b110} :
                                           {12'd0, references, 3'b010};
    wire [77:0] code = strip ? strip_code : restart_code;

    // state after the code
    wire [FIFO_WIDTH-1:0] pushed_one   = {fifo[FIFO_WIDTH-21:0], st_verts[59:40]};
    wire [FIFO_WIDTH-1:0] pushed_three = {fifo[FIFO_WIDTH-61:0], st_verts[19:0], st_verts[39:20], st_verts[59:40]};
    wire [3:0]            fill_one     = {1'b0, fill} + 4'd1;
    wire [3:0]            fill_three   = {1'b0, fill} + 4'd3;
    wire [2:0]            depth        = REUSE_DEPTH[2:0];

    wire [FIFO_WIDTH-1:0] next_fifo    = strip ? pushed_one : pushed_three;
    wire [2:0]            next_fill    = strip ? (fill_one > {1'b0, depth} ? depth : fill_one[2:0]) :
                                                 (fill_three > {1'b0, depth} ? depth : fill_three[2:0]);
    wire                  next_wind    = continues ? ~winding : (swaps ? winding : 1'b1);
    wire [8:0]            next_offset  = close ? {2'd0, length} : sum;
    wire [19:0]           open_block   = fill == 3'd0 ? st_head : block;
    wire [19:0]           next_block   = close ? pool_head : open_block;

    wire [ENCODE_WIDTH-1:0] next_state = st_flush ? {ENCODE_WIDTH{1'b0}} :
                                         {next_fifo, next_fill, next_wind, st_draw, next_block, next_offset};

    // claim the outbound slot and the pointer for a close
    wire enter = ~hold;
    assign claim         = enter ? (st_valid & close & claim_ok) : claim_ok;
    assign claim_pointer = claim & ~(enter ? st_flush : en_flush);
    assign claim_index   = enter ? open_block : en_block;

    always @(posedge clk) begin
        if (reset) begin
            en_valid <= 1'b0;
            en_go    <= 1'b0;
        end else if (enter) begin
            en_valid <= st_valid;
            en_go    <= ~close | claim_ok;
        end else begin
            en_go    <= claim_ok;
        end
    end

    always @(posedge clk) begin
        if (enter) begin
            en_close  <= close;
            en_flush  <= st_flush;
            en_bin    <= st_bin;
            en_code   <= code;
            en_length <= length;
            en_offset <= offset;
            en_pw     <= st_state[63:0];
            en_block  <= open_block;
            en_next   <= st_flush ? 20'd0 : pool_head;
            en_state  <= next_state;
        end else if (claim_ok && !en_flush) begin
            en_next         <= pool_head;
            en_state[28:9]  <= pool_head;
        end
    end

endmodule
