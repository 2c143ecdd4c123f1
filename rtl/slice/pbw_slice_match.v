// Reuse FIFO match and code length

module pbw_slice_match #(
    parameter REUSE_DEPTH = 6
) (
    input  [3*REUSE_DEPTH-1:0]  same,
    input  [REUSE_DEPTH-1:0]    valid,
    input                       winding,
    input                       same_draw,
    input  [8:0]                offset,
    input  [59:0]               verts,
    input  [11:0]               draw,
    input                       strip_enable,
    output                      strip_continue,
    output                      strip_swap,
    output [6:0]                length,
    output [8:0]                next_offset,
    output                      close,
    output [77:0]               code
);

    // match valid entries, newest first
    reg [REUSE_DEPTH-1:0] equal [0:2];
    reg [2:0]             found [0:2];
    integer vertex;
    integer entry;

    always @* begin
        for (vertex = 0; vertex < 3; vertex = vertex + 1) begin
            found[vertex] = 3'd0;
            for (entry = 0; entry < REUSE_DEPTH; entry = entry + 1) begin
                equal[vertex][entry] = same[REUSE_DEPTH*vertex + entry] & valid[entry];
            end
            for (entry = REUSE_DEPTH - 1; entry >= 0; entry = entry - 1) begin
                if (equal[vertex][entry]) begin
                    found[vertex] = entry[2:0];
                end
            end
        end
    end

    wire [2:0] hit = {|equal[2], |equal[1], |equal[0]};

    // check the strip edge
    wire v0_is_f0  = same[0];
    wire v0_is_f1  = same[1];
    wire v1_is_f0  = same[REUSE_DEPTH];
    wire v1_is_f1  = same[REUSE_DEPTH+1];
    wire strip_ok  = strip_enable & same_draw & valid[1];
    wire forward   = v0_is_f0 & v1_is_f1;
    wire reverse   = v0_is_f1 & v1_is_f0;
    wire strip     = strip_continue | strip_swap;
    wire draw_flag = ~valid[0] | ~same_draw;

    assign strip_continue = strip_ok & (winding ? forward : reverse);
    assign strip_swap     = strip_ok & ~strip_continue & (winding ? reverse : forward);

    // Compute the offset for every code length before the match is known.
    function [16:0] option;
        input [8:0] start;
        input [6:0] size;
        reg   [8:0] sum;
        begin
            sum    = start + {2'd0, size};
            option = start <= 9'd477 - {2'd0, size} ? {1'b0, size, sum} : {1'b1, size, 2'd0, size};
        end
    endfunction

    wire [16:0] strip_hit   = option(offset, 7'd6);
    wire [16:0] strip_miss  = option(offset, 7'd23);
    wire [16:0] restart_0   = draw_flag ? option(offset, 7'd27) : option(offset, 7'd15);
    wire [16:0] restart_1   = draw_flag ? option(offset, 7'd44) : option(offset, 7'd32);
    wire [16:0] restart_2   = draw_flag ? option(offset, 7'd61) : option(offset, 7'd49);
    wire [16:0] restart_3   = draw_flag ? option(offset, 7'd78) : option(offset, 7'd66);

    // Select by the hits, one mux level per vertex, so that no adder follows the match.
    wire [16:0] after_0_0 = hit[0] ? restart_0 : restart_1;
    wire [16:0] after_0_1 = hit[0] ? restart_1 : restart_2;
    wire [16:0] after_0_2 = hit[0] ? restart_2 : restart_3;
    wire [16:0] after_1_0 = hit[1] ? after_0_0 : after_0_1;
    wire [16:0] after_1_1 = hit[1] ? after_0_1 : after_0_2;
    wire [16:0] restart   = hit[2] ? after_1_0 : after_1_1;
    wire [16:0] strip_one = hit[2] ? strip_hit : strip_miss;
    wire [16:0] chosen    = strip ? strip_one : restart;

    assign close       = chosen[16];
    assign length      = chosen[15:9];
    assign next_offset = chosen[8:0];

    // build the references
    wire [20:0] long_0  = {verts[19:0], 1'b0};
    wire [20:0] long_1  = {verts[39:20], 1'b0};
    wire [20:0] long_2  = {verts[59:40], 1'b0};
    wire [3:0]  short_0 = {found[0], 1'b1};
    wire [3:0]  short_1 = {found[1], 1'b1};
    wire [3:0]  short_2 = {found[2], 1'b1};

    wire [20:0] last_reference = hit[2] ? {17'd0, short_2} : long_2;
    wire [41:0] two_references = hit[1] ? {17'd0, last_reference, short_1} : {last_reference, long_1};
    wire [62:0] references     = hit[0] ? {17'd0, two_references, short_0} : {two_references, long_0};

    // assemble the code
    wire [77:0] strip_code   = {55'd0, last_reference, 1'b0, strip_swap};
    wire [77:0] restart_code = draw_flag ? {references, draw, 3'b110} : {12'd0, references, 3'b010};

    assign code = strip ? strip_code : restart_code;

endmodule
