// Tile port registers, crossing phase counter and coefficient alignment delay
//
// Every input is registered next to its pin. The phase counter follows
// tw_start and marks which words belong to a crossing, then the towers wait
// two cycles so that they meet the calibration word and settings that arrive
// at the pins two cycles after them.

module tsc_tile_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [95:0]  tw_et,
  input  logic         tw_valid,
  input  logic         tw_start,
  input  logic [255:0] coef_data,
  input  logic [11:0]  cfg_edge0,
  input  logic [11:0]  cfg_edge1,
  input  logic [11:0]  cfg_edge2,
  input  logic [11:0]  cfg_threshold,
  input  logic         cfg_calibrated,
  input  logic [2:0]   cfg_tile,
  output logic         reset,
  output logic         word_active,
  output logic         word_present,
  output logic [4:0]   word_phase,
  output logic [95:0]  word_et,
  output logic [255:0] coef,
  output logic [11:0]  edge0,
  output logic [11:0]  edge1,
  output logic [11:0]  edge2,
  output logic [11:0]  threshold,
  output logic         calibrated,
  output logic [2:0]   tile
);

  // Tower and reset pin registers
  logic [95:0] pin_et;
  logic        pin_valid;
  logic        pin_start;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
    pin_et <= tw_et;
    pin_valid <= tw_valid;
    pin_start <= tw_start;
  end

  // Phase counter
  logic        align1_active;
  logic        align1_present;
  logic [4:0]  align1_phase;
  logic [95:0] align1_et;
  logic        in_crossing;
  logic        clk_align1;

  assign in_crossing = pin_start | (align1_active & (align1_phase != 5'd27));

  always_ff @(posedge clk) begin
    if (reset)
      align1_active <= 1'b0;
    else
      align1_active <= in_crossing;
  end

  tsc_clock_gate u_gate_align1 (
    .clk       (clk),
    .enable    (in_crossing),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (clk_align1)
  );

  always_ff @(posedge clk_align1) begin
    align1_phase <= pin_start ? 5'd0 : align1_phase + 5'd1;
    align1_present <= pin_valid;
    align1_et <= pin_et;
  end

  // Second alignment stage
  logic clk_align2;

  always_ff @(posedge clk) begin
    if (reset)
      word_active <= 1'b0;
    else
      word_active <= align1_active;
  end

  tsc_clock_gate u_gate_align2 (
    .clk       (clk),
    .enable    (align1_active),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (clk_align2)
  );

  always_ff @(posedge clk_align2) begin
    word_phase <= align1_phase;
    word_present <= align1_present;
    word_et <= align1_et;
  end

  // Calibration word and settings pin registers
  // They are loaded in the cycle in which the first alignment stage holds a
  // word of a crossing, which is the cycle that the word's coefficients are
  // at the pins.
  logic clk_coef;

  tsc_clock_gate u_gate_coef (
    .clk       (clk),
    .enable    (align1_active),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (clk_coef)
  );

  always_ff @(posedge clk_coef) begin
    coef <= coef_data;
    edge0 <= cfg_edge0;
    edge1 <= cfg_edge1;
    edge2 <= cfg_edge2;
    threshold <= cfg_threshold;
    calibrated <= cfg_calibrated;
    tile <= cfg_tile;
  end

endmodule
