# Held-wire ECO, first session: the edits on a routed level, written as a DEF whose
# changed nets have no wires. flow/common/held_route.py then routes those nets
# with every other net held as fixed wiring, and flow/common/splice_def.py puts
# their routes back into this DEF.
# Environment: as open_corners.tcl, plus OUT_DIR (the stage's scratch folder) and
# REPORT. INPUT is a routed database with its extracted parasitics beside it (.spef).
# Optional: HELD_CLOCK_SLEW_PS (clock leaves with a register pin over it at SS are
# split; default 52), HELD_HOLD_MARGIN_PS (default 5), HELD_SETUP_ROOM_PS (setup
# slack that a pin must have for a delay cell; default 60), HELD_TILE_SLEW_PS
# (the slew at SS over which the tiles' input pins are counted; default 150),
# HELD_DELAY_OFFSET_UM (a delay cell for a macro's pin goes this far outside the
# macro's nearest edge; default 0, at the pin), HELD_ELECTRICAL (0 leaves the
# electrical repair out; default 1), HELD_TILE_HOLD_MARGIN_PS (the hold margin at
# the tiles' input pins; default HELD_HOLD_MARGIN_PS). Flat timing reads hold inside
# a tile worse than the top reads it at the tile's pin from the tile's view (run
# w4: -17.9 ps at u_tile3/u_input.pin_et[82]_reg/D, -10.1 ps at u_tile3/tw_et[82]),
# so the tiles' pins get a margin of their own.
#
# Why: every detailed route on this flow reroutes every net, however small the
# change, and the top's rounds that rerouted it did not converge (runs top-e12 to
# top-e15); the router's incremental mode on the routed top detoured 35 of 226
# changed nets (run top-x1). Holding the other nets' wires keeps their extraction
# valid, so only the changed nets' parasitics are new.

source [file dirname [info script]]/open_corners.tcl
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set stage [file tail $out_dir]
set clock_slew [expr {[info exists ::env(HELD_CLOCK_SLEW_PS)] ? $::env(HELD_CLOCK_SLEW_PS) : 52.0}]
set hold_margin [expr {[info exists ::env(HELD_HOLD_MARGIN_PS)] ? $::env(HELD_HOLD_MARGIN_PS) : 5.0}]
set tile_hold_margin [expr {[info exists ::env(HELD_TILE_HOLD_MARGIN_PS)] ? $::env(HELD_TILE_HOLD_MARGIN_PS) : $hold_margin}]
set setup_room [expr {[info exists ::env(HELD_SETUP_ROOM_PS)] ? $::env(HELD_SETUP_ROOM_PS) : 60.0}]
set tile_slew [expr {[info exists ::env(HELD_TILE_SLEW_PS)] ? $::env(HELD_TILE_SLEW_PS) : 150.0}]
set delay_offset [expr {[info exists ::env(HELD_DELAY_OFFSET_UM)] ? $::env(HELD_DELAY_OFFSET_UM) : 0.0}]
set electrical [expr {![info exists ::env(HELD_ELECTRICAL)] || $::env(HELD_ELECTRICAL)}]

# The ECO script's own procedures, taken from it as they stand: the census of
# routed nets' pins, the clock path walk, the leaf split and the reread of the
# extraction without the nets that changed.
set file [open [file dirname [info script]]/eco.tcl]
set text [read $file]
close $file
foreach name {layout_name net_pins clock_buffers_above split_slow_leaves reread_parasitics_without} {
  if {![regexp "\nproc $name \{.*?\n\}\n" $text definition]} {
    error "procedure $name not found in flow/common/eco.tcl"
  }
  eval $definition
}

source [file dirname [info script]]/vt_swap.tcl
proc vt_slew_violation_pins {} {
  tee -quiet -variable text {report_check_types -max_slew -violators}
  return [vt_parse_slew_violations $text [sta::max_slew_violation_count]]
}

estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(INPUT)].spef
}
constrain_to_tree

set report [open $::env(REPORT) w]
proc note {line} {
  puts $line
  puts $::report $line
  flush $::report
}
proc summary {label} {
  sta::find_requireds
  note [format "%s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), slew misses %d" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::max_slew_violation_count]]
}
summary "start (extracted)"

set before [net_pins $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [layout_name [$inst getMaster]] [$inst getLocation]]
}
# Nets whose pins changed so far, for the reread of the extraction without them
proc changed_nets {} {
  set nets [dict create]
  dict for {name pins} [net_pins $::block] {
    if {![dict exists $::before $name] || [dict get $::before $name] ne $pins} {
      dict set nets $name 1
    }
  }
  return $nets
}
# A net's name as the extraction writes it: dots escaped
proc spef_form {name} {
  return [string map {. \\.} [string map {\\. .} $name]]
}
proc spef_keys {nets} {
  set keys [dict create]
  foreach name [dict keys $nets] {
    dict set keys [spef_form $name] 1
  }
  return $keys
}
proc reread {} {
  set ::split_nets [changed_nets]
  set ::created_nets [dict create]
  foreach name [dict keys $::split_nets] {
    if {![dict exists $::before $name]} {
      dict set ::created_nets $name 1
    }
  }
  # The extraction escapes the dots of hierarchical net names (u_output\.x\[0\]),
  # which the database keeps unescaped (u_output.x\[0\]); the ECO script's
  # reread looks nets up by the extraction's names, so it gets them in that form.
  # Before this, a changed net with a dot in its name kept its old parasitics
  # and the reread's count check stopped the stage (scratch trial on top-v5).
  set created $::created_nets
  set ::created_nets [spef_keys $created]
  set status [catch {reread_parasitics_without [spef_keys $::split_nets]} message]
  set ::created_nets $created
  if {$status} {
    # Name the changed nets that the extraction does not have, then stop
    set names [dict create]
    set spef [open [file rootname $::env(INPUT)].spef]
    while {[gets $spef line] >= 0} {
      if {[regexp {^\*[0-9]+ (\S+)$} $line -> name]} { dict set names $name 1 }
      if {[string match {\*D_NET *} $line]} { dict set names [lindex $line 1] 1 }
    }
    close $spef
    foreach name [dict keys $::split_nets] {
      if {![dict exists $::created_nets $name] && ![dict exists $names [spef_form $name]]} {
        note "changed net not in the extraction: $name"
      }
    }
    error $message
  }
}
set ::created_nets [dict create]

# 1. Hold: a delay cell at each macro or register input pin short of the margin
# at FF whose setup slack leaves room for it, placed at the pin (for a macro's
# pin, HELD_DELAY_OFFSET_UM outside its edge), for up to four rounds; a cell
# that breaks its pin's setup is taken out again. This goes first, on the
# extracted wires: after the leaf splits the placement estimate of the
# changed clock nets read -42.2 ps of hold on the top, and on the tile -2.8 ps
# where their extraction after the route read +10.3 ps (scratch test).
unset_dont_use [get_lib_cells */HB3xp67_ASAP7_75t_R]
set delay_cell [lindex [get_lib_cells */HB3xp67_ASAP7_75t_R] 0]
set microns [$block getDbUnitsPerMicron]
set data_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isSequential]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    # A macro counts as sequential too: its pins are all kept. Without the
    # isBlock test every pin of the banks and FIFO macros was skipped, bank 0's
    # write data with it (hold -31.0 ps at FF, setup +400 ps at SS; run top-h5).
    if {![$master isBlock] && [[$iterm getMTerm] getName] ni {D SI}} continue
    lappend data_pins [list [$inst getName]/[[$iterm getMTerm] getName] $iterm]
  }
}
# A point moved out of a macro by OFFSET microns past its nearest edge, so that a
# delay cell for one of its pins lands clear of the pins' own escape wiring.
proc outward {inst x y offset} {
  set box [$inst getBBox]
  set microns [$::block getDbUnitsPerMicron]
  set x0 [expr {[$box xMin] / double($microns)}]
  set x1 [expr {[$box xMax] / double($microns)}]
  set y0 [expr {[$box yMin] / double($microns)}]
  set y1 [expr {[$box yMax] / double($microns)}]
  set edges [list [list [expr {$x - $x0}] [expr {$x0 - $offset}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $offset}] $y] \
    [list [expr {$y - $y0}] $x [expr {$y0 - $offset}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $offset}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
  return [list $x $y]
}
set delay_cells 0
for {set round 1} {$round <= 4} {incr round} {
  sta::find_requireds
  set added {}
  foreach entry $data_pins {
    lassign $entry name iterm
    set pin [get_pins $name]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    set margin [expr {[[[$iterm getInst] getMaster] getName] eq "tsc_tile" ? $tile_hold_margin : $hold_margin}]
    if {$hold eq "" || $hold >= $margin || $setup eq "" || $setup < $setup_room} continue
    incr delay_cells
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [outward [$iterm getInst] $x $y $delay_offset] x y
    }
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -location [list $x $y] \
      -buffer_name held_hold_$delay_cells -net_name held_hold_net_$delay_cells
    lappend added [list $pin held_hold_$delay_cells]
  }
  sta::find_requireds
  set removed 0
  foreach entry $added {
    lassign $entry pin name
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < 0.0} {
      # remove_buffers with no instance would strip every buffer, the clock tree too
      set cell [get_cells -quiet $name]
      if {[llength $cell] != 1} {
        error "delay cell $name not found"
      }
      remove_buffers $cell
      incr removed
    }
  }
  note "hold round $round: [llength $added] delay cells, $removed taken out again for setup"
  if {![llength $added]} break
}
set_dont_use $::dont_use_cells
reread
summary "after the delay cells"

# 2. Clock leaves: split as in the ECO round, the copies numbered on from its own
set ::split_nets [dict create]
set ::clock_split 0
foreach inst [$block getInsts] {
  if {[regexp {^eco_clock_split_([0-9]+)$} [$inst getName] -> index] && $index > $::clock_split} {
    set ::clock_split $index
  }
}
# HELD_SPLIT_LEAVES=0 leaves them out: on the top, the split copies hang on the
# gated clocks' root nets (non-default rule, double spacing), which then have to
# be routed again through the held wires, and every violation that the held
# route left after three rounds touched one of those roots (run top-h4).
if {![info exists ::env(HELD_SPLIT_LEAVES)] || $::env(HELD_SPLIT_LEAVES)} {
  for {set round 1} {$round <= 2} {incr round} {
    if {![split_slow_leaves $block $clock_slew]} break
    reread
  }
  summary "after the leaf splits"
} else {
  note "leaf splits left out (HELD_SPLIT_LEAVES=0)"
}

# 3. Slew: the electrical repair with the scan enable released, as in global
# routing. The tiles' input pins have no slew limit in the tiles' views, and
# OpenSTA takes none on a pin (STA-0100), so the repair leaves the nets into
# them alone; the top drove the tiles' settings inputs with up to 755 ps at
# SS, and flat timing failed inside the tiles by 199.5 ps there (run top-s6).
# Their count over HELD_TILE_SLEW_PS is reported, before and after.
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tsc_tile"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend tile_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set slow_tile_pins 0
foreach pin $tile_pins {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $tile_slew} { incr slow_tile_pins }
}
note [format "tile input pins: %d, over %.0f ps at SS: %d" [llength $tile_pins] $tile_slew $slow_tile_pins]
if {$electrical} {
  set enable [get_ports scan_en]
  unset_case_analysis $enable
  repair_design -slew_margin 0 -cap_margin 0
  set_case_analysis 0 $enable
  reread
} else {
  note "electrical repair left out (HELD_ELECTRICAL=0)"
}
# A pin that the repair left over its limit gets a buffer of its own, half way
# from its net's driver. The repair estimates the wires that it would change from
# their placement: on run w5's route it found place15567/A at 327.1 ps at SS on
# the extracted wires, read its net's estimate as under the limit and left it.
if {$electrical} {
  set buffer_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0]
  set slew_buffers 0
  foreach name [vt_slew_violation_pins] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] ok x0 y0
    lassign [$iterm getAvgXY] ok x1 y1
    set x [expr {($x0 + $x1) / 2.0 / $microns}]
    set y [expr {($y0 + $y1) / 2.0 / $microns}]
    incr slew_buffers
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -load_pins [list [get_pins $name]] \
      -location [list $x $y] -buffer_name held_slew_$slew_buffers -net_name held_slew_net_$slew_buffers
    note [format "slew: %s on its own buffer at (%.1f, %.1f) um" $name $x $y]
  }
  reread
}
set slow_tile_pins 0
foreach pin $tile_pins {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $tile_slew} { incr slow_tile_pins }
}
note [format "after the electrical repair, tile input pins over %.0f ps at SS: %d" $tile_slew $slow_tile_pins]
summary "after the electrical repair"

# New and resized cells legalised with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [lindex [dict get $masters $name] 0] eq [layout_name [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [lindex [dict get $masters $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
note "cells of the input moved by legalisation: $moved"
if {$moved} {
  error "legalisation moved $moved cells of the input"
}
check_placement -verbose
global_connect

# Changed nets: pins that moved, or new nets; their wires go
set changed [dict keys [changed_nets]]
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
reread
summary "after legalisation (changed nets estimated from placement)"
note "changed nets: [llength $changed]"
# Only nets with two pins or more are routed
set routed {}
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend routed $name
  }
}
note "changed nets to route: [llength $routed]"
set file [open $out_dir/changed.txt w]
puts $file [join $routed \n]
close $file
write_def $out_dir/patched.def
write_db $out_dir/patched.odb
close $report
