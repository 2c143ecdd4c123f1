// Block pointer pool

module pbw_slice_pool (
    input             clk,
    input             reset,
    input             ptr_valid,
    input      [19:0] ptr_index,
    input             take,
    input             drop,
    output     [19:0] head,
    output            available,
    output reg        ptr_taken
);

    localparam DEPTH = 4;

    reg        in_valid;
    reg [19:0] in_index;
    reg [19:0] entry [0:DEPTH-1];
    reg [2:0]  count;
    reg        taken;

    // Pop one edge after the claim, which is safe because claims are at least two edges apart.
    wire [2:0] kept_count = count - {2'b00, taken};

    // register the port
    always @(posedge clk) begin
        if (reset) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= ptr_valid;
        end
        in_index <= ptr_index;
    end

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            wire [19:0] shifted;
            if (index < DEPTH - 1) begin : g_shift
                assign shifted = taken ? entry[index+1] : entry[index];
            end else begin : g_last
                assign shifted = entry[index];
            end
            always @(posedge clk) begin
                if (in_valid && kept_count == index) begin
                    entry[index] <= in_index;
                end else begin
                    entry[index] <= shifted;
                end
            end
        end
    endgenerate

    // drop the pool at pass end
    always @(posedge clk) begin
        if (reset || drop) begin
            count <= 3'd0;
        end else begin
            count <= kept_count + {2'b00, in_valid};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            taken     <= 1'b0;
            ptr_taken <= 1'b0;
        end else begin
            taken     <= take;
            ptr_taken <= take;
        end
    end

    assign head      = entry[0];
    assign available = count != 3'd0;

endmodule
