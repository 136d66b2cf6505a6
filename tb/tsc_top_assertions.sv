// Record format and header latency, checked at the ports of tsc_top
//
// Both checks start as transaction-level properties and are refined to the
// cycle level in the way of "A Tool for the Automatic TLM-to-RTL Conversion of
// Embedded Systems Requirements for a Seamless Verification Flow", Section I:
// each transaction is mapped to the port events that carry it, and each
// temporal bound to a count of clock cycles. The cycle-level monitors that the
// properties read (a word counter and a queue of crossing deadlines) are plain
// registers, built like the counter components of "System Verilog RTL Modeling
// with Embedded Assertions", Section 3.3 (bounded interval delay).

module tsc_top_assertions (
  input logic         clk,
  input logic         rst_n,
  input logic         tower0_start,
  input logic         tower0_orbit,
  input logic [255:0] out_data,
  input logic         out_valid,
  input logic         out_last,
  input logic         out_ready
);

  localparam int LAST_PHYSICS = 3443;
  localparam int LAST_CROSSING = 3563;
  localparam int LATENCY_BOUND = 40;
  // the worst case of the RTL's own schedule, three cycles inside the bound
  localparam int RTL_LATENCY = 37;
  localparam int RESET_CYCLES = 8;
  localparam logic [31:0] MARKER = 32'h7C5A_E1B3;

  // reset as seen at the pins
  bit     checking = 0;
  int     low_run = 0;
  int     high_run = 0;
  longint cycle = 0;

  // Record format.
  // Transaction: a record is 28 words, header first, with fixed zero fields.
  // Refinement: a word is a cycle with out_valid and out_ready high, and its
  // place in the record is the number of such cycles since reset, modulo 28.
  int         word_index = 0;
  logic [7:0] record_count = 0;

  function automatic bit spare_bits_clear(logic [255:0] word, int records);
    for (int i = 0; i < records; i++)
      if (word[24 * i + 23])
        return 0;
    return 1;
  endfunction

  // record positions past the header's count must be zero
  function automatic bit unused_records_clear(logic [255:0] word, int word_number, int count);
    for (int i = 0; i < 10; i++)
      if (10 * (word_number - 10) + i >= count && word[24 * i +: 24] != 0)
        return 0;
    return 1;
  endfunction

  a_last_on_word_27: assert property (
    @(posedge clk) disable iff (!rst_n || !checking)
    out_valid |-> out_last == (word_index == 27))
    else $error("out_last %b on word %0d", out_last, word_index);

  a_header_fields: assert property (
    @(posedge clk) disable iff (!rst_n || !checking)
    out_valid && word_index == 0 |->
      out_data[255:224] == MARKER && out_data[223:88] == '0 && out_data[63:56] == '0
      && out_data[11:0] <= LAST_PHYSICS && out_data[51:44] <= 180)
    else $error("header %h", out_data);

  a_leader_words: assert property (
    @(posedge clk) disable iff (!rst_n || !checking)
    out_valid && (word_index == 8 || word_index == 9) |->
      (word_index == 8 ? out_data[255:240] == '0 && spare_bits_clear(out_data, 10)
                       : out_data[255:144] == '0 && spare_bits_clear(out_data, 6)))
    else $error("leader word %0d %h", word_index, out_data);

  a_record_words: assert property (
    @(posedge clk) disable iff (!rst_n || !checking)
    out_valid && word_index >= 10 |->
      out_data[255:240] == '0 && spare_bits_clear(out_data, 10)
      && unused_records_clear(out_data, word_index, int'(record_count)))
    else $error("record word %0d %h, count %0d", word_index, out_data, record_count);

  // Transaction: a word offered to the receiver stays offered, unchanged,
  // until it is taken. Refinement: valid without ready holds valid, data and
  // last into the next cycle.
  a_hold_until_taken: assert property (
    @(posedge clk) disable iff (!rst_n || !checking)
    out_valid && !out_ready |=> out_valid && $stable(out_data) && $stable(out_last))
    else $error("out_valid, out_data or out_last changed before the transfer");

  // Header latency.
  // Transaction: every physics crossing that ends at the pins is followed by
  // its record's header within 40 cycles, as long as the receiver has been
  // ready since reset, or since the start of the last abort gap that ran to
  // crossing 3563.
  // Refinement: a crossing ends in the cycle of its phase 27 at the pins, a
  // header arrives in the first cycle in which it is on out_data with
  // out_valid high, and the bound becomes a per-crossing age counter. Only
  // crossings that end while the receiver has been ready since reset, or since
  // the start of crossing 3444 of a gap that crossing 0 then followed after
  // crossing 3563, are held to it, since after a stall a record may be dropped
  // and a backlog left at the end of a gap drains only in the next one.
  bit          synced = 0;
  bit          running = 0;
  int          phase = 0;
  int          crossing = 0;
  bit          ready_since_gap = 0;
  bit          ready_since_gap_start = 0;
  bit          header_noted = 0;
  int          pending_crossing [$];
  longint      pending_end [$];
  bit          pending_clean [$];

  bit     latency_clean = 0;
  bit     header_seen = 0;
  int     header_latency = 0;
  bit     header_skipped = 0;
  bit     pending = 0;
  longint pending_age = 0;

  always @(posedge clk) begin
    bit seen;
    int latency;
    bit skipped;
    bit oldest_found;
    longint oldest_age;
    seen = 0;
    latency = 0;
    skipped = 0;
    oldest_found = 0;
    oldest_age = 0;
    cycle++;

    if (!rst_n) begin
      low_run++;
      high_run = 0;
      synced = 0;
      running = 0;
      ready_since_gap = 0;
      ready_since_gap_start = 0;
      if (low_run >= RESET_CYCLES) begin
        checking = 1;
        header_noted = 0;
        word_index <= 0;
        record_count <= 0;
        pending_crossing.delete();
        pending_end.delete();
        pending_clean.delete();
      end
    end else begin
      low_run = 0;
      if (high_run == 0)
        ready_since_gap = 1;
      if (!out_ready) begin
        ready_since_gap = 0;
        ready_since_gap_start = 0;
      end

      // header arrival
      if (checking && out_valid && word_index == 0 && !header_noted) begin
        header_noted = 1;
        while (pending_crossing.size() != 0 && pending_crossing[0] != int'(out_data[11:0])) begin
          skipped |= pending_clean[0];
          void'(pending_crossing.pop_front());
          void'(pending_end.pop_front());
          void'(pending_clean.pop_front());
        end
        if (pending_crossing.size() != 0) begin
          seen = pending_clean[0];
          latency = int'(cycle - pending_end[0]);
          void'(pending_crossing.pop_front());
          void'(pending_end.pop_front());
          void'(pending_clean.pop_front());
        end
      end
      if (out_valid && out_ready) begin
        word_index <= word_index == 27 ? 0 : word_index + 1;
        if (word_index == 0)
          record_count <= out_data[51:44];
        if (word_index == 27)
          header_noted = 0;
      end

      // crossing phase at the pins
      if (high_run >= 3) begin
        if (tower0_start && (synced || tower0_orbit)) begin
          if (!synced || tower0_orbit || crossing == LAST_CROSSING) begin
            if (synced && crossing == LAST_CROSSING)
              ready_since_gap |= ready_since_gap_start;
            crossing = 0;
          end else
            crossing++;
          if (crossing == LAST_PHYSICS + 1)
            ready_since_gap_start = out_ready;
          synced = 1;
          running = 1;
          phase = 0;
        end else if (running) begin
          if (phase == 27)
            running = 0;
          else
            phase++;
        end
        if (running && phase == 27 && crossing <= LAST_PHYSICS) begin
          pending_crossing.push_back(crossing);
          pending_end.push_back(cycle);
          pending_clean.push_back(ready_since_gap);
        end
      end else
        high_run++;
    end

    // oldest crossing held to the bound
    /*verilator unroll_disable*/
    foreach (pending_clean[i])
      if (pending_clean[i] && !oldest_found) begin
        oldest_found = 1;
        oldest_age = cycle - pending_end[i];
      end

    latency_clean <= ready_since_gap;
    header_seen <= seen;
    header_latency <= latency;
    header_skipped <= skipped;
    pending <= oldest_found;
    pending_age <= oldest_age;
  end

  a_header_latency: assert property (
    @(posedge clk) disable iff (!rst_n || !checking)
    header_seen && latency_clean |-> header_latency <= LATENCY_BOUND)
    else $error("header after %0d cycles", header_latency);

  // A write slot lost in the packer's schedule shows here first, while the
  // header is still inside the interface bound.
  a_header_latency_rtl: assert property (
    @(posedge clk) disable iff (!rst_n || !checking)
    header_seen && latency_clean |-> header_latency <= RTL_LATENCY)
    else $error("header after %0d cycles, more than the RTL's %0d", header_latency, RTL_LATENCY);

  a_header_deadline: assert property (
    @(posedge clk) disable iff (!rst_n || !checking)
    pending && latency_clean |-> pending_age <= LATENCY_BOUND)
    else $error("no header %0d cycles after the end of its crossing", pending_age);

  a_no_record_lost: assert property (
    @(posedge clk) disable iff (!rst_n || !checking)
    latency_clean |-> !header_skipped)
    else $error("a crossing's record was skipped while out_ready was high");

endmodule
