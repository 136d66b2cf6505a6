// Packer against its mutant whose leader flag is never cleared
//
// The leader inputs are not free: they follow tile 0's record stream as the
// tiles and the leader merge produce them, so the flag's clear can only matter
// if a leader list turns up while no crossing waits for it.

module packer_leader_clear (
  input logic         clk,
  input logic         reset,
  input logic         scan_en,
  input logic         rec_valid,
  input logic         rec_first,
  input logic [11:0]  ctx_crossing,
  input logic [31:0]  ctx_orbit,
  input logic         ctx_active_set,
  input logic         ctx_calibrated,
  input logic         phase_error,
  input logic         crossing_cut,
  input logic         packet_error,
  input logic [179:0] merged_records,
  input logic [3:0]   merged_count,
  input logic         merged_overflow,
  input logic         sum_write,
  input logic [2:0]   sum_number,
  input logic [1:0]   sum_slot,
  input logic [255:0] sum_data,
  input logic [229:0] leader_first_word,
  input logic [137:0] leader_second_word,
  input logic         leader_first_done,
  input logic         leader_second_done,
  input logic         slot_release,
  input logic [1:0]   release_slot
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

  // Tile 0's record stream: 28 words a crossing, phases 0 to 27 in
  // consecutive cycles, and a start may cut a crossing short
  logic       running;
  logic       last_valid;
  logic       last_first;
  logic [4:0] last_phase;
  logic [4:0] phase;
  logic       phase_end;

  assign phase = rec_first ? 5'd0 : last_phase + 5'd1;
  assign phase_end = rec_valid && phase == 5'd27;

  always_ff @(posedge clk) begin
    if (first_cycle) begin
      running <= 1'b0;
    end else begin
      running <= rec_valid && phase != 5'd27;
    end
    last_valid <= rec_valid;
    last_first <= rec_first;
    if (rec_valid) begin
      last_phase <= phase;
    end
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rec_valid);
    end
    if (rec_first) begin
      assume (rec_valid);
    end
    if (running) begin
      assume (rec_valid);
    end else if (rec_valid) begin
      assume (rec_first);
    end
  end

  // Leader words done 16 and 22 cycles after the phase-27 word: four cycles
  // to the tile's first leader, then the merge's input register and steps
  logic [23:0] ended;

  always_ff @(posedge clk) begin
    if (first_cycle) begin
      ended <= '0;
    end else begin
      ended <= {ended[22:0], phase_end};
    end
  end

  always_comb begin
    assume (leader_first_done == (!first_cycle && ended[15]));
    assume (leader_second_done == (!first_cycle && ended[21]));
  end

  // Sum words come from odd regions only, never in two cycles in a row
  logic last_sum_write;

  always_ff @(posedge clk) begin
    last_sum_write <= sum_write;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!sum_write);
    end else if (last_sum_write) begin
      assume (!sum_write);
    end
  end

  // Both copies
  logic [1:0]   gold_crossing_slot, gate_crossing_slot;
  logic         gold_crossing_kept, gate_crossing_kept;
  logic         gold_discard, gate_discard;
  logic [1:0]   gold_discard_slot, gate_discard_slot;
  logic [3:0]   gold_slot_complete, gate_slot_complete;
  logic         gold_ram_write, gate_ram_write;
  logic [6:0]   gold_ram_write_address, gate_ram_write_address;
  logic [255:0] gold_ram_write_data, gate_ram_write_data;

  tsc_packer gold (
    .clk, .reset, .scan_en, .rec_valid, .rec_first, .ctx_crossing, .ctx_orbit,
    .ctx_active_set, .ctx_calibrated, .phase_error, .crossing_cut, .packet_error,
    .merged_records, .merged_count, .merged_overflow,
    .crossing_slot     (gold_crossing_slot),
    .crossing_kept     (gold_crossing_kept),
    .discard           (gold_discard),
    .discard_slot      (gold_discard_slot),
    .sum_write, .sum_number, .sum_slot, .sum_data, .leader_first_word,
    .leader_second_word, .leader_first_done, .leader_second_done, .slot_release,
    .release_slot,
    .slot_complete     (gold_slot_complete),
    .ram_write         (gold_ram_write),
    .ram_write_address (gold_ram_write_address),
    .ram_write_data    (gold_ram_write_data)
  );

  tsc_packer_mutant gate (
    .clk, .reset, .scan_en, .rec_valid, .rec_first, .ctx_crossing, .ctx_orbit,
    .ctx_active_set, .ctx_calibrated, .phase_error, .crossing_cut, .packet_error,
    .merged_records, .merged_count, .merged_overflow,
    .crossing_slot     (gate_crossing_slot),
    .crossing_kept     (gate_crossing_kept),
    .discard           (gate_discard),
    .discard_slot      (gate_discard_slot),
    .sum_write, .sum_number, .sum_slot, .sum_data, .leader_first_word,
    .leader_second_word, .leader_first_done, .leader_second_done, .slot_release,
    .release_slot,
    .slot_complete     (gate_slot_complete),
    .ram_write         (gate_ram_write),
    .ram_write_address (gate_ram_write_address),
    .ram_write_data    (gate_ram_write_data)
  );

  // Every output in every cycle after reset
  always_comb begin
    if (!first_cycle) begin
      output_crossing_slot: assert (gold_crossing_slot == gate_crossing_slot);
      output_crossing_kept: assert (gold_crossing_kept == gate_crossing_kept);
      output_discard: assert (gold_discard == gate_discard);
      output_discard_slot: assert (gold_discard_slot == gate_discard_slot);
      output_slot_complete: assert (gold_slot_complete == gate_slot_complete);
      output_ram_write: assert (gold_ram_write == gate_ram_write);
      output_ram_write_address: assert (gold_ram_write_address == gate_ram_write_address);
      output_ram_write_data: assert (gold_ram_write_data == gate_ram_write_data);
    end
  end

  // The packer's word count follows the stream, a phase-27 word sets the flag
  // for the 23 cycles that its two leader words take, and a cleared flag means
  // that no list is on its way. Only the mutant's flag can differ, and only
  // while no leader word is pending.
  always_comb begin
    if (!first_cycle) begin
      assert (gold.valid_in == last_valid && gold.first_in == last_first);
      assert (running == (last_valid && last_phase != 5'd27));
      assert (ended[0] == (last_valid && last_phase == 5'd27));
      if (last_valid) begin
        assert (last_phase <= 5'd27);
      end
      if (last_valid && !last_first) begin
        assert (gold.in_crossing && last_phase != 5'd0 && gold.word_index == last_phase - 5'd1);
      end
      if (last_valid && last_first) begin
        assert (last_phase == 5'd0);
      end
      if (!last_valid) begin
        assert (!gold.in_crossing);
      end
      assert ((ended & (ended - 24'd1)) == '0);
      for (int age = 0; age < 24; age++) begin
        if (ended[age]) begin
          assert (last_phase == 5'd27 || int'(last_phase) < age);
        end
      end
      if (gold.leader_first_pending) begin
        assert (ended[16] || ended[17]);
      end
      if (gold.leader_second_pending) begin
        assert (ended[22] || ended[23]);
      end
      if (gold.leader_valid) begin
        assert (ended[23:1] != '0);
      end else begin
        assert (ended[21:1] == '0 && !gold.leader_first_pending && !gold.leader_second_pending);
      end
      if (gold.leader_valid != gate.leader_valid) begin
        assert (!gold.leader_valid);
      end
    end
  end

  `include "state_match.svh"

endmodule
