// Crossing phase and numbering. The unit takes its phase from tower0_start and
// synchronizes at the first orbit marker, and from then on every start gives
// the next crossing and orbit number. The state registers describe the pin
// cycle before the current one. Only what must act on a start while it is at
// the pins (forward, take and the number registers' enables) sees the pins,
// through a gate or two whose other inputs are flops.

module tsc_crossing_control #(
  parameter int ERROR_DELAY = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic        orbit,
  input  logic [7:0]  start_seen,
  output logic        forward,
  output logic        take,
  output logic        in_physics,
  output logic [4:0]  phase,
  output logic        gap,
  output logic        window,
  output logic        copy_begin,
  output logic        orbit_begin,
  output logic        new_orbit,
  output logic        window_close,
  output logic [11:0] ctx_crossing,
  output logic [31:0] ctx_orbit,
  output logic        phase_error,
  output logic        crossing_cut
);

  localparam logic [11:0] GAP_FIRST = 12'd3444;
  localparam logic [11:0] WINDOW_FIRST = 12'd3446;
  localparam logic [11:0] WINDOW_LAST = 12'd3562;
  localparam logic [11:0] LAST_CROSSING = 12'd3563;
  localparam logic [4:0] PHASE_LAST = 5'd27;
  localparam logic [4:0] PHASE_WAIT = 5'd28;

  logic        synced;
  logic [11:0] crossing;
  logic        physics_next;
  logic        start_error;
  logic        cut_flag;
  logic        at_last_crossing;
  logic        forward_gate;
  logic        running_on;
  logic [11:0] crossing_step;
  logic [11:0] crossing_begun;
  logic        physics_after_step;
  logic [4:0]  phase_step;
  logic        started;
  logic        stream_mismatch;
  logic        orbit_enable;

  logic [ERROR_DELAY-1:0] error_line;
  logic [ERROR_DELAY-1:0] cut_line;

  // Start decisions at the pins
  assign at_last_crossing = synced & (crossing == LAST_CROSSING);
  assign forward_gate = ~reset & (orbit | physics_next);
  assign forward = start & forward_gate;
  assign running_on = ~reset & in_physics & (phase < PHASE_LAST);
  assign take = start ? forward_gate : running_on;

  // Number of the crossing that a start begins
  assign crossing_step = (crossing == LAST_CROSSING) ? 12'd0 : crossing + 12'd1;
  assign crossing_begun = orbit ? 12'd0 : crossing_step;
  assign physics_after_step = synced & ((crossing < GAP_FIRST - 12'd2) | (crossing >= WINDOW_LAST));

  // Phase 28 means waiting for a start after phase 27
  assign phase_step = (phase >= PHASE_LAST) ? PHASE_WAIT : phase + 5'd1;

  // physics_next tells whether a start without the marker would begin a
  // physics crossing, so forward needs no compare after the pins.
  always_ff @(posedge clk) begin
    synced <= ~reset & (synced | start & orbit);
    physics_next <= ~reset & (start ? orbit | physics_after_step : physics_next);
    in_physics <= take;
    phase <= start ? 5'd0 : phase_step;
    start_error <= synced & (start ? (phase < PHASE_LAST) | (orbit ^ at_last_crossing) : (phase == PHASE_LAST));
    cut_flag <= synced & start & in_physics & (phase < PHASE_LAST) & ~forward_gate;
  end

  // Crossing, orbit and context numbers
  // Their enables come straight from the start and orbit pins, so the registers
  // take plain enables: behind a clock gate the enable met the gate's 107 ps setup
  // at a clock some 120 ps ahead of the registers and missed by 260 ps at SS.
  // Each register also loads during reset, as it did behind a gate held open.
  // The orbit number changes only at a start of crossing 0, which is always
  // forwarded, so it serves as the context's orbit as well.
  assign new_orbit = orbit | at_last_crossing;
  assign orbit_enable = start & new_orbit;

  always_ff @(posedge clk) begin
    if (start | reset)
      crossing <= crossing_begun;
    if (forward | reset)
      ctx_crossing <= crossing_begun;
  end

  // The orbit number is counted a cycle after its start, from registered copies
  // of the enable and of synced. With the enable from the pins, synthesis merged
  // it into the 32-bit carry chain, 81 ps too slow. The packer samples the
  // number with a crossing's first record word, eight cycles or more after the
  // start, so the later update is never seen.
  logic orbit_load;
  logic orbit_counting;

  always_ff @(posedge clk) begin
    orbit_load <= orbit_enable | reset;
    orbit_counting <= synced;
    if (orbit_load)
      ctx_orbit <= orbit_counting ? ctx_orbit + 32'd1 : 32'd0;
  end

  // Flags of the last cycle for the packet decoder and bank control
  assign started = synced & (phase == 5'd0);
  assign gap = synced & (crossing >= GAP_FIRST) & (phase != PHASE_WAIT);
  assign window = (crossing >= WINDOW_FIRST) & (crossing <= WINDOW_LAST);
  assign copy_begin = started & (crossing == GAP_FIRST);
  assign orbit_begin = started & (crossing == 12'd0);
  assign window_close = started & ((crossing == LAST_CROSSING) | (crossing == 12'd0));

  // Phase errors. The line delays them by the tile's record latency, so that
  // each reaches the output block together with the record word of its cycle.
  assign stream_mismatch = synced & (start_seen != {8{start_seen[0]}});

  always_ff @(posedge clk) begin
    error_line <= reset ? '0 : {error_line[ERROR_DELAY-2:0], start_error | stream_mismatch};
  end

  assign phase_error = error_line[ERROR_DELAY-1];

  // A start that ends a physics crossing early but begins a gap crossing is not
  // forwarded, so the tiles finish the short crossing. The output block learns
  // of it from this pulse, on the same delay line as the errors, and drops it.
  always_ff @(posedge clk) begin
    cut_line <= reset ? '0 : {cut_line[ERROR_DELAY-2:0], cut_flag};
  end

  assign crossing_cut = cut_line[ERROR_DELAY-1];

endmodule
