// FIFO read side, which sends complete slots in order, 28 words each.
// A word is read into the macro's output latch and then into the output
// register. The macro keeps its output while not read, so the two stages stall
// in place and the output holds until the receiver takes it. The slot is
// released when its word 27 has been taken.

module tsc_fifo_read (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [3:0]   slot_complete,
  output logic         ram_read,
  output logic [6:0]   ram_read_address,
  input  logic [255:0] ram_read_data,
  output logic         slot_release,
  output logic [1:0]   release_slot,
  output logic [255:0] out_data,
  output logic         out_valid,
  output logic         out_last,
  input  logic         out_ready
);

  logic [1:0] read_slot;
  logic [4:0] read_word;
  logic       held_valid;
  logic       held_last;
  logic [1:0] held_slot;
  logic [1:0] out_slot;
  logic       take;
  logic       load;
  logic       issue;

  assign take = out_valid && out_ready;
  assign load = held_valid && (!out_valid || take);
  assign issue = slot_complete[read_slot] && (!held_valid || load);

  assign ram_read = issue;
  assign ram_read_address = {read_slot, read_word};

  // Read address
  always_ff @(posedge clk) begin
    if (reset) begin
      read_slot <= '0;
      read_word <= '0;
    end else if (issue) begin
      if (read_word == 5'd27) begin
        read_slot <= read_slot + 2'd1;
        read_word <= '0;
      end else begin
        read_word <= read_word + 5'd1;
      end
    end
  end

  // Word in the macro's output latch
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (issue) begin
      held_valid <= 1'b1;
    end else if (load) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      held_last <= read_word == 5'd27;
      held_slot <= read_slot;
    end
  end

  // Output register
  logic out_clk;

  tsc_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= ram_read_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
      out_last <= held_last;
    end else if (take) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_slot <= held_slot;
    end
  end

  assign slot_release = take && out_last;
  assign release_slot = out_slot;

endmodule
