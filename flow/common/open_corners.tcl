# Opens a level's database with the slow and fast corners loaded, for the stages after placement.
# Environment: as open.tcl, plus EXTRA_LIBS (optional: macro views, read at both corners)
# and EXTRA_LIBS_slow and EXTRA_LIBS_fast (optional: macro views of one corner).
# The constraints are read with ideal clocks. A stage after the clock tree reads them
# again with constrain_to_tree once its parasitics are set.

source [file dirname [info script]]/asap7.tcl
set_thread_count $::env(THREADS)
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

# Views
# The kit's cells go first, because the first Liberty read sets the units of the session.
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach lib $liberty($kit_corner) {
    read_liberty -corner $corner $lib
  }
  foreach name [list EXTRA_LIBS EXTRA_LIBS_$corner] {
    if {[info exists ::env($name)]} {
      foreach lib $::env($name) {
        read_liberty -corner $corner $lib
      }
    }
  }
}
read_db $::env(INPUT)

# Constraints
# Against a built tree the port budgets count from the register nearest the mean
# clock arrival, which the constraints pick from the parasitics at hand when they
# are read. Picked on bare cells it sat 12 ps from the one that sign-off picks on
# the extracted wires, and the repair met the wrong budgets.
set ::clock_tree_built 0
proc read_constraints {} {
  tee -variable sdc_log [list read_sdc $::env(SDC)]
  if {[regexp {\[WARNING} $sdc_log]} {
    error "$::env(SDC) does not read cleanly"
  }
}
read_constraints

proc constrain_to_tree {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# Hold repair
# The functional paths are repaired with the scan enable at 0, as the constraints
# set it, and the shift paths from each flop to the next one in its chain with it
# at 1, which is how the shift mode holds it. The platform bars the xp cells to ease
# congestion, yet one HB3xp67 holds a path about as long as two BUFx2 at FF, in 1.2
# times the area of one, so this delay cell is freed for the hold repair alone. With
# BUFx2 the repair put 1,900 buffers into the tile, most of them at the west edge,
# where global routing then overflowed. Two HB4xp67 on a tower input took 240 ps at
# SS and broke its setup.
proc repair_hold {margin} {
  set enable [get_ports scan_en]
  unset_dont_use [get_lib_cells */HB3xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 1 $enable
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 $enable
  set_dont_use $::dont_use_cells
}

# Parasitics and layers
source $platform_dir/setRC.tcl
# The platform estimates clock wires at 51 ohm/um. The routed tile's clock nets came
# to about 31 ohm/um over M2 to M6, and with the M5 figure (19 ohm/um) the tree's
# estimated arrival at SS lay within 8 ps of the extracted one.
set_wire_rc -clock -layer M5
# On the top, the global routes' layer figures are those fitted to the extraction
# of a routed top (run clean-3, runs/excerpts/rc-calibration.txt): M2's resistance
# was 56% over the extraction's and M7's capacitance 32% under. The tile keeps the
# platform's figures, with which it was signed off.
if {$::env(LEVEL) eq "tsc_top"} {
  set_layer_rc -layer M2 -resistance 2.97127E-02 -capacitance 1.93463E-01
  set_layer_rc -layer M3 -resistance 3.12837E-02 -capacitance 1.40064E-01
  set_layer_rc -layer M4 -resistance 1.80228E-02 -capacitance 1.95539E-01
  set_layer_rc -layer M5 -resistance 1.89874E-02 -capacitance 1.92518E-01
  set_layer_rc -layer M6 -resistance 1.18763E-02 -capacitance 1.83766E-01
  set_layer_rc -layer M7 -resistance 1.25082E-02 -capacitance 2.14139E-01
}
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_dont_use $dont_use_cells
