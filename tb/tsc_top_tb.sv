// Self-checking testbench of tsc_top; +test=NAME selects the run

// Loops carry unroll_disable because Verilator otherwise unrolls them into
// every inlined call, which made the bench's C++ too large to compile.

module tsc_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LAST_PHYSICS = 3443;
  localparam int GAP_FIRST = 3444;
  localparam int WINDOW_FIRST = 3446;
  localparam int WINDOW_LAST = 3562;
  localparam int LAST_CROSSING = 3563;
  localparam int CYCLE_LIMIT = 60000;
  localparam int CONTENT_FULL_SCALE = 255;

  logic             clk = 0;
  logic             rst_n = 0;
  logic [7:0][95:0] tower_et = '0;
  logic [7:0]       tower_valid = '0;
  logic [7:0]       tower_start = '0;
  logic             tower0_orbit = 0;
  logic             out_ready = 1;
  logic [255:0]     out_data;
  logic             out_valid;
  logic             out_last;
  logic             scan_en = 0;
  logic [35:0]      scan_in = '0;
  logic [35:0]      scan_out;

  bit scoreboard_enable = 1;
  bit drops_allowed = 0;

  tsc_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tower0_et    (tower_et[0]),
    .tower1_et    (tower_et[1]),
    .tower2_et    (tower_et[2]),
    .tower3_et    (tower_et[3]),
    .tower4_et    (tower_et[4]),
    .tower5_et    (tower_et[5]),
    .tower6_et    (tower_et[6]),
    .tower7_et    (tower_et[7]),
    .tower0_valid (tower_valid[0]),
    .tower1_valid (tower_valid[1]),
    .tower2_valid (tower_valid[2]),
    .tower3_valid (tower_valid[3]),
    .tower4_valid (tower_valid[4]),
    .tower5_valid (tower_valid[5]),
    .tower6_valid (tower_valid[6]),
    .tower7_valid (tower_valid[7]),
    .tower0_start (tower_start[0]),
    .tower1_start (tower_start[1]),
    .tower2_start (tower_start[2]),
    .tower3_start (tower_start[3]),
    .tower4_start (tower_start[4]),
    .tower5_start (tower_start[5]),
    .tower6_start (tower_start[6]),
    .tower7_start (tower_start[7]),
    .tower0_orbit (tower0_orbit),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_ready    (out_ready),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  tsc_top_scoreboard scoreboard (
    .clk           (clk),
    .rst_n         (rst_n),
    .tower_et      (tower_et),
    .tower_valid   (tower_valid),
    .tower_start   (tower_start),
    .tower0_orbit  (tower0_orbit),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_last      (out_last),
    .out_ready     (out_ready),
    .enable        (scoreboard_enable),
    .drops_allowed (drops_allowed)
  );

  tsc_top_assertions assertions (
    .clk          (clk),
    .rst_n        (rst_n),
    .tower0_start (tower_start[0]),
    .tower0_orbit (tower0_orbit),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_ready    (out_ready)
  );

  // clock
  int high_ps;
  int low_ps;
  int drive_ps;
  longint cycles = 0;

  initial begin
    real period_ns;
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.891;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    drive_ps = period_ps / 8;
    forever begin
      #(low_ps * 1ps) clk = 1;
      #(high_ps * 1ps) clk = 0;
    end
  end

  // watchdog
  always @(posedge clk) begin
    cycles++;
    if (cycles > CYCLE_LIMIT) begin
      $display("BENCH ERROR watchdog: %0d cycles", cycles);
      $display("BENCH FAIL");
      $finish;
    end
  end

  int local_errors = 0;

  function automatic void check(bit condition, string text);
    if (!condition) begin
      local_errors++;
      $display("BENCH ERROR cycle %0d: %s", scoreboard.cycle, text);
    end
  endfunction

  // out_ready: high, random, or low up to a cycle
  int     ready_percent = 100;
  longint ready_low_until = 0;

  task automatic next_cycle();
    @(posedge clk);
    #(drive_ps * 1ps);
    if (cycles < ready_low_until)
      out_ready = 0;
    else if (ready_percent >= 100)
      out_ready = 1;
    else
      out_ready = ($urandom % 100) < ready_percent;
  endtask

  // stream position as the bench sends it
  int upstream_crossing = LAST_CROSSING;

  function automatic int next_number();
    return upstream_crossing == LAST_CROSSING ? 0 : upstream_crossing + 1;
  endfunction

  // crossing content
  logic [95:0] frame_et [28][8];
  bit          frame_valid [28][8];

  function automatic void frame_fill(logic [11:0] et);
    /*verilator unroll_disable*/
    for (int c = 0; c < 28; c++)
      for (int s = 0; s < 8; s++) begin
        frame_et[c][s] = {8{et}};
        frame_valid[c][s] = 1;
      end
  endfunction

  function automatic void set_tower(int index, logic [11:0] et);
    frame_et[index / 64][(index / 8) % 8][12 * (index % 8) +: 12] = et;
  endfunction

  function automatic logic [11:0] random_et(int hot_percent);
    int draw = $urandom % 100;
    if (draw < hot_percent)
      return 12'(1024 + $urandom % 3072);
    if (draw < 3 * hot_percent)
      return 12'(128 + $urandom % 896);
    return 12'($urandom % 128);
  endfunction

  function automatic void frame_random(int hot_percent, int invalid_percent = 0);
    /*verilator unroll_disable*/
    for (int c = 0; c < 28; c++)
      for (int s = 0; s < 8; s++) begin
        /*verilator unroll_disable*/
        for (int l = 0; l < 8; l++)
          frame_et[c][s][12 * l +: 12] = random_et(hot_percent);
        frame_valid[c][s] = ($urandom % 100) >= invalid_percent;
      end
  endfunction

  // the given cycles each get count passing towers at random lanes
  function automatic void frame_passing(int first_cycle, int last_cycle, int count);
    frame_fill(0);
    /*verilator unroll_disable*/
    for (int c = first_cycle; c <= last_cycle; c++) begin
      int placed = 0;
      /*verilator unroll_disable*/
      while (placed < count) begin
        int position = $urandom % 64;
        if (frame_et[c][position / 8][12 * (position % 8) +: 12] == 0) begin
          frame_et[c][position / 8][12 * (position % 8) +: 12] = 12'(3000 + $urandom % 1096);
          placed++;
        end
      end
    end
  endfunction

  // calibration content: bin 3 never scales below one half, so a raw ET of
  // 3000 or more passes any threshold below 1500 with the edges used here
  function automatic logic [31:0] mix(logic [31:0] value);
    value ^= value >> 16;
    value *= 32'h7feb352d;
    value ^= value >> 15;
    value *= 32'h846ca68b;
    value ^= value >> 16;
    return value;
  endfunction

  function automatic logic [255:0] calibration_word(int content, int bank, int word);
    logic [255:0] data;
    /*verilator unroll_disable*/
    for (int position = 0; position < 32; position++) begin
      logic [31:0] hash = mix(32'(content * 100003 + bank * 1009 + word * 37 + position));
      if (content == CONTENT_FULL_SCALE)
        data[8 * position +: 8] = 8'hFF;
      else if (position % 4 == 3)
        data[8 * position +: 8] = 8'(64 + hash % 192);
      else
        data[8 * position +: 8] = hash[7:0];
    end
    return data;
  endfunction

  // packets, each word with the earliest gap crossing and phase that may carry it
  typedef struct {
    logic [95:0] word;
    int          crossing;
    int          phase;
  } packet_word_t;

  packet_word_t packet_queue [$];

  function automatic void push_word(logic [95:0] word, int crossing = WINDOW_FIRST, int phase = 0);
    packet_word_t entry;
    entry.word = word;
    entry.crossing = crossing;
    entry.phase = phase;
    packet_queue.push_back(entry);
  endfunction

  function automatic logic [95:0] random_word();
    return {$urandom, $urandom, $urandom};
  endfunction

  function automatic void push_calibration(int bank, int word, logic [255:0] data, int crossing = WINDOW_FIRST, int phase = 0);
    logic [95:0] header = random_word();
    header[95:84] = {8'hA5, 4'd1};
    header[10:8] = 3'(bank);
    header[4:0] = 5'(word);
    push_word(header, crossing, phase);
    push_word(data[95:0], crossing, phase);
    push_word(data[191:96], crossing, phase);
    push_word({$urandom, data[255:192]}, crossing, phase);
  endfunction

  function automatic void push_settings(int edge0, int edge1, int edge2, int threshold,
                                        int crossing = WINDOW_FIRST, int phase = 0);
    logic [95:0] header = random_word();
    header[95:84] = {8'hA5, 4'd2};
    header[47:0] = {12'(threshold), 12'(edge2), 12'(edge1), 12'(edge0)};
    push_word(header, crossing, phase);
  endfunction

  function automatic void push_arm(int crossing = WINDOW_FIRST, int phase = 0);
    logic [95:0] header = random_word();
    header[95:84] = {8'hA5, 4'd3};
    header[10:0] = '0;
    push_word(header, crossing, phase);
  endfunction

  function automatic void push_load(int content, int edge0, int edge1, int edge2, int threshold,
                                    int omit_bank = -1, int omit_word = -1);
    /*verilator unroll_disable*/
    for (int bank = 0; bank < 8; bank++) begin
      /*verilator unroll_disable*/
      for (int word = 0; word < 28; word++)
        if (bank != omit_bank || word != omit_word)
          push_calibration(bank, word, calibration_word(content, bank, word));
    end
    push_settings(edge0, edge1, edge2, threshold);
    push_arm();
  endfunction

  // one cycle at the pins
  task automatic drive(logic [7:0] starts, bit orbit, int number, int phase);
    tower_start = starts;
    tower0_orbit = orbit;
    if (number <= LAST_PHYSICS && phase < 28) begin
      /*verilator unroll_disable*/
      for (int s = 0; s < 8; s++) begin
        tower_et[s] = frame_et[phase][s];
        tower_valid[s] = frame_valid[phase][s];
      end
    end else begin
      /*verilator unroll_disable*/
      for (int s = 1; s < 8; s++) begin
        tower_et[s] = random_word();
        tower_valid[s] = $urandom % 2;
      end
      tower_et[0] = random_word();
      tower_valid[0] = 0;
      if (number > LAST_PHYSICS && phase < 28 && packet_queue.size() != 0
          && (number > packet_queue[0].crossing
              || (number == packet_queue[0].crossing && phase >= packet_queue[0].phase))) begin
        tower_et[0] = packet_queue[0].word;
        tower_valid[0] = 1;
        void'(packet_queue.pop_front());
      end
    end
    next_cycle();
  endtask

  // a crossing of the given length, numbered as the unit will number it
  task automatic send_crossing(int length = 28);
    int number = next_number();
    upstream_crossing = number;
    /*verilator unroll_disable*/
    for (int phase = 0; phase < length; phase++)
      drive(phase == 0 ? 8'hFF : 8'h00, phase == 0 && number == 0, number, phase);
  endtask

  task automatic send_random(int count, int hot_percent = 5, int invalid_percent = 0);
    /*verilator unroll_disable*/
    repeat (count) begin
      frame_random(hot_percent, invalid_percent);
      send_crossing();
    end
  endtask

  // one-cycle crossings: each start discards the one before
  task automatic skip_to(int target);
    frame_random(5);
    /*verilator unroll_disable*/
    while (next_number() != target)
      send_crossing(1);
  endtask

  task automatic idle(int count);
    /*verilator unroll_disable*/
    repeat (count)
      drive(8'h00, 0, LAST_CROSSING + 1, 28);
  endtask

  // Cycles outside any crossing, with valid words on every stream. On
  // stream 0 they would be malformed packet headers if the decoder took them.
  task automatic wait_with_words(int count);
    /*verilator unroll_disable*/
    repeat (count) begin
      tower_start = '0;
      tower0_orbit = 0;
      /*verilator unroll_disable*/
      for (int s = 0; s < 8; s++) begin
        tower_et[s] = random_word();
        tower_valid[s] = 1;
      end
      tower_et[0][95:88] = 8'h3C;
      next_cycle();
    end
  endtask

  // abort gap; crossings 3444 and 3445 last copy_length cycles (whole by
  // default, so that the bank copy ends before crossing 3446), and crossings
  // with no packet due are skipped in one cycle when fast is set
  task automatic send_gap(bit fast = 1, int copy_length = 28);
    /*verilator unroll_disable*/
    while (next_number() != 0) begin
      int number = next_number();
      bit due = packet_queue.size() != 0 && packet_queue[0].crossing <= number;
      if (number < WINDOW_FIRST)
        send_crossing(copy_length);
      else if (fast && number < WINDOW_LAST && !due)
        send_crossing(1);
      else
        send_crossing();
    end
  endtask

  // physics crossings up to the gap, with crossing 3443 sent whole
  task automatic to_gap(int hot_percent = 5);
    skip_to(LAST_PHYSICS);
    send_random(1, hot_percent);
  endtask

  task automatic reset_unit(int length);
    rst_n = 0;
    /*verilator unroll_disable*/
    repeat (length) begin
      frame_random(5);
      drive($urandom % 28 == 0 ? 8'hFF : 8'h00, $urandom % 2, 0, $urandom % 28);
    end
    rst_n = 1;
    upstream_crossing = LAST_CROSSING;
  endtask

  // starts are taken from the third edge after the first one that samples
  // rst_n high, so three quiet cycles come before the orbit marker
  task automatic reset_and_sync(int length = 8);
    reset_unit(length);
    idle(3);
  endtask

  task automatic drain(int limit = 400);
    int waited = 0;
    /*verilator unroll_disable*/
    while ((scoreboard.expected.size() != 0 || scoreboard.word_index != 0) && waited < limit) begin
      idle(1);
      waited++;
    end
    check(scoreboard.expected.size() == 0 && scoreboard.word_index == 0,
          $sformatf("%0d records still due after %0d cycles", scoreboard.expected.size(), limit));
  endtask

  // runs

  task automatic run_workload();
    longint first_ns;
    reset_and_sync();
    send_random(3);
    skip_to(LAST_PHYSICS);
    send_random(1);
    push_load(1, 200, 900, 2000, 150);
    send_gap();
    first_ns = longint'($time);
    send_random(150, 6);
    drain();
    $display("FIGURE towers_per_cycle %0.2f",
             scoreboard.cycles_received == 0 ? 0.0 : real'(scoreboard.towers_received) / real'(scoreboard.cycles_received));
    $display("FIGURE header_latency_cycles %0d", scoreboard.worst_latency);
    $display("FIGURE activity_start_ns %0d", first_ns);
    $display("FIGURE activity_end_ns %0d", longint'($time));
  endtask

  task automatic run_datapath();
    reset_and_sync();
    send_random(1);
    skip_to(LAST_PHYSICS);
    send_random(1);

    // edges out of order
    push_load(2, 2500, 300, 1200, 100);
    send_gap();

    // towers 8 and 224 in index order
    frame_fill(0);
    set_tower(8, 4000);
    set_tower(224, 4000);
    set_tower(64, 3500);
    send_crossing();

    // caps: 10 and 11 in a cycle, 180 and 181 in a crossing
    frame_passing(3, 3, 10);
    send_crossing();
    frame_passing(5, 5, 11);
    send_crossing();
    frame_passing(0, 17, 10);
    send_crossing();
    frame_passing(0, 17, 10);
    set_tower(64 * 20 + 17, 3900);
    send_crossing();

    // FIFO write port: records late in one crossing, early in the next
    frame_passing(10, 27, 10);
    send_crossing();
    frame_passing(0, 17, 10);
    send_crossing();
    frame_passing(10, 27, 64);
    send_crossing();
    frame_passing(0, 17, 64);
    send_crossing();
    frame_passing(10, 27, 12);
    send_crossing();
    frame_passing(0, 27, 12);
    send_crossing();

    send_random(4, 5, 20);
    send_random(4, 12);
    to_gap();

    // full scale: every tower saturates and passes at threshold 0
    push_load(CONTENT_FULL_SCALE, 4095, 0, 2048, 0);
    send_gap();
    frame_fill(4095);
    send_crossing();

    // one tile holds all of the crossing's highest towers
    frame_fill(0);
    /*verilator unroll_disable*/
    for (int c = 0; c < 28; c++) begin
      frame_et[c][0] = {8{12'd4095}};
      frame_et[c][1] = {8{12'd1000}};
      frame_et[c][5] = {8{12'(100 + c)}};
    end
    send_crossing();

    // products of 255 and 64 + 128 j end in one half and round up
    frame_fill(0);
    /*verilator unroll_disable*/
    for (int i = 0; i < 64; i++)
      set_tower(64 * (i % 28) + i, 12'(64 + 128 * (i % 32)));
    send_crossing();
    send_random(3, 2);
    to_gap();

    // nothing passes at threshold 4095
    push_settings(1, 2, 3, 4095);
    push_arm();
    send_gap();
    frame_fill(4095);
    send_crossing();
    send_random(2, 30);
    drain();
  endtask

  // Leader tests. At full scale and threshold 0 every raw ET from 1 to 2047
  // passes, and a higher raw ET always gives a higher calibrated ET.

  // distinct raw ET values, highest first
  function automatic void draw_values(int count, ref int values [$]);
    bit used [2048];
    values.delete();
    /*verilator unroll_disable*/
    while (values.size() < count) begin
      int value = 1 + $urandom % 2047;
      if (!used[value]) begin
        used[value] = 1;
        values.push_back(value);
      end
    end
    values.rsort();
  endfunction

  // up to eight towers of one tile and cycle, in shuffled lanes
  function automatic void place_cycle(int tile, int cycle, int values [$]);
    int lanes [$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    lanes.shuffle();
    /*verilator unroll_disable*/
    foreach (values[i])
      set_tower(64 * cycle + 8 * tile + lanes[i], 12'(values[i]));
  endfunction

  // one tower in some other tile, in a random cycle and lane
  function automatic void place_other(int tile, int value);
    int other = (tile + 1 + $urandom % 7) % 8;
    set_tower(64 * ($urandom % 28) + 8 * other + $urandom % 8, 12'(value));
  endfunction

  // Sixteen towers in cycles first and second fill the tile's list. The
  // insert cycle then brings count keys that rank below the list's first
  // above entries and ahead of all the others, and keys that rank below the
  // whole list. Every running entry is passed by none or by all count keys.
  function automatic void frame_insert(int tile, int count, int above, int first, int second, int insert);
    int values [$];
    int rest [$];
    int early [$];
    int late [$];
    frame_fill(0);
    draw_values(24, values);
    rest = values[15 + count:23];
    rest.shuffle();
    /*verilator unroll_disable*/
    for (int i = 0; i < 15 + count; i++)
      if (i >= above && i < above + count)
        late.push_back(values[i]);
      else
        early.push_back(values[i]);
    early.push_back(rest[0]);
    /*verilator unroll_disable*/
    for (int i = 1; i < rest.size(); i++)
      late.push_back(rest[i]);
    early.shuffle();
    place_cycle(tile, first, early[0:7]);
    place_cycle(tile, second, early[8:15]);
    place_cycle(tile, insert, late);
  endfunction

  task automatic run_leaders();
    int values [$];

    reset_and_sync();
    send_random(1);
    to_gap();
    push_load(CONTENT_FULL_SCALE, 4095, 0, 2048, 0);
    send_gap();

    /*verilator unroll_disable*/
    for (int tile = 0; tile < 8; tile++) begin
      int first;
      int second;
      int value;

      // one full word and a few more towers, all of them leaders
      frame_fill(0);
      draw_values(9 + $urandom % 7, values);
      values.shuffle();
      first = $urandom % 27;
      second = first + 1 + $urandom % (27 - first);
      place_cycle(tile, first, values[0:7]);
      place_cycle(tile, second, values[8:$]);
      send_crossing();

      // equal ET across a word and in later cycles, where the lower index leads
      frame_fill(0);
      value = 1 + $urandom % 2047;
      first = $urandom % 20;
      /*verilator unroll_disable*/
      for (int lane = 0; lane < 8; lane++) begin
        set_tower(64 * first + 8 * tile + lane, 12'(value));
        if (lane % 2 == 1)
          set_tower(64 * (first + 1 + $urandom % 7) + 8 * tile + lane, 12'(value));
      end
      send_crossing();

      // exactly LEADERS_K in the tile, and the sixteenth from other tiles
      frame_fill(0);
      draw_values(15, values);
      values.shuffle();
      first = $urandom % 20;
      place_cycle(tile, first, values[0:7]);
      place_cycle(tile, first + 1 + $urandom % 7, values[8:14]);
      place_other(tile, 1 + $urandom % 2047);
      place_other(tile, 1 + $urandom % 2047);
      send_crossing();
    end

    // Every list position taken by a running entry that count new keys
    // passed, and by each new key. The last position, filled straight from
    // sort lane count - 1, is run twice with the insert cycle's phase bits
    // inverted the second time.
    /*verilator unroll_disable*/
    for (int tile = 0; tile < 8; tile++)
      for (int count = 1; count <= 8; count++)
        for (int above = 0; above <= 15 - count; above++) begin
          int insert = 4 + $urandom % 24;
          /*verilator unroll_disable*/
          for (int pass = 0; pass < (above == 15 - count ? 2 : 1); pass++) begin
            int first = $urandom % insert;
            int second = (first + 1 + $urandom % (insert - 1)) % insert;
            frame_insert(tile, count, above, first, second, insert);
            if ($urandom % 4 != 0)
              place_other(tile, 1 + $urandom % 2047);
            send_crossing();
            insert = 31 - insert;
          end
        end

    send_random(2);
    drain();
  endtask

  task automatic run_swap();
    logic [255:0] single_word = calibration_word(7, 2, 9);

    // traffic and packets before synchronization are not taken
    reset_unit(12);
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) begin
      frame_random(5);
      /*verilator unroll_disable*/
      for (int c = 0; c < 28; c++)
        frame_et[c][0] = c % 2 == 0 ? {8'hA5, 4'd2, 84'd0} : {8'hA5, 4'd3, 84'd0};
      /*verilator unroll_disable*/
      for (int phase = 0; phase < 28; phase++)
        drive(phase == 0 ? 8'hFF : 8'h00, 0, 0, phase);
    end
    upstream_crossing = LAST_CROSSING;

    // uncalibrated crossings
    send_random(3, 20);
    skip_to(LAST_PHYSICS);
    send_random(1, 20);

    // first arm refused: one word never written. Crossings 3444 and 3445
    // last one cycle, so the load's first header comes two cycles after the
    // start of 3444: before the first swap there is no copy to wait for.
    push_load(3, 400, 1000, 2200, 120, 5, 17);
    send_gap(1, 1);
    send_random(2, 20);
    skip_to(LAST_PHYSICS);
    send_random(1, 20);

    // the last word completes set B and the arm is taken
    push_calibration(5, 17, calibration_word(3, 5, 17));
    push_arm();
    send_gap();
    send_random(3, 10);
    skip_to(LAST_PHYSICS);
    send_random(1, 10);

    // a full new set into A
    push_load(4, 150, 800, 3000, 60);
    send_gap();
    send_random(3, 10);
    skip_to(LAST_PHYSICS);
    send_random(1, 10);

    // one word, ending in the last cycle of crossing 3562, after the arm;
    // the swap must give the copied set plus this word, settings unchanged
    push_arm();
    push_calibration(2, 9, single_word, WINDOW_LAST, 24);
    send_gap();
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) begin
      frame_random(10);
      /*verilator unroll_disable*/
      for (int s = 0; s < 8; s++)
        frame_et[9][s] = {$urandom, $urandom, $urandom};
      send_crossing();
    end
    skip_to(LAST_PHYSICS);
    send_random(1, 10);

    // a packet ending one cycle too late is dropped and counted
    push_arm();
    push_calibration(2, 9, calibration_word(8, 2, 9), WINDOW_LAST, 25);
    packet_queue[$].word[95:88] = 8'h3C;
    send_gap();
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) begin
      frame_random(10);
      /*verilator unroll_disable*/
      for (int s = 0; s < 8; s++)
        frame_et[9][s] = {$urandom, $urandom, $urandom};
      send_crossing();
    end
    skip_to(LAST_PHYSICS);
    send_random(1, 10);

    // after the first swap, headers at the pins in the 56 cycles from the
    // start of crossing 3444 (t0) come while the copy runs and are dropped.
    // Crossings 3444 and 3445 last one cycle, so 3446 starts at t0+2 and 3447
    // at t0+30: a word for bank 6 at t0+2 and settings at t0+55 are dropped,
    // other settings at t0+56 and an arm at t0+57 are taken.
    push_calibration(6, 4, calibration_word(9, 6, 4), WINDOW_FIRST, 0);
    push_settings(150, 800, 3000, 4000, WINDOW_FIRST + 1, 25);
    push_settings(150, 800, 3000, 200, WINDOW_FIRST + 1, 26);
    push_arm(WINDOW_FIRST + 1, 27);
    send_gap(1, 1);
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) begin
      frame_random(10);
      /*verilator unroll_disable*/
      for (int s = 0; s < 8; s++)
        frame_et[4][s] = {$urandom, $urandom, $urandom};
      send_crossing();
    end
    drain();
  endtask

  task automatic run_stalls();
    int stall_crossing;

    // receiver that takes words at random, then a short stall; every later
    // header may be late by the stall cycles until the gap
    reset_and_sync();
    ready_percent = 70;
    send_random(4, 20);
    ready_percent = 100;
    send_random(1, 20);
    ready_low_until = cycles + 6;
    send_random(5, 20);
    skip_to(LAST_PHYSICS);
    send_random(1);
    push_load(5, 300, 1100, 2500, 130);
    send_gap();
    send_random(3);

    // receiver stopped until the FIFO is full, from a FIFO in normal use
    skip_to(3410);
    send_random(4);
    drops_allowed = 1;
    stall_crossing = next_number();
    ready_low_until = cycles + 240;
    send_random(LAST_PHYSICS - next_number() + 1);
    check(scoreboard.records_skipped > 0, "no crossing was dropped while the FIFO was full");
    check(scoreboard.first_skipped_crossing > stall_crossing,
          $sformatf("crossing %0d dropped, but the stall began at crossing %0d", scoreboard.first_skipped_crossing, stall_crossing));
    $display("BENCH NOTE stall from crossing %0d, first crossing dropped %0d, %0d dropped",
             stall_crossing, scoreboard.first_skipped_crossing, scoreboard.records_skipped);

    // a whole gap drains the FIFO, and the bound holds again
    send_gap(0);
    drain();
    drops_allowed = 0;
    send_random(6);
    drain();
    check(scoreboard.last_latency <= 40, "latency bound not back after the gap");

    // receiver stopped over the end of the orbit, so that crossing 3443
    // finds no free slot and is then cut short by the gap's first start
    skip_to(3436);
    send_random(2);
    drops_allowed = 1;
    ready_low_until = cycles + 200;
    send_random(LAST_PHYSICS - next_number());
    frame_random(5);
    send_crossing(20);
    send_gap();
    send_random(3);
    drain();
    drops_allowed = 0;
  endtask

  task automatic run_phases();
    reset_and_sync();
    send_random(2);
    skip_to(LAST_PHYSICS);
    send_random(1);

    // packet errors: outside the window, malformed, unfinished
    push_settings(100, 200, 300, 50);
    packet_queue[$].crossing = GAP_FIRST;
    push_word({8'h5A, 4'd1, 84'd3}, WINDOW_FIRST);
    push_word({8'hA5, 4'd0, 84'd3});
    push_word({8'hA5, 4'd4, 84'd3});
    push_word({8'hA5, 4'd15, 84'd3});
    push_word({8'hA5, 4'd1, 79'd0, 5'd28});
    push_word({8'hA5, 4'd1, 79'd0, 5'd31});
    push_load(6, 500, 1500, 2500, 90);
    push_word({8'hA5, 4'd1, 79'd0, 5'd3}, WINDOW_LAST, 26);
    push_word(random_word(), WINDOW_LAST, 27);
    push_word({8'hA5, 4'd1, 79'd0, 5'd4}, LAST_CROSSING, 10);
    push_word(random_word(), LAST_CROSSING, 11);
    send_gap();

    // start 27 cycles after the one before: discarded
    send_random(2);
    frame_random(5);
    send_crossing(27);
    send_random(2);

    // start 29 cycles after the one before: one waiting cycle
    send_random(1);
    idle(1);
    send_random(2);

    // start one cycle after the one before
    send_crossing(1);
    send_random(2);

    // streams disagree on start
    frame_random(5);
    upstream_crossing = next_number();
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 28; phase++)
      drive(phase == 0 ? 8'hDF : (phase == 10 ? 8'h08 : 8'h00), 0, upstream_crossing, phase);
    send_random(2);

    // orbit marker in mid-orbit
    upstream_crossing = LAST_CROSSING;
    send_random(3);

    // orbit marker at phase 13
    frame_random(5);
    send_crossing(13);
    upstream_crossing = LAST_CROSSING;
    send_random(3);

    // long wait after phase 27
    send_random(1);
    idle(45);
    send_random(4);

    // Crossing 3443 starts two cycles after 3442 ends and is cut at phase 2
    // by the gap's first start. Had it run on, its sum word 5 would be
    // written in the cycle that 3442's second leader word takes, and 3442's
    // record would be offered a cycle later. After the cut no sum may be
    // written, so the record leaves on time.
    skip_to(LAST_PHYSICS - 1);
    send_random(1);
    idle(2);
    frame_random(5);
    send_crossing(2);
    send_gap();
    send_random(2);

    // missing orbit marker after crossing 3563, and a wait inside the gap
    skip_to(LAST_PHYSICS);
    send_random(1);
    /*verilator unroll_disable*/
    while (next_number() != WINDOW_FIRST + 2)
      send_crossing();
    wait_with_words(6);
    send_gap();
    check(upstream_crossing == LAST_CROSSING, "gap did not end at crossing 3563");
    frame_random(5);
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 28; phase++)
      drive(phase == 0 ? 8'hFF : 8'h00, 0, 0, phase);
    upstream_crossing = 0;
    send_random(3);
    drain();
  endtask

  task automatic run_resets();
    int cut_latency;

    foreach (scoreboard.cut_positions[w])
      scoreboard.cut_positions[w] = 0;

    // start taken at the third edge after release, in mid-traffic
    reset_and_sync();
    send_random(3);
    reset_and_sync(8);
    send_random(2);
    drain();

    // a start one cycle earlier is ignored, and so is every start up to
    // the next orbit marker
    reset_unit(8);
    idle(2);
    frame_random(5);
    send_crossing();
    send_random(2);
    check(scoreboard.expected.size() == 0, "records expected from an ignored start");
    upstream_crossing = LAST_CROSSING;
    send_random(2);
    drain();

    // release in mid-orbit: no record until the orbit marker
    reset_and_sync(9);
    upstream_crossing = 1200;
    send_random(3);
    upstream_crossing = LAST_CROSSING;
    send_random(2);
    drain();

    // release inside the gap, packets and all: nothing is taken
    reset_unit(8);
    upstream_crossing = 3500;
    push_load(9, 10, 20, 30, 0);
    /*verilator unroll_disable*/
    while (packet_queue.size() > 100)
      void'(packet_queue.pop_back());
    push_arm();
    /*verilator unroll_disable*/
    foreach (packet_queue[i])
      packet_queue[i].crossing = 3500;
    send_gap();
    send_random(2, 30);
    drain();

    // reset out of the middle of a packet, then a clean start
    reset_and_sync();
    send_random(1);
    skip_to(LAST_PHYSICS);
    send_random(1);
    push_load(10, 600, 1200, 1800, 80);
    /*verilator unroll_disable*/
    for (int number = GAP_FIRST; number < WINDOW_FIRST + 3; number++)
      send_crossing();
    packet_queue.delete();
    reset_and_sync();
    send_random(2, 20);
    drain();

    // reset at every word of a record
    send_random(3);
    drain();
    cut_latency = scoreboard.last_latency;
    /*verilator unroll_disable*/
    for (int offset = -3; offset < 31; offset++) begin
      reset_and_sync(8);
      send_random(2);
      frame_random(5);
      upstream_crossing = next_number();
      /*verilator unroll_disable*/
      for (int phase = 0; phase < 28 + cut_latency + offset; phase++)
        drive(phase % 28 == 0 ? 8'hFF : 8'h00, 0, upstream_crossing + phase / 28, phase % 28);
    end
    reset_and_sync(8);
    send_random(3);
    drain();
    /*verilator unroll_disable*/
    for (int w = 1; w < 28; w++)
      check(scoreboard.cut_positions[w], $sformatf("no record was cut after %0d words", w));
  endtask

  // Orbit numbers. An orbit marker in every cycle counts the orbit up by one
  // a cycle, each marker discarding the one-cycle crossing 0 before it. Whole
  // crossings at orbits 2^k - 1 and 2^k, up to 2^14, set each bit of the
  // header's orbit field in turn.
  task automatic run_orbits();
    int orbit = 0;

    reset_and_sync();
    send_random(2, 20);

    /*verilator unroll_disable*/
    for (int k = 1; k <= 14; k++)
      for (int target = (1 << k) - 1; target <= (1 << k); target++) begin
        /*verilator unroll_disable*/
        while (orbit < target - 1) begin
          upstream_crossing = LAST_CROSSING;
          send_crossing(1);
          orbit++;
        end
        upstream_crossing = LAST_CROSSING;
        frame_random(20);
        send_crossing();
        orbit++;
      end

    send_random(2, 20);
    drain();
    check(scoreboard.records_complete == 2 * 14 + 4,
          $sformatf("%0d records checked, %0d sent", scoreboard.records_complete, 2 * 14 + 4));
  endtask

  // generated cases

  localparam int STIM_WORDS = 16384;
  localparam int EXPECT_WORDS = 16384;
  localparam int TIMING_WORDS = 16384;

  logic [803:0] stimulus [STIM_WORDS];
  logic [255:0] expect_words [EXPECT_WORDS];
  logic [63:0]  timing_words [TIMING_WORDS];
  bit           case_active = 0;
  bit           case_checking = 0;
  int           case_records = 0;
  int           case_received = 0;
  int           case_word = 0;
  int           case_cut = 0;
  int           case_low_run = 0;

  // Output timing. For every word the model gives the first and the last edge
  // at which it is on offer, counted from the case's first edge. The last is
  // the edge at which the word is taken, or at which a reset takes it back.
  // The offer in force follows from the edge alone, so a word early or late
  // shows as a miss at each of its edges and does not shift the ones after it.
  int case_edge = 0;
  int case_edges = 0;
  int timing_from = 0;
  int timing_offers = 0;
  int timing_words_taken = 0;
  int timing_offer = 0;
  int timing_taken = 0;
  int timing_errors = 0;

  function automatic void timing_miss(string text);
    timing_errors++;
    if (timing_errors <= 10)
      check(0, $sformatf("case edge %0d: %s", case_edge, text));
    else
      local_errors++;
  endfunction

  always @(posedge clk) begin
    if (case_active && case_edge >= timing_from && case_edge < case_edges) begin
      logic [31:0] offered;
      logic [31:0] last;
      bit          due;
      /*verilator unroll_disable*/
      while (timing_offer < timing_offers && timing_words[4 + timing_offer][31:0] < 32'(case_edge))
        timing_offer++;
      offered = timing_words[4 + timing_offer][63:32];
      last = timing_words[4 + timing_offer][31:0];
      due = timing_offer < timing_offers && offered <= 32'(case_edge);
      if (out_valid !== due)
        timing_miss($sformatf("out_valid %b, the model has %b (word %0d of %0d on offer from edge %0d to %0d)",
                              out_valid, due, timing_offer, timing_offers, offered, last));
      else if (due && out_ready && last != 32'(case_edge))
        timing_miss($sformatf("word %0d taken, the model takes it at edge %0d", timing_offer, last));
      else if (due && out_ready)
        timing_taken++;
    end
    if (case_active)
      case_edge++;
  end

  always @(posedge clk) begin
    if (case_active) begin
      if (!rst_n) begin
        case_low_run++;
        if (case_low_run == 8)
          case_checking = 1;
        if (case_low_run == 8 && case_word != 0) begin
          $display("BENCH NOTE cycle %0d: record %0d cut after %0d words by reset", cycles, case_received, case_word);
          case_received++;
          case_cut++;
          case_word = 0;
        end
      end else
        case_low_run = 0;
      if (case_checking && out_valid === 1'b1 && out_ready && case_low_run < 8) begin
        if (case_received >= case_records) begin
          if (case_word == 0)
            check(0, $sformatf("record beyond the %0d expected, header %h", case_records, out_data));
        end else begin
          int base;
          logic [255:0] mask;
          logic [255:0] expected;
          base = 1 + 29 * case_received;
          mask = case_word == 0 ? expect_words[base] : '1;
          expected = expect_words[base + 1 + case_word];
          if ((out_data & mask) !== (expected & mask)) begin
            check(0, $sformatf("record %0d word %0d: expected %h", case_received, case_word, expected));
            check(0, $sformatf("record %0d word %0d: seen     %h", case_received, case_word, out_data));
          end
        end
        check(out_last === (case_word == 27), $sformatf("out_last %b on word %0d", out_last, case_word));
        if (case_word == 27) begin
          case_word = 0;
          case_received++;
        end else
          case_word++;
      end
    end
  end

  task automatic run_case(string name);
    string stim_path = {"tests/cases/", name, ".stim"};
    string expect_path = {"tests/cases/", name, ".expect"};
    string timing_path = {"tests/cases/", name, ".timing"};
    int file;
    int segments = 0;

    file = $fopen(stim_path, "r");
    if (file == 0) begin
      check(0, {"missing case file ", stim_path});
      return;
    end
    $fclose(file);
    file = $fopen(expect_path, "r");
    if (file == 0) begin
      check(0, {"missing case file ", expect_path});
      return;
    end
    $fclose(file);
    file = $fopen(timing_path, "r");
    if (file == 0) begin
      check(0, {"missing case file ", timing_path});
      return;
    end
    $fclose(file);

    /*verilator unroll_disable*/
    foreach (stimulus[i])
      stimulus[i] = '1;
    /*verilator unroll_disable*/
    foreach (expect_words[i])
      expect_words[i] = '1;
    /*verilator unroll_disable*/
    foreach (timing_words[i])
      timing_words[i] = '1;
    $readmemh(stim_path, stimulus);
    $readmemh(expect_path, expect_words);
    $readmemh(timing_path, timing_words);

    case_records = int'(expect_words[0]);
    if (expect_words[0] === '1 || 1 + 29 * case_records > EXPECT_WORDS
        || (case_records > 0 && expect_words[29 * case_records] === '1)) begin
      check(0, {"unreadable or short case file ", expect_path});
      return;
    end
    timing_offers = int'(timing_words[0]);
    timing_from = int'(timing_words[1]);
    case_edges = int'(timing_words[2]);
    timing_words_taken = int'(timing_words[3]);
    if (timing_words[0] === '1 || 4 + timing_offers > TIMING_WORDS
        || (timing_offers > 0 && timing_words[3 + timing_offers] === '1)) begin
      check(0, {"unreadable or short case file ", timing_path});
      return;
    end
    case_edge = 0;
    timing_offer = 0;
    timing_taken = 0;
    timing_errors = 0;
    case_received = 0;
    case_word = 0;
    case_low_run = 0;
    case_active = 1;

    /*verilator unroll_disable*/
    foreach (stimulus[i]) begin
      logic [803:0] line = stimulus[i];
      if (line === '1 || line[787] !== 1'b0) begin
        check(0, $sformatf("%s line %0d: no end line, or a bad one", stim_path, i));
        break;
      end
      if (line[803:788] == 0)
        break;
      tower_et = line[767:0];
      tower_valid = line[775:768];
      tower_start = line[783:776];
      tower0_orbit = line[784];
      rst_n = line[786];
      /*verilator unroll_disable*/
      repeat (line[803:788]) begin
        out_ready = line[785];
        @(posedge clk);
        #(drive_ps * 1ps);
      end
      segments++;
    end
    case_active = 0;
    check(case_received == case_records,
          $sformatf("case %s: %0d of %0d records received", name, case_received, case_records));
    check(case_edge == case_edges, $sformatf("case %s: %0d edges, the model has %0d", name, case_edge, case_edges));
    check(timing_taken == timing_words_taken,
          $sformatf("case %s: %0d words taken at the model's edges, of %0d", name, timing_taken, timing_words_taken));
    $display("BENCH NOTE case %s: %0d segments, %0d records, %0d cut, %0d words taken at the model's edges, %0d timing misses",
             name, segments, case_received, case_cut, timing_taken, timing_errors);
  endtask

  task automatic run_cases();
    scoreboard_enable = 0;
    run_case("physics");
    run_case("errors");
    run_case("boundary");
    run_case("stalls");
  endtask

  // run selection
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("BENCH RUN %s", test);
    frame_fill(0);

    case (test)
      "workload": run_workload();
      "datapath": run_datapath();
      "leaders":  run_leaders();
      "swap":     run_swap();
      "stalls":   run_stalls();
      "phases":   run_phases();
      "resets":   run_resets();
      "cases":    run_cases();
      "orbits":   run_orbits();
      default:    check(0, {"unknown test ", test});
    endcase
    idle(4);

    if (scoreboard_enable)
      $display("BENCH NOTE %0d cycles, %0d records checked, worst header latency %0d, out_valid timed at %0d edges, %0d misses",
               cycles, scoreboard.records_complete, scoreboard.worst_latency, scoreboard.timing_edges,
               scoreboard.timing_misses);
    if (scoreboard.errors != 0 || local_errors != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
