// Leader output of tile 4 against its mutant with queue bit 337 stuck at 0
//
// Bit 337 is bit 15 of the last list position, the leader's index bit 3, which
// is the tile number's bit 0. Tile 4's lists carry only keys whose inverted
// index has that bit set, or empty positions.

module leader_queue_bit (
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

  // Tile 4's keys: a key with a nonzero ET has inverted tile bit 0 set
  always_comb begin
    if (list_final) begin
      for (int position = 0; position < 15; position++) begin
        assume (list[position][22:11] == '0 || list[position][3]);
      end
    end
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

  // The stuck bit is zero in both copies once reset has acted
  always_comb begin
    if (!first_cycle) begin
      assert (!gold.queue[14][15]);
    end
  end

  `include "state_match.svh"

endmodule
