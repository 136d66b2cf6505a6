// Scan shift testbench: drives every scan_in from a stimulus file and records every scan_out

`timescale 1ns/1ps

module scan_flush_tb;

  parameter int CHAINS = 4;
  parameter int CYCLES = 16;
  parameter real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [CYCLES];
  string stimulus_file;
  string observed_file;
  int observed;

  scan_dut dut (.clk(clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));

  always #(PERIOD_NS / 2) clk = ~clk;

  // Inputs change and outputs are sampled at the falling edge, half a period from capture
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("observed=%s", observed_file))
      $fatal(1, "+stimulus= and +observed= are required");
    $readmemb(stimulus_file, stimulus);
    observed = $fopen(observed_file, "w");
    if (observed == 0)
      $fatal(1, "cannot write %s", observed_file);

    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      $fdisplay(observed, "%b", scan_out);
      if (cycle < CYCLES)
        scan_in = stimulus[cycle];
    end

    $fclose(observed);
    $display("SCAN SHIFT DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
