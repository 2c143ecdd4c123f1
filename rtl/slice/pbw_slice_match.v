// Reuse FIFO match and offset sums

module pbw_slice_match #(
    parameter REUSE_DEPTH = 6
) (
    input  [20*REUSE_DEPTH-1:0] fifo,
    input  [2:0]                fill,
    input                       winding,
    input  [11:0]               last_draw,
    input  [8:0]                offset,
    input  [59:0]               verts,
    input  [11:0]               draw,
    input                       strip_enable,
    output [2:0]                hit,
    output [8:0]                index,
    output                      strip_continue,
    output                      strip_swap,
    output                      draw_flag,
    output [9:0]                fits,
    output [89:0]               sums
);

    localparam [99:0] LENGTHS = {10'd78, 10'd61, 10'd44, 10'd27, 10'd66, 10'd49, 10'd32, 10'd15, 10'd23, 10'd6};

    // vertex against entry, valid entries only
    reg [REUSE_DEPTH-1:0] equal [0:2];
    reg [2:0]             found [0:2];
    integer vertex;
    integer entry;

    always @* begin
        for (vertex = 0; vertex < 3; vertex = vertex + 1) begin
            found[vertex] = 3'd0;
            for (entry = 0; entry < REUSE_DEPTH; entry = entry + 1) begin
                equal[vertex][entry] = verts[20*vertex +: 20] == fifo[20*entry +: 20] && entry < fill;
            end
            for (entry = REUSE_DEPTH - 1; entry >= 0; entry = entry - 1) begin
                if (equal[vertex][entry]) begin
                    found[vertex] = entry[2:0];
                end
            end
        end
    end

    assign hit   = {|equal[2], |equal[1], |equal[0]};
    assign index = {found[2], found[1], found[0]};

    // strip edge against entries 0 and 1
    wire v0_is_f0 = verts[19:0] == fifo[19:0];
    wire v0_is_f1 = verts[19:0] == fifo[39:20];
    wire v1_is_f0 = verts[39:20] == fifo[19:0];
    wire v1_is_f1 = verts[39:20] == fifo[39:20];
    wire same_draw = draw == last_draw;
    wire strip_ok  = strip_enable & same_draw & fill >= 3'd2;
    wire forward   = v0_is_f0 & v1_is_f1;
    wire reverse   = v0_is_f1 & v1_is_f0;

    assign strip_continue = strip_ok & (winding ? forward : reverse);
    assign strip_swap     = strip_ok & ~strip_continue & (winding ? reverse : forward);
    assign draw_flag      = fill == 3'd0 || !same_draw;

    // offset after each code length, so that no adder follows the match
    genvar length;
    generate
        for (length = 0; length < 10; length = length + 1) begin : g_sum
            wire [9:0] sum = {1'b0, offset} + LENGTHS[10*length +: 10];
            assign sums[9*length +: 9] = sum[8:0];
            assign fits[length] = sum <= 10'd477;
        end
    endgenerate

endmodule
