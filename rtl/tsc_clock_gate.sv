// Clock gate on the ASAP7 integrated clock-gating cell

module tsc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // A flop behind the gate sees its synchronous reset only on a clock edge,
  // so the gate is held open while reset is asserted.
  logic gate_enable;

  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
