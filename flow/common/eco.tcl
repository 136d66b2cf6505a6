# Timing ECO on a routed level: repair on its extracted wires, then reroute what changed.
# Environment: as open_corners.tcl, plus OUTPUT (.odb) and REPORT. INPUT is a routed
# database with its extracted parasitics beside it (.spef).

source [file dirname [info script]]/open_corners.tcl
set block [ord::get_db_block]
# Files of this round are named after its output (5_3_eco, 5_4_eco)
set stage [file rootname [file tail $::env(OUTPUT)]]
regsub {_eco$} $stage {} stage_prefix

# Parasitics
# The repair estimates the nets that it changes from their placement, and reads
# every other net from the extraction. Placement is named as the source first, and
# the extracted wires are read over it. Left to the global router, the repair asked
# it for a tree at its first move and stopped (RSZ-0074 on a net into an SRAM pin
# inside the incremental route, signal 11 in addDirtyNet outside it).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(INPUT)].spef
}
constrain_to_tree
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Pins of every routed net, with the places and masters of their cells
# A cell's threshold flavours (L, R, SL) share one layout, so a swap between them
# leaves the routes valid and does not count as a change.
proc layout_name {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} name
  return $name
}
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set found {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend found [list [$inst getName] [[$iterm getMTerm] getName] [layout_name [$inst getMaster]] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $found]
  }
  return $pins
}
set before [net_pins $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [layout_name [$inst getMaster]]
}

# Clock buffers of late port registers
# Sign-off holds every port register to at most 44.55 ps after the mean clock
# arrival of all registers. The second routed top's tower input registers at the
# west edge came 51 to 53 ps after it (87 to 122 of 1,101 over, run top-s2), at
# the far ends of the register tree. Each clock buffer on the way to a port
# register later than the mean plus ECO_PORT_SKEW_PS at the slow corner, and
# under which such late registers are at least half of the port registers, takes
# the fastest threshold flavour of its cell (same layout, no reroute of its own),
# for up to three rounds. Port registers are those that an input port reaches
# through logic, and those that reach an output port.
proc fastest_flavour {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    return ""
  }
  set faster [[ord::get_db] findMaster ${stem}SL]
  return [expr {$faster eq "NULL" ? "" : $faster}]
}
proc port_registers {block} {
  # Traced through the logic cells from each input port to the registers'
  # inputs, and back from each output port to the registers that drive it.
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk scan_en}} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] ne "SIGNAL" || [dict exists $seen [$next getName]]} continue
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return [dict values $found]
}
proc clock_buffers_above {iterm} {
  # The buffers from a clock pin up to the root, nearest first
  set path {}
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    lappend path $driver
    set iterm [$driver findITerm A]
  }
  return $path
}
proc speed_up_late_port_registers {block margin} {
  set registers [port_registers $block]
  set total 0
  for {set round 1} {$round <= 3} {incr round} {
    lassign [::clock_arrival::measure clk] name pins means
    set mean [expr {[dict get $means slow] * 1e12}]
    set arrival [dict create]
    dict for {pin corners} $pins {
      dict set arrival [sta::sta_to_db_pin $pin] [dict get $corners slow]
    }
    set under [dict create]
    set late_under [dict create]
    set late 0
    set worst -1e9
    foreach inst $registers {
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL" || ![dict exists $arrival $iterm]} continue
      set offset [expr {[dict get $arrival $iterm] * 1e12 - $mean}]
      set worst [expr {max($worst, $offset)}]
      set is_late [expr {$offset > $margin}]
      incr late $is_late
      foreach buffer [clock_buffers_above $iterm] {
        dict incr under [$buffer getName]
        if {$is_late} {
          dict incr late_under [$buffer getName]
        }
      }
    }
    puts [format "port registers' clock, round %d: %d registers, worst %.1f ps after the mean of %.1f ps, %d later than %.1f ps" \
      $round [llength $registers] $worst $mean $late $margin]
    set swapped 0
    dict for {name count} $late_under {
      if {2 * $count < [dict get $under $name]} continue
      set buffer [$block findInst $name]
      set faster [fastest_flavour [$buffer getMaster]]
      if {$faster eq ""} continue
      $buffer swapMaster $faster
      incr swapped
    }
    puts "port registers' clock, round $round: $swapped clock buffers to the fastest flavour"
    incr total $swapped
    if {!$swapped} break
  }
  return $total
}

# Clock pins' slew
# Sign-off limits the slew at every clock pin to 60 ps at the typical corner;
# on the second routed top 52 pins went over, up to 87.5 ps, on leaf nets of 5
# to 26 registers, and the slow corner's slew there was within 3 ps of the
# typical one (the wires set it). Each leaf net with a register pin over
# ECO_CLOCK_SLEW_PS at the slow corner is split in two across the longer side of
# its registers' box: a copy of its driver, fed from the same net, takes the
# registers beyond the median, so that both halves keep the tree's depth.
proc split_slow_leaves {block limit} {
  set leaves [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set above [clock_buffers_above [sta::sta_to_db_pin $pin]]
    if {[llength $above]} {
      dict set leaves [[lindex $above 0] getName] [lindex $above 0]
    }
  }
  set split 0
  global clock_split
  dict for {name driver} $leaves {
    set output [[$driver findITerm Y] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] < 2} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -integer -index $index $sinks]
    set half [expr {[llength $sinks] / 2}]
    set far [lrange $sinks $half end]
    set x 0
    set y 0
    foreach sink $far {
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    incr split
    incr clock_split
    set copy [odb::dbInst_create $block [$driver getMaster] eco_clock_split_$clock_split]
    $copy setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
    $copy setPlacementStatus PLACED
    set net [odb::dbNet_create $block eco_clock_split_net_$clock_split]
    dict set ::created_nets [$net getName] 1
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $net
    foreach sink $far {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    dict set ::split_nets [$output getName] 1
  }
  puts "clock leaf nets with a pin over [format %.1f $limit] ps at the slow corner: [dict size $leaves], $split split"
  return $split
}
# Parasitics after edits in the database
# After pins moved to another net or a cell was swapped in the database, the
# repair stopped on EST-0104 (inconsistent parasitics): with clock pins moved up
# the tree on top-r1 (run top-e5), and on top-r3 with the splits and swaps below
# (run top-e10, twice, the second time with only the swaps after a reread). So
# the parasitics are set again as at the stage's start, from a copy of the
# extraction without the split nets, whose extracted networks name pins that
# are no longer on them; those are estimated from placement like the new ones.
proc reread_parasitics_without {nets} {
  set source [file rootname $::env(INPUT)].spef
  set kept $::build_dir/${::stage}_kept.spef
  set in [open $source]
  set out [open $kept w]
  set names [dict create]
  set skipping 0
  set left 0
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set token [lindex $line 1]
      set name [expr {[dict exists $names $token] ? [dict get $names $token] : $token}]
      set skipping [dict exists $nets $name]
      incr left $skipping
    } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> token name]} {
      dict set names $token $name
    }
    if {!$skipping} {
      puts $out $line
    }
    if {$skipping && [string match {\*END*} $line]} {
      set skipping 0
    }
  }
  close $in
  close $out
  set extracted 0
  foreach name [dict keys $nets] {
    if {![dict exists $::created_nets $name]} {
      incr extracted
    }
  }
  if {$left != $extracted} {
    error "$extracted split nets should be left out of the extraction, but $left of them were found there"
  }
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $kept
  }
  constrain_to_tree
}
set ::split_nets [dict create]
set ::created_nets [dict create]
if {[info exists ::env(ECO_CLOCK_SLEW_PS)]} {
  # A later round numbers its copies on from those of the rounds before
  set ::clock_split 0
  foreach inst [$block getInsts] {
    if {[regexp {^eco_clock_split_([0-9]+)$} [$inst getName] -> index] && $index > $::clock_split} {
      set ::clock_split $index
    }
  }
  for {set round 1} {$round <= 3} {incr round} {
    if {![split_slow_leaves $block $::env(ECO_CLOCK_SLEW_PS)]} break
    reread_parasitics_without $::split_nets
  }
}
# The leaves are split first, since that moves their registers' arrivals.
# After the swaps the parasitics are set again, as after the splits.
if {[info exists ::env(ECO_PORT_SKEW_PS)]} {
  set swapped [speed_up_late_port_registers $block $::env(ECO_PORT_SKEW_PS)]
  puts "clock buffers sped up for port registers: $swapped"
  if {$swapped} {
    reread_parasitics_without $::split_nets
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair
# The repair runs before the global router is started: inside its incremental
# mode, the repair's first move asked it for a net's route and stopped (GRT-0703).
# The scan enable is released for the electrical repair only, as in global routing.
# ECO_GRT_BEFORE_REPAIR=1 starts the incremental global route before the repair
# all the same. The tile needs it: with the router not started, the repair's
# first threshold swap stopped on signal 11 in the router's callback
# (GlobalRouter::addDirtyNet, clean rebuild of 94a3042), where the same repair
# inside the incremental route made top-e10's and tile-s1's one swap.
set grt_started 0
if {[info exists ::env(ECO_GRT_BEFORE_REPAIR)] && $::env(ECO_GRT_BEFORE_REPAIR)
    && !([info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "all")} {
  global_route -start_incremental
  set grt_started 1
}
set enable [get_ports scan_en]
# A later round may keep more slew margin and every buffer (ECO_SLEW_MARGIN,
# ECO_KEEP_BUFFERS=1). The second round on top-e12 removed 99 buffers, most of
# them just put in for slew, and judged the merged nets from placement alone;
# after the whole reroute its global routes read -193.2 ps against the repair's
# +0.6 (run top-e14), and top-e12's worst path was a NOR2x1 at 400 ps of slew.
unset_case_analysis $enable
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 5}]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 $enable
if {[info exists ::env(ECO_KEEP_BUFFERS)] && $::env(ECO_KEEP_BUFFERS)} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
} else {
  repair_timing -setup -setup_margin 5 -repair_tns 100
}
repair_hold 10

# Hold at the macros' inputs
source [file dirname [info script]]/endpoint_hold.tcl
puts "delay cells ahead of endpoints, functional paths: [repair_endpoint_hold $block 10.0 12]"
set_case_analysis 1 $enable
puts "delay cells ahead of endpoints, shift paths: [repair_endpoint_hold $block 10.0 12]"
set_case_analysis 0 $enable
# The endpoints still short, for the record
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Changed nets
# ECO_REROUTE=changed (the default): the global router starts now and takes its
# routes from the database. It routes again every net that is edited while it
# follows, so each net that the repair changed is disconnected from one of its
# pins and connected again.
# ECO_REROUTE=all: the whole level is routed again, globally from scratch with
# the global route stage's settings once every wire is gone, then in detail. On
# the third routed top the incremental route of 2,062 changed nets ended in
# congestion (GRT-0115, the non-default rule dropped on four clock nets), sent
# nets of a few pins over 400 to 800 um and clock nets round the congestion, and
# the routed result read -1,861 ps of setup and -726 ps of hold (run top-e10).
# On the first routed top a whole global route with the routed wires left in
# place had ended in congestion too (GRT-0116). The adjustments are those of the
# global route stage.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.05
set reroute_all [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "all"}]
set incremental [expr {!$reroute_all}]
proc touch_changed {block before} {
  set touched 0
  dict for {name pins} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
      incr touched
    }
  }
  return $touched
}
if {$incremental} {
  if {!$grt_started} {
    global_route -start_incremental
  }
  puts "nets touched for the router: [touch_changed $block $before]"
}

# Neighbours' nets
# The detailed route of the second routed top's ECO stopped in its third pass
# on a pin of an untouched net beside the new cells that had no access point
# (DRT-1231). The nets of the cells that abut a new or resized cell in its row
# (within the given reach on either side) lose their wires too, so that the
# router plans access to their pins. Within 3 um all round, that took in
# 43,655 nets, most of the design.
proc neighbour_nets {block masters radius} {
  set microns [$block getDbUnitsPerMicron]
  set step [expr {int(5 * $microns)}]
  set reach [expr {int($radius * $microns)}]
  set bins [dict create]
  set changed_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set box [$inst getBBox]
    dict lappend bins [expr {[$box xMin] / $step}],[expr {[$box yMin] / $step}] $inst
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [layout_name [$inst getMaster]]} {
      lappend changed_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] + 1}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] - 1}]]
    }
  }
  set nets [dict create]
  foreach area $changed_boxes {
    lassign $area x0 y0 x1 y1
    for {set bx [expr {$x0 / $step - 1}]} {$bx <= $x1 / $step} {incr bx} {
      for {set by [expr {$y0 / $step - 1}]} {$by <= $y1 / $step} {incr by} {
        if {![dict exists $bins $bx,$by]} continue
        foreach inst [dict get $bins $bx,$by] {
          set box [$inst getBBox]
          if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  return [dict values $nets]
}

# Legal placement of the new and resized cells
# The others are locked for it, so their routing stays valid.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]
      && [dict get $masters [$inst getName]] eq [layout_name [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
if {$reroute_all} {
  set neighbours {}
} else {
  set neighbours [neighbour_nets $block $masters 0.5]
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Reroute
# Every net whose pins changed loses its wires, and the router routes it again
# along its new global route.
# The log counts them by cause: a new net, other pins on it, or the same pins
# on a cell that was resized or moved.
set changed 0
set causes [dict create new 0 pins 0 cells 0]
dict for {name pins} [net_pins $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  if {![dict exists $before $name]} {
    set cause new
  } elseif {[lmap pin [dict get $before $name] {lrange $pin 0 1}] ne [lmap pin $pins {lrange $pin 0 1}]} {
    set cause pins
  } else {
    set cause cells
  }
  dict incr causes $cause
  if {[dict get $causes $cause] <= 5} {
    puts "rerouted ($cause): $name"
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "nets to reroute: $changed ([dict get $causes new] new, [dict get $causes pins] with other pins,\
  [dict get $causes cells] with a resized or moved cell)"


set extra 0
foreach net $neighbours {
  if {[$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  if {$incremental} {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  incr extra
}
puts "neighbouring nets rerouted as well: $extra"
incr changed $extra
if {$incremental} {
  # Overflow left here goes to the detailed router: with the stage's 30
  # iterations, the incremental route of 2,794 nets had not ended after 20
  # minutes on the first routed top.
  global_route -end_incremental -congestion_iterations 5 -allow_congestion \
    -congestion_report_file $build_dir/reports/${stage_prefix}_congestion.rpt
} elseif {$changed} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "every net rerouted: $cleared nets lose their wires"
  # Overflow stops the stage here, before the detailed route.
  global_route -congestion_iterations 30 -congestion_report_file $build_dir/reports/${stage_prefix}_congestion.rpt -verbose
  # Timing on the new global routes, for comparison with the extracted result
  estimate_parasitics -global_routing
  puts "on the new global routes:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
  # A round whose global routes already read worse than ECO_GR_SETUP_FLOOR_PS at
  # SS stops here, before the 60 to 90 minutes of detailed routing.
  if {[info exists ::env(ECO_GR_SETUP_FLOOR_PS)] && [sta::worst_slack -max] < $::env(ECO_GR_SETUP_FLOOR_PS)} {
    error "setup on the new global routes is below $::env(ECO_GR_SETUP_FLOOR_PS) ps: no detailed route"
  }
}
# A pin without an access point (DRT-1231) costs its net's wires, and the
# detailed route runs again, twice at most.
if {$changed} {
  for {set attempt 1} {1} {incr attempt} {
    # The log is caught here rather than through tee, which runs the command in
    # its own scope: there $build_dir went to the router unread, and after 80
    # minutes with no violation left it could not write its report (ODB-0269),
    # and the stage stopped with nothing written (run top-e10).
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build_dir/reports/${stage}_drc.rpt -verbose 1} message]
    set drt_log [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt > 2 || ![regexp {Pin (\S+) does not have access point} $drt_log -> pin_name]} {
      error $message
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "$message (no instance for $pin_name)"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    puts "detailed route, attempt $attempt: $pin_name had no access point; its net [$net getName] loses its wires"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set markers [detailed_route_num_drvs]
  if {$markers} {
    write_db [file rootname $::env(OUTPUT)]_failed.odb
    error "$markers routing violations remain, listed in ${stage}_drc.rpt"
  }
}
check_antennas -report_file $build_dir/reports/${stage_prefix}_antennas.rpt
write_db $::env(OUTPUT)

# Timing on extracted wires
source [file dirname [info script]]/extract.tcl
set parasitics "extracted"
source [file dirname [info script]]/stage_report.tcl
