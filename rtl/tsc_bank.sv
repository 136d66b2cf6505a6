// Calibration bank: one fakeram7_64x256 beside its tile

module tsc_bank (
  input  logic         clk,
  input  logic [5:0]   address,
  input  logic         read,
  input  logic         write,
  input  logic         copy,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // A copy writes back the word that the macro read in the cycle before and
  // still holds on rd_out, so no word register is needed here.
  logic [255:0] ram_write_data;
  logic         ram_enable;

  assign ram_write_data = copy ? read_data : write_data;
  assign ram_enable = read | write;

  fakeram7_64x256 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (ram_write_data),
    .clk     (clk),
    .ce_in   (ram_enable)
  );

endmodule
