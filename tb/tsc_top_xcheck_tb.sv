// Four-state check of tsc_top: no unknown control output after reset, with
// tower traffic before any calibration packet

module tsc_top_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  reg          clk = 0;
  reg          rst_n = 0;
  reg  [767:0] tower_et = 0;
  reg  [7:0]   tower_valid = 0;
  reg  [7:0]   tower_start = 0;
  reg          tower0_orbit = 0;
  reg          out_ready = 1;
  wire [255:0] out_data;
  wire         out_valid;
  wire         out_last;
  reg          scan_en = 0;
  reg  [35:0]  scan_in = 0;
  wire [35:0]  scan_out;

  tsc_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tower0_et    (tower_et[95:0]),
    .tower1_et    (tower_et[191:96]),
    .tower2_et    (tower_et[287:192]),
    .tower3_et    (tower_et[383:288]),
    .tower4_et    (tower_et[479:384]),
    .tower5_et    (tower_et[575:480]),
    .tower6_et    (tower_et[671:576]),
    .tower7_et    (tower_et[767:672]),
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

  always #0.4455 clk = !clk;

  integer cycle = 0;
  integer low_run = 0;
  integer checking = 0;
  integer unknown_controls = 0;
  integer unknown_data_words = 0;
  integer words = 0;
  integer records = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (checking) begin
      if (^{out_valid, out_last} === 1'bx) begin
        unknown_controls = unknown_controls + 1;
        if (unknown_controls <= 10)
          $display("BENCH ERROR cycle %0d: out_valid %b out_last %b", cycle, out_valid, out_last);
      end
      if (out_valid === 1'b1 && out_ready) begin
        words = words + 1;
        if (^out_data === 1'bx)
          unknown_data_words = unknown_data_words + 1;
        if (out_last === 1'b1)
          records = records + 1;
      end
    end
    if (!rst_n) begin
      low_run = low_run + 1;
      if (low_run >= 8)
        checking = 1;
    end else
      low_run = 0;
  end

  task next_cycle;
    begin
      @(posedge clk);
      #0.1;
    end
  endtask

  // towers of one crossing, valid words at random, start in its first cycle
  task send_crossing(input orbit);
    integer phase;
    integer stream;
    begin
      for (phase = 0; phase < 28; phase = phase + 1) begin
        for (stream = 0; stream < 24; stream = stream + 1)
          tower_et[32 * stream +: 32] = $urandom;
        tower_valid = $urandom;
        tower_start = phase == 0 ? 8'hFF : 8'h00;
        tower0_orbit = phase == 0 && orbit;
        out_ready = ($urandom % 8) != 0;
        next_cycle;
      end
    end
  endtask

  integer k;

  initial begin
    rst_n = 0;
    repeat (10) next_cycle;
    rst_n = 1;

    // before synchronization
    for (k = 0; k < 2; k = k + 1)
      send_crossing(0);

    // synchronized, never calibrated
    send_crossing(1);
    for (k = 0; k < 5; k = k + 1)
      send_crossing(0);
    tower_start = 0;
    tower_valid = 0;
    out_ready = 1;
    repeat (120) next_cycle;

    $display("BENCH NOTE %0d words, %0d records, %0d words with unknown data bits", words, records, unknown_data_words);
    if (unknown_controls != 0)
      $display("BENCH ERROR %0d cycles with an unknown control output", unknown_controls);
    if (records == 0)
      $display("BENCH ERROR no record came out");
    if (unknown_controls != 0 || records == 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
