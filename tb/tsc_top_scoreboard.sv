// Reference of tsc_top at its pins, and checker of every output word

// Loops carry unroll_disable because Verilator otherwise unrolls them into
// every inlined call, which made the bench's C++ too large to compile.

module tsc_top_scoreboard (
  input logic             clk,
  input logic             rst_n,
  input logic [7:0][95:0] tower_et,
  input logic [7:0]       tower_valid,
  input logic [7:0]       tower_start,
  input logic             tower0_orbit,
  input logic [255:0]     out_data,
  input logic             out_valid,
  input logic             out_last,
  input logic             out_ready,
  input logic             enable,
  input logic             drops_allowed
);

  class tsc_expected_record;
    int          crossing;
    logic [31:0] orbit;
    logic [255:0] words [28];
    int          dropped;
    int          phase_errors;
    int          packet_errors;
    bit          start_dropped;
    longint      end_cycle;
    bit          reported_late;
  endclass

  // Output block timing, register by register as in the reference model
  // (packer, record accumulator, write queue, sum collector, leader merge
  // steps, slot state and read side). It carries slots but no data, and
  // gives out_valid at every edge.
  class tsc_output_timing;
    int count_line [4];
    bit valid_in;
    bit first_in;
    bit cut_in;
    bit in_crossing;
    bit current_kept;
    int allocate_slot;
    int word_index;
    int current_slot;
    bit stage_live [3];
    bit stage_first [3];
    bit stage_last [3];
    int stage_slot [3];
    int pack_slot;
    bit active;
    int phase;
    int fill;
    int full_words;
    int zero_number;
    int queue_slot [$];
    bit queue_live [$];
    bit queue_ended [$];
    bit header_pending;
    bit partial_open;
    bit tail_new;
    int tail_zero_count;
    int tail_zero_number;
    int tail_slot;
    int tail_words;
    int tail_fill;
    bit leader_valid;
    bit leader_kept;
    int leader_slot;
    bit leader_first_pending;
    bit leader_second_pending;
    int leader_step;
    bit lead_valid_in;
    bit written_counts;
    bit written_last_sum;
    int written_slot;
    bit slot_used [4];
    int write_count [4];
    bit sums_done [4];
    bit sum_valid_in;
    bit sum_first_in;
    bit sum_live;
    int next_region;
    int sum_slot;
    int read_slot;
    int read_word;
    bit held_valid;
    bit held_last;
    int held_slot;
    bit out_valid;
    bit out_last;
    int out_slot;

    function void reset();
      valid_in = 0;
      first_in = 0;
      cut_in = 0;
      in_crossing = 0;
      current_kept = 0;
      allocate_slot = 0;
      stage_live = '{0, 0, 0};
      active = 0;
      queue_slot.delete();
      queue_live.delete();
      queue_ended.delete();
      header_pending = 0;
      partial_open = 0;
      tail_new = 0;
      tail_zero_count = 0;
      leader_valid = 0;
      leader_first_pending = 0;
      leader_second_pending = 0;
      written_counts = 0;
      written_last_sum = 0;
      slot_used = '{0, 0, 0, 0};
      lead_valid_in = 0;
      leader_step = 0;
      sum_valid_in = 0;
      sum_first_in = 0;
      sum_live = 0;
      read_slot = 0;
      read_word = 0;
      held_valid = 0;
      out_valid = 0;
      out_last = 0;
    endfunction

    // One edge: the tiles' markers at the output block's inputs, out_ready, reset
    function void step(bit rec_valid, bit rec_first, int rec_count, bit sum_valid, bit sum_first,
                       bit lead, bit cut_pulse, bit out_ready, bit in_reset);
      bit start, next_word, last_word, cut, discard, allocate, no_slot, crossing_kept;
      int discard_slot, allocate_at, crossing_slot;
      bit live, first, pack_valid, pack_cancel, finish, capped, emit, word_push, zero_ready;
      int packing_slot, count, base_fill, base_words, total, final_fill, final_words, record_cycle, zero_floor;
      int region, sum_number;
      bit sum_write;
      bit leader_first_done, leader_second_done, leader_ready, leader_write, leader_consumed, leader_done;
      bit head_valid, head_live, head_ended, partial_pending, tail_pending, busy;
      bit queue_ended_write, tail_write, queue_write, zero_write, queue_pop;
      bit header_taken, partial_taken, tail_zero_taken, any_write, write_counts;
      int partial_number, write_slot, final_zero_number;
      bit take, load, issue, slot_release;
      bit complete [4];

      // packer: crossing boundaries and slot allocation
      start = valid_in && first_in;
      next_word = valid_in && !first_in && in_crossing;
      last_word = next_word && word_index == 26;
      cut = cut_in && !start && in_crossing && current_kept;
      discard = (start && in_crossing && current_kept) || cut;
      discard_slot = current_slot;
      allocate_at = allocate_slot;
      allocate = start && !discard && !slot_used[allocate_at];
      no_slot = start && !discard && slot_used[allocate_at];
      crossing_slot = allocate ? allocate_at : current_slot;
      crossing_kept = start ? !no_slot : current_kept && !cut;

      // record accumulator
      live = stage_live[2];
      first = stage_first[2];
      pack_valid = live && !(discard && stage_slot[2] == discard_slot);
      packing_slot = (live && first) ? stage_slot[2] : pack_slot;
      pack_cancel = discard && packing_slot == discard_slot;
      finish = pack_valid && stage_last[2];
      count = count_line[3] > 10 ? 10 : count_line[3];
      base_fill = first ? 0 : fill;
      base_words = first ? 0 : full_words;
      capped = base_words == 18;
      total = base_fill + count;
      emit = !capped && total >= 10;
      word_push = pack_valid && emit;
      if (capped || (emit && base_words == 17))
        final_fill = 0;
      else if (emit)
        final_fill = (total - 10) & 15;
      else
        final_fill = total & 15;
      final_words = (base_words + int'(emit)) & 31;
      record_cycle = first ? 0 : (phase + 1) & 31;
      zero_floor = (37 + full_words - phase + int'(fill != 0)) & 63;
      zero_ready = active && zero_number >= zero_floor;

      // sum collector
      region = sum_first_in ? 0 : next_region;
      sum_write = sum_valid_in && region % 2 == 1 && sum_live;
      sum_number = ((region >> 1) + 1) & 7;

      // leader words
      leader_first_done = leader_step == 11;
      leader_second_done = leader_step == 17;
      leader_ready = leader_valid && (leader_first_pending || leader_second_pending);
      leader_write = leader_ready && leader_kept && !sum_write;
      leader_consumed = leader_write || (leader_ready && !leader_kept);
      leader_done = leader_consumed && !leader_first_pending;

      // write arbitration, oldest crossing first
      head_valid = queue_slot.size() != 0;
      head_live = head_valid && queue_live[0];
      head_ended = head_live && queue_ended[0];
      partial_number = (tail_words + 10) & 31;
      partial_pending = partial_open && tail_fill != 0;
      tail_pending = header_pending || partial_pending || tail_zero_count != 0;
      busy = sum_write || leader_write;
      queue_ended_write = head_ended && !busy;
      tail_write = tail_pending && !head_ended && !busy;
      queue_write = head_live && !head_ended && !tail_pending && !busy;
      zero_write = zero_ready && !head_live && !tail_pending && !busy;
      queue_pop = (head_valid && !head_live) || queue_ended_write || queue_write;
      header_taken = tail_write && header_pending;
      partial_taken = tail_write && !header_pending && partial_pending;
      tail_zero_taken = tail_write && !header_pending && !partial_pending;
      any_write = sum_write || leader_write || queue_ended_write || tail_write || queue_write || zero_write;
      if (sum_write)
        write_slot = sum_slot;
      else if (leader_write)
        write_slot = leader_slot;
      else if (queue_ended_write || queue_write)
        write_slot = queue_slot[0];
      else if (tail_write)
        write_slot = tail_slot;
      else
        write_slot = pack_slot;
      write_counts = any_write && !sum_write && !(discard && write_slot == discard_slot);
      final_zero_number = (zero_number - int'(zero_write)) & 31;

      // read side
      take = out_valid && out_ready;
      load = held_valid && (!out_valid || take);
      foreach (complete[s])
        complete[s] = slot_used[s] && write_count[s] == 21 && sums_done[s];
      issue = complete[read_slot] && (!held_valid || load);
      slot_release = take && out_last;

      // packer registers
      for (int i = 2; i > 0; i--) begin
        stage_live[i] = stage_live[i - 1] && !(discard && stage_slot[i - 1] == discard_slot);
        stage_first[i] = stage_first[i - 1];
        stage_last[i] = stage_last[i - 1];
        stage_slot[i] = stage_slot[i - 1];
      end
      stage_live[0] = (start && !no_slot) || (next_word && current_kept && !cut);
      stage_first[0] = start;
      stage_last[0] = last_word;
      stage_slot[0] = crossing_slot;
      pack_slot = packing_slot;
      if (start)
        in_crossing = 1;
      else if (last_word)
        in_crossing = 0;
      if (last_word) begin
        leader_slot = current_slot;
        leader_kept = current_kept && !cut;
      end
      current_kept = crossing_kept;
      current_slot = crossing_slot;
      if (allocate)
        allocate_slot = (allocate_slot + 1) % 4;
      else if (cut)
        allocate_slot = (allocate_slot + 3) % 4;
      if (start)
        word_index = 0;
      else if (next_word)
        word_index = (word_index + 1) & 31;
      for (int i = 3; i > 0; i--)
        count_line[i] = count_line[i - 1];
      count_line[0] = rec_valid ? rec_count : 0;
      valid_in = rec_valid;
      first_in = rec_valid && rec_first;
      cut_in = cut_pulse;

      // accumulator
      active = (pack_valid ? !finish : active) && !pack_cancel;
      if (pack_valid) begin
        phase = record_cycle;
        fill = final_fill;
        full_words = final_words;
      end
      zero_number = (pack_valid && first) ? 27 : final_zero_number;

      // write queue
      foreach (queue_slot[i]) begin
        if (discard && queue_slot[i] == discard_slot)
          queue_live[i] = 0;
        if (finish && queue_slot[i] == packing_slot)
          queue_ended[i] = 1;
      end
      if (queue_pop) begin
        void'(queue_slot.pop_front());
        void'(queue_live.pop_front());
        void'(queue_ended.pop_front());
      end
      if (word_push) begin
        queue_slot.push_back(packing_slot);
        queue_live.push_back(!(discard && packing_slot == discard_slot));
        queue_ended.push_back(finish);
      end

      // tail of the finished crossing
      if (tail_new)
        tail_zero_count = (tail_zero_number + 1 - partial_number - int'(tail_fill != 0)) & 31;
      else if (tail_zero_taken)
        tail_zero_count = (tail_zero_count - 1) & 31;
      if (finish) begin
        tail_zero_number = final_zero_number;
        tail_slot = packing_slot;
        tail_words = final_words;
        tail_fill = final_fill;
        header_pending = 1;
        partial_open = 1;
      end else begin
        if (tail_zero_taken)
          tail_zero_number = (tail_zero_number - 1) & 31;
        if (header_taken)
          header_pending = 0;
        if (partial_taken)
          partial_open = 0;
      end
      tail_new = finish;

      // leader words
      if (last_word)
        leader_valid = 1;
      else if (leader_done)
        leader_valid = 0;
      if (leader_first_done)
        leader_first_pending = 1;
      else if (leader_consumed && leader_first_pending)
        leader_first_pending = 0;
      if (leader_second_done)
        leader_second_pending = 1;
      else if (leader_done)
        leader_second_pending = 0;
      if (lead_valid_in)
        leader_step = 1;
      else if (leader_step == 17)
        leader_step = 0;
      else if (leader_step != 0)
        leader_step++;
      lead_valid_in = lead;

      // sum collector
      if (sum_valid_in && sum_first_in) begin
        sum_live = crossing_kept;
        sum_slot = crossing_slot;
      end else if (discard && sum_slot == discard_slot)
        sum_live = 0;
      if (sum_valid_in)
        next_region = (region + 1) & 15;
      sum_valid_in = sum_valid;
      sum_first_in = sum_valid && sum_first;

      // slots
      for (int s = 0; s < 4; s++) begin
        if (allocate && allocate_at == s)
          slot_used[s] = 1;
        else if (slot_release && out_slot == s)
          slot_used[s] = 0;
        else if (cut && discard_slot == s)
          slot_used[s] = 0;
        if ((allocate && allocate_at == s) || (discard && discard_slot == s)) begin
          write_count[s] = 0;
          sums_done[s] = 0;
        end else if (written_slot == s) begin
          if (written_counts)
            write_count[s] = (write_count[s] + 1) & 31;
          if (written_last_sum)
            sums_done[s] = 1;
        end
      end
      written_counts = write_counts;
      written_last_sum = sum_write && sum_number == 7;
      written_slot = write_slot;

      // read side
      if (load) begin
        out_slot = held_slot;
        out_valid = 1;
        out_last = held_last;
      end else if (take) begin
        out_valid = 0;
        out_last = 0;
      end
      if (issue) begin
        held_last = read_word == 27;
        held_slot = read_slot;
        if (read_word == 27) begin
          read_slot = (read_slot + 1) % 4;
          read_word = 0;
        end else
          read_word++;
      end
      held_valid = issue || (held_valid && !load);

      if (in_reset)
        reset();
    endfunction
  endclass

  localparam int LAST_PHYSICS = 3443;
  localparam int LAST_CROSSING = 3563;
  localparam int WINDOW_FIRST = 3446;
  localparam int WINDOW_LAST = 3562;
  // headers at the pins in this many cycles from the start of crossing 3444,
  // while the gap's copy runs, are outside the window (after the first swap)
  localparam int COPY_CYCLES = 56;
  localparam int LEADERS_K = 15;
  localparam int LATENCY_BOUND = 40;
  localparam int RESET_CYCLES = 8;
  localparam int RECORD_CAP = 180;
  localparam int CYCLE_CAP = 10;
  localparam int FIFO_RECORDS = 4;
  localparam logic [31:0] MARKER = 32'h7C5A_E1B3;

  // results read by the bench
  int     errors = 0;
  longint cycle = 0;
  int     records_complete = 0;
  int     records_cut = 0;
  int     records_skipped = 0;
  int     first_skipped_crossing = -1;
  int     worst_latency = 0;
  int     last_latency = 0;
  int     last_cut_words = 0;
  bit     cut_positions [28];
  longint towers_received = 0;
  longint cycles_received = 0;

  // reset tracking
  bit checking = 0;
  int low_run = 0;
  int high_run = 0;
  // Cycles of out_ready low that a header's bound allows: since reset, or
  // since the start of crossing 3444 of the last gap that ran to crossing
  // 3563 (stall_cycles_gap counts from that start until crossing 0 follows).
  int stall_cycles = 0;
  int stall_cycles_gap = 0;

  // crossing sequencer
  bit          synced;
  bit          running;
  int          phase;
  int          crossing;
  logic [31:0] orbit;

  // calibration state
  logic [255:0] bank [8][2][28];
  logic [11:0]  active_settings [4];
  logic [11:0]  shadow_settings [4];
  bit           active_set;
  bit           calibrated;
  bit           armed;
  bit           swapped;
  bit           written [8][28];
  bit           settings_written;
  bit           copy_running;
  longint       copy_cycle;

  // packet decoder
  int           packet_words;
  bit           packet_in_window;
  logic [2:0]   packet_bank;
  logic [4:0]   packet_word;
  logic [255:0] packet_data;

  // crossing under way
  bit          crossing_calibrated;
  bit          crossing_set;
  logic [11:0] crossing_settings [4];
  bit          crossing_start_dropped;
  int          sums [8][14];
  logic [22:0] kept [$];
  int          kept_total;
  bit          cycle_overflow;
  logic [22:0] tile_leaders [8][$];

  // event counts since the last header
  int count_dropped;
  int count_phase;
  int count_packet;

  // output timing, fed by the crossing sequencer
  localparam int RECORD_DELAY = 9;
  localparam int LEADER_DELAY = 13;
  tsc_output_timing timing = new();
  bit     rst_n_history [3];
  int     tile_phase = -1;
  bit     pending_rec [32];
  bit     pending_first [32];
  int     pending_count [32];
  bit     pending_sum [32];
  bit     pending_sum_first [32];
  bit     pending_lead [32];
  bit     pending_cut [32];
  bit     edge_forwarded;
  int     edge_passing;
  bit     edge_cut;
  bit     timing_known = 0;
  longint timing_edges = 0;
  int     timing_misses = 0;

  // receiver
  tsc_expected_record expected [$];
  tsc_expected_record current;
  int     word_index = 0;
  bit     header_noted = 0;
  longint header_cycle = 0;
  bit     record_bad = 0;
  longint sent_cycles [$];

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic logic [22:0] leader_key(logic [22:0] record);
    return {record[11:0], 11'd2047 - record[22:12]};
  endfunction

  // keep a list sorted highest first, ties to the lower index
  function automatic void insert_leader(ref logic [22:0] list [$], input logic [22:0] record, input int limit);
    int position = list.size();
    /*verilator unroll_disable*/
    for (int i = 0; i < list.size(); i++)
      if (leader_key(record) > leader_key(list[i])) begin
        position = i;
        break;
      end
    if (position < limit)
      list.insert(position, record);
    if (list.size() > limit)
      void'(list.pop_back());
  endfunction

  function automatic void clear_crossing();
    /*verilator unroll_disable*/
    foreach (sums[t, r])
      sums[t][r] = 0;
    kept.delete();
    kept_total = 0;
    cycle_overflow = 0;
    /*verilator unroll_disable*/
    foreach (tile_leaders[t])
      tile_leaders[t].delete();
  endfunction

  function automatic void reset_model();
    synced = 0;
    running = 0;
    phase = 0;
    crossing = 0;
    orbit = 0;
    active_set = 0;
    calibrated = 0;
    armed = 0;
    swapped = 0;
    copy_running = 0;
    /*verilator unroll_disable*/
    foreach (written[t, w])
      written[t][w] = 0;
    settings_written = 0;
    /*verilator unroll_disable*/
    foreach (active_settings[i]) begin
      active_settings[i] = 0;
      shadow_settings[i] = 0;
    end
    packet_words = 0;
    packet_in_window = 0;
    count_dropped = 0;
    count_phase = 0;
    count_packet = 0;
    clear_crossing();
  endfunction

  // packet decoder, one valid stream-0 word of a gap crossing
  function automatic bit decode_word(logic [95:0] word);
    bit packet_error = 0;
    if (packet_words == 0) begin
      logic [7:0] code = word[95:88];
      logic [3:0] kind = word[87:84];
      if (code != 8'hA5 || kind < 1 || kind > 3 || (kind == 1 && word[4:0] > 27))
        return 1;
      packet_in_window = crossing >= WINDOW_FIRST && crossing <= WINDOW_LAST
                         && !(copy_running && cycle - copy_cycle < COPY_CYCLES);
      case (kind)
        1: begin
          packet_words = 1;
          packet_bank = word[10:8];
          packet_word = word[4:0];
        end
        2: begin
          if (packet_in_window) begin
            shadow_settings[0] = word[11:0];
            shadow_settings[1] = word[23:12];
            shadow_settings[2] = word[35:24];
            shadow_settings[3] = word[47:36];
            settings_written = 1;
          end else
            packet_error = 1;
        end
        default: begin
          bit complete = settings_written;
          /*verilator unroll_disable*/
          foreach (written[t, w])
            complete &= written[t][w];
          if (!packet_in_window || (!swapped && !complete))
            packet_error = 1;
          else
            armed = 1;
        end
      endcase
    end else begin
      case (packet_words)
        1: packet_data[95:0] = word;
        2: packet_data[191:96] = word;
        default: packet_data[255:192] = word[63:0];
      endcase
      packet_words++;
      if (packet_words == 4) begin
        packet_words = 0;
        if (packet_in_window) begin
          bank[packet_bank][!active_set][packet_word] = packet_data;
          written[packet_bank][packet_word] = 1;
        end else
          packet_error = 1;
      end
    end
    return packet_error;
  endfunction

  // one cycle of towers of a physics crossing
  function automatic void physics_cycle();
    logic [22:0] passing [$];
    /*verilator unroll_disable*/
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      for (int l = 0; l < 8; l++) begin
        logic [11:0] et = tower_valid[s] ? tower_et[s][12*l +: 12] : 12'd0;
        int bin = (et >= crossing_settings[0]) + (et >= crossing_settings[1]) + (et >= crossing_settings[2]);
        int coefficient;
        int calibrated_et;
        logic [10:0] index = 11'(64 * phase + 8 * s + l);
        if (!crossing_calibrated)
          continue;
        coefficient = int'(bank[s][crossing_set][phase][8 * (4 * l + bin) +: 8]);
        calibrated_et = (int'(et) * coefficient + 64) >> 7;
        if (calibrated_et > 4095)
          calibrated_et = 4095;
        if (calibrated_et <= int'(crossing_settings[3]))
          continue;
        sums[s][phase / 2] += calibrated_et;
        passing.push_back({index, 12'(calibrated_et)});
        insert_leader(tile_leaders[s], {index, 12'(calibrated_et)}, LEADERS_K);
      end
    end
    edge_passing = passing.size();
    if (passing.size() > CYCLE_CAP)
      cycle_overflow = 1;
    /*verilator unroll_disable*/
    for (int i = 0; i < passing.size() && i < CYCLE_CAP; i++) begin
      kept.push_back(passing[i]);
      kept_total++;
    end
  endfunction

  function automatic tsc_expected_record finish_crossing();
    tsc_expected_record record = new();
    logic [22:0] leaders [$];
    record.crossing = crossing;
    record.orbit = orbit;
    record.dropped = count_dropped;
    record.phase_errors = count_phase;
    record.packet_errors = count_packet;
    record.start_dropped = crossing_start_dropped;
    record.end_cycle = cycle;
    /*verilator unroll_disable*/
    foreach (record.words[w])
      record.words[w] = '0;

    record.words[0][11:0] = 12'(crossing);
    record.words[0][43:12] = orbit;
    record.words[0][51:44] = 8'(kept_total > RECORD_CAP ? RECORD_CAP : kept_total);
    record.words[0][52] = cycle_overflow;
    record.words[0][53] = kept_total > RECORD_CAP;
    record.words[0][54] = crossing_set;
    record.words[0][55] = crossing_calibrated;
    record.words[0][255:224] = MARKER;

    /*verilator unroll_disable*/
    for (int j = 0; j < 7; j++)
      for (int t = 0; t < 8; t++) begin
        record.words[1 + j][32 * t +: 16] = 16'(sums[t][2 * j]);
        record.words[1 + j][32 * t + 16 +: 16] = 16'(sums[t][2 * j + 1]);
      end

    /*verilator unroll_disable*/
    for (int t = 0; t < 8; t++)
      for (int i = 0; i < tile_leaders[t].size(); i++)
        insert_leader(leaders, tile_leaders[t][i], 16);
    /*verilator unroll_disable*/
    foreach (leaders[i])
      record.words[8 + i / 10][24 * (i % 10) +: 24] = {1'b0, leaders[i]};

    /*verilator unroll_disable*/
    for (int i = 0; i < kept.size() && i < RECORD_CAP; i++)
      record.words[10 + i / 10][24 * (i % 10) +: 24] = {1'b0, kept[i]};

    count_dropped = 0;
    count_phase = 0;
    count_packet = 0;
    return record;
  endfunction

  function automatic void begin_crossing(int number, bit start_dropped);
    crossing = number;
    running = 1;
    phase = 0;
    crossing_calibrated = calibrated;
    crossing_set = active_set;
    crossing_settings = active_settings;
    crossing_start_dropped = start_dropped;
    clear_crossing();
  endfunction

  // one taken cycle at the pins
  function automatic void step_model();
    bit dropped_event = 0;
    bit phase_event = 0;
    bit packet_event = 0;
    bit start = tower_start[0];
    bit starts_differ = tower_start != {8{start}};

    if (!synced) begin
      if (!(start && tower0_orbit))
        return;
      synced = 1;
      orbit = 0;
      phase_event = starts_differ;
      begin_crossing(0, 0);
      edge_forwarded = 1;
    end else begin
      if (starts_differ)
        phase_event = 1;
      if (start) begin
        int previous = crossing;
        int number;
        // a gap crossing cut short loses no record, so only a physics
        // crossing counts as dropped
        if (running && phase <= 26) begin
          dropped_event = crossing <= LAST_PHYSICS;
          phase_event = 1;
        end
        if (tower0_orbit) begin
          if (previous != LAST_CROSSING)
            phase_event = 1;
          number = 0;
          orbit++;
        end else if (previous == LAST_CROSSING) begin
          phase_event = 1;
          number = 0;
          orbit++;
        end else
          number = previous + 1;

        // window close
        if (packet_words != 0 && (number == 0 || (packet_in_window && previous == WINDOW_LAST))) begin
          packet_words = 0;
          packet_event = 1;
        end

        // swap, and the gap's copy
        if (tower0_orbit && armed) begin
          active_set = !active_set;
          active_settings = shadow_settings;
          calibrated = 1;
          armed = 0;
          swapped = 1;
        end
        if (number == 0)
          copy_running = 0;
        if (number == LAST_PHYSICS + 1 && swapped) begin
          copy_running = 1;
          copy_cycle = cycle;
          /*verilator unroll_disable*/
          for (int t = 0; t < 8; t++)
            for (int w = 0; w < 28; w++)
              bank[t][!active_set][w] = bank[t][active_set][w];
          shadow_settings = active_settings;
        end

        if (number == 0 && previous == LAST_CROSSING)
          stall_cycles = stall_cycles_gap;
        if (number == LAST_PHYSICS + 1)
          stall_cycles_gap = out_ready ? 0 : 1;
        edge_forwarded = number <= LAST_PHYSICS;
        edge_cut = running && phase <= 26 && previous <= LAST_PHYSICS && number > LAST_PHYSICS;
        begin_crossing(number, dropped_event);
      end else if (running) begin
        if (phase == 27) begin
          phase_event = 1;
          running = 0;
        end else
          phase++;
      end
    end

    if (running) begin
      if (crossing <= LAST_PHYSICS)
        physics_cycle();
      else if (tower_valid[0])
        packet_event |= decode_word(tower_et[0]);
    end

    count_dropped += dropped_event;
    count_phase += phase_event;
    count_packet += packet_event;

    if (running && phase == 27 && crossing <= LAST_PHYSICS)
      expected.push_back(finish_crossing());
  endfunction

  function automatic int saturate(int value);
    return value > 255 ? 255 : value;
  endfunction

  // next expected record for a header, skipping crossings that the FIFO dropped
  function automatic tsc_expected_record take_expected(logic [255:0] header);
    tsc_expected_record record;
    int found = 0;
    if (expected.size() == 0)
      return null;
    if (drops_allowed)
      foreach (expected[i])
        if (expected[i].crossing == int'(header[11:0]) && expected[i].orbit == header[43:12]) begin
          found = i;
          break;
        end
    /*verilator unroll_disable*/
    for (int i = 0; i < found; i++) begin
      int held = 0;
      record = expected.pop_front();

      // A crossing is dropped only when all four record slots are taken, so
      // four earlier records must still have been unsent at its start.
      /*verilator unroll_disable*/
      foreach (sent_cycles[k])
        held += sent_cycles[k] > record.end_cycle - 27;
      if (held < FIFO_RECORDS)
        fail($sformatf("crossing %0d of orbit %0d dropped while only %0d earlier records were held",
                       record.crossing, record.orbit, held));
      expected[0].dropped += record.dropped + (record.start_dropped ? 0 : 1);
      expected[0].phase_errors += record.phase_errors;
      expected[0].packet_errors += record.packet_errors;
      records_skipped++;
      if (first_skipped_crossing < 0)
        first_skipped_crossing = record.crossing;
      $display("BENCH NOTE cycle %0d: crossing %0d of orbit %0d dropped whole", cycle, record.crossing, record.orbit);
    end
    record = expected.pop_front();
    record.words[0][71:64] = 8'(saturate(record.dropped));
    record.words[0][79:72] = 8'(saturate(record.phase_errors));
    record.words[0][87:80] = 8'(saturate(record.packet_errors));
    return record;
  endfunction

  function automatic string header_text(logic [255:0] header);
    return $sformatf("crossing %0d orbit %0d records %0d flags %b set %0d calibrated %0d dropped %0d phase %0d packet %0d marker %h",
                     header[11:0], header[43:12], header[51:44], header[53:52], header[54], header[55],
                     header[71:64], header[79:72], header[87:80], header[255:224]);
  endfunction

  // receiver
  function automatic void receive();
    int bound = LATENCY_BOUND + stall_cycles;

    if (out_valid && word_index == 0 && !header_noted) begin
      header_noted = 1;
      header_cycle = cycle;
    end

    // late header
    if (expected.size() != 0 && !drops_allowed && !(word_index == 0 && header_noted)
        && cycle - expected[0].end_cycle > longint'(bound) && !expected[0].reported_late) begin
      expected[0].reported_late = 1;
      fail($sformatf("no header for crossing %0d of orbit %0d within %0d cycles", expected[0].crossing, expected[0].orbit, bound));
    end

    if (!(out_valid && out_ready))
      return;

    if (word_index == 0) begin
      current = take_expected(out_data);
      record_bad = 0;
      if (current == null) begin
        fail($sformatf("record that no crossing explains: %s", header_text(out_data)));
        record_bad = 1;
      end else begin
        int latency = int'(header_cycle - current.end_cycle);
        if (out_data !== current.words[0]) begin
          fail($sformatf("header expected %s", header_text(current.words[0])));
          fail($sformatf("header seen     %s", header_text(out_data)));
          record_bad = 1;
        end
        last_latency = latency;
        if (latency > worst_latency)
          worst_latency = latency;
        if (latency > bound)
          fail($sformatf("header of crossing %0d after %0d cycles, bound %0d", current.crossing, latency, bound));
      end
    end else if (current != null && out_data !== current.words[word_index]) begin
      fail($sformatf("crossing %0d orbit %0d word %0d: expected %h", current.crossing, current.orbit, word_index, current.words[word_index]));
      fail($sformatf("crossing %0d orbit %0d word %0d: seen     %h", current.crossing, current.orbit, word_index, out_data));
      record_bad = 1;
    end

    if (out_last !== (word_index == 27)) begin
      fail($sformatf("out_last %b on word %0d", out_last, word_index));
      record_bad = 1;
    end

    if (word_index == 27) begin
      word_index = 0;
      header_noted = 0;
      sent_cycles.push_back(cycle);
      if (sent_cycles.size() > FIFO_RECORDS)
        void'(sent_cycles.pop_front());
      if (!record_bad) begin
        records_complete++;
        towers_received += 1792;
        cycles_received += 28;
      end
    end else
      word_index++;
  endfunction

  // the unit is in reset for certain, so the record on the way is cut
  function automatic void cut_record();
    if (word_index != 0) begin
      records_cut++;
      last_cut_words = word_index;
      cut_positions[word_index] = 1;
      $display("BENCH NOTE cycle %0d: record of crossing %0d cut after %0d words", cycle, current == null ? -1 : current.crossing, word_index);
    end else begin
      last_cut_words = 0;
      cut_positions[0] = 1;
    end
    word_index = 0;
    header_noted = 0;
    current = null;
    expected.delete();
    sent_cycles.delete();
  endfunction

  // The logic sees rst_n three edges late. out_valid is compared at every edge
  // from the one after the first reset that rst_n caused.
  function automatic void output_timing();
    bit in_reset = !rst_n_history[2];
    int now = int'(cycle % 32);

    if (timing_known) begin
      timing_edges++;
      if (out_valid !== timing.out_valid) begin
        timing_misses++;
        fail($sformatf("out_valid %b, the output timing model has %b", out_valid, timing.out_valid));
      end
    end
    if (in_reset && cycle > 3)
      timing_known = 1;

    if (in_reset) begin
      tile_phase = -1;
      foreach (pending_rec[i]) begin
        pending_rec[i] = 0;
        pending_sum[i] = 0;
        pending_lead[i] = 0;
        pending_cut[i] = 0;
      end
    end else begin
      int arrival = int'((cycle + RECORD_DELAY) % 32);
      if (edge_forwarded)
        tile_phase = 0;
      else if (tile_phase >= 0)
        tile_phase = tile_phase < 27 ? tile_phase + 1 : -1;
      pending_cut[arrival] = edge_cut;
      if (tile_phase >= 0) begin
        pending_rec[arrival] = 1;
        pending_first[arrival] = tile_phase == 0;
        pending_count[arrival] = edge_passing;
        pending_sum[arrival] = tile_phase % 2 == 1;
        pending_sum_first[arrival] = tile_phase == 1;
        if (tile_phase == 27)
          pending_lead[int'((cycle + LEADER_DELAY) % 32)] = 1;
      end
    end

    timing.step(pending_rec[now], pending_first[now], pending_count[now], pending_sum[now], pending_sum_first[now],
                pending_lead[now], pending_cut[now], out_ready, in_reset);
    pending_rec[now] = 0;
    pending_sum[now] = 0;
    pending_lead[now] = 0;
    pending_cut[now] = 0;
    rst_n_history[2] = rst_n_history[1];
    rst_n_history[1] = rst_n_history[0];
    rst_n_history[0] = rst_n;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (enable) begin
      // outputs
      if (checking) begin
        if (low_run >= RESET_CYCLES) begin
          if (out_valid !== 1'b0)
            fail($sformatf("out_valid %b after %0d cycles of reset", out_valid, low_run));
        end else begin
          if (out_valid === 1'b1 && word_index == 0 && expected.size() == 0)
            fail($sformatf("out_valid with no record due: %s", header_text(out_data)));
          if (out_valid !== 1'b0 && out_valid !== 1'b1)
            fail("out_valid unknown");
          receive();
        end
      end

      // inputs
      edge_forwarded = 0;
      edge_passing = 0;
      edge_cut = 0;
      if (!rst_n) begin
        low_run++;
        high_run = 0;
        reset_model();
        stall_cycles = 0;
        stall_cycles_gap = 0;
        if (low_run == RESET_CYCLES) begin
          if (checking)
            cut_record();
          checking = 1;
        end
      end else begin
        low_run = 0;
        if (!out_ready) begin
          stall_cycles++;
          stall_cycles_gap++;
        end
        if (high_run >= 3)
          step_model();
        else
          high_run++;
      end

      output_timing();
    end
  end

endmodule
