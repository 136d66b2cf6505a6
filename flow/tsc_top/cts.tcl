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
# A chain of buffers from the clock port to each tile's clock pin, with a buffer
# every 80 um or less along a path that keeps to the channels: up the column
# beside the FIFO pairs, then for the northwest tiles west above the corner and
# up the channel between the banks and the tiles, and for the southeast tiles
# east through the gap between two banks and along the channel beside the tiles.
# The chains start from one root at the port, and the earlier ones get delay
# buffers at their heads below, until every tile's pin is within 10 ps of the
# latest. The branch of the first routed top (run top-s1) had one root and a
# buffer for each leg of four tiles, with up to 190 um of wire after each; its
# estimate put every tile pin at 384 ps at SS, and the extracted wires put the
# pins up to 115 ps apart and the tiles 113 ps after the top's registers. A
# BUFx16f takes about 25 ps at SS on its own: with a buffer every 40 um the
# longest chain reached 455 ps, and 75 to 80 um between buffers took 33 to 37 ps
# a stage on the extracted wires of that run's trunk.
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

set chain_step 80.0
set tile_master BUFx12f_ASAP7_75t_L
set chain_master BUFx16f_ASAP7_75t_L

set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

# Channels from the floorplan: above the corner's north edge, between the banks
# and the tiles of each leg, and the gaps between the southeast banks.
proc inst_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return [$inst getBBox]
}
set north_bank [inst_box u_bank0.u_ram]
set north_tile [inst_box u_tile0]
set corridor_x [expr {([$north_bank xMax] + [$north_tile xMin]) / 2}]
set corner_top [expr {[$north_tile yMin] - 4 * $microns}]
set south_tile [inst_box u_tile4]
set south_bank [inst_box u_bank4.u_ram]
set channel_x [expr {([$south_bank xMax] + [$south_tile xMin]) / 2}]
set fifo_top [expr {[[inst_box u_output.u_fifo_ram.u_ram0] yMax] + 4 * $microns}]

proc bank_gap {low high} {
  set below [inst_box u_bank$low.u_ram]
  set above [inst_box u_bank$high.u_ram]
  return [expr {([$below yMax] + [$above yMin]) / 2}]
}

set tile_paths [dict create]
foreach pin $tile_pins {
  set tile [$pin getInst]
  regexp {(\d+)$} [$tile getName] -> number
  lassign [pin_middle $pin] x y
  if {$number < 4} {
    set path [list [list $port_x $port_y] [list $port_x $fifo_top] [list $port_x $corner_top] \
      [list $corridor_x $corner_top] [list $corridor_x $y]]
  } else {
    set gap [expr {$number < 6 ? [bank_gap 4 5] : [bank_gap 6 7]}]
    set path [list [list $port_x $port_y] [list $port_x $fifo_top] [list $port_x $gap] \
      [list $channel_x $gap] [list $channel_x $y]]
  }
  dict set tile_paths $number [list $pin $path]
}

proc path_points {path step} {
  # Points every step or less along a path of straight runs, after its first corner
  set length 0.0
  set runs {}
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set run [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend runs [list $x0 $y0 $x1 $y1 $run]
    set length [expr {$length + $run}]
  }
  set count [expr {max(1, int(ceil($length / $step)))}]
  set points {}
  for {set index 1} {$index < $count} {incr index} {
    set target [expr {$length * $index / $count}]
    set walked 0.0
    foreach run $runs {
      lassign $run x0 y0 x1 y1 run_length
      if {$walked + $run_length >= $target && $run_length > 0} {
        set part [expr {($target - $walked) / $run_length}]
        lappend points [list [expr {$x0 + ($x1 - $x0) * $part}] [expr {$y0 + ($y1 - $y0) * $part}]]
        break
      }
      set walked [expr {$walked + $run_length}]
    }
  }
  return [list $length $points]
}

set root_net [add_net clk_tiles]
set chain_head [add_buffer clkbuf_tiles_root $chain_master $port_x [expr {$port_y + 2 * $microns}] $clock_net $root_net]
set tile_heads [dict create]
dict for {number entry} $tile_paths {
  lassign $entry pin path
  lassign [path_points $path [expr {$chain_step * $microns}]] length points
  set net $root_net
  set first ""
  set index 0
  foreach point $points {
    lassign $point x y
    incr index
    set next [add_net clk_tile${number}_chain_$index]
    set inst [add_buffer clkbuf_tile${number}_chain_$index $chain_master $x $y $net $next]
    if {$first eq ""} {
      set first $inst
    }
    set net $next
  }
  set tile_net [add_net clk_u_tile$number]
  lassign [pin_middle $pin] x y
  set inst [add_buffer clkbuf_u_tile$number $tile_master $x $y $net $tile_net]
  if {$first eq ""} {
    set first $inst
  }
  $pin connect $tile_net
  dict set tile_heads $number $first
  puts [format "tile %d chain: %.0f um, %d buffers" $number [expr {$length / double($microns)}] [expr {[llength $points] + 1}]]
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
constrain_to_tree

# Tile pins level
# Delay buffers go in at the head of each chain whose tile pin is more than
# 10 ps before the latest one at the start, at the slow corner. A delay buffer
# takes about 19 ps, so the pins end within 10 ps before and 9 ps after that
# target. A target that moved with the latest pin chased the pins upward.
proc tile_pin_arrival {number} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins u_tile$number/clk] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk slow] * 1e12}]
}
proc delay_ahead_of {iterm name {legalize 1}} {
  set input [$iterm getNet]
  set link [add_net ${name}_net]
  $iterm disconnect
  $iterm connect $link
  set box [$iterm getBBox]
  add_buffer $name BUFx16f_ASAP7_75t_L [$box xMin] [$box yMin] $input $link
  if {$legalize} {
    detailed_placement
    estimate_parasitics -placement
  }
}
# Each delay goes in between the chain's first buffer and what drove it before,
# so a chain's delays stand in series ahead of it.
set padding [dict create]
set target ""
for {set round 0} {1} {incr round} {
  set arrivals [dict create]
  dict for {number head} $tile_heads {
    dict set arrivals $number [tile_pin_arrival $number]
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  }
  puts "tile pins at [join [lmap {n a} $arrivals {format "%d:%.1f" $n $a}] { }] ps, target [format %.1f $target] ps"
  set early [dict keys [dict filter $arrivals script {number arrival} {expr {$target - $arrival > 10.0}}]]
  if {![llength $early] || $round >= 20} break
  foreach number $early {
    dict incr padding $number
    delay_ahead_of [[dict get $tile_heads $number] findITerm A] \
      clkbuf_tile${number}_delay_[dict get $padding $number] 0
  }
  detailed_placement
  estimate_parasitics -placement
}
if {[llength $early]} {
  error "tiles [join $early {, }] still more than 10 ps before the target after $round rounds"
}
puts "tile chains' delay buffers: [join [lmap {n c} $padding {format "%d:%d" $n $c}] { }]"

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

set register_roots {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getName] ne "clkbuf_tiles_root"} {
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
