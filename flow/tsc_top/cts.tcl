# Top clock tree: the register tree, the SRAMs hung on its leaves, and a branch of
# our own for the tiles that starts their clock early by their insertion delay.
# Then timing repair and detailed placement.
# Environment: as the common open_corners.tcl, plus OUTPUT (.odb), REPORT and TILE_LIB
# (the tile's slow view).

source [file dirname [info script]]/../common/open_corners.tcl
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Clock gates at their registers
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
  $inst setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
}
detailed_placement

# Macros off the clock net
# With the tiles on it, the builder made one tree for the tiles and the clock gates,
# whose subtrees it counts as insertion delay, and padded the common trunk with
# delay buffers to balance it: registers were clocked 560 to 650 ps late and the
# gates 150 ps before their registers. The tiles get a branch of their own below,
# and the SRAMs join the register tree's leaves.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sram_pins {}
set tile_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {$master in {fakeram7_64x256 fakeregfile_128x64}} {
    lappend sram_pins $iterm
  } elseif {$master eq "tsc_tile"} {
    lappend tile_pins $iterm
  }
}
if {[llength $sram_pins] != 16 || [llength $tile_pins] != 8} {
  error "expected 16 SRAM clock pins and 8 tile clock pins, found [llength $sram_pins] and [llength $tile_pins]"
}
foreach iterm [concat $sram_pins $tile_pins] {
  $iterm disconnect
}

# Register tree
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}[expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]

# SRAMs on the register tree
# Each SRAM clock pin joins the leaf net of the ungated register tree, among those
# that clock registers only, whose driver is nearest to the pin.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match *_clk_regs [$net getName]]} continue
  set driver ""
  set registers 0
  set others 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$master isSequential] && [$master getType] ne "BLOCK"} {
      incr registers
    } else {
      incr others
    }
  }
  if {$driver ne "" && $registers > 0 && $others == 0 && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaves [list $net $driver]
  }
}
if {![llength $leaves]} {
  error "no leaf clock nets found"
}

proc pin_middle {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach pin $sram_pins {
  lassign [pin_middle $pin] pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  $pin connect $best
  puts [format "%s/%s on %s, driver %.1f um away" [[$pin getInst] getName] [[$pin getMTerm] getName] \
    [$best getName] [expr {$best_distance / double($microns)}]]
}

# Tile branch
# A buffer beside each tile's clock pin, one for each leg in the middle of its four
# tiles, and a root where the legs meet, fed from the clock port over a trunk with
# a buffer every 75 um or less. Delay buffers go in ahead of the root below.
proc add_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set legs {}
foreach pin $tile_pins {
  set tile [$pin getInst]
  regexp {(\d+)$} [$tile getName] -> number
  dict lappend legs [expr {$number < 4 ? "north" : "south"}] $pin
}
set root_net [add_net clk_tiles]
set leg_points {}
dict for {leg pins} $legs {
  set leg_net [add_net clk_tiles_$leg]
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set tile [[$pin getInst] getName]
    set tile_net [add_net clk_$tile]
    lassign [pin_middle $pin] x y
    add_buffer clkbuf_$tile BUFx12f_ASAP7_75t_L $x $y $leg_net $tile_net
    $pin connect $tile_net
    incr sum_x $x
    incr sum_y $y
  }
  set leg_x [expr {$sum_x / [llength $pins]}]
  set leg_y [expr {$sum_y / [llength $pins]}]
  add_buffer clkbuf_tiles_$leg BUFx16f_ASAP7_75t_L $leg_x $leg_y $root_net $leg_net
  lappend leg_points [list $leg_x $leg_y]
}
lassign [lindex $leg_points 0] north_x north_y
lassign [lindex $leg_points 1] south_x south_y
set root_x [expr {($north_x + $south_x) / 2}]
set root_y [expr {($north_y + $south_y) / 2}]

set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set trunk [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]
set segments [expr {max(1, int(ceil($trunk / (75.0 * $microns))))}]
set net $clock_net
for {set segment 1} {$segment < $segments} {incr segment} {
  set x [expr {$port_x + ($root_x - $port_x) * $segment / $segments}]
  set y [expr {$port_y + ($root_y - $port_y) * $segment / $segments}]
  set next [add_net clk_tiles_trunk_$segment]
  add_buffer clkbuf_tiles_trunk_$segment BUFx16f_ASAP7_75t_L $x $y $net $next
  set net $next
}
set chain_head [add_buffer clkbuf_tiles_root BUFx16f_ASAP7_75t_L $root_x $root_y $net $root_net]
puts [format "tile branch: trunk of %.0f um in %d segments" [expr {$trunk / double($microns)}] $segments]
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
constrain_to_tree

# Tile insertion delay
# Midway between the shortest and the longest clock path to the tile's registers
# in its slow view.
set file [open $::env(TILE_LIB)]
set text [read $file]
close $file
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_min]
    || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_max]} {
  error "$::env(TILE_LIB) has no clock tree path figures"
}
set tile_insertion [expr {($tile_min + $tile_max) / 2}]

# Delay chains
# The tiles' registers are compared with the top's mean register arrival at the
# slow corner, and buffers go in ahead of whichever is earlier until the two lie
# within 10 ps: ahead of the tile root, or between the clock port and the
# register tree.
proc tile_offset {tile_pins tile_insertion} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [expr {[dict get $means slow] * 1e12}]
  set sum 0.0
  foreach pin $tile_pins {
    set vertex [lindex [[get_pins [[$pin getInst] getName]/clk] vertices] 0]
    set sum [expr {$sum + [dict get [::clock_arrival::at_vertex $vertex rise] clk slow] * 1e12}]
  }
  set arrival [expr {$sum / [llength $tile_pins]}]
  return [list $mean $arrival [expr {$arrival + $tile_insertion - $mean}]]
}

proc delay_ahead_of {iterm name} {
  set input [$iterm getNet]
  set link [add_net ${name}_net]
  $iterm disconnect
  $iterm connect $link
  set box [$iterm getBBox]
  add_buffer $name BUFx16f_ASAP7_75t_L [$box xMin] [$box yMin] $input $link
  detailed_placement
  estimate_parasitics -placement
}

set register_roots {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getName] ne "clkbuf_tiles_trunk_1"} {
    lappend register_roots $iterm
  }
}
if {[llength $register_roots] != 1} {
  error "the clock port drives [llength $register_roots] pins besides the tile branch, not the register tree's root alone"
}
set register_root [lindex $register_roots 0]
set tile_delays 0
set register_delays 0
while {1} {
  lassign [tile_offset $tile_pins $tile_insertion] mean arrival offset
  puts [format "tile branch with %d and register tree with %d delay buffers: registers' mean %.1f ps, tiles' pins %.1f ps, tiles' registers %+.1f ps" \
    $tile_delays $register_delays $mean $arrival $offset]
  if {abs($offset) <= 10.0 || $tile_delays + $register_delays >= 20} break
  if {$offset < 0} {
    incr tile_delays
    delay_ahead_of [$chain_head findITerm A] clkbuf_tiles_delay_$tile_delays
  } else {
    incr register_delays
    delay_ahead_of $register_root clkbuf_registers_delay_$register_delays
  }
}

# Constraints against the built tree
estimate_parasitics -placement
constrain_to_tree
write_db $::env(BUILD_DIR)/4_1_tree.odb
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -format full_clock_expanded -digits 1 -fields {fanout cap slew}
if {$offset < -20.0 || $offset > 20.0} {
  error [format "tile branch left the tiles' registers %+.1f ps from the top's mean" $offset]
}
if {[info exists ::env(TREE_ONLY)]} {
  if {[info exists ::env(HIST)]} { source $::env(HIST) }
  set parasitics "placement estimate, before repair"
  source [file dirname [info script]]/../common/stage_report.tcl
  exit
}

# Repair at both corners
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
source [file dirname [info script]]/../common/stage_report.tcl
