// Rectangle against one slice's bins

module rectangle_touch (
    input  [95:0] word,
    input  [2:0]  slice_id,
    output reg    touches
);

    wire [4:0] x0 = word[64:60];
    wire [4:0] x1 = word[69:65];
    wire [3:0] y0 = word[73:70];
    wire [3:0] y1 = word[77:74];

    reg     column_found;
    reg     row_found;
    integer x;
    integer y;

    // Search every column and row, since slice s owns x mod 4 == s[1:0] and y mod 2 == s[2]
    always @(*) begin
        column_found = 1'b0;
        row_found    = 1'b0;
        for (x = 0; x < 32; x = x + 1) begin
            if (x >= x0 && x <= x1 && x % 4 == slice_id[1:0]) begin
                column_found = 1'b1;
            end
        end
        for (y = 0; y < 16; y = y + 1) begin
            if (y >= y0 && y <= y1 && y % 2 == slice_id[2]) begin
                row_found = 1'b1;
            end
        end
        touches = column_found & row_found;
    end

endmodule
