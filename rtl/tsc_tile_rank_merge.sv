// Running leader list of the crossing and its one-cycle rank merge
//
// Every running entry is compared with every new key in a single level. With
// both lists sorted, row i of the matrix (new key j beats running entry i) is
// a thermometer code, so running entry i lands at position i + t where t is
// the number of new keys that beat it, and new key j lands at j + s where s is
// the number of running entries that do not lose to it. Each position is then
// a one-hot select over its candidates, with no adder in the loop.

module tsc_tile_rank_merge #(
  parameter int LEADERS_K = 15
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      reset,
  input  logic                      sorted_active,
  input  logic                      sorted_first,
  input  logic                      sorted_last,
  input  logic [7:0][22:0]          sorted,
  output logic                      list_final,
  output logic [LEADERS_K-1:0][22:0] list
);

  logic [LEADERS_K-1:0][22:0] running_q;

  // Comparison matrix
  // A running entry comes from an earlier cycle of the crossing, so it has the
  // lower index and wins a tie. Comparing the calibrated ET alone is therefore
  // exact, and it keeps the loop to a 12-bit compare.
  // The first word of a crossing merges into an empty list, so every new key
  // beats every running entry there. The list needs no clearing, and a
  // crossing abandoned part way leaves nothing behind.
  logic [LEADERS_K-1:0][7:0] beats;

  for (genvar i = 0; i < LEADERS_K; i++) begin : g_entry
    for (genvar j = 0; j < 8; j++) begin : g_key
      assign beats[i][j] = sorted_first | (sorted[j][22:11] > running_q[i][22:11]);
    end
  end

  // One-hot placement
  // Running entry i lands at k = i + t when new keys 0 to t-1 beat it and key
  // t does not. New key j lands at k = j + s when running entries 0 to s-1
  // stay ahead of it and entry s does not. A running entry behind all eight
  // new keys is dropped in the first word of a crossing.
  logic [LEADERS_K-1:0][22:0] merged;

  for (genvar k = 0; k < LEADERS_K; k++) begin : g_position
    logic [LEADERS_K-1:0] take_running;
    logic [7:0]           take_new;
    logic [22:0]          value;

    for (genvar i = 0; i < LEADERS_K; i++) begin : g_running
      if (i == k) begin : g_ahead_of_all
        assign take_running[i] = !beats[i][0];
      end else if (i < k && k - i < 8) begin : g_between
        assign take_running[i] = beats[i][k - i - 1] & !beats[i][k - i];
      end else if (k - i == 8) begin : g_behind_all
        assign take_running[i] = beats[i][7] & !sorted_first;
      end else begin : g_never
        assign take_running[i] = 1'b0;
      end
    end

    for (genvar j = 0; j < 8; j++) begin : g_new
      if (j == k) begin : g_ahead_of_all
        assign take_new[j] = beats[0][j];
      end else if (j < k) begin : g_between
        assign take_new[j] = !beats[k - j - 1][j] & beats[k - j][j];
      end else begin : g_never
        assign take_new[j] = 1'b0;
      end
    end

    always_comb begin
      value = '0;
      for (int i = 0; i < LEADERS_K; i++) begin
        value = value | (running_q[i] & {23{take_running[i]}});
      end
      for (int j = 0; j < 8; j++) begin
        value = value | (sorted[j] & {23{take_new[j]}});
      end
    end

    assign merged[k] = value;
  end

  // Running list
  logic clk_list;

  tsc_clock_gate u_gate_list (
    .clk       (clk),
    .enable    (sorted_active),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (clk_list)
  );

  always_ff @(posedge clk_list) begin
    running_q <= merged;
  end

  always_ff @(posedge clk) begin
    if (reset)
      list_final <= 1'b0;
    else
      list_final <= sorted_active & sorted_last;
  end

  assign list = running_q;

endmodule
