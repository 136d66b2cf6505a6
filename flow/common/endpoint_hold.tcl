# Delay cells ahead of hold misses that the timing repair leaves at macro pins.
# Sourced after open_corners.tcl.

# The hold repair left the misses at the tiles' and the FIFO macros' input pins
# alone (RSZ-0064, no buffer inserted: -95.9 ps FF at tile 0's settings on the
# first routed top, -43.8 ps at a FIFO macro's read enable after the second
# one's tree). Each such pin gets delay cells ahead of it, a round at a time,
# while its setup slack at SS stays at 5 ps or more.
# ECO_HOLD_AT_REGISTERS=1 takes the registers' data and scan inputs too. On the
# third routed top that put 18 delay cells ahead of register inputs with at
# least 80 ps of setup slack, where insert_buffer put them, and setup went from
# +0.4 to -40.3 ps on the estimate (run top-e11, stopped before its detailed
# route). ECO_DELAY_CELLS_BESIDE=1 puts each cell beside its pin and takes one
# that leaves the pin's setup under 5 ps out again at once, for pins with 20 ps
# of setup or more (the second round, runs top-e14 and top-e15). Without it the
# cells go where insert_buffer puts them, for pins with 80 ps of setup or more,
# as in the first round that made top-e12 (flow of 1217701). The option keeps
# that round reproducible from this script: a clean rebuild with the second
# round's placement of the cells made run top-e13, whose detailed route had not
# ended after 2 hours 13 minutes.
proc endpoint_pins {block} {
  set registers [expr {[info exists ::env(ECO_HOLD_AT_REGISTERS)] && $::env(ECO_HOLD_AT_REGISTERS)}]
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    } elseif {$registers && [$master isSequential]} {
      foreach name {D SI} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend pins [get_pins [$inst getName]/$name]
      }
    }
  }
  return $pins
}
set endpoint_hold_cells 0
# ECO_DELAY_CELLS lists the delay cells to try, largest delay first (default
# HB3xp67 alone). A cell that leaves the pin under 5 ps of setup is swapped for
# the next one in the list before it is taken out: at the top's FIFO read
# enables, HB3xp67 cost more than the 116 ps of setup at SS that they had
# (run w3), where a smaller cell would hold them.
proc repair_endpoint_hold {block margin rounds} {
  set names [expr {[info exists ::env(ECO_DELAY_CELLS)] ? $::env(ECO_DELAY_CELLS) : "HB3xp67"}]
  set smaller {}
  foreach name $names {
    unset_dont_use [get_lib_cells */${name}_ASAP7_75t_R]
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
    if {$master eq "NULL"} {
      error "delay cell ${name}_ASAP7_75t_R is not in the libraries"
    }
    lappend smaller $master
  }
  set smaller [lrange $smaller 1 end]
  # The cell is in each corner's library; insert_buffer takes one of them.
  set cell [lindex [get_lib_cells */[lindex $names 0]_ASAP7_75t_R] 0]
  set pins [endpoint_pins $block]
  set microns [$block getDbUnitsPerMicron]
  set beside [expr {[info exists ::env(ECO_DELAY_CELLS_BESIDE)] && $::env(ECO_DELAY_CELLS_BESIDE)}]
  set setup_floor [expr {$beside ? 20.0 : 80.0}]
  set total 0
  global endpoint_hold_cells
  for {set round 1} {$round <= $rounds} {incr round} {
    set inserted 0
    set held 0
    set undone 0
    set resized 0
    set short {}
    foreach pin $pins {
      set hold [get_property $pin slack_min]
      if {$hold ne "" && $hold < $margin} {
        lappend short $pin
      }
    }
    foreach pin $short {
      if {[get_property $pin slack_max] < $setup_floor} {
        incr held
        continue
      }
      incr endpoint_hold_cells
      set name eco_hold_$endpoint_hold_cells
      if {!$beside} {
        insert_buffer -buffer_cell $cell -load_pins [list $pin] \
          -buffer_name $name -net_name eco_hold_net_$endpoint_hold_cells
        incr total
        incr inserted
        continue
      }
      # The cell goes beside the pin, so that its own wire adds little.
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
        -buffer_name $name -net_name eco_hold_net_$endpoint_hold_cells
      # A cell that leaves the pin less than 5 ps of setup at SS is taken out
      # again. insert_buffer appends a number to the name given, so the cell
      # is found as the driver of the pin's new net; remove_buffers with no
      # instance would strip every buffer, so it is checked first.
      if {[get_property $pin slack_max] < 5.0} {
        set swapped 0
        foreach master $smaller {
          set driver ""
          foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
              set driver [$iterm getInst]
            }
          }
          if {$driver eq "" || ![string match $name* [$driver getName]]} {
            error "delay cell $name not found ahead of [get_full_name $pin] after its insertion"
          }
          $driver swapMaster $master
          if {[get_property $pin slack_max] >= 5.0} {
            set swapped 1
            break
          }
        }
        if {$swapped} {
          incr total
          incr inserted
          incr resized
          continue
        }
        set added ""
        foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set added [[$iterm getInst] getName]
          }
        }
        if {![string match $name* $added]} {
          error "delay cell $name not found ahead of [get_full_name $pin] after its insertion"
        }
        set inst [get_cells $added]
        if {[llength $inst] != 1} {
          error "delay cell $added not found by its name"
        }
        remove_buffers $inst
        incr undone
        incr held
        continue
      }
      incr total
      incr inserted
    }
    puts "endpoint hold, round $round: [llength $short] pins short, $inserted delay cells\
      ([expr {$resized ? "$resized of them smaller than [lindex $names 0]" : "all [lindex $names 0]"}]),\
      $held pins without setup slack for one ($undone of them after a try)"
    if {!$inserted} break
  }
  set_dont_use $::dont_use_cells
  return $total
}
