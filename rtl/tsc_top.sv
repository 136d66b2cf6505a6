// Mendipite-TSC top level: eight tiles with their calibration banks, the
// crossing control and packet decoder in front of them, and the output block
// behind them. The tower streams pass one register stage on their way to the
// tiles, and every bank reads the word for a tower two cycles after it.

module tsc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [95:0]  tower0_et,
  input  logic         tower0_valid,
  input  logic         tower0_start,
  input  logic         tower0_orbit,
  input  logic [95:0]  tower1_et,
  input  logic         tower1_valid,
  input  logic         tower1_start,
  input  logic [95:0]  tower2_et,
  input  logic         tower2_valid,
  input  logic         tower2_start,
  input  logic [95:0]  tower3_et,
  input  logic         tower3_valid,
  input  logic         tower3_start,
  input  logic [95:0]  tower4_et,
  input  logic         tower4_valid,
  input  logic         tower4_start,
  input  logic [95:0]  tower5_et,
  input  logic         tower5_valid,
  input  logic         tower5_start,
  input  logic [95:0]  tower6_et,
  input  logic         tower6_valid,
  input  logic         tower6_start,
  input  logic [95:0]  tower7_et,
  input  logic         tower7_valid,
  input  logic         tower7_start,
  output logic [255:0] out_data,
  output logic         out_valid,
  output logic         out_last,
  input  logic         out_ready,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  // Cycles from tw_start at a tile's pins to its rec_first. The error pulses
  // are delayed by as much, so they meet tile 0's record words at the output.
  localparam int RECORD_LATENCY = 8;

  // Reset: synchronizer, then one register for the top and one for the tiles
  logic rst_n_sync;
  logic reset;
  logic tile_rst_n;

  tsc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (rst_n_sync)
  );

  always_ff @(posedge clk) begin
    reset <= ~rst_n_sync;
    tile_rst_n <= rst_n_sync;
  end

  // The flow stitches the top's own chains 0 to 3 and connects these bits.
  assign scan_out[3:0] = 4'd0;

  // Tower input registers
  logic [7:0][95:0] tower_et;
  logic [7:0]       tower_valid;
  logic [7:0]       tower_start;
  logic [7:0][95:0] tile_et;
  logic [7:0]       tile_valid;
  logic             tile_start;
  logic [7:0]       start_seen;
  logic             valid_seen;
  logic             take;
  logic             forward;

  assign tower_et = {tower7_et, tower6_et, tower5_et, tower4_et, tower3_et, tower2_et, tower1_et, tower0_et};
  assign tower_valid = {tower7_valid, tower6_valid, tower5_valid, tower4_valid, tower3_valid, tower2_valid, tower1_valid, tower0_valid};
  assign tower_start = {tower7_start, tower6_start, tower5_start, tower4_start, tower3_start, tower2_start, tower1_start, tower0_start};

  tsc_tower_input u_tower_input (
    .clk         (clk),
    .tower_et    (tower_et),
    .tower_valid (tower_valid),
    .tower_start (tower_start),
    .take        (take),
    .forward     (forward),
    .tile_et     (tile_et),
    .tile_valid  (tile_valid),
    .tile_start  (tile_start),
    .start_seen  (start_seen),
    .valid_seen  (valid_seen)
  );

  // Crossing control
  logic        in_physics;
  logic [4:0]  phase;
  logic        gap;
  logic        window;
  logic        copy_begin;
  logic        orbit_begin;
  logic        new_orbit;
  logic        window_close;
  logic [11:0] ctx_crossing;
  logic [31:0] ctx_orbit;
  logic        phase_error;
  logic        crossing_cut;

  tsc_crossing_control #(
    .ERROR_DELAY (RECORD_LATENCY)
  ) u_crossing_control (
    .clk          (clk),
    .reset        (reset),
    .start        (tower0_start),
    .orbit        (tower0_orbit),
    .start_seen   (start_seen),
    .forward      (forward),
    .take         (take),
    .in_physics   (in_physics),
    .phase        (phase),
    .gap          (gap),
    .window       (window),
    .copy_begin   (copy_begin),
    .orbit_begin  (orbit_begin),
    .new_orbit    (new_orbit),
    .window_close (window_close),
    .ctx_crossing (ctx_crossing),
    .ctx_orbit    (ctx_orbit),
    .phase_error  (phase_error),
    .crossing_cut (crossing_cut)
  );

  // Packet decoder
  logic         packet_write;
  logic [7:0]   packet_banks;
  logic [4:0]   packet_index;
  logic [255:0] bank_write_data;
  logic         settings_write;
  logic         arm;
  logic         packet_error;
  logic         copy_busy;
  logic         calibrated;

  tsc_packet_decoder #(
    .ERROR_DELAY (RECORD_LATENCY)
  ) u_packet_decoder (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .valid          (valid_seen),
    .word           (tile_et[0]),
    .gap            (gap),
    .window         (window),
    .window_close   (window_close),
    .copy_busy      (copy_busy),
    .calibrated     (calibrated),
    .write          (packet_write),
    .write_banks    (packet_banks),
    .write_index    (packet_index),
    .write_data     (bank_write_data),
    .settings_write (settings_write),
    .arm            (arm),
    .packet_error   (packet_error)
  );

  // Bank control
  logic [5:0]  bank_address;
  logic        bank_read;
  logic [7:0]  bank_write;
  logic        bank_copy;
  logic        active_set;
  logic [11:0] cfg_edge0;
  logic [11:0] cfg_edge1;
  logic [11:0] cfg_edge2;
  logic [11:0] cfg_threshold;
  logic        cfg_calibrated;

  tsc_bank_control u_bank_control (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .start          (tower0_start),
    .new_orbit      (new_orbit),
    .in_physics     (in_physics),
    .phase          (phase),
    .copy_begin     (copy_begin),
    .orbit_begin    (orbit_begin),
    .write          (packet_write),
    .write_banks    (packet_banks),
    .write_index    (packet_index),
    .settings_write (settings_write),
    .settings       (tile_et[0][47:0]),
    .arm            (arm),
    .bank_address   (bank_address),
    .bank_read      (bank_read),
    .bank_write     (bank_write),
    .bank_copy      (bank_copy),
    .active_set     (active_set),
    .calibrated     (calibrated),
    .copy_busy      (copy_busy),
    .cfg_edge0      (cfg_edge0),
    .cfg_edge1      (cfg_edge1),
    .cfg_edge2      (cfg_edge2),
    .cfg_threshold  (cfg_threshold),
    .cfg_calibrated (cfg_calibrated)
  );

  // Banks and tiles
  logic [7:0][255:0] coef_data;
  logic [7:0]        rec_valid;
  logic [7:0]        rec_first;
  logic [7:0][3:0]   rec_count;
  logic [7:0][183:0] rec_data;
  logic [7:0]        sum_valid;
  logic [7:0]        sum_first;
  logic [7:0][15:0]  sum_data;
  logic [7:0]        lead_valid;
  logic [7:0]        lead_first;
  logic [7:0][22:0]  lead_data;

  tsc_bank u_bank0 (
    .clk        (clk),
    .address    (bank_address),
    .read       (bank_read),
    .write      (bank_write[0]),
    .copy       (bank_copy),
    .write_data (bank_write_data),
    .read_data  (coef_data[0])
  );

  tsc_tile u_tile0 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .tw_et          (tile_et[0]),
    .tw_valid       (tile_valid[0]),
    .tw_start       (tile_start),
    .coef_data      (coef_data[0]),
    .cfg_edge0      (cfg_edge0),
    .cfg_edge1      (cfg_edge1),
    .cfg_edge2      (cfg_edge2),
    .cfg_threshold  (cfg_threshold),
    .cfg_calibrated (cfg_calibrated),
    .cfg_tile       (3'd0),
    .rec_valid      (rec_valid[0]),
    .rec_first      (rec_first[0]),
    .rec_count      (rec_count[0]),
    .rec_data       (rec_data[0]),
    .sum_valid      (sum_valid[0]),
    .sum_first      (sum_first[0]),
    .sum_data       (sum_data[0]),
    .lead_valid     (lead_valid[0]),
    .lead_first     (lead_first[0]),
    .lead_data      (lead_data[0])
  );

  tsc_bank u_bank1 (
    .clk        (clk),
    .address    (bank_address),
    .read       (bank_read),
    .write      (bank_write[1]),
    .copy       (bank_copy),
    .write_data (bank_write_data),
    .read_data  (coef_data[1])
  );

  tsc_tile u_tile1 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .tw_et          (tile_et[1]),
    .tw_valid       (tile_valid[1]),
    .tw_start       (tile_start),
    .coef_data      (coef_data[1]),
    .cfg_edge0      (cfg_edge0),
    .cfg_edge1      (cfg_edge1),
    .cfg_edge2      (cfg_edge2),
    .cfg_threshold  (cfg_threshold),
    .cfg_calibrated (cfg_calibrated),
    .cfg_tile       (3'd1),
    .rec_valid      (rec_valid[1]),
    .rec_first      (rec_first[1]),
    .rec_count      (rec_count[1]),
    .rec_data       (rec_data[1]),
    .sum_valid      (sum_valid[1]),
    .sum_first      (sum_first[1]),
    .sum_data       (sum_data[1]),
    .lead_valid     (lead_valid[1]),
    .lead_first     (lead_first[1]),
    .lead_data      (lead_data[1])
  );

  tsc_bank u_bank2 (
    .clk        (clk),
    .address    (bank_address),
    .read       (bank_read),
    .write      (bank_write[2]),
    .copy       (bank_copy),
    .write_data (bank_write_data),
    .read_data  (coef_data[2])
  );

  tsc_tile u_tile2 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .tw_et          (tile_et[2]),
    .tw_valid       (tile_valid[2]),
    .tw_start       (tile_start),
    .coef_data      (coef_data[2]),
    .cfg_edge0      (cfg_edge0),
    .cfg_edge1      (cfg_edge1),
    .cfg_edge2      (cfg_edge2),
    .cfg_threshold  (cfg_threshold),
    .cfg_calibrated (cfg_calibrated),
    .cfg_tile       (3'd2),
    .rec_valid      (rec_valid[2]),
    .rec_first      (rec_first[2]),
    .rec_count      (rec_count[2]),
    .rec_data       (rec_data[2]),
    .sum_valid      (sum_valid[2]),
    .sum_first      (sum_first[2]),
    .sum_data       (sum_data[2]),
    .lead_valid     (lead_valid[2]),
    .lead_first     (lead_first[2]),
    .lead_data      (lead_data[2])
  );

  tsc_bank u_bank3 (
    .clk        (clk),
    .address    (bank_address),
    .read       (bank_read),
    .write      (bank_write[3]),
    .copy       (bank_copy),
    .write_data (bank_write_data),
    .read_data  (coef_data[3])
  );

  tsc_tile u_tile3 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .tw_et          (tile_et[3]),
    .tw_valid       (tile_valid[3]),
    .tw_start       (tile_start),
    .coef_data      (coef_data[3]),
    .cfg_edge0      (cfg_edge0),
    .cfg_edge1      (cfg_edge1),
    .cfg_edge2      (cfg_edge2),
    .cfg_threshold  (cfg_threshold),
    .cfg_calibrated (cfg_calibrated),
    .cfg_tile       (3'd3),
    .rec_valid      (rec_valid[3]),
    .rec_first      (rec_first[3]),
    .rec_count      (rec_count[3]),
    .rec_data       (rec_data[3]),
    .sum_valid      (sum_valid[3]),
    .sum_first      (sum_first[3]),
    .sum_data       (sum_data[3]),
    .lead_valid     (lead_valid[3]),
    .lead_first     (lead_first[3]),
    .lead_data      (lead_data[3])
  );

  tsc_bank u_bank4 (
    .clk        (clk),
    .address    (bank_address),
    .read       (bank_read),
    .write      (bank_write[4]),
    .copy       (bank_copy),
    .write_data (bank_write_data),
    .read_data  (coef_data[4])
  );

  tsc_tile u_tile4 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .tw_et          (tile_et[4]),
    .tw_valid       (tile_valid[4]),
    .tw_start       (tile_start),
    .coef_data      (coef_data[4]),
    .cfg_edge0      (cfg_edge0),
    .cfg_edge1      (cfg_edge1),
    .cfg_edge2      (cfg_edge2),
    .cfg_threshold  (cfg_threshold),
    .cfg_calibrated (cfg_calibrated),
    .cfg_tile       (3'd4),
    .rec_valid      (rec_valid[4]),
    .rec_first      (rec_first[4]),
    .rec_count      (rec_count[4]),
    .rec_data       (rec_data[4]),
    .sum_valid      (sum_valid[4]),
    .sum_first      (sum_first[4]),
    .sum_data       (sum_data[4]),
    .lead_valid     (lead_valid[4]),
    .lead_first     (lead_first[4]),
    .lead_data      (lead_data[4])
  );

  tsc_bank u_bank5 (
    .clk        (clk),
    .address    (bank_address),
    .read       (bank_read),
    .write      (bank_write[5]),
    .copy       (bank_copy),
    .write_data (bank_write_data),
    .read_data  (coef_data[5])
  );

  tsc_tile u_tile5 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .tw_et          (tile_et[5]),
    .tw_valid       (tile_valid[5]),
    .tw_start       (tile_start),
    .coef_data      (coef_data[5]),
    .cfg_edge0      (cfg_edge0),
    .cfg_edge1      (cfg_edge1),
    .cfg_edge2      (cfg_edge2),
    .cfg_threshold  (cfg_threshold),
    .cfg_calibrated (cfg_calibrated),
    .cfg_tile       (3'd5),
    .rec_valid      (rec_valid[5]),
    .rec_first      (rec_first[5]),
    .rec_count      (rec_count[5]),
    .rec_data       (rec_data[5]),
    .sum_valid      (sum_valid[5]),
    .sum_first      (sum_first[5]),
    .sum_data       (sum_data[5]),
    .lead_valid     (lead_valid[5]),
    .lead_first     (lead_first[5]),
    .lead_data      (lead_data[5])
  );

  tsc_bank u_bank6 (
    .clk        (clk),
    .address    (bank_address),
    .read       (bank_read),
    .write      (bank_write[6]),
    .copy       (bank_copy),
    .write_data (bank_write_data),
    .read_data  (coef_data[6])
  );

  tsc_tile u_tile6 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .tw_et          (tile_et[6]),
    .tw_valid       (tile_valid[6]),
    .tw_start       (tile_start),
    .coef_data      (coef_data[6]),
    .cfg_edge0      (cfg_edge0),
    .cfg_edge1      (cfg_edge1),
    .cfg_edge2      (cfg_edge2),
    .cfg_threshold  (cfg_threshold),
    .cfg_calibrated (cfg_calibrated),
    .cfg_tile       (3'd6),
    .rec_valid      (rec_valid[6]),
    .rec_first      (rec_first[6]),
    .rec_count      (rec_count[6]),
    .rec_data       (rec_data[6]),
    .sum_valid      (sum_valid[6]),
    .sum_first      (sum_first[6]),
    .sum_data       (sum_data[6]),
    .lead_valid     (lead_valid[6]),
    .lead_first     (lead_first[6]),
    .lead_data      (lead_data[6])
  );

  tsc_bank u_bank7 (
    .clk        (clk),
    .address    (bank_address),
    .read       (bank_read),
    .write      (bank_write[7]),
    .copy       (bank_copy),
    .write_data (bank_write_data),
    .read_data  (coef_data[7])
  );

  tsc_tile u_tile7 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:32]),
    .scan_out       (scan_out[35:32]),
    .tw_et          (tile_et[7]),
    .tw_valid       (tile_valid[7]),
    .tw_start       (tile_start),
    .coef_data      (coef_data[7]),
    .cfg_edge0      (cfg_edge0),
    .cfg_edge1      (cfg_edge1),
    .cfg_edge2      (cfg_edge2),
    .cfg_threshold  (cfg_threshold),
    .cfg_calibrated (cfg_calibrated),
    .cfg_tile       (3'd7),
    .rec_valid      (rec_valid[7]),
    .rec_first      (rec_first[7]),
    .rec_count      (rec_count[7]),
    .rec_data       (rec_data[7]),
    .sum_valid      (sum_valid[7]),
    .sum_first      (sum_first[7]),
    .sum_data       (sum_data[7]),
    .lead_valid     (lead_valid[7]),
    .lead_first     (lead_first[7]),
    .lead_data      (lead_data[7])
  );

  // Output block
  tsc_output u_output (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .rec_valid      (rec_valid),
    .rec_first      (rec_first),
    .rec_count      (rec_count),
    .rec_data       (rec_data),
    .sum_valid      (sum_valid),
    .sum_first      (sum_first),
    .sum_data       (sum_data),
    .lead_valid     (lead_valid),
    .lead_first     (lead_first),
    .lead_data      (lead_data),
    .ctx_crossing   (ctx_crossing),
    .ctx_orbit      (ctx_orbit),
    .ctx_active_set (active_set),
    .ctx_calibrated (calibrated),
    .phase_error    (phase_error),
    .crossing_cut   (crossing_cut),
    .packet_error   (packet_error),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_ready      (out_ready)
  );

endmodule
