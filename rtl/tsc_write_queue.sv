// Record-word queue in front of the FIFO write port.
// Full record words wait here in arrival order, each with its slot and word
// number, and are marked once their crossing has ended, which gives them
// priority over the next crossing's. A discarded crossing's entries are marked
// dead by slot and are popped without a write. The depth is the worst case of
// the write schedule and must never be exceeded.

module tsc_write_queue #(
  parameter int DEPTH = 15
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         push,
  input  logic [229:0] push_records,
  input  logic [4:0]   push_number,
  input  logic [1:0]   push_slot,
  input  logic         pop,
  input  logic         discard,
  input  logic [1:0]   discard_slot,
  input  logic         finish,
  input  logic [1:0]   finish_slot,
  output logic         head_valid,
  output logic         head_live,
  output logic         head_ended,
  output logic [229:0] head_records,
  output logic [4:0]   head_number,
  output logic [1:0]   head_slot
);

  // One-hot pointers, so the head is an AND-OR of the entries and the
  // arbiter that reads it is not behind a wide multiplexer tree
  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] tail;
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] live;
  logic [DEPTH-1:0] ended;
  logic [236:0]     entry [DEPTH];
  logic             full;

  assign full = |(valid & tail);

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
    end else begin
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      if (push) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load;
    logic entry_clk;
    logic [236:0] contents;

    assign load = push && tail[i];

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[i] <= 1'b0;
      end else if (load) begin
        valid[i] <= 1'b1;
      end else if (pop && head[i]) begin
        valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        live[i] <= !(discard && push_slot == discard_slot);
      end else if (discard && contents[1:0] == discard_slot) begin
        live[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        ended[i] <= finish;
      end else if (finish && contents[1:0] == finish_slot) begin
        ended[i] <= 1'b1;
      end
    end

    tsc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (load),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      contents <= {push_records, push_number, push_slot};
    end

    assign entry[i] = contents;
  end

  // Head entry
  logic [236:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_entry = head_entry | (entry[i] & {237{head[i]}});
    end
  end

  assign head_valid = |(valid & head);
  assign head_live = |(live & head);
  assign head_ended = |(valid & live & ended & head);
  assign {head_records, head_number, head_slot} = head_entry;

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

  no_overflow: assert property (@(posedge clk) disable iff (reset || !checking) !(push && full && !pop));
`endif

endmodule
