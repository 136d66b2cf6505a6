// Region-sum collector against its mutant with slot bit 1 inverted at the
// register's output. The register holds through its own output, so the
// mutant's slot flips every cycle until the next region 0.
//
// Region sums come as tile 0 sends them: one every second cycle, region 0
// first, up to region 13. Slots, keep flags and discards are free, because the
// packer can cut or restart a crossing in any cycle.

module sum_slot (
  input logic         clk,
  input logic         reset,
  input logic         scan_en,
  input logic         sum_valid,
  input logic         sum_first,
  input logic [127:0] sum_data,
  input logic [1:0]   crossing_slot,
  input logic         crossing_kept,
  input logic         discard,
  input logic [1:0]   discard_slot
);

  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // Reset in the first cycle only, functional mode
  always_comb begin
    assume (reset == first_cycle);
    assume (!scan_en);
  end

  // Tile 0's sum cadence
  logic [1:0] sum_history;
  logic [3:0] last_region;

  always_ff @(posedge clk) begin
    if (first_cycle) begin
      sum_history <= '0;
    end else begin
      sum_history <= {sum_history[0], sum_valid};
    end
    if (sum_valid) begin
      last_region <= sum_first ? 4'd0 : last_region + 4'd1;
    end
  end

  always_comb begin
    if (first_cycle) begin
      assume (!sum_valid);
    end
    if (sum_first) begin
      assume (sum_valid);
    end
    if (sum_valid) begin
      assume (!sum_history[0]);
    end
    if (sum_valid && !sum_first) begin
      assume (sum_history[1] && last_region != 4'd13);
    end
  end

  logic         gold_word_write, gate_word_write;
  logic [2:0]   gold_word_number, gate_word_number;
  logic [1:0]   gold_word_slot, gate_word_slot;
  logic [255:0] gold_word_data, gate_word_data;

  tsc_sum_collect gold (
    .clk, .reset, .scan_en, .sum_valid, .sum_first, .sum_data, .crossing_slot,
    .crossing_kept, .discard, .discard_slot,
    .word_write  (gold_word_write),
    .word_number (gold_word_number),
    .word_slot   (gold_word_slot),
    .word_data   (gold_word_data)
  );

  tsc_sum_collect_mutant gate (
    .clk, .reset, .scan_en, .sum_valid, .sum_first, .sum_data, .crossing_slot,
    .crossing_kept, .discard, .discard_slot,
    .word_write  (gate_word_write),
    .word_number (gate_word_number),
    .word_slot   (gate_word_slot),
    .word_data   (gate_word_data)
  );

  // Number, slot and data count only with a write
  always_comb begin
    if (!first_cycle) begin
      output_word_write: assert (gold_word_write == gate_word_write);
      if (gold_word_write) begin
        output_word_number: assert (gold_word_number == gate_word_number);
        output_word_slot: assert (gold_word_slot == gate_word_slot);
        output_word_data: assert (gold_word_data == gate_word_data);
      end
    end
  end

  `include "state_match.svh"

endmodule
