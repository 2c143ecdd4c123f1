// Isolation clamp, idle low

module pbw_clamp #(
    parameter WIDTH = 1
) (
    input  wire [WIDTH-1:0] data_in,
    input  wire             isolate,
    input  wire             hold,
    output wire [WIDTH-1:0] data_out
);

    // Decode the enable beside the slice, so that each slice's clamps get their own driver
    wire open;

    NOR2x2_ASAP7_75t_R u_enable (
        .A (isolate),
        .B (hold),
        .Y (open)
    );

    // Keep one kit AND gate per bit so that synthesis never merges or moves the clamp
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
            AND2x2_ASAP7_75t_R u_and (
                .A (data_in[bit_index]),
                .B (open),
                .Y (data_out[bit_index])
            );
        end
    endgenerate

endmodule
