// Calibration bank control. Every bank gets one shared address and read enable
// each cycle, two cycles after the tower word that it serves was at the pins,
// and its own write enable. In the gap the banks first copy their active set
// into the shadow set and then take the packets' words. An armed unit swaps
// sets and settings at the next start of crossing 0.

module tsc_bank_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic        new_orbit,
  input  logic        in_physics,
  input  logic [4:0]  phase,
  input  logic        copy_begin,
  input  logic        orbit_begin,
  input  logic        write,
  input  logic [7:0]  write_banks,
  input  logic [4:0]  write_index,
  input  logic        settings_write,
  input  logic [47:0] settings,
  input  logic        arm,
  output logic [5:0]  bank_address,
  output logic        bank_read,
  output logic [7:0]  bank_write,
  output logic        bank_copy,
  output logic        active_set,
  output logic        calibrated,
  output logic        copy_busy,
  output logic [11:0] cfg_edge0,
  output logic [11:0] cfg_edge1,
  output logic [11:0] cfg_edge2,
  output logic [11:0] cfg_threshold,
  output logic        cfg_calibrated
);

  localparam logic [5:0] COPY_IDLE = 6'd56;

  logic        armed;
  logic        swap;
  logic [1:0]  swap_delay;
  logic [5:0]  copy_step;
  logic        copy_start;
  logic        copy_running;
  logic        copy_active;
  logic [5:0]  copy_index;
  logic        copy_write;
  logic [47:0] shadow_settings;
  logic [47:0] active_settings;
  logic        shadow_clk;
  logic        active_clk;

  // Arm and swap at the pins. An arm word decoded in this cycle still counts
  // for a start of crossing 0 right behind it.
  assign swap = start & new_orbit & (armed | arm);

  always_ff @(posedge clk) begin
    active_set <= ~reset & (active_set ^ swap);
    calibrated <= ~reset & (calibrated | swap);
    armed <= ~reset & ~swap & (armed | arm);
  end

  // The tiles take settings two cycles after the towers, so the active
  // settings switch two cycles after the swap, with crossing 0's first word.
  always_ff @(posedge clk) begin
    swap_delay <= reset ? 2'b00 : {swap_delay[0], swap};
    cfg_calibrated <= ~reset & (cfg_calibrated | swap_delay[1]);
  end

  // Gap copy, 28 reads and 28 writes in turn from the start of crossing 3444.
  // A start of crossing 0 stops it before the first read of that crossing.
  assign copy_start = copy_begin & calibrated;
  assign copy_running = copy_step < COPY_IDLE;
  assign copy_busy = copy_start | copy_running;
  assign copy_active = copy_start | copy_running & ~orbit_begin;
  assign copy_index = copy_start ? 6'd0 : copy_step;
  assign copy_write = copy_active & copy_index[0];

  always_ff @(posedge clk) begin
    if (reset | orbit_begin)
      copy_step <= COPY_IDLE;
    else if (copy_start)
      copy_step <= 6'd1;
    else if (copy_running)
      copy_step <= copy_step + 6'd1;
  end

  // Bank pins: reads in physics, then the copy and the packet writes in the gap
  always_ff @(posedge clk) begin
    bank_read <= ~reset & (in_physics | copy_active & ~copy_index[0]);
    bank_write <= reset ? 8'd0 : {8{copy_write}} | write_banks;
    bank_copy <= copy_write;
  end

  always_ff @(posedge clk) begin
    if (copy_active)
      bank_address <= {active_set ^ copy_index[0], copy_index[5:1]};
    else if (write)
      bank_address <= {~active_set, write_index};
    else
      bank_address <= {active_set, phase};
  end

  // Shadow settings: the copy, then settings packets
  tsc_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (copy_start | settings_write),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_settings <= copy_start ? active_settings : settings;
  end

  // Active settings, straight to every tile's cfg pins
  tsc_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (swap_delay[1]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_settings <= reset ? 48'd0 : shadow_settings;
  end

  assign cfg_edge0 = active_settings[11:0];
  assign cfg_edge1 = active_settings[23:12];
  assign cfg_edge2 = active_settings[35:24];
  assign cfg_threshold = active_settings[47:36];

endmodule
