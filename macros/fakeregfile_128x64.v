// Behavioural model of the kit's 128x64 two-port register file, with its LEF pins

module fakeregfile_128x64 (
  rclk,
  wclk,
  rdata_out,
  wen_in,
  ren_in,
  raddr_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input         rclk;
  input         wclk;
  output [63:0] rdata_out;
  input         wen_in;
  input         ren_in;
  input  [6:0]  raddr_in;
  input  [6:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;

  reg [63:0] mem [0:127];
  reg [63:0] rdata_out;

  // Masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the word written on the same edge returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
