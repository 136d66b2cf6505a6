// Record compaction against its mutant whose record count ignores reset, on
// every output, with the record count compared only while rec_valid is high

module compact_count_reset_valid (
  input logic             clk,
  input logic             reset,
  input logic             scan_en,
  input logic             result_active,
  input logic [4:0]       result_phase,
  input logic [2:0]       result_tile,
  input logic [7:0][11:0] cal,
  input logic [7:0]       pass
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

  logic         gold_rec_valid, gate_rec_valid;
  logic         gold_rec_first, gate_rec_first;
  logic [3:0]   gold_rec_count, gate_rec_count;
  logic [183:0] gold_rec_data, gate_rec_data;

  tsc_tile_compact gold (
    .clk, .reset, .scan_en, .result_active, .result_phase, .result_tile, .cal, .pass,
    .rec_valid (gold_rec_valid),
    .rec_first (gold_rec_first),
    .rec_count (gold_rec_count),
    .rec_data  (gold_rec_data)
  );

  tsc_tile_compact_mutant gate (
    .clk, .reset, .scan_en, .result_active, .result_phase, .result_tile, .cal, .pass,
    .rec_valid (gate_rec_valid),
    .rec_first (gate_rec_first),
    .rec_count (gate_rec_count),
    .rec_data  (gate_rec_data)
  );

  always_comb begin
    if (!first_cycle) begin
      output_rec_valid: assert (gold_rec_valid == gate_rec_valid);
      output_rec_first: assert (gold_rec_first == gate_rec_first);
      if (gold_rec_valid) begin
        output_rec_count: assert (gold_rec_count == gate_rec_count);
      end
      output_rec_data: assert (gold_rec_data == gate_rec_data);
    end
  end

  `include "state_match.svh"

endmodule
