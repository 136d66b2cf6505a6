# Top clock tree: the register tree, the SRAMs hung on its leaves, and a branch of
# our own for the tiles that starts their clock early by their insertion delay.
# Then timing repair and detailed placement.
# Environment: as the common open_corners.tcl, plus OUTPUT (.odb), REPORT and TILE_LIB
# (the tile's slow view).

source [file dirname [info script]]/../common/open_corners.tcl
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Clock gates copied for each local register group
# One gate of the RTL clocks up to 428 registers spread over 60 x 120 um, and the
# builder hung a two-level subtree below it that it balanced against the free
# registers only coarsely (gated groups from 347 to 448 ps at SS, run clean-3).
# Each gate is copied until no copy clocks more than CTS_GATE_REGISTERS
# registers, by halving its registers along the longer side of their box, and
# every copy sits in the middle of its own group, so that it is a leaf-level
# sink of the register tree. The copies share the gate's enable and test pins.
set gate_registers [expr {[info exists ::env(CTS_GATE_REGISTERS)] ? $::env(CTS_GATE_REGISTERS) : 0}]

proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $index] [[$iterm getInst] getName] $iterm]
  }
  set sorted [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $entry 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_sinks [lrange $sorted $half end] $limit]]
}

proc sink_middle {sinks} {
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

set gates [lsort [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set copies 0
foreach name $gates {
  set inst [$block findInst $name]
  set output [[$inst findITerm GCLK] getNet]
  set sinks [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set groups [expr {$gate_registers > 0 ? [split_sinks $sinks $gate_registers] : [list $sinks]}]
  lassign [sink_middle [lindex $groups 0]] x y
  $inst setLocation $x $y
  set number 0
  foreach group [lrange $groups 1 end] {
    incr number
    set copy [odb::dbInst_create $block [$inst getMaster] ${name}_copy$number]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$output getName]_copy$number]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [sink_middle $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
  puts [format "%s: %d registers in %d groups" $name [llength $sinks] [llength $groups]]
}
puts "clock gate copies: $copies"
detailed_placement

# Scan enable tree
# The placement's repair hung the scan enable's 12,260 pins on a chain of
# buffers up to 45 deep, each driving 80 to 110 pins, and its branches at the
# record merge registers reached 475 ps of slew once routed. It is rebuilt as a
# tree: every 24 nearby pins on a BUFx4f in their middle, every 8 of those on a
# BUFx8 above them, and so on up to the port's buffer. Shift at 100 MHz leaves
# it most of 10 ns, and in functional mode it is constant.
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_en] getNet]
  set top_net $port_net
  set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set top_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set sinks {}
  set buffers {}
  set pending [list $top_net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne $top_net} {
      odb::dbNet_destroy $net
    }
  }
  set level 0
  set fanout 24
  set master BUFx4f_ASAP7_75t_L
  set created 0
  while {[llength $sinks] > $fanout} {
    set inputs {}
    set index 0
    foreach group [split_sinks $sinks $fanout] {
      incr index
      set net [odb::dbNet_create $block scan_en_tree_${level}_$index]
      foreach iterm $group {
        $iterm connect $net
      }
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_en_tree_buffer_${level}_$index]
      lassign [sink_middle $group] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm Y] connect $net
      lappend inputs [$inst findITerm A]
      incr created
    }
    puts "scan enable tree level $level: $index buffers"
    set sinks $inputs
    set fanout 8
    set master BUFx8_ASAP7_75t_L
    incr level
  }
  foreach iterm $sinks {
    $iterm connect $top_net
  }
  puts "scan enable tree: [llength $buffers] buffers removed, $created placed"
}
scan_enable_tree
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

# Leaf clusters
# The builder's clusters are not always compact: on run w2 a leaf held seven
# record merge registers and two others 110 um away (178 um of wire), and the
# packet decoder's high gate fed four leaves that each took registers from both
# of its groups 55 um apart (149 um of wire, 177 ps of slew at SS once routed).
# The router takes leaf nets on M2 and M3 (the clock layers hold only for the
# nets above the leaves), where a wire costs about twice what the estimate here
# takes for it. So every leaf net whose loads lie more than CTS_LEAF_RADIUS um
# from its buffer is split: its loads go into groups, each within that radius of
# its first load, the group nearest the buffer keeps it (moved to the group's
# middle) and every other group gets a copy of the buffer in its middle, driven
# from the same net, so every group stays at the same level of the tree.
set leaf_radius [expr {[info exists ::env(CTS_LEAF_RADIUS)] ? $::env(CTS_LEAF_RADIUS) * $microns : 0}]

proc pin_middle {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set split_nets 0
set split_buffers 0
if {$leaf_radius > 0} {
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$master isSequential] && [$master getType] ne "BLOCK"} {
        lappend loads $iterm
        set leaf 1
      } else {
        lappend loads $iterm
      }
    }
    if {!$leaf || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set origin [$driver getLocation]
    set farthest 0
    foreach iterm $loads {
      set farthest [expr {max($farthest, [manhattan [pin_middle $iterm] $origin])}]
    }
    if {$farthest > $leaf_radius} {
      lappend candidates [list [$net getName] $driver $loads]
    }
  }
  foreach candidate [lsort -index 0 $candidates] {
    lassign $candidate name driver loads
    set origin [$driver getLocation]
    set keyed [lmap iterm $loads {list [manhattan [pin_middle $iterm] $origin] [[$iterm getInst] getName] $iterm}]
    set left [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $entry 2}]
    set groups {}
    while {[llength $left]} {
      set seed [pin_middle [lindex $left 0]]
      set group {}
      set rest {}
      foreach iterm $left {
        if {[manhattan [pin_middle $iterm] $seed] <= $leaf_radius} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      lappend groups $group
      set left $rest
    }
    lassign [sink_middle [lindex $groups 0]] x y
    $driver setLocation $x $y
    set input [[$driver findITerm A] getNet]
    set number 0
    foreach group [lrange $groups 1 end] {
      incr number
      incr split_buffers
      set net [add_net split${number}_$name]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      lassign [sink_middle $group] x y
      add_buffer clkbuf_split_$split_buffers [[$driver getMaster] getName] $x $y $input $net
    }
    incr split_nets
    puts [format "leaf %s: %d loads in %d groups" $name [llength $loads] [llength $groups]]
  }
  detailed_placement
}
puts "leaf nets split: $split_nets, with $split_buffers buffers added"

# SRAMs on the register tree
# Each SRAM clock pin gets a buffer of its own beside it, driven from the net
# above the nearest leaf buffer of the free tree, so that it sits at the leaves'
# level. Hung on the leaf net itself, the pin stretched that leaf to 46 um and
# its registers saw 109 ps of clock slew at SS.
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

set sram_buffers 0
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
      set best $leaf
    }
  }
  set parent [[[lindex $best 1] findITerm A] getNet]
  set name clkbuf_sram_[incr sram_buffers]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $name]
  $inst setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $parent
  [$inst findITerm Y] connect $net
  $pin connect $net
  puts [format "%s/%s beside %s, on %s, %.1f um from its driver" [[$pin getInst] getName] [[$pin getMTerm] getName] \
    [[lindex $best 1] getName] [$parent getName] [expr {$best_distance / double($microns)}]]
}
detailed_placement

# Tile branch
# A chain of buffers from the clock port to each tile's clock pin, with a buffer
# every 80 um or less along a path that keeps to the channels. The port is on
# the west edge below the corner's north end. For the northwest tiles the path
# runs east to the channel between the banks and the tiles and up it, and for
# the southeast tiles east to the banks' west side, along it to the gap between
# two banks, and through the gap to the channel beside the tiles. The chains
# start from one root at the port, and the earlier ones get delay buffers at
# their heads below, until every tile's pin is within 10 ps of the latest. A
# BUFx16f takes about 25 ps at SS on its own, and 75 to 80 um between buffers
# took 33 to 37 ps a stage on the extracted wires of an earlier trunk (run
# top-s1), where a buffer every 40 um made the chain slower.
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
set south_tile [inst_box u_tile4]
set south_bank [inst_box u_bank4.u_ram]
set channel_x [expr {([$south_bank xMax] + [$south_tile xMin]) / 2}]
set bank_west_x [expr {[$south_bank xMin] - 8 * $microns}]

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
    set path [list [list $port_x $port_y] [list $corridor_x $port_y] [list $corridor_x $y]]
  } else {
    set gap [expr {$number < 6 ? [bank_gap 4 5] : [bank_gap 6 7]}]
    set path [list [list $port_x $port_y] [list $bank_west_x $port_y] [list $bank_west_x $gap] \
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
set chain_head [add_buffer clkbuf_tiles_root $chain_master [expr {$port_x + 2 * $microns}] $port_y $clock_net $root_net]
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

# Register tree balance
# Each gate copy, and each leaf buffer of the free tree, heads a branch of
# registers. Branches whose mean arrival at SS lies more than CTS_BALANCE_PS
# before the latest branch get buffers ahead of their head, a round at a time,
# with the estimate taken again after each. Every register ends up within that
# band of the latest branch, and the tile loop below moves all of them together.
set balance_ps [expr {[info exists ::env(CTS_BALANCE_PS)] ? $::env(CTS_BALANCE_PS) : 0}]
set balance_master BUFx4f_ASAP7_75t_L

proc branch_head {iterm} {
  set head ""
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return $head
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    if {$head eq ""} {
      set head [$inst findITerm A]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $head
    }
    set net [$input getNet]
  }
  return $head
}

proc branch_arrivals {} {
  set branches [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies {tsc_tile}] clk] {
    set head [branch_head [sta::sta_to_db_pin $pin]]
    if {$head eq "" || $head eq "NULL"} continue
    dict lappend branches $head [expr {[dict get $corners slow] * 1e12}]
  }
  return [dict map {head times} $branches {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

set balance_buffers 0
if {$balance_ps > 0} {
  set target ""
  for {set round 0} {$round < 8} {incr round} {
    set means [branch_arrivals]
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    set early [dict filter $means script {head mean} {expr {$target - $mean > $balance_ps}}]
    puts [format "balance round %d: %d branches from %.1f to %.1f ps against %.1f, %d more than %.0f ps early" \
      $round [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] \
      [tcl::mathfunc::max {*}[dict values $means]] $target [dict size $early] $balance_ps]
    if {![dict size $early]} break
    dict for {head mean} $early {
      set count [expr {$round == 0 ? max(1, int(($target - $mean) / 25.0)) : 1}]
      for {set index 0} {$index < $count} {incr index} {
        incr balance_buffers
        set input [$head getNet]
        set link [add_net clkbuf_balance_${balance_buffers}_net]
        $head disconnect
        $head connect $link
        set box [$head getBBox]
        add_buffer clkbuf_balance_$balance_buffers $balance_master [$box xMin] [$box yMin] $input $link
      }
    }
    detailed_placement
    estimate_parasitics -placement
  }
}
puts "register tree balance buffers: $balance_buffers"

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

# Scan chains in clock leaf order
# Stitched by location before the tree, a chain hops between flops on different
# leaves at almost every step, and with up to 40 ps of skew at FF between leaves
# the hold repair put 7,500 delay cells on scan inputs alone. Each chain keeps
# its flops but takes them a leaf at a time, leaves in the order of their flops'
# mean place in the old chain, so only the hops between leaves see skew.
proc clock_leaf {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# The next flop of a chain, or its scan_out buffer, through any buffers that the
# placement's repair put on the way
proc chain_next {net tail_buffer} {
  set pending [list $net]
  set buffers {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {$inst eq $tail_buffer} {
        return [list tail $inst $buffers]
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst $buffers]
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list none "" $buffers]
}

set chain_report {}
set chain_lists {}
set scan_buffers {}
for {set chain 0} {[$block findNet scan_chain${chain}_head] ne "NULL"} {incr chain} {
  set head [$block findNet scan_chain${chain}_head]
  set tail_buffer [$block findInst scan_out${chain}_buffer]
  set order {}
  set net $head
  while {1} {
    lassign [chain_next $net $tail_buffer] kind inst buffers
    set scan_buffers [concat $scan_buffers $buffers]
    if {$kind ne "flop"} break
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$kind ne "tail" || ![llength $order]} {
    error "scan chain $chain does not trace from its head to scan_out${chain}_buffer"
  }
  set groups [dict create]
  set index 0
  foreach flop $order {
    dict lappend groups [clock_leaf $flop] [list $index $flop]
    incr index
  }
  set ranked {}
  dict for {leaf members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
  }
  set new_order {}
  foreach entry [lsort -real -index 0 $ranked] {
    foreach member [lindex $entry 1] {
      lappend new_order [lindex $member 1]
    }
  }
  while {[regexp $::env(SCAN_NOT_LAST) [[lindex $new_order end] getName]]} {
    for {set keep [expr {[llength $new_order] - 2}]} {$keep >= 0} {incr keep -1} {
      if {![regexp $::env(SCAN_NOT_LAST) [[lindex $new_order $keep] getName]]} break
    }
    set moved [lindex $new_order $keep]
    set new_order [concat [lreplace $new_order $keep $keep] [list $moved]]
  }
  foreach flop $order {
    [$flop findITerm SI] disconnect
  }
  [$tail_buffer findITerm A] disconnect
  set previous $head
  foreach flop $new_order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  [$tail_buffer findITerm A] connect $previous
  lappend chain_report "chain $chain: [llength $new_order] flops,\
    [[lindex $new_order 0] getName] to [[lindex $new_order end] getName]"
  puts "scan chain $chain: [dict size $groups] clock leaves"
  lappend chain_lists $new_order
}
# Buffers that served only the old hops
set removed 1
set scan_buffers_removed 0
while {$removed} {
  set removed 0
  set kept {}
  foreach inst $scan_buffers {
    set output [[$inst findITerm Y] getNet]
    set loads [llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads || [llength [$output getBTerms]]} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr scan_buffers_removed
    set removed 1
  }
  set scan_buffers $kept
}
puts "scan chain buffers left without loads and removed: $scan_buffers_removed"

set file [open $::env(BUILD_DIR)/reports/scan_chains.txt w]
puts $file [join $chain_report \n]
set chain 0
foreach order $chain_lists {
  puts $file "\nchain $chain"
  puts $file [join [lmap flop $order {$flop getName}] \n]
  incr chain
}
close $file
puts [join $chain_report \n]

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
# The hold repair leaves the FIFO macros' read enables alone (RSZ-0064), which
# the output ready reaches with 40 ps too little at FF, so they get delay cells
# of their own.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_hold 10
source [file dirname [info script]]/../common/endpoint_hold.tcl
puts "delay cells ahead of macro pins: [repair_endpoint_hold $block 10.0 8]"

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $::env(OUTPUT)

set parasitics "placement estimate"
source [file dirname [info script]]/../common/stage_report.tcl
