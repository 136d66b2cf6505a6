// Record compaction of one cycle
//
// Each passing lane is sent to the slot given by the number of passing lanes
// below it, so the records stay in index order and the list is dense from
// slot 0. Slots past the count are zero.

module tsc_tile_compact (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             result_active,
  input  logic [4:0]       result_phase,
  input  logic [2:0]       result_tile,
  input  logic [7:0][11:0] cal,
  input  logic [7:0]       pass,
  output logic             rec_valid,
  output logic             rec_first,
  output logic [3:0]       rec_count,
  output logic [183:0]     rec_data
);

  // Records of the lanes
  logic [7:0][22:0] record;

  for (genvar lane = 0; lane < 8; lane++) begin : g_record
    assign record[lane] = {result_phase, result_tile, 3'(lane), cal[lane]};
  end

  // Slot of each lane and count
  function automatic logic [3:0] ones_below(logic [7:0] bits, int limit);
    logic [3:0] ones;
    ones = 4'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (bit_index < limit) begin
        ones = ones + {3'd0, bits[bit_index]};
      end
    end
    return ones;
  endfunction

  logic [7:0][2:0] slot;
  logic [3:0]      count;

  for (genvar lane = 0; lane < 8; lane++) begin : g_slot
    assign slot[lane] = 3'(ones_below(pass, lane));
  end

  assign count = ones_below(pass, 8);

  // Dense list
  logic [7:0][22:0] dense;

  for (genvar position = 0; position < 8; position++) begin : g_position
    logic [7:0]  take;
    logic [22:0] value;

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      if (lane >= position) begin : g_candidate
        assign take[lane] = pass[lane] & (slot[lane] == 3'(position));
      end else begin : g_never
        assign take[lane] = 1'b0;
      end
    end

    always_comb begin
      value = '0;
      for (int lane = 0; lane < 8; lane++) begin
        value = value | (record[lane] & {23{take[lane]}});
      end
    end

    assign dense[position] = value;
  end

  // Output registers
  logic clk_record;

  always_ff @(posedge clk) begin
    if (reset) begin
      rec_valid <= 1'b0;
      rec_first <= 1'b0;
    end else begin
      rec_valid <= result_active;
      rec_first <= result_active & (result_phase == 5'd0);
    end
  end

  tsc_clock_gate u_gate_record (
    .clk       (clk),
    .enable    (result_active),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (clk_record)
  );

  always_ff @(posedge clk_record) begin
    if (reset) begin
      rec_count <= 4'd0;
      rec_data <= '0;
    end else begin
      rec_count <= count;
      rec_data <= dense;
    end
  end

endmodule
