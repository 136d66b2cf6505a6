// Region sum: eight-input adder tree over the lanes' pair sums

module tsc_tile_region_sum (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             result_active,
  input  logic [4:0]       result_phase,
  input  logic [7:0][12:0] rsum,
  output logic             sum_valid,
  output logic             sum_first,
  output logic [15:0]      sum_data
);

  function automatic logic [15:0] csa_sum(logic [15:0] a, logic [15:0] b, logic [15:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [15:0] csa_carry(logic [15:0] a, logic [15:0] b, logic [15:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // A region ends with every odd phase
  logic region_end;

  assign region_end = result_active & result_phase[0];

  // Carry-save tree, eight rows to two
  logic [15:0] row [8];
  logic [15:0] level1_sum [2];
  logic [15:0] level1_carry [2];
  logic [15:0] level2_sum [2];
  logic [15:0] level2_carry [2];
  logic [15:0] level3_sum;
  logic [15:0] level3_carry;
  logic [15:0] level4_sum;
  logic [15:0] level4_carry;
  logic [15:0] total;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      row[lane] = {3'd0, rsum[lane]};
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      level1_sum[i] = csa_sum(row[3 * i], row[3 * i + 1], row[3 * i + 2]);
      level1_carry[i] = csa_carry(row[3 * i], row[3 * i + 1], row[3 * i + 2]);
    end
  end

  assign level2_sum[0] = csa_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_carry[0] = csa_carry(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_sum[1] = csa_sum(level1_carry[1], row[6], row[7]);
  assign level2_carry[1] = csa_carry(level1_carry[1], row[6], row[7]);
  assign level3_sum = csa_sum(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign level3_carry = csa_carry(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign level4_sum = csa_sum(level3_sum, level3_carry, level2_carry[1]);
  assign level4_carry = csa_carry(level3_sum, level3_carry, level2_carry[1]);
  assign total = level4_sum + level4_carry;

  // Output registers
  logic clk_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
    end else begin
      sum_valid <= region_end;
      sum_first <= region_end & (result_phase == 5'd1);
    end
  end

  tsc_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (region_end),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (clk_sum)
  );

  always_ff @(posedge clk_sum) begin
    if (reset)
      sum_data <= '0;
    else
      sum_data <= total;
  end

endmodule
