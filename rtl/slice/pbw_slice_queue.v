// Slice input queue

module pbw_slice_queue (
    input             clk,
    input             reset,
    input             in_valid,
    input             in_base,
    input      [95:0] in_data,
    input             pop,
    output            head_valid,
    output            head_base,
    output     [95:0] head_data,
    output            empty,
    output reg        credit
);

    localparam DEPTH = 6;
    localparam WIDTH = 97;

    reg [WIDTH-1:0] entry [0:DEPTH-1];
    reg [2:0]       count;

    wire [2:0] kept_count = count - {2'b00, pop};

    // Write the incoming word into the first free entry whether or not it is valid, so that bc_valid
    // reaches only the count and not the enables of every entry.
    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            wire [WIDTH-1:0] shifted;
            if (index < DEPTH - 1) begin : g_shift
                assign shifted = pop ? entry[index+1] : entry[index];
            end else begin : g_last
                assign shifted = entry[index];
            end
            always @(posedge clk) begin
                if (kept_count == index) begin
                    entry[index] <= {in_base, in_data};
                end else begin
                    entry[index] <= shifted;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            count  <= 3'd0;
            credit <= 1'b0;
        end else begin
            count  <= kept_count + {2'b00, in_valid};
            credit <= pop;
        end
    end

    assign head_valid = count != 3'd0;
    assign head_base  = entry[0][96];
    assign head_data  = entry[0][95:0];
    assign empty      = count == 3'd0;

endmodule
