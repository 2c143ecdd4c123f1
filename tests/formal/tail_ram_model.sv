// Tail RAM model for slice miters

module pbw_slice_tail_ram (
    input              clk,
    input              read,
    input      [6:0]   read_address,
    output reg [255:0] read_data,
    input      [3:0]   write,
    input      [27:0]  write_address,
    input      [255:0] write_data
);

    // Read the miter's free tail_noise, which both slices share because their RAM ports are asserted equal.
    always @(posedge clk) begin
        if (read) begin
            read_data <= slice_miter.tail_noise;
        end
    end

endmodule
