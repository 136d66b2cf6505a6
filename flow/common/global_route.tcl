# Global route of a level, and a last timing repair on its wires.
# Environment: as open_corners.tcl, plus OUTPUT (.odb) and REPORT.

source [file dirname [info script]]/open_corners.tcl

# Route
# The platform holds back a quarter of every layer. M4 to M6 carry no cell pins and
# are less than a third used, so they keep only 5% back. On the tile every port net
# crosses the three columns of port registers at the west edge, where M2 and M3 are
# full of pins; with a quarter held back the horizontal layers overflowed there, and
# with 10% three places still did.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.05
global_route -congestion_iterations 30 -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose
# The clocks are propagated ahead of the estimate. With ideal clocks the estimate
# leaves the clock nets without parasitics (on a placement estimate of the routed
# top, arrivals came out 166 ps early), and the repair below timed against that.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
constrain_to_tree
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Electrical repair on the routed wires
# The scan enable is constant under the functional constraints, so the repair would
# leave its net alone; it is released for this step only. Its branches along the
# port registers came out over the slew limit once routed, so slew and load get 10%
# of margin for the difference between these wires and the extracted ones.
set enable [get_ports scan_en]
unset_case_analysis $enable
set electrical_margin [expr {[info exists ::env(GRT_ELECTRICAL_MARGIN)] ? $::env(GRT_ELECTRICAL_MARGIN) : 10}]
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
set_case_analysis 0 $enable

# Timing repair on the routed wires
# The port budgets count from the register nearest the mean arrival on these wires,
# and sign-off, on the extracted ones, may pick another, so setup gets 15 ps of
# margin. Hold keeps the 10 ps margin of the tree stage: at 15 ps the repair put some
# 300 more buffers on the scan paths through the port registers, and the west edge
# then no longer routed.
set setup_margin [expr {[info exists ::env(GRT_SETUP_MARGIN)] ? $::env(GRT_SETUP_MARGIN) : 15}]
set hold_margin [expr {[info exists ::env(GRT_HOLD_MARGIN)] ? $::env(GRT_HOLD_MARGIN) : 10}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# Hold
# Without GRT_HOLD_ON_ROUTES, hold is repaired on the routes' parasitics and
# only the changed nets are routed again; delay cells ahead of macro pins
# follow in a second incremental route. With GRT_HOLD_ON_ROUTES=1 (the top),
# the repair reads every net that it does not change from the global routes,
# written out and read back, estimates the nets that it changes from their
# placement, and runs inside one incremental route opened ahead of it, as
# flow/tsc_top/grt_fix.tcl does: on the routes' own parasitics each of its
# passes legalised the whole top and routed it again.
if {[info exists ::env(GRT_HOLD_ON_ROUTES)] && $::env(GRT_HOLD_ON_ROUTES)} {
  set routes_spef $build_dir/5_1_grt_routes.spef
  estimate_parasitics -global_routing -spef_file $routes_spef
  set written [lsort [glob -nocomplain [file rootname $routes_spef]*.spef]]
  if {![llength $written]} {
    error "the global routes' parasitics were not written to $routes_spef"
  }
  puts "global routes' parasitics: $written"
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set file [lsearch -inline $written *$corner*]
    read_spef -corner $corner [expr {$file eq "" ? [lindex $written 0] : $file}]
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  global_route -start_incremental
  repair_hold $hold_margin
  if {[info exists ::env(GRT_ENDPOINT_HOLD)]} {
    source [file dirname [info script]]/endpoint_hold.tcl
    puts "delay cells ahead of macro pins: [repair_endpoint_hold [ord::get_db_block] $hold_margin 8]"
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt
  check_placement -verbose
} else {
  repair_hold $hold_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt
  check_placement -verbose

  # Delay cells ahead of macro pins that the hold repair left short
  if {[info exists ::env(GRT_ENDPOINT_HOLD)]} {
    estimate_parasitics -global_routing
    source [file dirname [info script]]/endpoint_hold.tcl
    puts "delay cells ahead of macro pins: [repair_endpoint_hold [ord::get_db_block] $hold_margin 8]"
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_endpoints.rpt
    check_placement -verbose
  }
}

# Setup again on the routes of the hold cells
# The delay cells go in on the estimate of the wires routed before them: a net
# that a cell splits has no route until the incremental route, so its driver is
# timed against the cell's pin alone. On run w3's trial of this stage (G1) setup
# stood at +30.8 ps after its repair, and at -164.7 ps once the cells' nets were
# routed: a delay cell beside a bank's write data pin took a 36 fF wire from an
# AO21x1 (562 ps of slew at SS, 333 ps through the cell). With
# GRT_SETUP_AFTER_HOLD=1 the electrical and setup repairs run once more on the
# routed nets, without removing buffers, so the hold cells stay, and the changed
# nets are routed again.
if {[info exists ::env(GRT_SETUP_AFTER_HOLD)] && $::env(GRT_SETUP_AFTER_HOLD)} {
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  unset_case_analysis $enable
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  set_case_analysis 0 $enable
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_setup.rpt
  check_placement -verbose
}

# Antennas
check_antennas -report_file $build_dir/reports/5_1_antennas.rpt

global_connect
estimate_parasitics -global_routing
write_db $::env(OUTPUT)

set parasitics "global route estimate"
source [file dirname [info script]]/stage_report.tcl
