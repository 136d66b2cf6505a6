// Output FIFO memory, four 128x64 register files side by side making 128 x 256 bits

module tsc_fifo_ram (
  input  logic         clk,
  input  logic         write,
  input  logic [6:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read,
  input  logic [6:0]   read_address,
  output logic [255:0] read_data
);

  fakeregfile_128x64 u_ram0 (
    .rclk      (clk),
    .wclk      (clk),
    .rdata_out (read_data[63:0]),
    .wen_in    (write),
    .ren_in    (read),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_ram1 (
    .rclk      (clk),
    .wclk      (clk),
    .rdata_out (read_data[127:64]),
    .wen_in    (write),
    .ren_in    (read),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_ram2 (
    .rclk      (clk),
    .wclk      (clk),
    .rdata_out (read_data[191:128]),
    .wen_in    (write),
    .ren_in    (read),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[191:128]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_ram3 (
    .rclk      (clk),
    .wclk      (clk),
    .rdata_out (read_data[255:192]),
    .wen_in    (write),
    .ren_in    (read),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[255:192]),
    .wmask_in  ({64{1'b1}})
  );

endmodule
