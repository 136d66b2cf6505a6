// Record accumulator, which packs each cycle's kept records ten to a word in
// index order into record words 10 to 27, adding the cycle to the {tile, lane,
// et} that the merge hands over. A cycle's list is rotated by the fill of the
// open word, and whatever passes ten starts the next word, up to 18 words (180
// records). A word position that no later record can reach is offered as a
// zero word as soon as that is certain, so a thin crossing writes its zero
// words during the crossing and not after it.

module tsc_record_pack (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         cycle_valid,
  input  logic         cycle_first,
  input  logic         cycle_last,
  input  logic [179:0] cycle_records,
  input  logic [3:0]   cycle_count,
  input  logic         cycle_overflow,
  input  logic         cancel,
  input  logic         zero_taken,
  output logic         word_push,
  output logic [229:0] word_records,
  output logic [4:0]   word_number,
  output logic         zero_ready,
  output logic [4:0]   zero_number,
  output logic [229:0] final_records,
  output logic [3:0]   final_fill,
  output logic [4:0]   final_words,
  output logic [4:0]   final_zero_number,
  output logic         final_cycle_overflow,
  output logic         final_crossing_overflow
);

  // State after the last cycle taken
  logic         active;
  logic [229:0] open_records;
  logic [3:0]   fill;
  logic [4:0]   full_words;
  logic [4:0]   phase;
  logic         cycle_overflow_seen;
  logic         crossing_overflow;

  logic [3:0] base_fill;
  logic [4:0] base_words;
  logic       capped;
  logic [4:0] total;
  logic       emit;
  logic [4:0] leftover;

  assign base_fill = cycle_first ? 4'd0 : fill;
  assign base_words = cycle_first ? 5'd0 : full_words;
  assign capped = base_words == 5'd18;
  assign total = base_fill + cycle_count;
  assign emit = !capped && total >= 5'd10;
  assign leftover = total - 5'd10;

  // Complete the index with the cycle
  logic [4:0]   record_cycle;
  logic [229:0] indexed;

  assign record_cycle = cycle_first ? 5'd0 : phase + 5'd1;

  for (genvar k = 0; k < 10; k++) begin : g_index
    assign indexed[23*k +: 23] = {record_cycle, cycle_records[18*k +: 18]};
  end

  // Rotate the new list to the open word's fill, then place it
  logic [229:0] rotated;
  logic [229:0] placed;
  logic [229:0] carried;

  for (genvar p = 0; p < 10; p++) begin : g_position
    always_comb begin
      rotated[23*p +: 23] = '0;
      for (int k = 0; k < 10; k++) begin
        if (int'(base_fill) == (p - k + 10) % 10) begin
          rotated[23*p +: 23] = indexed[23*k +: 23];
        end
      end
    end

    assign placed[23*p +: 23] = (p < int'(base_fill)) ? open_records[23*p +: 23] : (p < int'(total)) ? rotated[23*p +: 23] : 23'd0;
    assign carried[23*p +: 23] = (p < int'(leftover)) ? rotated[23*p +: 23] : 23'd0;
  end

  assign word_push = cycle_valid && emit;
  assign word_records = placed;
  assign word_number = base_words + 5'd10;

  // Next state, also handed to the packer with the last cycle of a crossing.
  // The word that fills position 27 drops its carry, so the fill restarts at 0.
  assign final_records = emit ? carried : placed;
  assign final_fill = (capped || (emit && base_words == 5'd17)) ? 4'd0 : emit ? leftover[3:0] : total[3:0];
  assign final_words = base_words + 5'(emit);
  assign final_zero_number = zero_number - 5'(zero_taken);
  assign final_cycle_overflow = (cycle_overflow_seen && !cycle_first) || cycle_overflow;
  assign final_crossing_overflow = (crossing_overflow && !cycle_first) || (capped && cycle_count != 4'd0) || (emit && base_words == 5'd17 && total > 5'd10);

  logic open_clk;

  tsc_clock_gate u_open_gate (
    .clk       (clk),
    .enable    (cycle_valid && !capped),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_records <= final_records;
  end

  always_ff @(posedge clk) begin
    if (cycle_valid) begin
      phase <= record_cycle;
      fill <= final_fill;
      full_words <= final_words;
      cycle_overflow_seen <= final_cycle_overflow;
      crossing_overflow <= final_crossing_overflow;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else begin
      active <= (cycle_valid ? !cycle_last : active) && !cancel;
    end
  end

  // Zero words from position 27 down. After cycle c, at most 27 - c more
  // words and the open one can still fill, so every position from
  // 37 + words - c + (fill > 0) up is certain to stay empty.
  logic [5:0] zero_floor;

  assign zero_floor = 6'd37 + 6'(full_words) - 6'(phase) + 6'(fill != 4'd0);
  assign zero_ready = active && 6'(zero_number) >= zero_floor;

  always_ff @(posedge clk) begin
    if (cycle_valid && cycle_first) begin
      zero_number <= 5'd27;
    end else begin
      zero_number <= final_zero_number;
    end
  end

endmodule
