// Tail RAM

module pbw_slice_tail_ram (
    input          clk,
    input          read,
    input  [6:0]   read_address,
    output [255:0] read_data,
    input  [3:0]   write,
    input  [27:0]  write_address,
    input  [255:0] write_data
);

    fakeregfile_128x64 u_bank_0 (
        .rclk      (clk),
        .ren_in    (read),
        .raddr_in  (read_address),
        .rdata_out (read_data[63:0]),
        .wclk      (clk),
        .wen_in    (write[0]),
        .waddr_in  (write_address[6:0]),
        .wdata_in  (write_data[63:0]),
        .wmask_in  ({64{1'b1}})
    );

    fakeregfile_128x64 u_bank_1 (
        .rclk      (clk),
        .ren_in    (read),
        .raddr_in  (read_address),
        .rdata_out (read_data[127:64]),
        .wclk      (clk),
        .wen_in    (write[1]),
        .waddr_in  (write_address[13:7]),
        .wdata_in  (write_data[127:64]),
        .wmask_in  ({64{1'b1}})
    );

    fakeregfile_128x64 u_bank_2 (
        .rclk      (clk),
        .ren_in    (read),
        .raddr_in  (read_address),
        .rdata_out (read_data[191:128]),
        .wclk      (clk),
        .wen_in    (write[2]),
        .waddr_in  (write_address[20:14]),
        .wdata_in  (write_data[191:128]),
        .wmask_in  ({64{1'b1}})
    );

    fakeregfile_128x64 u_bank_3 (
        .rclk      (clk),
        .ren_in    (read),
        .raddr_in  (read_address),
        .rdata_out (read_data[255:192]),
        .wclk      (clk),
        .wen_in    (write[3]),
        .waddr_in  (write_address[27:21]),
        .wdata_in  (write_data[255:192]),
        .wmask_in  ({64{1'b1}})
    );

endmodule
