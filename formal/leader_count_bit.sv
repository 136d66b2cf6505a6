// Leader output of tile 7 against its mutant with the leader count's bit 0
// inverted, on every output

module leader_count_bit (
  input logic                 clk,
  input logic                 reset,
  input logic                 scan_en,
  input logic                 list_final,
  input logic [14:0][22:0]    list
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

  logic        gold_lead_valid, gate_lead_valid;
  logic        gold_lead_first, gate_lead_first;
  logic [22:0] gold_lead_data, gate_lead_data;

  tsc_tile_leader_out gold (
    .clk, .reset, .scan_en, .list_final, .list,
    .lead_valid (gold_lead_valid),
    .lead_first (gold_lead_first),
    .lead_data  (gold_lead_data)
  );

  tsc_tile_leader_out_mutant gate (
    .clk, .reset, .scan_en, .list_final, .list,
    .lead_valid (gate_lead_valid),
    .lead_first (gate_lead_first),
    .lead_data  (gate_lead_data)
  );

  always_comb begin
    if (!first_cycle) begin
      output_lead_valid: assert (gold_lead_valid == gate_lead_valid);
      output_lead_first: assert (gold_lead_first == gate_lead_first);
      output_lead_data: assert (gold_lead_data == gate_lead_data);
    end
  end

  `include "state_match.svh"

endmodule
