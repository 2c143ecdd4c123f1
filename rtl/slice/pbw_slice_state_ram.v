// Bin-state RAM

module pbw_slice_state_ram (
    input          clk,
    input          read,
    input  [5:0]   read_bin,
    output [255:0] read_data,
    input          write,
    input  [5:0]   write_bin,
    input  [255:0] write_data
);

    fakeregfile_64x64 u_bank_0 (
        .rclk      (clk),
        .ren_in    (read),
        .raddr_in  (read_bin),
        .rdata_out (read_data[63:0]),
        .wclk      (clk),
        .wen_in    (write),
        .waddr_in  (write_bin),
        .wdata_in  (write_data[63:0]),
        .wmask_in  ({64{1'b1}})
    );

    fakeregfile_64x64 u_bank_1 (
        .rclk      (clk),
        .ren_in    (read),
        .raddr_in  (read_bin),
        .rdata_out (read_data[127:64]),
        .wclk      (clk),
        .wen_in    (write),
        .waddr_in  (write_bin),
        .wdata_in  (write_data[127:64]),
        .wmask_in  ({64{1'b1}})
    );

    fakeregfile_64x64 u_bank_2 (
        .rclk      (clk),
        .ren_in    (read),
        .raddr_in  (read_bin),
        .rdata_out (read_data[191:128]),
        .wclk      (clk),
        .wen_in    (write),
        .waddr_in  (write_bin),
        .wdata_in  (write_data[191:128]),
        .wmask_in  ({64{1'b1}})
    );

    fakeregfile_64x64 u_bank_3 (
        .rclk      (clk),
        .ren_in    (read),
        .raddr_in  (read_bin),
        .rdata_out (read_data[255:192]),
        .wclk      (clk),
        .wen_in    (write),
        .waddr_in  (write_bin),
        .wdata_in  (write_data[255:192]),
        .wmask_in  ({64{1'b1}})
    );

endmodule
