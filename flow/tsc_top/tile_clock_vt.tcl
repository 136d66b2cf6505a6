# Tiles' clock chains set by threshold flavour on the routed top: no cell moves,
# no wire changes.
# Environment: as open_corners.tcl, plus OUTPUT (.odb), REPORT and TILE_CLOCK (the
# tile's clock latency report, flow/tsc_top/tile_clock.tcl). INPUT is the routed
# database with its extracted parasitics beside it (.spef).
#
# Why: the clock tree stage starts each tile's clock early by the tile's own
# insertion delay, so that the tiles' registers are clocked with the top's, and
# the balance stage moves each tile's chain toward the median branch on the
# global routes. On the extracted wires of run rb2 the tiles' registers still
# came 18.1 ps after the top's registers on average at SS (tile 3: 49 ps after),
# and since the port budgets count from the mean arrival of all registers,
# flat timing read that mean 12 ps later than the top's own timing does and
# failed setup at the tower input registers by 7.8 ps. Only flat timing and
# this stage see the tiles' registers: the top's own timing counts the mean over
# its own registers alone.
#
# The tile's mean latency at SS (209.3 ps on run rb3's tile, which is rb2's
# again) lies 2.4 ps below the middle of its slow view's shortest and longest
# paths (211.7), which the clock tree and balance stages take, so the lateness
# comes from the routes, not from that figure.
#
# Here each tile's registers are placed at the arrival at its clock pin plus the
# mean latency inside the tile (TILE_CLOCK), and compared with the mean arrival
# at the top's registers at SS. While even the earliest tile is late, the
# shared root of the tile branch and the delay buffers ahead of it take a faster
# flavour, one at a time. Then the buffers of each tile's own chain, from the one
# after the shared root down to the one that drives the tile's pin, take a
# faster flavour one at a time, the head first, while its registers are more
# than TILE_CLOCK_TOLERANCE_PS (default 2) late, or a slower one while they are
# more than that early. A swap that leaves the tile further from the top's mean
# than before is undone. A flavour swap keeps the cell's layout and pins, so the
# extraction stands; the threshold-swap stage after this one repairs the paths
# into and out of the tiles on it.

source [file dirname [info script]]/../common/open_corners.tcl
source [file dirname [info script]]/../common/vt_swap.tcl
set block [ord::get_db_block]

estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(INPUT)].spef
}
constrain_to_tree

set tolerance [expr {[info exists ::env(TILE_CLOCK_TOLERANCE_PS)] ? $::env(TILE_CLOCK_TOLERANCE_PS) : 2.0}]

# The tile's mean clock latency at SS
set file [open $::env(TILE_CLOCK)]
set text [read $file]
close $file
if {![regexp -line {^mean ([0-9.]+)$} $text -> tile_mean]} {
  error "$::env(TILE_CLOCK) has no mean latency line"
}

proc summary {label} {
  sta::find_requireds
  set line [format "%s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
  puts $line
  return $line
}

# Mean arrival at the top's registers at SS (the tiles and SRAMs are left out,
# as the constraints' port budgets leave them out)
proc top_mean {} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict exists $means slow]} {
    error "no clock arrival at the top's registers at the slow corner"
  }
  return [expr {[dict get $means slow] * 1e12}]
}

# Arrival at SS at a tile's clock pin, midway between early and late
proc tile_pin_arrival {number} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins u_tile$number/clk] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk slow] * 1e12}]
}

# The buffers from a tile's clock pin back to the shared root (left out), head first
proc tile_chain {block number} {
  set cells {}
  set net [[[$block findInst u_tile$number] findITerm clk] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver getName] eq "clkbuf_tiles_root"} {
      return [lreverse $cells]
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      error "tile $number's clock passes [$driver getName] ([[$driver getMaster] getName]), not a buffer"
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  error "tile $number's clock chain is longer than 40 buffers"
}

set layout_before [vt_layout_census $block]
set start [summary "before"]
set mean [top_mean]
set lines {}
lappend lines [format "top's registers' mean arrival at SS %.1f ps; tile's mean latency %.1f ps; tolerance %.1f ps" \
  $mean $tile_mean $tolerance]
set swaps 0

# Shared part: the root of the tile branch and the delay buffers ahead of it,
# which move every tile at once, while even the earliest tile is late
proc shared_chain {block} {
  set cells {}
  set inst [$block findInst clkbuf_tiles_root]
  if {$inst eq "NULL"} {
    error "no clkbuf_tiles_root in the database"
  }
  for {set depth 0} {$depth < 40} {incr depth} {
    lappend cells $inst
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_tiles_delay_* [$driver getName]]} {
      return [lreverse $cells]
    }
    set inst $driver
  }
  error "the tile branch's root has more than 40 delay buffers ahead of it"
}
proc earliest_offset {tile_mean} {
  set mean [top_mean]
  set offsets {}
  for {set number 0} {$number < 8} {incr number} {
    lappend offsets [expr {[tile_pin_arrival $number] + $tile_mean - $mean}]
  }
  return [tcl::mathfunc::min {*}$offsets]
}
# Swaps the cells' flavours one at a time in a direction (+1 faster, -1 slower),
# while the offset that the command gives lies beyond the tolerance on that side;
# a swap that leaves the offset further from zero is undone and ends the walk.
# Returns the first and last offsets and the swaps kept.
proc swap_toward {cells direction offset_command tolerance} {
  set offset [eval $offset_command]
  set first $offset
  set changed {}
  foreach inst $cells {
    if {$direction > 0 ? $offset <= $tolerance : $offset >= -$tolerance} break
    set old [$inst getMaster]
    set new [vt_neighbour $old $direction]
    if {$new eq ""} continue
    $inst swapMaster $new
    set next [eval $offset_command]
    if {abs($next) >= abs($offset)} {
      $inst swapMaster $old
      break
    }
    set offset $next
    lappend changed "[$inst getName] [$new getName]"
  }
  return [list $first $offset $changed]
}
proc add_swaps {text changed} {
  lappend ::lines $text
  foreach swap $changed {
    lappend ::lines "  $swap"
  }
  incr ::swaps [llength $changed]
}

lassign [swap_toward [shared_chain $block] 1 [list earliest_offset $tile_mean] $tolerance] first offset changed
add_swaps [format "shared root: earliest tile %+.1f ps from the top's mean, %+.1f ps after %d swaps" \
  $first $offset [llength $changed]] $changed

# The root's input shares the clock port's net with the register tree's root, so
# a swap of the root moves the top's mean a little (0.4 ps on a scratch run on
# rb3's tree): the tiles' own chains are set against the mean after it.
set mean [top_mean]
lappend lines [format "top's registers' mean arrival at SS after the shared part %.1f ps" $mean]

proc tile_offset {number tile_mean mean} {
  return [expr {[tile_pin_arrival $number] + $tile_mean - $mean}]
}
for {set number 0} {$number < 8} {incr number} {
  set chain [tile_chain $block $number]
  set offset [tile_offset $number $tile_mean $mean]
  set direction [expr {$offset > 0 ? 1 : -1}]
  lassign [swap_toward $chain $direction [list tile_offset $number $tile_mean $mean] $tolerance] first offset changed
  add_swaps [format "tile %d: %d chain buffers, registers %+.1f ps from the top's mean, %+.1f ps after %d swaps" \
    $number [llength $chain] $first $offset [llength $changed]] $changed
}
# The top's mean does not move any more: no tile's own chain shares a net with the
# register tree
set mean_after [top_mean]
if {abs($mean_after - $mean) > 0.05} {
  error [format "the top's mean arrival moved from %.2f to %.2f ps" $mean $mean_after]
}
set end [summary "after"]
vt_check_layouts $layout_before [vt_layout_census $block]

set file [open $::env(REPORT) w]
puts $file [join $lines \n]
puts $file $start
puts $file $end
close $file
puts [join $lines \n]
puts "tile chain swaps: $swaps"

write_db $::env(OUTPUT)
# No wire moved, so the extraction read at the start stands for the new database.
file copy -force [file rootname $::env(INPUT)].spef [file rootname $::env(OUTPUT)].spef
