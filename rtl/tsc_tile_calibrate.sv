// Calibration stages of the eight lanes and the control that travels with them
//
// Four register stages follow the aligned word: coefficient select, carry-save
// product, rounded product and result. The threshold of each word travels with
// it, so the pass decision uses the settings that came with the word's
// calibration word.

module tsc_tile_calibrate (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             word_active,
  input  logic             word_present,
  input  logic [4:0]       word_phase,
  input  logic [95:0]      word_et,
  input  logic [255:0]     coef,
  input  logic [11:0]      edge0,
  input  logic [11:0]      edge1,
  input  logic [11:0]      edge2,
  input  logic [11:0]      threshold,
  input  logic             calibrated,
  input  logic [2:0]       tile,
  output logic             result_active,
  output logic [4:0]       result_phase,
  output logic [2:0]       result_tile,
  output logic [7:0][11:0] cal,
  output logic [7:0]       pass,
  output logic [7:0][12:0] rsum
);

  // Stage valid bits
  logic select_active;
  logic multiply_active;
  logic round_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_active <= 1'b0;
      multiply_active <= 1'b0;
      round_active <= 1'b0;
      result_active <= 1'b0;
    end else begin
      select_active <= word_active;
      multiply_active <= select_active;
      round_active <= multiply_active;
      result_active <= round_active;
    end
  end

  // Stage clocks
  logic clk_select;
  logic clk_multiply;
  logic clk_round;
  logic clk_result;

  tsc_clock_gate u_gate_select (
    .clk       (clk),
    .enable    (word_active),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (clk_select)
  );

  tsc_clock_gate u_gate_multiply (
    .clk       (clk),
    .enable    (select_active),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (clk_multiply)
  );

  tsc_clock_gate u_gate_round (
    .clk       (clk),
    .enable    (multiply_active),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (clk_round)
  );

  tsc_clock_gate u_gate_result (
    .clk       (clk),
    .enable    (round_active),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (clk_result)
  );

  // Word control along the stages
  logic        select_present;
  logic [4:0]  select_phase;
  logic [2:0]  select_tile;
  logic [11:0] select_threshold;
  logic        multiply_present;
  logic [4:0]  multiply_phase;
  logic [2:0]  multiply_tile;
  logic [11:0] multiply_threshold;
  logic        round_present;
  logic [4:0]  round_phase;
  logic [2:0]  round_tile;
  logic [11:0] round_threshold;

  always_ff @(posedge clk_select) begin
    select_present <= word_present;
    select_phase <= word_phase;
    select_tile <= tile;
    select_threshold <= threshold;
  end

  always_ff @(posedge clk_multiply) begin
    multiply_present <= select_present;
    multiply_phase <= select_phase;
    multiply_tile <= select_tile;
    multiply_threshold <= select_threshold;
  end

  always_ff @(posedge clk_round) begin
    round_present <= multiply_present;
    round_phase <= multiply_phase;
    round_tile <= multiply_tile;
    round_threshold <= multiply_threshold;
  end

  always_ff @(posedge clk_result) begin
    result_phase <= round_phase;
    result_tile <= round_tile;
  end

  // Lanes
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    tsc_tile_lane u_lane (
      .clk_select      (clk_select),
      .clk_multiply    (clk_multiply),
      .clk_round       (clk_round),
      .clk_result      (clk_result),
      .et              (word_et[12 * lane +: 12]),
      .coef_lane       (coef[32 * lane +: 32]),
      .edge0           (edge0),
      .edge1           (edge1),
      .edge2           (edge2),
      .calibrated      (calibrated),
      .round_present   (round_present),
      .round_odd       (round_phase[0]),
      .round_threshold (round_threshold),
      .cal             (cal[lane]),
      .pass            (pass[lane]),
      .rsum            (rsum[lane])
    );
  end

endmodule
