// Leader output: the final list of a crossing, sent highest first
//
// The running list is copied once its last word has merged, so the next
// crossing can start merging at once. The copy then shifts out one leader a
// cycle and fills with zeros, so lead_data is zero whenever lead_valid is low.

module tsc_tile_leader_out #(
  parameter int LEADERS_K = 15
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       list_final,
  input  logic [LEADERS_K-1:0][22:0] list,
  output logic                       lead_valid,
  output logic                       lead_first,
  output logic [22:0]                lead_data
);

  function automatic int width_for(int largest);
    int width;
    width = 1;
    while ((1 << width) <= largest) begin
      width++;
    end
    return width;
  endfunction

  localparam int COUNT_WIDTH = width_for(LEADERS_K - 1);

  // Keys back to records
  // An empty position has key zero and stays zero.
  logic [LEADERS_K-1:0][22:0] record;

  for (genvar position = 0; position < LEADERS_K; position++) begin : g_record
    assign record[position] = {~list[position][10:0] & {11{|list[position][22:11]}}, list[position][22:11]};
  end

  // Send control
  logic [COUNT_WIDTH-1:0] remaining;

  always_ff @(posedge clk) begin
    if (reset) begin
      lead_valid <= 1'b0;
      lead_first <= 1'b0;
      remaining <= '0;
    end else if (list_final) begin
      lead_valid <= 1'b1;
      lead_first <= 1'b1;
      remaining <= COUNT_WIDTH'(LEADERS_K - 1);
    end else begin
      lead_valid <= remaining != '0;
      lead_first <= 1'b0;
      if (remaining != '0)
        remaining <= remaining - 1'b1;
    end
  end

  // Output queue
  logic                       clk_queue;
  logic [LEADERS_K-1:0][22:0] queue;

  tsc_clock_gate u_gate_queue (
    .clk       (clk),
    .enable    (list_final | lead_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (clk_queue)
  );

  always_ff @(posedge clk_queue) begin
    if (reset)
      queue <= '0;
    else if (list_final)
      queue <= record;
    else
      queue <= {23'd0, queue[LEADERS_K-1:1]};
  end

  assign lead_data = queue[0];

endmodule
