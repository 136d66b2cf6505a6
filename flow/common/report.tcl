# Timing, size and utilization of a placed level at the slow corner.
# Environment: as open.tcl, plus REPORT (the report file).

source [file dirname [info script]]/open.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
set die [$block getDieArea]

set partial $::env(REPORT).partial
set report [open $partial w]
puts $report "[file tail $::env(INPUT)] with [file tail $::env(SDC)], slow corner, placement parasitics"
puts $report ""
puts $report [format "die                %.3f x %.3f um" [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
puts $report [format "cells              %d (taps excluded)" $cells]
puts $report [format "cell area          %.1f um2" $cell_area]
puts $report [format "utilization        %.1f%% (cells and taps over the core)" [expr {100 * ($cell_area + $tap_area) / $core_area}]]
puts $report [format "worst setup slack  %.1f ps" [sta::worst_slack -max]]
puts $report [format "setup TNS          %.1f ps" [sta::total_negative_slack -max]]
puts $report ""
close $report

report_checks -path_delay max -group_path_count 20 -format summary >> $partial
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 >> $partial
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $partial
file rename -force $partial $::env(REPORT)
