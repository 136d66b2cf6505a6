// The packer's write port holds its address and data between writes, from
// the second cycle after reset on; fifo_write_enable assumes this

module packer_write_hold (
  input logic         clk,
  input logic         reset,
  input logic         scan_en,
  input logic         rec_valid,
  input logic         rec_first,
  input logic [11:0]  ctx_crossing,
  input logic [31:0]  ctx_orbit,
  input logic         ctx_active_set,
  input logic         ctx_calibrated,
  input logic         phase_error,
  input logic         crossing_cut,
  input logic         packet_error,
  input logic [179:0] merged_records,
  input logic [3:0]   merged_count,
  input logic         merged_overflow,
  input logic         sum_write,
  input logic [2:0]   sum_number,
  input logic [1:0]   sum_slot,
  input logic [255:0] sum_data,
  input logic [229:0] leader_first_word,
  input logic [137:0] leader_second_word,
  input logic         leader_first_done,
  input logic         leader_second_done,
  input logic         slot_release,
  input logic [1:0]   release_slot
);

  logic first_cycle = 1'b1;
  logic second_cycle = 1'b0;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    second_cycle <= first_cycle;
  end

  // Reset in the first cycle only, functional mode
  always_comb begin
    assume (reset == first_cycle);
    assume (!scan_en);
  end

  logic [1:0]   crossing_slot;
  logic         crossing_kept;
  logic         discard;
  logic [1:0]   discard_slot;
  logic [3:0]   slot_complete;
  logic         ram_write;
  logic [6:0]   ram_write_address;
  logic [255:0] ram_write_data;

  tsc_packer dut (
    .clk, .reset, .scan_en, .rec_valid, .rec_first, .ctx_crossing, .ctx_orbit,
    .ctx_active_set, .ctx_calibrated, .phase_error, .crossing_cut, .packet_error,
    .merged_records, .merged_count, .merged_overflow, .crossing_slot, .crossing_kept,
    .discard, .discard_slot, .sum_write, .sum_number, .sum_slot, .sum_data,
    .leader_first_word, .leader_second_word, .leader_first_done, .leader_second_done,
    .slot_release, .release_slot, .slot_complete, .ram_write, .ram_write_address,
    .ram_write_data
  );

  logic [6:0]   last_address;
  logic [255:0] last_data;

  always_ff @(posedge clk) begin
    last_address <= ram_write_address;
    last_data <= ram_write_data;
  end

  always_comb begin
    if (!first_cycle && !second_cycle && !ram_write) begin
      write_port_held: assert (ram_write_address == last_address && ram_write_data == last_data);
    end
  end

endmodule
