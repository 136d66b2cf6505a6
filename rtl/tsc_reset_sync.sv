// Two-flop synchronizer for the asynchronous reset pin

module tsc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  // Plain flops: ASAP7's scan flops have no asynchronous reset, so the
  // release is synchronized like any other input.
  logic rst_n_meta;

  always_ff @(posedge clk) begin
    rst_n_meta <= rst_n;
    rst_n_sync <= rst_n_meta;
  end

endmodule
