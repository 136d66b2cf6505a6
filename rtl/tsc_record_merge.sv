// Record merge, which joins the eight tiles' lists of one cycle in tile order
// and keeps the first ten. The lists are registered at the input and joined in
// three registered levels (pairs, halves, whole cycle), so the result leaves
// four cycles after the tiles' word. A record travels as {lane, et}, each level
// adds one bit of the tile number, and the accumulator adds the cycle.

module tsc_record_merge (
  input  logic          clk,
  input  logic [31:0]   rec_count,
  // The cycle and tile bits of each tile's indices are rebuilt, not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1471:0] rec_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [179:0]  merged_records,
  output logic [3:0]    merged_count,
  output logic          merged_overflow
);

  // Input registers, {lane, et} of each record
  logic [959:0] lane_records;
  logic [31:0]  count_in;
  logic [959:0] data_in;

  for (genvar r = 0; r < 64; r++) begin : g_record
    assign lane_records[15*r +: 15] = rec_data[23*r +: 15];
  end

  always_ff @(posedge clk) begin
    count_in <= rec_count;
    data_in <= lane_records;
  end

  // Tile pairs
  logic [3:0][159:0] pair_records;
  logic [3:0][4:0]   pair_count;

  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic [159:0] joined_records;
    logic [4:0]   joined_count;

    tsc_record_join #(
      .A_SIZE      (8),
      .B_SIZE      (8),
      .WIDTH       (15),
      .COUNT_WIDTH (4)
    ) u_join (
      .a_records      (data_in[240*p +: 120]),
      .a_count        (count_in[8*p +: 4]),
      .b_records      (data_in[240*p+120 +: 120]),
      .b_count        (count_in[8*p+4 +: 4]),
      .joined_records (joined_records),
      .joined_count   (joined_count)
    );

    always_ff @(posedge clk) begin
      pair_records[p] <= joined_records;
      pair_count[p] <= joined_count;
    end
  end

  // Halves
  logic [1:0][169:0] half_records;
  logic [1:0][5:0]   half_count;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [169:0] joined_records;
    logic [5:0]   joined_count;

    tsc_record_join #(
      .A_SIZE      (10),
      .B_SIZE      (10),
      .WIDTH       (16),
      .COUNT_WIDTH (5)
    ) u_join (
      .a_records      (pair_records[2*h]),
      .a_count        (pair_count[2*h]),
      .b_records      (pair_records[2*h+1]),
      .b_count        (pair_count[2*h+1]),
      .joined_records (joined_records),
      .joined_count   (joined_count)
    );

    always_ff @(posedge clk) begin
      half_records[h] <= joined_records;
      half_count[h] <= joined_count;
    end
  end

  // Whole cycle, capped at ten
  logic [179:0] whole_records;
  logic [6:0]   whole_count;

  tsc_record_join #(
    .A_SIZE      (10),
    .B_SIZE      (10),
    .WIDTH       (17),
    .COUNT_WIDTH (6)
  ) u_join (
    .a_records      (half_records[0]),
    .a_count        (half_count[0]),
    .b_records      (half_records[1]),
    .b_count        (half_count[1]),
    .joined_records (whole_records),
    .joined_count   (whole_count)
  );

  always_ff @(posedge clk) begin
    merged_records <= whole_records;
    merged_count <= (whole_count > 7'd10) ? 4'd10 : whole_count[3:0];
    merged_overflow <= whole_count > 7'd10;
  end

endmodule
