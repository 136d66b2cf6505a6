// Sort of the eight new keys of a cycle, highest first
//
// The key of a passing tower is {cal, ~index}, so a higher key is a higher
// calibrated ET and, among equal ET, the lower index. A tower that does not
// pass has key zero. The 19 compare-exchange pairs of Batcher's odd-even merge
// sort run in six layers, two layers to a register stage.

module tsc_tile_sort8 (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             result_active,
  input  logic [4:0]       result_phase,
  input  logic [2:0]       result_tile,
  input  logic [7:0][11:0] cal,
  input  logic [7:0]       pass,
  output logic             sorted_active,
  output logic             sorted_first,
  output logic             sorted_last,
  output logic [7:0][22:0] sorted
);

  typedef logic [7:0][22:0] key_list_t;

  // The keys of one word differ in index only by lane, so the compare skips
  // the phase and tile bits.
  localparam logic [22:0] ORDER_BITS = {12'hfff, 8'h00, 3'b111};

  // Compare-exchange: the higher key goes to lane high
  function automatic key_list_t exchange(key_list_t keys, int high, int low);
    key_list_t result;
    result = keys;
    if ((keys[low] & ORDER_BITS) > (keys[high] & ORDER_BITS)) begin
      result[high] = keys[low];
      result[low] = keys[high];
    end
    return result;
  endfunction

  // Keys
  key_list_t key;

  for (genvar lane = 0; lane < 8; lane++) begin : g_key
    assign key[lane] = {cal[lane], ~{result_phase, result_tile, 3'(lane)} & {11{pass[lane]}}};
  end

  // Stage valid bits
  logic layer2_active;
  logic layer2_first;
  logic layer2_last;
  logic layer4_active;
  logic layer4_first;
  logic layer4_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      layer2_active <= 1'b0;
      layer4_active <= 1'b0;
      sorted_active <= 1'b0;
    end else begin
      layer2_active <= result_active;
      layer4_active <= layer2_active;
      sorted_active <= layer4_active;
    end
  end

  // Stage clocks
  logic clk_layer2;
  logic clk_layer4;
  logic clk_layer6;

  tsc_clock_gate u_gate_layer2 (
    .clk       (clk),
    .enable    (result_active),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (clk_layer2)
  );

  tsc_clock_gate u_gate_layer4 (
    .clk       (clk),
    .enable    (layer2_active),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (clk_layer4)
  );

  tsc_clock_gate u_gate_layer6 (
    .clk       (clk),
    .enable    (layer4_active),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (clk_layer6)
  );

  // Network
  key_list_t layer2_next;
  key_list_t layer2;
  key_list_t layer4_next;
  key_list_t layer4;
  key_list_t layer6_next;

  // Layers 1 and 2
  always_comb begin
    layer2_next = key;
    layer2_next = exchange(layer2_next, 0, 1);
    layer2_next = exchange(layer2_next, 2, 3);
    layer2_next = exchange(layer2_next, 4, 5);
    layer2_next = exchange(layer2_next, 6, 7);

    layer2_next = exchange(layer2_next, 0, 2);
    layer2_next = exchange(layer2_next, 1, 3);
    layer2_next = exchange(layer2_next, 4, 6);
    layer2_next = exchange(layer2_next, 5, 7);
  end

  // Layers 3 and 4
  always_comb begin
    layer4_next = layer2;
    layer4_next = exchange(layer4_next, 1, 2);
    layer4_next = exchange(layer4_next, 5, 6);

    layer4_next = exchange(layer4_next, 0, 4);
    layer4_next = exchange(layer4_next, 1, 5);
    layer4_next = exchange(layer4_next, 2, 6);
    layer4_next = exchange(layer4_next, 3, 7);
  end

  // Layers 5 and 6
  always_comb begin
    layer6_next = layer4;
    layer6_next = exchange(layer6_next, 2, 4);
    layer6_next = exchange(layer6_next, 3, 5);

    layer6_next = exchange(layer6_next, 1, 2);
    layer6_next = exchange(layer6_next, 3, 4);
    layer6_next = exchange(layer6_next, 5, 6);
  end

  // Stage registers, one column per lane
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [22:0] sort_layer2_q;
    logic [22:0] sort_layer4_q;
    logic [22:0] sort_layer6_q;

    always_ff @(posedge clk_layer2) begin
      sort_layer2_q <= layer2_next[lane];
    end

    always_ff @(posedge clk_layer4) begin
      sort_layer4_q <= layer4_next[lane];
    end

    always_ff @(posedge clk_layer6) begin
      sort_layer6_q <= layer6_next[lane];
    end

    assign layer2[lane] = sort_layer2_q;
    assign layer4[lane] = sort_layer4_q;
    assign sorted[lane] = sort_layer6_q;
  end

  // First and last word of the crossing
  always_ff @(posedge clk_layer2) begin
    layer2_first <= result_phase == 5'd0;
    layer2_last <= result_phase == 5'd27;
  end

  always_ff @(posedge clk_layer4) begin
    layer4_first <= layer2_first;
    layer4_last <= layer2_last;
  end

  always_ff @(posedge clk_layer6) begin
    sorted_first <= layer4_first;
    sorted_last <= layer4_last;
  end

endmodule
