// Region-sum collector, which pairs the eight tiles' sums into output words 1
// to 7. An even region waits for the odd one two cycles later, and the word
// then goes straight to the write port, so no sum word is queued. Region 0
// takes the slot of the crossing that the record stream opened last, and a
// discard of that crossing stops its remaining words.

module tsc_sum_collect (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         sum_valid,
  input  logic         sum_first,
  input  logic [127:0] sum_data,
  input  logic [1:0]   crossing_slot,
  input  logic         crossing_kept,
  input  logic         discard,
  input  logic [1:0]   discard_slot,
  output logic         word_write,
  output logic [2:0]   word_number,
  output logic [1:0]   word_slot,
  output logic [255:0] word_data
);

  // Input registers
  logic         valid_in;
  logic         first_in;
  logic [127:0] data_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_in <= 1'b0;
      first_in <= 1'b0;
    end else begin
      valid_in <= sum_valid;
      first_in <= sum_first;
    end
  end

  always_ff @(posedge clk) begin
    data_in <= sum_data;
  end

  // Region count and slot
  logic [3:0] next_region;
  logic [3:0] region;
  logic [1:0] slot;
  logic       live;

  assign region = first_in ? 4'd0 : next_region;

  always_ff @(posedge clk) begin
    if (reset) begin
      live <= 1'b0;
    end else if (valid_in && first_in) begin
      live <= crossing_kept;
    end else if (discard && slot == discard_slot) begin
      live <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_in) begin
      next_region <= region + 4'd1;
    end
    if (valid_in && first_in) begin
      slot <= crossing_slot;
    end
  end

  // Even regions wait for their odd partner
  logic even_load;
  logic even_clk;
  logic [127:0] even_sums;

  assign even_load = valid_in && !region[0];

  tsc_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (even_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_sums <= data_in;
  end

  // Word 1+j, tile t at [32t+31:32t] with region 2j in the low half
  assign word_write = valid_in && region[0] && live;
  assign word_number = region[3:1] + 3'd1;
  assign word_slot = slot;

  for (genvar t = 0; t < 8; t++) begin : g_tile
    assign word_data[32*t +: 16] = even_sums[16*t +: 16];
    assign word_data[32*t+16 +: 16] = data_in[16*t +: 16];
  end

endmodule
