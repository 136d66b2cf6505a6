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
  // forward come from stream 0's pins, up to 400 um from the far streams'
  // registers, so take gets a register of its own beside stream 0 and each
  // stream's valid is gated after its register: the gated valid equals that of
  // a register fed with tower_valid & take, and the long wire gets a cycle.
  logic [7:0] valid_raw;
  logic       take_held;

  always_ff @(posedge clk) begin
    tile_et <= tower_et;
    valid_raw <= tower_valid;
    take_held <= take;
    tile_start <= forward;
  end

  assign tile_valid = valid_raw & {8{take_held}};

  // Raw copies for the phase check and the packet decoder
  always_ff @(posedge clk) begin
    start_seen <= tower_start;
    valid_seen <= tower_valid[0];
  end

endmodule
