# Clock tree of a level, then timing repair against the built tree and detailed placement.
# Environment: as open_corners.tcl, plus OUTPUT (.odb) and REPORT.

source [file dirname [info script]]/open_corners.tcl
set block [ord::get_db_block]

# Clock gates at their registers
# The placer leaves each clock gate beside its enable logic, up to 80 um from the
# middle of the registers that it clocks. Each gate is moved to the middle of its registers, so
# that it becomes the branch point of their subtree and the enable path, which has
# most of a cycle to spare, takes the long wire instead of the clock.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set x 0
  set y 0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
    incr sinks
  }
  lassign [$inst getLocation] old_x old_y
  $inst setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
  puts [format "%s: %d registers, moved %.1f um" [$inst getName] $sinks \
    [expr {hypot($x / $sinks - $old_x, $y / $sinks - $old_y) / [$block getDbUnitsPerMicron]}]]
}
detailed_placement

# Tree
# The builder takes BUFx16f from the list for every buffer of the tree, and sizes the
# leaf clusters by its load limit, about twelve registers each. The branches of the
# gates then arrive within 15 ps of each other at SS. With BUFx12 alone the branches
# of the compact groups arrived about 20 ps before the others.
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Constraints against the built tree
estimate_parasitics -placement
constrain_to_tree
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair at both corners
# Hold gets 10 ps of margin for the difference between estimated and extracted
# wires and for the top's flat timing, which reads hold inside a block about 5 ps worse.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_hold 10

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $::env(OUTPUT)

set parasitics "placement estimate"
source [file dirname [info script]]/stage_report.tcl
