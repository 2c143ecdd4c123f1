// Slice input rules

module slice_input_rules (
    input clk,
    input reset,
    input sts_ready,
    input bc_valid,
    input bc_credit
);

    // Start in reset, as the slice does after rst_n (Interface, Resets)
    initial assume (reset);

    // Send words only to a ready slice and only against its six credits (Interface, Slice ports)
    reg [2:0] credits;

    always @(posedge clk) begin
        if (reset) begin
            credits <= 3'd6;
        end else begin
            credits <= credits - {2'b00, bc_valid} + {2'b00, bc_credit};
        end
    end

    always @(*) begin
        if (bc_valid) begin
            assume (sts_ready && !reset);
            assume (credits != 3'd0);
        end
    end

endmodule
