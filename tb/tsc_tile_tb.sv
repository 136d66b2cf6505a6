// Self-checking testbench of tsc_tile at its pins

// Loops carry unroll_disable because Verilator otherwise unrolls them into
// every inlined call, which made the bench's C++ too large to compile.

module tsc_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Sign-off runs the tile at its own default size, with no parameter given
  // to it; make bench-tile builds other sizes with TILE_LEADERS_K defined.
`ifdef TILE_LEADERS_K
  localparam int LEADERS_K = `TILE_LEADERS_K;
`else
  localparam int LEADERS_K = 15;
`endif
  localparam int LEADER_BOUND = 12;
  localparam int CYCLE_LIMIT = 4000;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         scan_en = 0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic [95:0]  tw_et = '0;
  logic         tw_valid = 0;
  logic         tw_start = 0;
  logic [255:0] coef_data = '0;
  logic [11:0]  cfg_edge0 = '0;
  logic [11:0]  cfg_edge1 = '0;
  logic [11:0]  cfg_edge2 = '0;
  logic [11:0]  cfg_threshold = '0;
  logic         cfg_calibrated = 0;
  logic [2:0]   cfg_tile = '0;
  logic         rec_valid;
  logic         rec_first;
  logic [3:0]   rec_count;
  logic [183:0] rec_data;
  logic         sum_valid;
  logic         sum_first;
  logic [15:0]  sum_data;
  logic         lead_valid;
  logic         lead_first;
  logic [22:0]  lead_data;

`ifdef TILE_LEADERS_K
  tsc_tile #(.LEADERS_K(LEADERS_K)) dut (
`else
  tsc_tile dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tw_et          (tw_et),
    .tw_valid       (tw_valid),
    .tw_start       (tw_start),
    .coef_data      (coef_data),
    .cfg_edge0      (cfg_edge0),
    .cfg_edge1      (cfg_edge1),
    .cfg_edge2      (cfg_edge2),
    .cfg_threshold  (cfg_threshold),
    .cfg_calibrated (cfg_calibrated),
    .cfg_tile       (cfg_tile),
    .rec_valid      (rec_valid),
    .rec_first      (rec_first),
    .rec_count      (rec_count),
    .rec_data       (rec_data),
    .sum_valid      (sum_valid),
    .sum_first      (sum_first),
    .sum_data       (sum_data),
    .lead_valid     (lead_valid),
    .lead_first     (lead_first),
    .lead_data      (lead_data)
  );

  // clock and watchdog
  int drive_ps;
  longint cycle = 0;
  int errors = 0;

  initial begin
    real period_ns;
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.891;
    period_ps = int'(period_ns * 1000.0);
    drive_ps = period_ps / 8;
    forever begin
      #((period_ps - period_ps / 2) * 1ps) clk = 1;
      #((period_ps / 2) * 1ps) clk = 0;
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR cycle %0d: %s", cycle, text);
  endfunction

  // reference, fed by the tower word of two cycles ago and this cycle's
  // coefficients and settings
  logic [95:0] et_delay [2];
  logic        valid_delay [2];
  logic        start_delay [2];
  longint      cycle_delay [2];
  bit          reset_delay [2];

  bit          running = 0;
  int          phase = 0;
  int          pair_sum = 0;
  logic [22:0] leaders [$];

  typedef struct {
    logic        first;
    int          count;
    logic [183:0] data;
    longint      cycle;
  } record_word_t;

  typedef struct {
    logic        first;
    logic [15:0] data;
    longint      cycle;
  } sum_word_t;

  typedef struct {
    logic        first;
    logic [22:0] data;
    longint      cycle;
  } leader_word_t;

  record_word_t rec_expected [$];
  sum_word_t    sum_expected [$];
  leader_word_t lead_expected [$];

  int rec_latency = -1;
  int sum_latency = -1;
  int leader_latency_worst = 0;
  int checked_records = 0;
  int checked_sums = 0;
  int checked_leaders = 0;
  bit checking = 0;
  bit records_cleared = 0;
  int checked_cleared = 0;

  function automatic logic [22:0] leader_key(logic [22:0] record);
    return {record[11:0], 11'd2047 - record[22:12]};
  endfunction

  function automatic void insert_leader(logic [22:0] record);
    int position = leaders.size();
    /*verilator unroll_disable*/
    for (int i = 0; i < leaders.size(); i++)
      if (leader_key(record) > leader_key(leaders[i])) begin
        position = i;
        break;
      end
    if (position < LEADERS_K)
      leaders.insert(position, record);
    if (leaders.size() > LEADERS_K)
      void'(leaders.pop_back());
  endfunction

  function automatic void reference_cycle(logic [95:0] et_word, logic valid, logic start, longint word_cycle);
    record_word_t record;
    if (start) begin
      running = 1;
      phase = 0;
      pair_sum = 0;
      leaders.delete();
    end else if (running) begin
      if (phase == 27) begin
        running = 0;
        return;
      end
      phase++;
    end else
      return;

    record.first = phase == 0;
    record.count = 0;
    record.data = '0;
    record.cycle = word_cycle;
    /*verilator unroll_disable*/
    for (int l = 0; l < 8; l++) begin
      logic [11:0] et = valid ? et_word[12 * l +: 12] : 12'd0;
      int bin = (et >= cfg_edge0) + (et >= cfg_edge1) + (et >= cfg_edge2);
      int calibrated_et = (int'(et) * int'(coef_data[8 * (4 * l + bin) +: 8]) + 64) >> 7;
      logic [10:0] index = 11'(64 * phase + 8 * cfg_tile + l);
      if (calibrated_et > 4095)
        calibrated_et = 4095;
      if (!cfg_calibrated || calibrated_et <= int'(cfg_threshold))
        continue;
      pair_sum += calibrated_et;
      record.data[23 * record.count +: 23] = {index, 12'(calibrated_et)};
      record.count++;
      insert_leader({index, 12'(calibrated_et)});
    end
    rec_expected.push_back(record);

    if (phase % 2 == 1) begin
      sum_word_t sum;
      sum.first = phase == 1;
      sum.data = 16'(pair_sum);
      sum.cycle = word_cycle;
      sum_expected.push_back(sum);
      pair_sum = 0;
    end

    if (phase == 27)
      for (int i = 0; i < LEADERS_K; i++) begin
        leader_word_t leader;
        leader.first = i == 0;
        leader.data = i < leaders.size() ? leaders[i] : '0;
        leader.cycle = word_cycle;
        lead_expected.push_back(leader);
      end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      $display("BENCH ERROR watchdog");
      $display("BENCH FAIL");
      $finish;
    end

    // record registers cleared by reset until the next record word
    if (checking && rst_n && records_cleared) begin
      if (rec_valid)
        records_cleared = 0;
      else begin
        if (rec_count !== '0 || rec_data !== '0)
          fail($sformatf("rec_count %0d, rec_data %h before the first record word after reset", rec_count, rec_data));
        checked_cleared++;
      end
    end

    // outputs
    if (checking && rst_n) begin
      if (rec_valid) begin
        if (rec_expected.size() == 0)
          fail("rec_valid with no cycle due");
        else begin
          record_word_t record;
          int latency;
          record = rec_expected.pop_front();
          latency = int'(cycle - record.cycle);
          if (rec_latency < 0)
            rec_latency = latency;
          if (latency != rec_latency)
            fail($sformatf("rec_ latency %0d, was %0d", latency, rec_latency));
          if (rec_first !== record.first || rec_count !== 4'(record.count))
            fail($sformatf("rec_first %b count %0d, expected %b %0d", rec_first, rec_count, record.first, record.count));
          /*verilator unroll_disable*/
          for (int i = 0; i < record.count; i++)
            if (rec_data[23 * i +: 23] !== record.data[23 * i +: 23])
              fail($sformatf("record %0d: %h, expected %h", i, rec_data[23 * i +: 23], record.data[23 * i +: 23]));
          checked_records++;
        end
      end
      if (sum_valid) begin
        if (sum_expected.size() == 0)
          fail("sum_valid with no region due");
        else begin
          sum_word_t sum;
          int latency;
          sum = sum_expected.pop_front();
          latency = int'(cycle - sum.cycle);
          if (sum_latency < 0)
            sum_latency = latency;
          if (latency != sum_latency)
            fail($sformatf("sum_ latency %0d, was %0d", latency, sum_latency));
          if (sum_first !== sum.first || sum_data !== sum.data)
            fail($sformatf("sum_first %b data %0d, expected %b %0d", sum_first, sum_data, sum.first, sum.data));
          checked_sums++;
        end
      end
      if (lead_valid) begin
        if (lead_expected.size() == 0)
          fail("lead_valid with no leader due");
        else begin
          leader_word_t leader;
          int latency;
          leader = lead_expected.pop_front();
          latency = int'(cycle - leader.cycle);
          if (leader.first) begin
            if (latency > LEADER_BOUND)
              fail($sformatf("first leader %0d cycles after phase 27", latency));
            if (latency > leader_latency_worst)
              leader_latency_worst = latency;
          end
          if (lead_first !== leader.first || lead_data !== leader.data)
            fail($sformatf("lead_first %b data %h, expected %b %h", lead_first, lead_data, leader.first, leader.data));
          checked_leaders++;
        end
      end
      if (lead_expected.size() != 0 && lead_expected[0].first && cycle - lead_expected[0].cycle > LEADER_BOUND) begin
        fail("first leader missing");
        void'(lead_expected.pop_front());
      end
    end

    // inputs
    if (!rst_n) begin
      running = 0;
      records_cleared = 1;
      rec_expected.delete();
      sum_expected.delete();
      lead_expected.delete();
      checking = 1;
    end else if (!reset_delay[1])
      reference_cycle(et_delay[1], valid_delay[1], start_delay[1], cycle_delay[1]);
    et_delay[1] = et_delay[0];
    valid_delay[1] = valid_delay[0];
    start_delay[1] = start_delay[0];
    cycle_delay[1] = cycle_delay[0];
    reset_delay[1] = reset_delay[0];
    et_delay[0] = tw_et;
    valid_delay[0] = tw_valid;
    start_delay[0] = tw_start;
    cycle_delay[0] = cycle;
    reset_delay[0] = !rst_n;
  end

  // stimulus: a tower word now, its coefficients and settings two cycles on
  logic [255:0] coef_pipe [2];
  logic [47:0]  cfg_pipe [2];
  logic         calibrated_pipe [2];
  logic [47:0]  settings = '0;
  logic [255:0] frame_coef [28];
  logic [95:0]  frame_et [28];
  bit           frame_valid [28];
  bit           settings_per_cycle = 0;

  task automatic drive(logic [95:0] et, logic valid, logic start, logic [255:0] coef, logic calibrated);
    if (settings_per_cycle)
      settings = {$urandom, $urandom};
    tw_et = et;
    tw_valid = valid;
    tw_start = start;
    coef_data = coef_pipe[1];
    {cfg_threshold, cfg_edge2, cfg_edge1, cfg_edge0} = cfg_pipe[1];
    cfg_calibrated = calibrated_pipe[1];
    coef_pipe[1] = coef_pipe[0];
    cfg_pipe[1] = cfg_pipe[0];
    calibrated_pipe[1] = calibrated_pipe[0];
    coef_pipe[0] = coef;
    cfg_pipe[0] = settings;
    calibrated_pipe[0] = calibrated;
    @(posedge clk);
    #(drive_ps * 1ps);
  endtask

  function automatic void frame_random(int hot_percent, int invalid_percent = 0);
    /*verilator unroll_disable*/
    for (int c = 0; c < 28; c++) begin
      /*verilator unroll_disable*/
      for (int l = 0; l < 8; l++) begin
        int draw = $urandom % 100;
        frame_et[c][12 * l +: 12] = draw < hot_percent ? 12'(1024 + $urandom % 3072) : 12'($urandom % 1024);
      end
      frame_coef[c] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      frame_valid[c] = ($urandom % 100) >= invalid_percent;
    end
  endfunction

  function automatic void frame_fill(logic [11:0] et, logic [7:0] coefficient);
    /*verilator unroll_disable*/
    for (int c = 0; c < 28; c++) begin
      frame_et[c] = {8{et}};
      frame_coef[c] = {32{coefficient}};
      frame_valid[c] = 1;
    end
  endfunction

  task automatic send_crossing(int length = 28, logic calibrated = 1);
    /*verilator unroll_disable*/
    for (int c = 0; c < length; c++)
      drive(frame_et[c], frame_valid[c], c == 0, frame_coef[c], calibrated);
  endtask

  task automatic idle(int count);
    /*verilator unroll_disable*/
    repeat (count)
      drive({$urandom, $urandom, $urandom}, $urandom % 2, 0, '0, 0);
  endtask

  task automatic start_unit();
    rst_n = 0;
    idle(4);
    rst_n = 1;
    idle(2);
  endtask

  // edges in order, then out of order, then every tower passing
  task automatic test_crossings();
    settings = {12'd200, 12'd2000, 12'd900, 12'd300};
    /*verilator unroll_disable*/
    repeat (3) begin
      frame_random(10);
      send_crossing();
    end
    settings = {12'd50, 12'd100, 12'd3000, 12'd1500};
    /*verilator unroll_disable*/
    repeat (2) begin
      frame_random(15, 20);
      send_crossing();
    end

    // equal values tie on index
    settings = {12'd0, 12'd1, 12'd2, 12'd3};
    frame_fill(12'd4095, 8'hFF);
    send_crossing();
    frame_fill(12'd700, 8'h80);
    send_crossing();
  endtask

  // abandoned at phase 13 and at phase 1, a wait after phase 27, uncalibrated
  task automatic test_abandon();
    settings = {12'd100, 12'd2500, 12'd1200, 12'd400};
    frame_random(20);
    send_crossing(14);
    send_crossing(1);
    frame_random(20);
    send_crossing();
    idle(5);
    frame_random(20);
    send_crossing();

    frame_random(50);
    send_crossing(28, 0);
    frame_random(40);
    send_crossing();
  endtask

  // settings that change every cycle
  task automatic test_settings();
    settings_per_cycle = 1;
    /*verilator unroll_disable*/
    repeat (3) begin
      frame_random(30);
      send_crossing();
    end
    settings_per_cycle = 0;
  endtask

  // reset in mid-crossing and again just after a crossing's last word
  task automatic test_reset();
    settings = {12'd150, 12'd1800, 12'd700, 12'd250};
    frame_random(20);
    send_crossing(10);
    rst_n = 0;
    idle(2);
    rst_n = 1;
    idle(2);
    frame_random(60);
    send_crossing();
    rst_n = 0;
    idle(3);
    rst_n = 1;
    idle(2);
    frame_random(20);
    send_crossing();

    // Every tower of the crossing passes, so the compactor's count stands at
    // 8 when the reset comes. The reset must still clear it.
    frame_fill(12'd4000, 8'hFF);
    send_crossing();
    idle(30);
    rst_n = 0;
    idle(3);
    rst_n = 1;
    idle(6);
    frame_random(20);
    send_crossing();
  endtask

  initial begin
    string test;
    int tile;
    if (!$value$plusargs("test=%s", test))
      test = "crossings";
    if (!$value$plusargs("tile=%d", tile))
      tile = $urandom % 8;
    cfg_tile = 3'(tile);
    $display("BENCH RUN tile, test %s, tile %0d, LEADERS_K=%0d", test, cfg_tile, LEADERS_K);
    start_unit();

    case (test)
      "crossings": test_crossings();
      "abandon":   test_abandon();
      "settings":  test_settings();
      "reset":     test_reset();
      "all": begin
        test_crossings();
        test_abandon();
        test_settings();
        test_reset();
      end
      default:     fail($sformatf("unknown test %s", test));
    endcase
    idle(30);

    if (rec_expected.size() != 0 || sum_expected.size() != 0 || lead_expected.size() != 0)
      fail($sformatf("still due: %0d records, %0d sums, %0d leaders", rec_expected.size(), sum_expected.size(), lead_expected.size()));
    if (checked_records == 0 || checked_sums == 0 || checked_leaders == 0 || checked_cleared == 0)
      fail("an output never fired");
    $display("BENCH NOTE tile %0d: %0d record words, %0d sums, %0d leaders; rec_ latency %0d, sum_ latency %0d, first leader at most %0d; %0d cycles of cleared records after reset",
             cfg_tile, checked_records, checked_sums, checked_leaders, rec_latency, sum_latency, leader_latency_worst, checked_cleared);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
