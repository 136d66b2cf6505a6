# Timing, size and clock tree of a level after one of the stages that follow placement.
# Sourced at the end of a stage once its parasitics are set, with their source in the variable parasitics.
# Environment: as open_corners.tcl, plus OUTPUT and REPORT.

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Cells
set cells 0
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($microns * $microns)}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($microns * $microns)}]

# Port registers
# Registers reached from an input or reaching an output through logic alone, as
# sign-off finds them for the port skew check. The clock and the scan enable reach
# every register and are left out.
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk scan_en}} continue
  set inward [expr {[$bterm getIoType] eq "INPUT"}]
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$inward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set port_registers [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && [$next getSigType] eq "SIGNAL"
            && ($inward ? [$other isOutputSignal] : [$other isInputSignal])} {
          lappend pending $next
        }
      }
    }
  }
}

# Clock arrivals at every register, from the helper that the constraints source
# Macros are left out of the skew, as sign-off leaves them out. A tile's registers
# are its clock pin's arrival plus the middle of its view's clock tree path.
set arrivals {}
set macro_arrivals {}
if {$::clock_tree_built} {
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    if {![dict exists $arrivals $pin]} {
      dict set macro_arrivals $pin $corners
    }
  }
}
set tile_insertion {}
foreach corner {slow fast} {
  if {![info exists ::env(EXTRA_LIBS_$corner)]} continue
  foreach lib $::env(EXTRA_LIBS_$corner) {
    if {![string match *tsc_tile_* [file tail $lib]]} continue
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> low]
        || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> high]} {
      error "$lib has no clock tree path figures"
    }
    dict set tile_insertion $corner [expr {($low + $high) / 2}]
  }
}

set partial $::env(REPORT).partial
set report [open $partial w]
puts $report "[file tail $::env(OUTPUT)] with [file tail $::env(SDC)], $parasitics"
puts $report ""
puts $report [format "cells              %d (taps and fill excluded)" $cells]
puts $report [format "cell area          %.1f um2" $cell_area]
puts $report [format "utilization        %.1f%% (cells and taps over the core)" \
  [expr {100 * ($cell_area + $tap_area) / $core_area}]]
foreach corner {slow fast} {
  puts $report [format "%-5s setup        WNS %7.1f ps  TNS %9.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner]]
  puts $report [format "%-5s hold         WNS %7.1f ps  TNS %9.1f ps" $corner \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}

# Clock tree by corner
# Arrivals are midway between early and late, as sign-off takes them.
if {[dict size $arrivals]} {
  puts $report ""
  puts $report "clock arrival at [dict size $arrivals] registers, [dict size $port_registers] of them on port paths (ps)"
  foreach corner {slow fast} {
    set all {}
    set at_ports {}
    dict for {pin corners} $arrivals {
      set time [expr {[dict get $corners $corner] * 1e12}]
      lappend all $time
      if {[dict exists $port_registers [[sta::sta_to_db_inst [$pin instance]] getName]]} {
        lappend at_ports $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set earliest [tcl::mathfunc::min {*}$all]
    set latest [tcl::mathfunc::max {*}$all]
    puts $report [format "%-5s mean %6.1f  min %6.1f  max %6.1f  skew %5.1f  port registers %+6.1f to %+6.1f of the mean" \
      $corner $mean $earliest $latest [expr {$latest - $earliest}] \
      [expr {[tcl::mathfunc::min {*}$at_ports] - $mean}] [expr {[tcl::mathfunc::max {*}$at_ports] - $mean}]]
  }
  foreach corner {slow fast} {
    set all {}
    dict for {pin corners} $arrivals {
      lappend all [expr {[dict get $corners $corner] * 1e12}]
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set lines {}
    dict for {pin corners} $macro_arrivals {
      set name [sta::get_full_name $pin]
      set time [expr {[dict get $corners $corner] * 1e12}]
      if {[string match u_tile* $name]} {
        if {![dict exists $tile_insertion $corner]} continue
        set time [expr {$time + [dict get $tile_insertion $corner]}]
        lappend lines [format "%s registers %+.1f" [lindex [split $name /] 0] [expr {$time - $mean}]]
      } else {
        lappend lines [format "%s %+.1f" $name [expr {$time - $mean}]]
      }
    }
    if {[llength $lines]} {
      puts $report "$corner macros against the registers' mean: [join [lsort $lines] {, }]"
    }
  }
  set slews {}
  dict for {pin corners} $arrivals {
    lappend slews [list [get_property $pin slew_max] [sta::get_full_name $pin]]
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set over [llength [lmap entry $slews {expr {[lindex $entry 0] > 45.0 ? 1 : [continue]}}]]
  puts $report [format "worst slew at a register clock pin %.1f ps (slow corner), %d pins over 45 ps" \
    [lindex $slews 0 0] $over]
  foreach entry [lrange $slews 0 4] {
    puts $report [format "  %6.1f ps  %s" {*}$entry]
  }

  # Leaf nets: the farthest load from the leaf buffer, along the axes. The routed
  # wire's length is not given: dbWire's getLength returns a pointer in Tcl, and
  # the report stopped on it on run w3's detailed route.
  set leaf_block [ord::get_db_block]
  set leaf_microns [expr {double([$leaf_block getDbUnitsPerMicron])}]
  set leaf_rows {}
  foreach net [$leaf_block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$master isSequential] && [$master getType] ne "BLOCK"} {
        set leaf 1
      }
    }
    if {!$leaf || $driver eq ""} continue
    set origin [$driver getBBox]
    set farthest 0
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set farthest [expr {max($farthest, abs([$box xMin] - [$origin xMin]) + abs([$box yMin] - [$origin yMin]))}]
    }
    lappend leaf_rows [list [expr {$farthest / $leaf_microns}] [$net getName]]
  }
  if {[llength $leaf_rows]} {
    set by_distance [lsort -real -decreasing -index 0 $leaf_rows]
    set far [llength [lmap row $leaf_rows {expr {[lindex $row 0] > 40.0 ? 1 : [continue]}}]]
    puts $report [format "leaf clock nets %d: farthest load %.1f um from its buffer (%s), %d over 40 um" \
      [llength $leaf_rows] [lindex $by_distance 0 0] [lindex $by_distance 0 1] $far]
  }
}
puts $report ""
close $report

report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $partial
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $partial
report_checks -path_delay min -scenes slow -group_path_count 5 -format end >> $partial
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $partial
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $partial
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $partial
file rename -force $partial $::env(REPORT)
