// Packer, which turns each crossing into 28 writes to one FIFO slot. Tile 0's
// record markers take a slot (or drop the crossing), keep the counts and sample
// the context in the input cycle, and the slot travels with the records through
// the merge. The single write port serves, in order: a sum word, a leader word,
// record words of a crossing that has ended, that crossing's header, partial
// word and zero words, then the running crossing's record and zero words. A
// slot is complete after its 21 header, leader and record writes and its last
// sum word, and it is free again once the read side has sent it.

module tsc_packer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         rec_valid,
  input  logic         rec_first,
  input  logic [11:0]  ctx_crossing,
  input  logic [31:0]  ctx_orbit,
  input  logic         ctx_active_set,
  input  logic         ctx_calibrated,
  input  logic         phase_error,
  input  logic         crossing_cut,
  input  logic         packet_error,
  input  logic [179:0] merged_records,
  input  logic [3:0]   merged_count,
  input  logic         merged_overflow,
  output logic [1:0]   crossing_slot,
  output logic         crossing_kept,
  output logic         discard,
  output logic [1:0]   discard_slot,
  input  logic         sum_write,
  input  logic [2:0]   sum_number,
  input  logic [1:0]   sum_slot,
  input  logic [255:0] sum_data,
  input  logic [229:0] leader_first_word,
  input  logic [137:0] leader_second_word,
  input  logic         leader_first_done,
  input  logic         leader_second_done,
  input  logic         slot_release,
  input  logic [1:0]   release_slot,
  output logic [3:0]   slot_complete,
  output logic         ram_write,
  output logic [6:0]   ram_write_address,
  output logic [255:0] ram_write_data
);

  localparam logic [31:0] MARKER = 32'h7C5A_E1B3;

  function automatic logic [255:0] record_word(input logic [229:0] records);
    record_word = '0;
    for (int i = 0; i < 10; i++) begin
      record_word[24*i +: 24] = {1'b0, records[23*i +: 23]};
    end
  endfunction

  function automatic logic [7:0] saturating_add(input logic [7:0] count, input logic event_seen);
    saturating_add = (count == 8'd255) ? count : count + 8'(event_seen);
  endfunction

  // Context of the crossing whose first record word is at the input
  logic        context_clk;
  logic [11:0] context_crossing;
  logic [31:0] context_orbit;
  logic        context_active_set;
  logic        context_calibrated;

  tsc_clock_gate u_context_gate (
    .clk       (clk),
    .enable    (rec_first),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_crossing <= ctx_crossing;
    context_orbit <= ctx_orbit;
    context_active_set <= ctx_active_set;
    context_calibrated <= ctx_calibrated;
  end

  // Input registers, aligned with the merge's input registers
  logic valid_in;
  logic first_in;
  logic phase_error_in;
  logic cut_in;
  logic packet_error_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_in <= 1'b0;
      first_in <= 1'b0;
      phase_error_in <= 1'b0;
      cut_in <= 1'b0;
      packet_error_in <= 1'b0;
    end else begin
      valid_in <= rec_valid;
      first_in <= rec_first;
      phase_error_in <= phase_error;
      cut_in <= crossing_cut;
      packet_error_in <= packet_error;
    end
  end

  // Crossing boundaries and slot allocation
  logic       in_crossing;
  logic [4:0] word_index;
  logic [1:0] current_slot;
  logic       current_kept;
  logic [1:0] allocate_slot;
  logic [3:0] slot_used;
  logic       start;
  logic       next_word;
  logic       last_word;
  logic       allocate;
  logic       no_slot;
  logic       header_due;
  logic       cut;

  assign start = valid_in && first_in;
  assign next_word = valid_in && !first_in && in_crossing;
  assign last_word = next_word && word_index == 5'd26;
  // A cut crossing runs on to its 28th word unkept, so that its leader lists are
  // taken and dropped like those of a crossing without a slot; its own slot is
  // freed and the allocation steps back, which keeps the slots in order.
  assign cut = cut_in && !start && in_crossing && current_kept;
  assign discard = (start && in_crossing && current_kept) || cut;
  assign discard_slot = current_slot;
  assign allocate = start && !discard && !slot_used[allocate_slot];
  assign no_slot = start && !discard && slot_used[allocate_slot];
  assign crossing_slot = allocate ? allocate_slot : current_slot;
  assign crossing_kept = start ? !no_slot : current_kept && !cut;
  assign header_due = last_word && current_kept && !cut;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_crossing <= 1'b0;
      current_kept <= 1'b0;
      allocate_slot <= '0;
    end else begin
      if (start) begin
        in_crossing <= 1'b1;
      end else if (last_word) begin
        in_crossing <= 1'b0;
      end
      current_kept <= crossing_kept;
      if (allocate) begin
        allocate_slot <= allocate_slot + 2'd1;
      end else if (cut) begin
        allocate_slot <= allocate_slot - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      word_index <= '0;
    end else if (next_word) begin
      word_index <= word_index + 5'd1;
    end
    current_slot <= crossing_slot;
  end

  // Dropped, phase-error and packet-error counts, taken by the header at the
  // 28th record word of a kept crossing together with that cycle's events
  logic [7:0] dropped_count;
  logic [7:0] phase_count;
  logic [7:0] packet_count;
  logic [7:0] dropped_sum;
  logic [7:0] phase_sum;
  logic [7:0] packet_sum;

  assign dropped_sum = saturating_add(dropped_count, discard || no_slot);
  assign phase_sum = saturating_add(phase_count, phase_error_in);
  assign packet_sum = saturating_add(packet_count, packet_error_in);

  always_ff @(posedge clk) begin
    if (reset || header_due) begin
      dropped_count <= '0;
      phase_count <= '0;
      packet_count <= '0;
    end else begin
      dropped_count <= dropped_sum;
      phase_count <= phase_sum;
      packet_count <= packet_sum;
    end
  end

  // Slot and markers travel with the records through the three merge levels
  logic [2:0]      stage_live;
  logic [2:0]      stage_first;
  logic [2:0]      stage_last;
  logic [2:0][1:0] stage_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_live <= '0;
    end else begin
      stage_live[0] <= (start && !no_slot) || (next_word && current_kept && !cut);
      for (int s = 1; s < 3; s++) begin
        stage_live[s] <= stage_live[s-1] && !(discard && stage_slot[s-1] == discard_slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[1:0], start};
    stage_last <= {stage_last[1:0], last_word};
    stage_slot <= {stage_slot[1:0], crossing_slot};
  end

  // Record accumulator on the merged lists
  logic         pack_valid;
  logic [1:0]   pack_slot;
  logic [1:0]   packing_slot;
  logic         pack_cancel;
  logic         zero_taken;
  logic         word_push;
  logic [229:0] word_records;
  logic [4:0]   word_number;
  logic         zero_ready;
  logic [4:0]   zero_number;
  logic [229:0] final_records;
  logic [3:0]   final_fill;
  logic [4:0]   final_words;
  logic [4:0]   final_zero_number;
  logic         final_cycle_overflow;
  logic         final_crossing_overflow;
  logic         finish;

  assign pack_valid = stage_live[2] && !(discard && stage_slot[2] == discard_slot);
  assign packing_slot = (stage_live[2] && stage_first[2]) ? stage_slot[2] : pack_slot;
  assign pack_cancel = discard && packing_slot == discard_slot;
  assign finish = pack_valid && stage_last[2];

  always_ff @(posedge clk) begin
    pack_slot <= packing_slot;
  end

  tsc_record_pack u_record_pack (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .cycle_valid         (pack_valid),
    .cycle_first         (stage_first[2]),
    .cycle_last          (stage_last[2]),
    .cycle_records       (merged_records),
    .cycle_count         (merged_count),
    .cycle_overflow      (merged_overflow),
    .cancel              (pack_cancel),
    .zero_taken          (zero_taken),
    .word_push           (word_push),
    .word_records        (word_records),
    .word_number         (word_number),
    .zero_ready              (zero_ready),
    .zero_number             (zero_number),
    .final_records           (final_records),
    .final_fill              (final_fill),
    .final_words             (final_words),
    .final_zero_number       (final_zero_number),
    .final_cycle_overflow    (final_cycle_overflow),
    .final_crossing_overflow (final_crossing_overflow)
  );

  // Record-word queue
  logic         queue_pop;
  logic         head_valid;
  logic         head_live;
  logic         head_ended;
  logic [229:0] head_records;
  logic [4:0]   head_number;
  logic [1:0]   head_slot;

  tsc_write_queue #(
    .DEPTH (15)
  ) u_write_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .push         (word_push),
    .push_records (word_records),
    .push_number  (word_number),
    .push_slot    (packing_slot),
    .pop          (queue_pop),
    .discard      (discard),
    .discard_slot (discard_slot),
    .finish       (finish),
    .finish_slot  (packing_slot),
    .head_valid   (head_valid),
    .head_live    (head_live),
    .head_ended   (head_ended),
    .head_records (head_records),
    .head_number  (head_number),
    .head_slot    (head_slot)
  );

  // Context and counts for the header, taken at the 28th record word
  logic        counts_clk;
  logic [11:0] header_crossing;
  logic [31:0] header_orbit;
  logic        header_active_set;
  logic        header_calibrated;
  logic [7:0]  header_dropped;
  logic [7:0]  header_phase_errors;
  logic [7:0]  header_packet_errors;

  tsc_clock_gate u_counts_gate (
    .clk       (clk),
    .enable    (header_due),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (counts_clk)
  );

  always_ff @(posedge counts_clk) begin
    header_crossing <= context_crossing;
    header_orbit <= context_orbit;
    header_active_set <= context_active_set;
    header_calibrated <= context_calibrated;
    header_dropped <= dropped_sum;
    header_phase_errors <= phase_sum;
    header_packet_errors <= packet_sum;
  end

  // Tail of the crossing that the accumulator has just finished (header,
  // partial word, missing zero words). It is loaded in the last record cycle
  // itself, because with 28 writes a crossing the write port has no cycle to
  // spare. Only raw values are taken then, and the zero count follows a cycle
  // later while the pending header keeps the tail busy.
  logic         tail_clk;
  logic [1:0]   tail_slot;
  logic [4:0]   tail_words;
  logic [3:0]   tail_fill;
  logic         header_cycle_overflow;
  logic         header_crossing_overflow;
  logic [229:0] partial_records;
  logic [4:0]   partial_number;
  logic         header_pending;
  logic         partial_open;
  logic         partial_pending;
  logic         tail_new;
  logic [4:0]   tail_zero_number;
  logic [4:0]   tail_zero_count;
  logic         tail_zero_pending;
  logic         tail_pending;
  logic         header_taken;
  logic         partial_taken;
  logic         tail_zero_taken;

  assign partial_number = tail_words + 5'd10;
  assign partial_pending = partial_open && tail_fill != '0;
  assign tail_zero_pending = tail_zero_count != '0;
  assign tail_pending = header_pending || partial_pending || tail_zero_pending;

  tsc_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (finish),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_slot <= packing_slot;
    tail_words <= final_words;
    tail_fill <= final_fill;
    header_cycle_overflow <= final_cycle_overflow;
    header_crossing_overflow <= final_crossing_overflow;
    partial_records <= final_records;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      header_pending <= 1'b0;
      partial_open <= 1'b0;
      tail_new <= 1'b0;
      tail_zero_count <= '0;
    end else begin
      tail_new <= finish;
      if (finish) begin
        header_pending <= 1'b1;
        partial_open <= 1'b1;
      end else begin
        if (header_taken) begin
          header_pending <= 1'b0;
        end
        if (partial_taken) begin
          partial_open <= 1'b0;
        end
      end
      if (tail_new) begin
        tail_zero_count <= tail_zero_number + 5'd1 - partial_number - 5'(tail_fill != '0);
      end else if (tail_zero_taken) begin
        tail_zero_count <= tail_zero_count - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      tail_zero_number <= final_zero_number;
    end else if (tail_zero_taken) begin
      tail_zero_number <= tail_zero_number - 5'd1;
    end
  end

  // Crossing that the next leader lists belong to, set at its 28th record word.
  // Its lists are merged and written long before the next crossing's 28th word.
  logic       leader_valid;
  logic [1:0] leader_slot;
  logic       leader_kept;
  logic       leader_first_pending;
  logic       leader_second_pending;
  logic       leader_ready;
  logic       leader_write;
  logic       leader_consumed;
  logic       leader_done;

  assign leader_ready = leader_valid && (leader_first_pending || leader_second_pending);
  assign leader_write = leader_ready && leader_kept && !sum_write;
  assign leader_consumed = leader_write || (leader_ready && !leader_kept);
  assign leader_done = leader_consumed && !leader_first_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      leader_valid <= 1'b0;
    end else if (last_word) begin
      leader_valid <= 1'b1;
    end else if (leader_done) begin
      leader_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (last_word) begin
      leader_slot <= current_slot;
      leader_kept <= current_kept && !cut;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      leader_first_pending <= 1'b0;
      leader_second_pending <= 1'b0;
    end else begin
      if (leader_first_done) begin
        leader_first_pending <= 1'b1;
      end else if (leader_consumed && leader_first_pending) begin
        leader_first_pending <= 1'b0;
      end
      if (leader_second_done) begin
        leader_second_pending <= 1'b1;
      end else if (leader_done) begin
        leader_second_pending <= 1'b0;
      end
    end
  end

  // Write arbitration, one word a cycle, oldest crossing first
  logic queue_ended_write;
  logic tail_write;
  logic queue_write;
  logic zero_write;

  assign queue_ended_write = head_ended && !sum_write && !leader_write;
  assign tail_write = tail_pending && !head_ended && !sum_write && !leader_write;
  assign queue_write = head_valid && head_live && !head_ended && !tail_pending && !sum_write && !leader_write;
  assign zero_write = zero_ready && !(head_valid && head_live) && !tail_pending && !sum_write && !leader_write;
  assign queue_pop = (head_valid && !head_live) || queue_ended_write || queue_write;
  assign header_taken = tail_write && header_pending;
  assign partial_taken = tail_write && !header_pending && partial_pending;
  assign tail_zero_taken = tail_write && !header_pending && !partial_pending;
  assign zero_taken = zero_write;

  logic [255:0] header_word;

  logic [7:0]   header_records;

  assign header_records = 8'(tail_words) * 8'd10 + 8'(tail_fill);
  assign header_word = {MARKER, 136'd0, header_packet_errors, header_phase_errors, header_dropped, 8'd0, header_calibrated, header_active_set, header_crossing_overflow, header_cycle_overflow, header_records, header_orbit, header_crossing};

  logic         any_write;
  logic [1:0]   write_slot;
  logic [4:0]   write_number;
  logic [255:0] write_data;
  logic         write_counts;

  assign any_write = sum_write || leader_write || queue_ended_write || tail_write || queue_write || zero_write;

  always_comb begin
    write_slot = pack_slot;
    write_number = zero_number;
    write_data = '0;
    if (sum_write) begin
      write_slot = sum_slot;
      write_number = 5'(sum_number);
      write_data = sum_data;
    end else if (leader_write && leader_first_pending) begin
      write_slot = leader_slot;
      write_number = 5'd8;
      write_data = record_word(leader_first_word);
    end else if (leader_write) begin
      write_slot = leader_slot;
      write_number = 5'd9;
      write_data = record_word({92'd0, leader_second_word});
    end else if (queue_ended_write || queue_write) begin
      write_slot = head_slot;
      write_number = head_number;
      write_data = record_word(head_records);
    end else if (header_taken) begin
      write_slot = tail_slot;
      write_number = 5'd0;
      write_data = header_word;
    end else if (partial_taken) begin
      write_slot = tail_slot;
      write_number = partial_number;
      write_data = record_word(partial_records);
    end else if (tail_zero_taken) begin
      write_slot = tail_slot;
      write_number = tail_zero_number;
    end
  end

  // A write for a crossing that is discarded in the same cycle still reaches
  // the RAM but does not count, because the slot starts again for the next one
  assign write_counts = any_write && !sum_write && !(discard && write_slot == discard_slot);

  // Write port registers
  logic       write_clk;
  logic       written;
  logic [1:0] written_slot;
  logic       written_counts;
  logic       written_last_sum;

  tsc_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (any_write),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    ram_write_address <= {write_slot, write_number};
    ram_write_data <= write_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      written <= 1'b0;
      written_counts <= 1'b0;
      written_last_sum <= 1'b0;
    end else begin
      written <= any_write;
      written_counts <= write_counts;
      written_last_sum <= sum_write && sum_number == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    written_slot <= write_slot;
  end

  assign ram_write = written;

  // Slot state, complete after 21 counted writes and the last sum word
  logic [3:0][4:0] write_count;
  logic [3:0]      sums_done;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic restart;

    assign restart = (allocate && allocate_slot == 2'(s)) || (discard && discard_slot == 2'(s));

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_used[s] <= 1'b0;
      end else if (allocate && allocate_slot == 2'(s)) begin
        slot_used[s] <= 1'b1;
      end else if (slot_release && release_slot == 2'(s)) begin
        slot_used[s] <= 1'b0;
      end else if (cut && discard_slot == 2'(s)) begin
        slot_used[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (restart) begin
        write_count[s] <= '0;
        sums_done[s] <= 1'b0;
      end else if (written_slot == 2'(s)) begin
        if (written_counts) begin
          write_count[s] <= write_count[s] + 5'd1;
        end
        if (written_last_sum) begin
          sums_done[s] <= 1'b1;
        end
      end
    end

    assign slot_complete[s] = slot_used[s] && write_count[s] == 5'd21 && sums_done[s];
  end

`ifndef SYNTHESIS
  // Registers power up at random, and so does the reset synchronizer, which can
  // pulse reset for a cycle before rst_n has acted. The checks start once reset
  // has been held for the minimum of eight cycles.
  logic [3:0] reset_cycles = '0;
  logic checking = 1'b0;

  always_ff @(posedge clk)
    if (reset) begin
      if (reset_cycles != 4'd8)
        reset_cycles <= reset_cycles + 4'd1;
    end else begin
      if (reset_cycles == 4'd8)
        checking <= 1'b1;
      reset_cycles <= '0;
    end

  // Each holding register is written once a crossing, so it must be empty again
  header_free: assert property (@(posedge clk) disable iff (reset || !checking) !(header_due && header_pending));
  tail_free: assert property (@(posedge clk) disable iff (reset || !checking) !(finish && tail_pending));
  leader_first_free: assert property (@(posedge clk) disable iff (reset || !checking) !(leader_first_done && leader_first_pending));
  leader_second_free: assert property (@(posedge clk) disable iff (reset || !checking) !(leader_second_done && leader_second_pending));
  leader_order: assert property (@(posedge clk) disable iff (reset || !checking) !(last_word && leader_valid && !leader_done));
`endif

endmodule
