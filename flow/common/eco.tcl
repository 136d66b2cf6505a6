# Timing ECO on a routed level: repair on its extracted wires, then reroute what changed.
# Environment: as open_corners.tcl, plus OUTPUT (.odb) and REPORT. INPUT is a routed
# database with its extracted parasitics beside it (.spef).

source [file dirname [info script]]/open_corners.tcl
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(INPUT)].spef
}
constrain_to_tree
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Pins of every routed net, with the places and masters of their cells
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set found {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend found [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $found]
  }
  return $pins
}
set before [net_pins $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
# On the top, the incremental route could not build a tree for a net into an
# SRAM pin (RSZ-0074) at the first move. ECO_FULL_REROUTE runs the repair
# outside it and routes the whole design globally again below; on the top that
# crashed too (signal 11 in addDirtyNet at the first threshold swap).
set incremental [expr {![info exists ::env(ECO_FULL_REROUTE)]}]
if {$incremental} {
  global_route -start_incremental
}
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_hold 10

# Legal placement of the new and resized cells
# The others are locked for it, so their routing stays valid.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]
      && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Reroute
# Every net whose pins changed loses its wires, and the router routes it again
# along its new global route.
set changed 0
dict for {name pins} [net_pins $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "nets to reroute: $changed"
if {$incremental} {
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_3_congestion.rpt
} else {
  global_route -congestion_iterations 30 -congestion_report_file $build_dir/reports/5_3_congestion.rpt
}
if {$changed} {
  detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 1
  set markers [detailed_route_num_drvs]
  if {$markers} {
    write_db [file rootname $::env(OUTPUT)]_failed.odb
    error "$markers routing violations remain, listed in 5_3_eco_drc.rpt"
  }
}
check_antennas -report_file $build_dir/reports/5_3_antennas.rpt
write_db $::env(OUTPUT)

# Timing on extracted wires
source [file dirname [info script]]/extract.tcl
set parasitics "extracted"
source [file dirname [info script]]/stage_report.tcl
