// One calibration lane: bin, coefficient select, multiply, round, saturate,
// threshold and the lane's share of the region sum
//
// The 12 x 8 product is reduced to carry-save form in one cycle and added in
// the next. The rounding constant enters the carry-save tree as a ninth row, so
// the final adder gives the rounded value directly. A tower that does not pass
// leaves the lane as zero, and the lane adds the two towers of a region before
// the region sum sees them.

module tsc_tile_lane (
  input  logic        clk_select,
  input  logic        clk_multiply,
  input  logic        clk_round,
  input  logic        clk_result,
  input  logic [11:0] et,
  input  logic [31:0] coef_lane,
  input  logic [11:0] edge0,
  input  logic [11:0] edge1,
  input  logic [11:0] edge2,
  input  logic        calibrated,
  input  logic        round_present,
  input  logic        round_odd,
  input  logic [11:0] round_threshold,
  output logic [11:0] cal,
  output logic        pass,
  output logic [12:0] rsum
);

  function automatic logic [19:0] csa_sum(logic [19:0] a, logic [19:0] b, logic [19:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [19:0] csa_carry(logic [19:0] a, logic [19:0] b, logic [19:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Bin and coefficient select
  // An uncalibrated tile forces the coefficient to zero, so an unwritten bank
  // word never reaches the product or any control bit.
  logic [1:0]  bin;
  logic [7:0]  coef_bin;
  logic [11:0] mul_et_q;
  logic [7:0]  mul_coef_q;

  assign bin = {1'b0, et >= edge0} + {1'b0, et >= edge1} + {1'b0, et >= edge2};
  assign coef_bin = coef_lane[8 * bin +: 8];

  always_ff @(posedge clk_select) begin
    mul_et_q <= et;
    mul_coef_q <= coef_bin & {8{calibrated}};
  end

  // Partial products and rounding constant
  logic [19:0] row [9];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row[i] = {8'd0, mul_et_q & {12{mul_coef_q[i]}}} << i;
    end
    row[8] = 20'd64;
  end

  // Carry-save reduction, nine rows to two
  logic [19:0] level1_sum [3];
  logic [19:0] level1_carry [3];
  logic [19:0] level2_sum [2];
  logic [19:0] level2_carry [2];
  logic [19:0] level3_sum;
  logic [19:0] level3_carry;
  logic [19:0] mul_sum_q;
  // The top carry bit is always zero, since et * k + 64 stays below 2^20 for
  // every input pair, so it gets no flop.
  logic [18:0] mul_carry_q;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      level1_sum[i] = csa_sum(row[3 * i], row[3 * i + 1], row[3 * i + 2]);
      level1_carry[i] = csa_carry(row[3 * i], row[3 * i + 1], row[3 * i + 2]);
    end
  end

  assign level2_sum[0] = csa_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_carry[0] = csa_carry(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_sum[1] = csa_sum(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign level2_carry[1] = csa_carry(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign level3_sum = csa_sum(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign level3_carry = csa_carry(level2_sum[0], level2_carry[0], level2_sum[1]);

  always_ff @(posedge clk_multiply) begin
    mul_sum_q <= csa_sum(level3_sum, level3_carry, level2_carry[1]);
    mul_carry_q <= 19'(csa_carry(level3_sum, level3_carry, level2_carry[1]));
  end

  // Final add, keeping the product shifted right by seven
  logic [12:0] mul_round_q;

  always_ff @(posedge clk_round) begin
    mul_round_q <= 13'((mul_sum_q + 20'(mul_carry_q)) >> 7);
  end

  // Saturate, threshold and region pair
  // The pair sum is formed with and without the tower and then chosen by the
  // pass bit, so the threshold compare and the add run side by side.
  logic [11:0] saturated;
  logic        passing;
  logic [12:0] pair_with;
  logic [12:0] pair_without;
  logic [11:0] cal_q;
  logic        pass_q;
  logic [12:0] rsum_q;

  assign saturated = mul_round_q[12] ? 12'hfff : mul_round_q[11:0];
  assign passing = round_present & (saturated > round_threshold);
  assign pair_with = round_odd ? rsum_q + {1'b0, saturated} : {1'b0, saturated};
  assign pair_without = round_odd ? rsum_q : 13'd0;

  always_ff @(posedge clk_result) begin
    cal_q <= saturated & {12{passing}};
    pass_q <= passing;
    rsum_q <= passing ? pair_with : pair_without;
  end

  assign cal = cal_q;
  assign pass = pass_q;
  assign rsum = rsum_q;

endmodule
