# Threshold-swap ECO on a routed level: no cell moves, no wire changes.
# Environment: as open_corners.tcl, plus OUTPUT (.odb) and REPORT. INPUT is a routed
# database with its extracted parasitics beside it (.spef).
#
# Why: the ECO rounds that reroute the top from scratch do not converge (runs
# top-e12 to top-e15): each reroute puts the copy select's nets somewhere new.
# A swap between a cell's threshold flavours keeps its layout and pins, so every
# wire and the extraction stay as they are, and the timing read here on the
# extracted wires is the timing of the final layout. Each swap is judged by the
# slack through its cell (flow/common/vt_swap.tcl); the clock steps, which move
# arrivals at many registers at once, are judged on the whole level.
# VT_SETUP_MARGIN_PS and VT_HOLD_MARGIN_PS (default 5 each) are the slacks that
# the swaps aim for.

source [file dirname [info script]]/open_corners.tcl
source [file dirname [info script]]/vt_swap.tcl
set block [ord::get_db_block]

estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(INPUT)].spef
}
constrain_to_tree

set setup_margin [expr {[info exists ::env(VT_SETUP_MARGIN_PS)] ? $::env(VT_SETUP_MARGIN_PS) : 5.0}]
set hold_margin [expr {[info exists ::env(VT_HOLD_MARGIN_PS)] ? $::env(VT_HOLD_MARGIN_PS) : 5.0}]
# VT_MARGIN_BLOCKS (masters) and VT_BLOCK_HOLD_MARGIN_PS: a hold margin of its own
# at those blocks' input pins (vt_set_block_margin in flow/common/vt_swap.tcl)
if {[info exists ::env(VT_MARGIN_BLOCKS)] && [info exists ::env(VT_BLOCK_HOLD_MARGIN_PS)]} {
  set count [vt_set_block_margin $block $::env(VT_MARGIN_BLOCKS) $::env(VT_BLOCK_HOLD_MARGIN_PS)]
  if {!$count} {
    error "no input pin of $::env(VT_MARGIN_BLOCKS) found for VT_BLOCK_HOLD_MARGIN_PS"
  }
  puts "hold margin of $::env(VT_BLOCK_HOLD_MARGIN_PS) ps at $count input pins of $::env(VT_MARGIN_BLOCKS)"
}
# VT_PORT_HOLD_MARGIN_PS: a hold margin of its own at the endpoints that the
# input ports reach (vt_set_port_margin in flow/common/vt_swap.tcl)
if {[info exists ::env(VT_PORT_HOLD_MARGIN_PS)]} {
  set count [vt_set_port_margin $block $::env(VT_PORT_HOLD_MARGIN_PS)]
  if {!$count} {
    error "no endpoint reached from an input port found for VT_PORT_HOLD_MARGIN_PS"
  }
  puts "hold margin of $::env(VT_PORT_HOLD_MARGIN_PS) ps at $count endpoints reached from input ports"
}

# Worst slacks and total negative slacks, in ps, with the required times found
# again in full: after a swap the incremental worst slack can be stale (it read
# -1,284 ps where every path's own report read -10.7).
proc vt_summary {label} {
  sta::find_requireds
  set line [format "%s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
  puts $line
  return $line
}
proc vt_worst {kind} {
  sta::find_requireds
  return [list [sta::worst_slack -$kind] [sta::total_negative_slack -$kind]]
}
proc vt_slew_violations {} {
  return [sta::max_slew_violation_count]
}
# The pins over their slew limit, read from STA's own report
proc vt_slew_violation_pins {} {
  tee -quiet -variable text {report_check_types -max_slew -violators}
  return [vt_parse_slew_violations $text [vt_slew_violations]]
}

set layout_before [vt_layout_census $block]
set flavours_before [vt_census $block]

# Shift paths: the scan enable held at 1, as the shift mode holds it, over the
# functional constraints (the shift mode's own clock is slower, so its setup is
# not judged here).
proc vt_shift_summary {label} {
  set enable [get_ports scan_en]
  set_case_analysis 1 $enable
  set line [vt_summary "$label, scan enable at 1"]
  set_case_analysis 0 $enable
  return $line
}
set shift_before [vt_shift_summary "before"]
set start [vt_summary "before"]
puts "slew violations before: [vt_slew_violations]"
puts "flavours before: $flavours_before"

# Setup: cells on failing paths one flavour faster, then hold: cells on failing
# paths one flavour slower, each round until none is kept.
proc vt_rounds {kind margin other_margin} {
  set total 0
  for {set round 1} {$round <= 6} {incr round} {
    set kept [vt_swap_round [ord::get_db_block] $kind $margin $other_margin 400]
    incr total $kept
    vt_summary "after $kind round $round"
    if {!$kept} break
  }
  return $total
}
vt_rounds max $setup_margin $hold_margin
vt_rounds min $hold_margin $setup_margin

# Clock buffers
# A clock buffer's swap moves the clock of every register and macro under it,
# so each one is judged on the whole level: kept only if the shortfall that it
# aims at (what the slacks lack of their margins, summed over the endpoints:
# hold for a faster capture or a slower launch, setup for the others) falls,
# both worst slacks stay, the other check's shortfall and total negative slack
# stay, and no port register comes later than 43 ps after the mean clock arrival
# at either corner, or later than before the swap where one already did
# (sign-off allows 44.55; top-e12's latest was 41.7 ps at FF, and any faster
# buffer moves the mean earlier). The margins, not zero, set what counts as
# short: sign-off picks the register that the port budgets count from on its own
# extraction, and on run w5 it read -0.2 ps of hold at a tower input register
# where this stage had read +0.6 ps. Candidates are the buffers on the way to
# the clock pin of each endpoint short of its margin, nearest first: faster
# ahead of a capture short of hold, slower ahead of one short of setup; slower
# ahead of the launching register of a path short of hold, and faster ahead of
# the launching register of one short of setup. Bank 0's clock reached it 135
# ps after the launching registers' at FF on top-e12, and its write data missed
# hold by 38.3 ps there.
proc clock_buffers_above {iterm} {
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
# Registers that an input port reaches through logic, or that reach an output
# port, found as the stage report finds them
proc port_register_names {block} {
  set ::vt_walk_found [dict create]
  foreach bterm [vt_signal_ports $block] {
    vt_port_walk $bterm port_register_visit
  }
  return $::vt_walk_found
}
proc port_register_visit {iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isSequential]} {
    return 0
  }
  dict set ::vt_walk_found [$inst getName] 1
  return 1
}
set ::port_registers [port_register_names $block]
# The latest port register's clock arrival after the mean, in ps, worst corner
proc port_register_lateness {} {
  set arrivals [dict get [::clock_arrival::latencies] clk]
  set worst -1e9
  foreach corner {slow fast} {
    set sum 0.0
    set latest -1e9
    dict for {pin corners} $arrivals {
      set time [expr {[dict get $corners $corner] * 1e12}]
      set sum [expr {$sum + $time}]
      if {[dict exists $::port_registers [[sta::sta_to_db_inst [$pin instance]] getName]]} {
        set latest [expr {max($latest, $time)}]
      }
    }
    set worst [expr {max($worst, $latest - $sum / [dict size $arrivals])}]
  }
  return $worst
}
proc clock_pin_of {pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  foreach other [[$iterm getInst] getITerms] {
    if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK" && [$other isInputSignal]} {
      return $other
    }
  }
  return ""
}
# The launching register's clock pin on a path, or ""
# (the last sequential cell's output along the path: a clock gate on the way
# to the register is sequential too)
proc launch_clock_pin {block path_end} {
  set found ""
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[$pin is_top_level_port] || ![$pin is_driver]} continue
    set inst [vt_db_inst $pin]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
      set found [get_full_name $pin]
    }
  }
  return $found
}
# side: capture (the endpoint's clock) or launch (the startpoint's clock)
proc vt_clock_step {block kind side levels} {
  set direction [expr {($kind eq "min") == ($side eq "capture") ? 1 : -1}]
  if {$kind eq "min"} {
    set margin $::hold_margin
    set other max
    set other_margin $::setup_margin
  } else {
    set margin $::setup_margin
    set other min
    set other_margin $::hold_margin
  }
  set ends [vt_failing_ends $kind $margin 400]
  if {$side eq "capture"} {
    set names [lmap path_end $ends {get_full_name [$path_end pin]}]
  } else {
    set names [lmap path_end $ends {launch_clock_pin $block $path_end}]
  }
  unset ends
  set buffers {}
  foreach name $names {
    if {$name eq ""} continue
    set clock_pin [clock_pin_of $name]
    if {$clock_pin eq ""} continue
    foreach buffer [lrange [clock_buffers_above $clock_pin] 0 [expr {$levels - 1}]] {
      if {[lsearch -exact $buffers [$buffer getName]] < 0} {
        lappend buffers [$buffer getName]
      }
    }
  }
  set lateness [port_register_lateness]
  set limit [expr {max($lateness, 43.0)}]
  set kept 0
  set tried 0
  foreach name $buffers {
    set buffer [$block findInst $name]
    set master [$buffer getMaster]
    set next [vt_neighbour $master $direction]
    if {$next eq ""} continue
    incr tried
    lassign [vt_worst min] hold hold_tns
    lassign [vt_worst max] setup setup_tns
    set short [vt_shortfall $kind $margin]
    set other_short [vt_shortfall $other $other_margin]
    $buffer swapMaster $next
    lassign [vt_worst min] new_hold new_hold_tns
    lassign [vt_worst max] new_setup new_setup_tns
    set new_short [vt_shortfall $kind $margin]
    set new_other_short [vt_shortfall $other $other_margin]
    set keep [expr {$new_hold >= $hold - 0.05 && $new_setup >= $setup - 0.05
      && $new_short < $short - 0.1 && $new_other_short <= $other_short + 0.1}]
    if {$kind eq "min"} {
      set keep [expr {$keep && $new_setup_tns >= $setup_tns - 0.1}]
    } else {
      set keep [expr {$keep && $new_hold_tns >= $hold_tns - 0.1}]
    }
    if {$keep} {
      set new_lateness [port_register_lateness]
      set keep [expr {$new_lateness <= $limit}]
    }
    if {$keep} {
      incr kept
      puts [format "clock buffer %s to %s: setup %.1f (TNS %.1f), hold %.1f (TNS %.1f)" $name [$next getName] \
        $new_setup $new_setup_tns $new_hold $new_hold_tns]
    } else {
      $buffer swapMaster $master
    }
  }
  puts [format "clock buffers ahead of the %s of %s short of the margin: %d tried, %d kept; %s shortfall %.1f ps; port registers up to %.1f ps after the mean" \
    $side [expr {$kind eq "min" ? "hold" : "setup"}] $tried $kept [expr {$kind eq "min" ? "hold" : "setup"}] \
    [vt_shortfall $kind $margin] [port_register_lateness]]
  return $kept
}
foreach {kind side} {min capture min launch max capture max launch} {
  for {set round 1} {$round <= 3} {incr round} {
    if {![vt_clock_step $block $kind $side 6]} break
  }
}
vt_summary "after the clock steps"

# Slew: the driver of each net with a pin over its limit, one flavour faster,
# kept if the net's worst slew falls and the slacks through the cell hold as in
# the swap rounds.
proc vt_slew_step {block setup_margin hold_margin} {
  set drivers [dict create]
  foreach name [vt_slew_violation_pins] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$net getName]
      }
    }
  }
  set kept 0
  dict for {name net_name} $drivers {
    incr kept [vt_try_slew_swap $block $name $net_name 1 0.1 $setup_margin $hold_margin]
  }
  puts "slew: [dict size $drivers] drivers of nets over the limit, $kept one flavour faster"
  return $kept
}
# One cell one flavour step away (+1 faster, -1 slower), kept if the net's worst
# slew falls by more than min_drop ps and the slacks through the cell stay at or
# above the lower of their value before and their margin. Returns 1 if kept.
proc vt_try_slew_swap {block name net_name direction min_drop setup_margin hold_margin} {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set next [vt_neighbour $master $direction]
  if {$next eq ""} {
    return 0
  }
  set pin [vt_output_pin $inst]
  if {$pin eq ""} {
    return 0
  }
  set slew [vt_net_slew $net_name]
  set setup [vt_pin_slack $pin max]
  set hold [vt_pin_slack $pin min]
  $inst swapMaster $next
  if {[vt_net_slew $net_name] < $slew - $min_drop && [vt_pin_slack $pin max] >= min($setup, $setup_margin) \
      && [vt_pin_slack $pin min] >= min($hold, $hold_margin)} {
    return 1
  }
  $inst swapMaster $master
  return 0
}
proc vt_net_slew {net_name} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
# Where the driver has no faster flavour, the net's loads one flavour slower:
# on ASAP7 the slower flavours have the smaller input pins (an AO21x1's A1 is
# 0.52 to 0.68 fF in SL at FF, 0.46 to 0.62 in R), so the net's load and its
# slew fall. Each load is kept if the net's worst slew falls and the slacks
# through the load's cell hold as in the swap rounds; a net stops once it is
# under its limit.
proc vt_slew_load_step {block setup_margin hold_margin} {
  set nets [dict create]
  foreach name [vt_slew_violation_pins] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set nets [$net getName] $net
  }
  set clock_cells [vt_clock_cells $block]
  set kept 0
  dict for {net_name net} $nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $clock_cells [$inst getName]]} continue
      lappend loads [$inst getName]
    }
    foreach name $loads {
      if {![vt_net_over_limit $net_name]} break
      incr kept [vt_try_slew_swap $block $name $net_name -1 0.001 $setup_margin $hold_margin]
    }
  }
  puts "slew: loads of [dict size $nets] nets over the limit, $kept one flavour slower"
  return $kept
}
# Whether any pin of a net is over its slew limit, by STA's own check
proc vt_net_over_limit {net_name} {
  set over [vt_slew_violation_pins]
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[lsearch -exact $over [get_full_name $pin]] >= 0} {
      return 1
    }
  }
  return 0
}
for {set round 1} {$round <= 3} {incr round} {
  if {![vt_slew_step $block $setup_margin $hold_margin]} break
}
for {set round 1} {$round <= 3} {incr round} {
  if {![vt_slew_load_step $block $setup_margin $hold_margin]} break
}
puts "slew violations after: [vt_slew_violations]"

# A last pass of both, since the later steps move slacks
vt_rounds max $setup_margin $hold_margin
vt_rounds min $hold_margin $setup_margin
set end [vt_summary "after"]
set shift_after [vt_shift_summary "after"]

# Nothing but flavours may have changed
vt_check_layouts $layout_before [vt_layout_census $block]
puts "flavours after: [vt_census $block]"
puts "$start"
puts "$end"
puts "$shift_before"
puts "$shift_after"

write_db $::env(OUTPUT)
# No wire moved, so the extraction read at the start stands for the new database.
# Its report is made in a session of its own (flow/common/routed_report.tcl): in
# this one, extracted again after the swaps, the report read bank 0's clock as it
# was before its buffers' swaps (-38.3 ps of hold at FF), where a new session on
# the written database read -31.0 ps with either extraction.
file copy -force [file rootname $::env(INPUT)].spef [file rootname $::env(OUTPUT)].spef
