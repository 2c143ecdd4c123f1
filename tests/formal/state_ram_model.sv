// Bin-state RAM model for slice miters

module pbw_slice_state_ram (
    input              clk,
    input              read,
    input      [5:0]   read_bin,
    output reg [255:0] read_data,
    input              write,
    input      [5:0]   write_bin,
    input      [255:0] write_data
);

    // Keep only the FIFO fill of each bin (word bits 108:106). Every other bit reads as the miter's
    // free state_noise, which both slices share because their RAM ports are asserted equal.
    reg [191:0] fill;
    reg         read_unknown;

    wire collide = write & write_bin == read_bin;

    always @(posedge clk) begin
        if (write) begin
            fill[3*write_bin +: 3] <= write_data[108:106];
        end
    end

    // A read of the word written on the same edge returns unknown data, as the macro model does.
    always @(posedge clk) begin
        if (read) begin
            read_unknown <= collide;
            read_data    <= {slice_miter.state_noise[255:109],
                             collide ? slice_miter.state_noise[108:106] : fill[3*read_bin +: 3],
                             slice_miter.state_noise[105:0]};
        end
    end

endmodule
