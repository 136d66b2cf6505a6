// Tower-sum capture tile: calibration, region sums, records and leaders of one
// tower stream
//
// A word of eight towers enters every cycle of a crossing. Each lane bins and
// calibrates its tower, and the passing towers feed three paths in parallel:
// the region sum, the record compaction and the leader sort. The new keys of a
// cycle are sorted and merged into the running list, which leaves on lead_
// after the crossing's last word.

module tsc_tile #(
  parameter int LEADERS_K = 15
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic [95:0]  tw_et,
  input  logic         tw_valid,
  input  logic         tw_start,
  input  logic [255:0] coef_data,
  input  logic [11:0]  cfg_edge0,
  input  logic [11:0]  cfg_edge1,
  input  logic [11:0]  cfg_edge2,
  input  logic [11:0]  cfg_threshold,
  input  logic         cfg_calibrated,
  input  logic [2:0]   cfg_tile,
  output logic         rec_valid,
  output logic         rec_first,
  output logic [3:0]   rec_count,
  output logic [183:0] rec_data,
  output logic         sum_valid,
  output logic         sum_first,
  output logic [15:0]  sum_data,
  output logic         lead_valid,
  output logic         lead_first,
  output logic [22:0]  lead_data
);

  // The flow stitches the scan chains and connects these ports.
  assign scan_out = 4'd0;

  // Port registers and alignment
  logic         reset;
  logic         word_active;
  logic         word_present;
  logic [4:0]   word_phase;
  logic [95:0]  word_et;
  logic [255:0] coef;
  logic [11:0]  edge0;
  logic [11:0]  edge1;
  logic [11:0]  edge2;
  logic [11:0]  threshold;
  logic         calibrated;
  logic [2:0]   tile;

  tsc_tile_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .tw_et          (tw_et),
    .tw_valid       (tw_valid),
    .tw_start       (tw_start),
    .coef_data      (coef_data),
    .cfg_edge0      (cfg_edge0),
    .cfg_edge1      (cfg_edge1),
    .cfg_edge2      (cfg_edge2),
    .cfg_threshold  (cfg_threshold),
    .cfg_calibrated (cfg_calibrated),
    .cfg_tile       (cfg_tile),
    .reset          (reset),
    .word_active    (word_active),
    .word_present   (word_present),
    .word_phase     (word_phase),
    .word_et        (word_et),
    .coef           (coef),
    .edge0          (edge0),
    .edge1          (edge1),
    .edge2          (edge2),
    .threshold      (threshold),
    .calibrated     (calibrated),
    .tile           (tile)
  );

  // Calibration
  logic             result_active;
  logic [4:0]       result_phase;
  logic [2:0]       result_tile;
  logic [7:0][11:0] cal;
  logic [7:0]       pass;
  logic [7:0][12:0] rsum;

  tsc_tile_calibrate u_calibrate (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .word_active   (word_active),
    .word_present  (word_present),
    .word_phase    (word_phase),
    .word_et       (word_et),
    .coef          (coef),
    .edge0         (edge0),
    .edge1         (edge1),
    .edge2         (edge2),
    .threshold     (threshold),
    .calibrated    (calibrated),
    .tile          (tile),
    .result_active (result_active),
    .result_phase  (result_phase),
    .result_tile   (result_tile),
    .cal           (cal),
    .pass          (pass),
    .rsum          (rsum)
  );

  // Region sums
  tsc_tile_region_sum u_region_sum (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .result_active (result_active),
    .result_phase  (result_phase),
    .rsum          (rsum),
    .sum_valid     (sum_valid),
    .sum_first     (sum_first),
    .sum_data      (sum_data)
  );

  // Records
  tsc_tile_compact u_compact (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .result_active (result_active),
    .result_phase  (result_phase),
    .result_tile   (result_tile),
    .cal           (cal),
    .pass          (pass),
    .rec_valid     (rec_valid),
    .rec_first     (rec_first),
    .rec_count     (rec_count),
    .rec_data      (rec_data)
  );

  // Leaders
  logic                       sorted_active;
  logic                       sorted_first;
  logic                       sorted_last;
  logic [7:0][22:0]           sorted;
  logic                       list_final;
  logic [LEADERS_K-1:0][22:0] list;

  tsc_tile_sort8 u_sort8 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .result_active (result_active),
    .result_phase  (result_phase),
    .result_tile   (result_tile),
    .cal           (cal),
    .pass          (pass),
    .sorted_active (sorted_active),
    .sorted_first  (sorted_first),
    .sorted_last   (sorted_last),
    .sorted        (sorted)
  );

  tsc_tile_rank_merge #(
    .LEADERS_K (LEADERS_K)
  ) u_rank_merge (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .sorted_active (sorted_active),
    .sorted_first  (sorted_first),
    .sorted_last   (sorted_last),
    .sorted        (sorted),
    .list_final    (list_final),
    .list          (list)
  );

  tsc_tile_leader_out #(
    .LEADERS_K (LEADERS_K)
  ) u_leader_out (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .list_final (list_final),
    .list       (list),
    .lead_valid (lead_valid),
    .lead_first (lead_first),
    .lead_data  (lead_data)
  );

endmodule
