// Tower input registers at the west edge, one stage per stream

module tsc_tower_input (
  input  logic             clk,
  input  logic [7:0][95:0] tower_et,
  input  logic [7:0]       tower_valid,
  input  logic [7:0]       tower_start,
  input  logic             take,
  input  logic             forward,
  output logic [7:0][95:0] tile_et,
  output logic [7:0]       tile_valid,
  output logic             tile_start,
  output logic [7:0]       start_seen,
  output logic             valid_seen
);

  // The tiles get valid and start only inside physics crossings. take and
  // forward are one gate level from stream 0's pins, so each stream's valid
  // is gated right at its register.
  always_ff @(posedge clk) begin
    tile_et <= tower_et;
    tile_valid <= tower_valid & {8{take}};
    tile_start <= forward;
  end

  // Raw copies for the phase check and the packet decoder
  always_ff @(posedge clk) begin
    start_seen <= tower_start;
    valid_seen <= tower_valid[0];
  end

endmodule
