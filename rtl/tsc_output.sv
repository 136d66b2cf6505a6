// Output side of the top, from the tiles' record, sum and leader outputs to
// the output stream. Tile 0's markers pace everything, because all tiles take
// the same starts and run in step. Every tile output is registered before any
// logic, since it arrives over a long wire.

module tsc_output #(
  parameter int LEADERS_K = 15
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic [7:0]    rec_valid,
  input  logic [7:0]    rec_first,
  input  logic [31:0]   rec_count,
  input  logic [1471:0] rec_data,
  input  logic [7:0]    sum_valid,
  input  logic [7:0]    sum_first,
  input  logic [127:0]  sum_data,
  input  logic [7:0]    lead_valid,
  input  logic [7:0]    lead_first,
  input  logic [183:0]  lead_data,
  input  logic [11:0]   ctx_crossing,
  input  logic [31:0]   ctx_orbit,
  input  logic          ctx_active_set,
  input  logic          ctx_calibrated,
  input  logic          phase_error,
  input  logic          crossing_cut,
  input  logic          packet_error,
  output logic [255:0]  out_data,
  output logic          out_valid,
  output logic          out_last,
  input  logic          out_ready
);

  // Records of a cycle, four cycles later
  logic [179:0] merged_records;
  logic [3:0]   merged_count;
  logic         merged_overflow;

  tsc_record_merge u_record_merge (
    .clk             (clk),
    .rec_count       (rec_count),
    .rec_data        (rec_data),
    .merged_records  (merged_records),
    .merged_count    (merged_count),
    .merged_overflow (merged_overflow)
  );

  // Region sums
  logic [1:0]   crossing_slot;
  logic         crossing_kept;
  logic         discard;
  logic [1:0]   discard_slot;
  logic         sum_write;
  logic [2:0]   sum_number;
  logic [1:0]   sum_slot;
  logic [255:0] sum_word;

  tsc_sum_collect u_sum_collect (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .sum_valid     (sum_valid[0]),
    .sum_first     (sum_first[0]),
    .sum_data      (sum_data),
    .crossing_slot (crossing_slot),
    .crossing_kept (crossing_kept),
    .discard       (discard),
    .discard_slot  (discard_slot),
    .word_write    (sum_write),
    .word_number   (sum_number),
    .word_slot     (sum_slot),
    .word_data     (sum_word)
  );

  // Leading sixteen
  logic [229:0] leader_first_word;
  logic [137:0] leader_second_word;
  logic         leader_first_done;
  logic         leader_second_done;

  tsc_leader_merge #(
    .LEADERS_K (LEADERS_K)
  ) u_leader_merge (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .lead_valid       (lead_valid[0]),
    .lead_first       (lead_first[0]),
    .lead_data        (lead_data),
    .first_word       (leader_first_word),
    .second_word      (leader_second_word),
    .first_word_done  (leader_first_done),
    .second_word_done (leader_second_done)
  );

  // Packer and FIFO write port
  logic         slot_release;
  logic [1:0]   release_slot;
  logic [3:0]   slot_complete;
  logic         ram_write;
  logic [6:0]   ram_write_address;
  logic [255:0] ram_write_data;

  tsc_packer u_packer (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .rec_valid          (rec_valid[0]),
    .rec_first          (rec_first[0]),
    .ctx_crossing       (ctx_crossing),
    .ctx_orbit          (ctx_orbit),
    .ctx_active_set     (ctx_active_set),
    .ctx_calibrated     (ctx_calibrated),
    .phase_error        (phase_error),
    .crossing_cut       (crossing_cut),
    .packet_error       (packet_error),
    .merged_records     (merged_records),
    .merged_count       (merged_count),
    .merged_overflow    (merged_overflow),
    .crossing_slot      (crossing_slot),
    .crossing_kept      (crossing_kept),
    .discard            (discard),
    .discard_slot       (discard_slot),
    .sum_write          (sum_write),
    .sum_number         (sum_number),
    .sum_slot           (sum_slot),
    .sum_data           (sum_word),
    .leader_first_word  (leader_first_word),
    .leader_second_word (leader_second_word),
    .leader_first_done  (leader_first_done),
    .leader_second_done (leader_second_done),
    .slot_release       (slot_release),
    .release_slot       (release_slot),
    .slot_complete      (slot_complete),
    .ram_write          (ram_write),
    .ram_write_address  (ram_write_address),
    .ram_write_data     (ram_write_data)
  );

  // FIFO memory and read side
  logic         ram_read;
  logic [6:0]   ram_read_address;
  logic [255:0] ram_read_data;

  tsc_fifo_ram u_fifo_ram (
    .clk           (clk),
    .write         (ram_write),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read          (ram_read),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data)
  );

  tsc_fifo_read u_fifo_read (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .slot_complete    (slot_complete),
    .ram_read         (ram_read),
    .ram_read_address (ram_read_address),
    .ram_read_data    (ram_read_data),
    .slot_release     (slot_release),
    .release_slot     (release_slot),
    .out_data         (out_data),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_ready        (out_ready)
  );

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

  // The other tiles' markers must match tile 0's
  tiles_in_step: assert property (@(posedge clk) disable iff (reset || !checking) rec_valid == {8{rec_valid[0]}} && rec_first == {8{rec_first[0]}} && sum_valid == {8{sum_valid[0]}} && sum_first == {8{sum_first[0]}} && lead_valid == {8{lead_valid[0]}} && lead_first == {8{lead_first[0]}});
`endif

endmodule
