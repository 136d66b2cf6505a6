# Clock branches balanced again on the global routes, a stage of its own
# between the clock tree and the global route stage.
# Environment: as open_corners.tcl, plus OUTPUT (.odb) and TILE_LIB.
# The clock tree stage balances on the placement estimate, which takes every
# clock wire at M5's figures. The router puts the leaf nets on M2 and M3, and a
# leaf buffer feeding clock gate copies 50 to 100 um apart then took 99 ps
# where the estimate gave a few, so the global routes read 110 ps of skew at SS
# where the tree stage had left 26 (run w1). Here every branch (a leaf buffer,
# a gate copy, an SRAM's buffer, or a tile's chain with the middle of the tile
# view's clock tree path added) is moved toward the median branch at SS: one
# that is early gets a BUFx4f ahead of its head, and one that is late gives up
# one of the balance or delay buffers ahead of it, about 18 ps each. One round
# is made: in a session that had routed globally once, a second global route
# left pins without routes, and the repair after it stopped (EST-0104).

source [file dirname [info script]]/../common/open_corners.tcl
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.05
global_route -congestion_iterations 30
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
constrain_to_tree
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set balance_tolerance [expr {[info exists ::env(GRT_CLOCK_BALANCE_PS)] ? $::env(GRT_CLOCK_BALANCE_PS) : 12.0}]
set balance_step 18.0

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Head of the branch that a register clock pin hangs on: the clock pin of the
# gate copy above it, else the input of the buffer that drives it
proc branch_head {iterm} {
  set head ""
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set inst [driver_of $net]
    if {$inst eq ""} {
      return $head
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $head
    }
    if {$head eq ""} {
      set head $input
    }
    set net [$input getNet]
  }
  return $head
}

# Tile insertion: the middle of the slow view's clock tree path
set file [open $::env(TILE_LIB)]
set text [read $file]
close $file
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_min]
    || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_max]} {
  error "$::env(TILE_LIB) has no clock tree path figures"
}
set tile_insertion [expr {($tile_min + $tile_max) / 2}]

# Mean arrival at SS of each branch, keyed by its head pin
proc branch_arrivals {} {
  set branches [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set time [expr {[dict get $corners slow] * 1e12}]
    if {[[[$iterm getInst] getMaster] getName] eq "tsc_tile"} {
      set number [string range [[$iterm getInst] getName] 6 end]
      set first [[ord::get_db_block] findInst clkbuf_tile${number}_chain_1]
      if {$first eq "NULL"} {
        set first [[ord::get_db_block] findInst clkbuf_u_tile$number]
      }
      dict lappend branches [$first findITerm A] [expr {$time + $::tile_insertion}]
      continue
    }
    set head [branch_head $iterm]
    if {$head eq "" || $head eq "NULL"} continue
    dict lappend branches $head $time
  }
  return [dict map {head times} $branches {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

# The balance or delay buffer right ahead of a head, if its output feeds the head alone
proc padding_ahead {head} {
  set inst [driver_of [$head getNet]]
  if {$inst eq "" || ![regexp {^clkbuf_(balance_|tile\d+_delay_|grt_balance_)} [$inst getName]]} {
    return ""
  }
  set loads 0
  foreach iterm [[$head getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads == 1 ? $inst : ""}]
}

set added 0
set removed 0
set means [branch_arrivals]
set sorted [lsort -real [dict values $means]]
set target [lindex $sorted [expr {[llength $sorted] / 2}]]
set early [dict filter $means script {head mean} {expr {$target - $mean > $balance_tolerance}}]
set late [dict filter $means script {head mean} {expr {$mean - $target > $balance_tolerance}}]
puts [format "clock branches on the global routes: %d from %.1f to %.1f ps, median %.1f, %d early, %d late" \
  [dict size $means] [lindex $sorted 0] [lindex $sorted end] $target [dict size $early] [dict size $late]]
dict for {head mean} $late {
  set count [expr {max(1, int(($mean - $target) / $balance_step))}]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [padding_ahead $head]
    if {$buffer eq ""} break
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    $head disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $head connect $input
    incr removed
  }
}
dict for {head mean} $early {
  set count [expr {max(1, int(($target - $mean) / $balance_step))}]
  for {set index 0} {$index < $count} {incr index} {
    incr added
    set input [$head getNet]
    set link [odb::dbNet_create $block clkbuf_grt_balance_${added}_net]
    $link setSigType CLOCK
    $head disconnect
    $head connect $link
    set box [$head getBBox]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] clkbuf_grt_balance_$added]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $link
  }
}
puts "clock balance on the global routes: $added buffers added, $removed removed"
detailed_placement
check_placement -verbose
write_db $::env(OUTPUT)
