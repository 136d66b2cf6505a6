// FIFO memory against its mutant whose third register file writes in every
// cycle
//
// The write port is the packer's: its address and data registers load only
// with a write, so between writes they hold the last word written (the
// packer_write_hold proof), except in the cycle after reset, when they load
// whatever the reset cycle offered. The read side reads only words written
// since reset, because tsc_fifo_read reads only complete slots and a slot is
// complete only once the packer has written its 28 words.
//
// The properties watch one word, chosen freely and then fixed, and the read
// data is compared while it comes from that word. A proof for a free word is
// a proof for every word, and it keeps the solver to one entry of each file.

module fifo_write_enable (
  input logic         clk,
  input logic         write,
  input logic [6:0]   write_address,
  input logic [255:0] write_data,
  input logic         read,
  input logic [6:0]   read_address
);

  logic first_cycle = 1'b1;
  logic second_cycle = 1'b0;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    second_cycle <= first_cycle;
  end

  logic [6:0] watch;

  always_ff @(posedge clk) begin
    watch <= watch;
  end

  // Write port between writes
  logic [6:0]   last_address;
  logic [255:0] last_data;

  always_ff @(posedge clk) begin
    last_address <= write_address;
    last_data <= write_data;
  end

  always_comb begin
    if (!first_cycle && !second_cycle && !write) begin
      assume (write_address == last_address && write_data == last_data);
    end
  end

  // Writes since reset, to any word and to the watched one, which alone may
  // be read
  logic primed = 1'b0;
  logic watch_written = 1'b0;

  always_ff @(posedge clk) begin
    if (!first_cycle && write) begin
      primed <= 1'b1;
      if (write_address == watch) begin
        watch_written <= 1'b1;
      end
    end
  end

  always_comb begin
    if (read && read_address == watch) begin
      assume (watch_written);
    end
  end

  // Read data from the watched word, or from no read yet
  logic any_read = 1'b0;
  logic watch_read;

  always_ff @(posedge clk) begin
    if (read) begin
      any_read <= 1'b1;
      watch_read <= read_address == watch;
    end
  end

  logic [255:0] gold_read_data, gate_read_data;

  tsc_fifo_ram gold (
    .clk, .write, .write_address, .write_data, .read, .read_address,
    .read_data (gold_read_data)
  );

  tsc_fifo_ram_mutant gate (
    .clk, .write, .write_address, .write_data, .read, .read_address,
    .read_data (gate_read_data)
  );

  always_comb begin
    if (!first_cycle && (!any_read || watch_read)) begin
      output_read_data: assert (gold_read_data == gate_read_data);
    end
  end

  // Both copies power up alike. The watched word stays alike in the three
  // other files, and in the mutated one once written; between writes the last
  // word written is in the memory.
  always_comb begin
    if (first_cycle) begin
      assume (gold.u_ram0.mem[watch] == gate.u_ram0.mem[watch]);
      assume (gold.u_ram1.mem[watch] == gate.u_ram1.mem[watch]);
      assume (gold.u_ram2.mem[watch] == gate.u_ram2.mem[watch]);
      assume (gold.u_ram3.mem[watch] == gate.u_ram3.mem[watch]);
      assert (!primed && !watch_written && !any_read);
    end else begin
      assert (gold.u_ram0.mem[watch] == gate.u_ram0.mem[watch]);
      assert (gold.u_ram1.mem[watch] == gate.u_ram1.mem[watch]);
      assert (gold.u_ram3.mem[watch] == gate.u_ram3.mem[watch]);
      if (watch_written) begin
        assert (primed && gold.u_ram2.mem[watch] == gate.u_ram2.mem[watch]);
      end
    end
    if (second_cycle) begin
      assert (!primed);
    end
    if (!first_cycle && !second_cycle && primed && !write && write_address == watch) begin
      assert (gold.u_ram2.mem[watch] == write_data[191:128]);
    end
  end

  `include "state_match.svh"

endmodule
