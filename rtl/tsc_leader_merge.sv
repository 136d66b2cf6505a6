// Leader merge, which picks the sixteen highest records of the eight tiles'
// leader lists, one a cycle. Each list arrives highest first and is buffered,
// and each tile's head and next record sit in registers. A matrix of the 28
// pairwise comparisons between the heads gives the winner as an AND of matrix
// bits, so only the winner's next record is compared with the other seven
// heads in the loop. Records rank by {et, ~index}, and an empty (all-zero)
// record has et 0 and so ranks lowest.

module tsc_leader_merge #(
  parameter int LEADERS_K = 15
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         lead_valid,
  input  logic         lead_first,
  input  logic [183:0] lead_data,
  output logic [229:0] first_word,
  output logic [137:0] second_word,
  output logic         first_word_done,
  output logic         second_word_done
);

  localparam int INDEX_WIDTH = $clog2(LEADERS_K);

  function automatic logic [22:0] rank_key(input logic [22:0] record);
    rank_key = {record[11:0], ~record[22:12]};
  endfunction

  function automatic int pair_index(input int t, input int u);
    pair_index = t * (15 - t) / 2 + u - t - 1;
  endfunction

  // Input registers
  logic         valid_in;
  logic         first_in;
  logic [183:0] data_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_in <= 1'b0;
      first_in <= 1'b0;
    end else begin
      valid_in <= lead_valid;
      first_in <= lead_first;
    end
  end

  always_ff @(posedge clk) begin
    data_in <= lead_data;
  end

  // List buffers for entries 2 to K-1, since entries 0 and 1 go straight to
  // the head registers
  logic [INDEX_WIDTH-1:0] arrival;
  logic [INDEX_WIDTH-1:0] entry;
  logic [183:0]           stored [2:LEADERS_K-1];

  assign entry = first_in ? '0 : arrival;

  always_ff @(posedge clk) begin
    if (valid_in) begin
      arrival <= entry + 1'b1;
    end
  end

  for (genvar e = 2; e < LEADERS_K; e++) begin : g_entry
    logic         entry_clk;
    logic [183:0] records;

    tsc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (valid_in && entry == INDEX_WIDTH'(e)),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      records <= data_in;
    end

    assign stored[e] = records;
  end

  // Step sequence, entry 0 at step 0 and entry 1 at step 1, then 16 pops
  logic       start;
  logic [4:0] step;
  logic       pop;

  assign start = valid_in && first_in;
  assign pop = step >= 5'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
    end else if (start) begin
      step <= 5'd1;
    end else if (step == 5'd17) begin
      step <= '0;
    end else if (step != '0) begin
      step <= step + 5'd1;
    end
  end

  assign first_word_done = step == 5'd11;
  assign second_word_done = step == 5'd17;

  // Heads, next records, read positions and the comparison matrix
  logic [7:0][22:0]            head;
  logic [7:0][22:0]            next;
  logic [7:0][INDEX_WIDTH-1:0] position;
  logic [27:0]                 above;
  logic [7:0][22:0]            refill;
  logic [7:0]                  win;
  logic [22:0]                 refilled;
  logic [22:0]                 leader;
  logic [7:0]                  beats;
  logic [27:0]                 first_above;

  // The record after next is read at position + 2. At one pop a cycle it can
  // be the one arriving now, so the input register is read as well.
  for (genvar t = 0; t < 8; t++) begin : g_head
    logic [6:0] row;

    always_comb begin
      refill[t] = '0;
      for (int e = 2; e < LEADERS_K; e++) begin
        if (int'(position[t]) == e - 2) begin
          refill[t] = (valid_in && int'(entry) == e) ? data_in[23*t +: 23] : stored[e][23*t +: 23];
        end
      end
    end

    for (genvar u = 0; u < 8; u++) begin : g_other
      if (u < t) begin : g_lower
        assign row[u] = ~above[pair_index(u, t)];
      end else if (u > t) begin : g_upper
        assign row[u-1] = above[pair_index(t, u)];
      end
    end

    assign win[t] = &row;
  end

  always_comb begin
    refilled = '0;
    leader = '0;
    for (int t = 0; t < 8; t++) begin
      refilled = refilled | (next[t] & {23{win[t]}});
      leader = leader | (head[t] & {23{win[t]}});
    end
  end

  for (genvar u = 0; u < 8; u++) begin : g_compare
    assign beats[u] = rank_key(refilled) > rank_key(head[u]);
  end

  // Ties between heads on arrival go to the lower tile
  for (genvar t = 0; t < 8; t++) begin : g_first_row
    for (genvar u = t + 1; u < 8; u++) begin : g_first_column
      assign first_above[pair_index(t, u)] = rank_key(data_in[23*t +: 23]) >= rank_key(data_in[23*u +: 23]);
    end
  end

  logic merge_clk;

  tsc_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (start || step != '0),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  // A refilled head that ties with another (both empty) goes below it
  always_ff @(posedge merge_clk) begin
    if (start) begin
      head <= data_in;
      position <= '0;
      above <= first_above;
    end else if (!pop) begin
      next <= data_in;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (win[t]) begin
          head[t] <= next[t];
          next[t] <= refill[t];
          if (int'(position[t]) != LEADERS_K - 1) begin
            position[t] <= position[t] + 1'b1;
          end
        end
        for (int u = 0; u < 8; u++) begin
          if (u > t && win[t]) begin
            above[pair_index(t, u)] <= beats[u];
          end else if (u > t && win[u]) begin
            above[pair_index(t, u)] <= ~beats[t];
          end
        end
      end
    end
  end

  // Output words fill by shifting, so pop i ends at record position i
  logic first_clk;
  logic second_clk;

  tsc_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (pop && step <= 5'd11),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  tsc_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (step >= 5'd12),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_word <= {leader, first_word[229:23]};
  end

  always_ff @(posedge second_clk) begin
    second_word <= {leader, second_word[137:23]};
  end

endmodule
