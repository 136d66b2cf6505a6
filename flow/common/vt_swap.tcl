# Threshold swaps on a routed level: procedures, sourced by the Vt ECO stage.
# A cell's threshold flavours (R, L and SL on ASAP7) share one layout and the same
# pins, so a swap between them leaves every wire where it is, and the extracted
# parasitics stay valid: the timing after the swaps is the timing of the final
# layout, with no estimate of new wires in it. Each swap is kept only when it
# helps the slack through the cell and leaves the other check's slack through the
# cell no worse than it was, or above its margin.

set ::vt_order {R L SL}

# The master of the next flavour in a direction (+1 faster, -1 slower), or ""
proc vt_neighbour {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $::vt_order $flavour] + $direction}]
  if {$index < 0 || $index >= [llength $::vt_order]} {
    return ""
  }
  set other [[ord::get_db] findMaster $stem[lindex $::vt_order $index]]
  return [expr {$other eq "NULL" ? "" : $other}]
}

# The name of a standard cell's output pin, or "" for none or several. Pins are
# looked up by name at each use, since a swap may replace the pin objects.
proc vt_output_pin {inst} {
  set found ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {$found ne ""} {
        return ""
      }
      set found [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $found
}

# The clock network's cells: every cell that drives a net of type CLOCK. Their
# swaps would move clock arrivals, which the port registers' budgets and the
# clock pins' slew count from, so they are left alone here.
proc vt_clock_cells {block} {
  set cells [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set cells [[$iterm getInst] getName] 1
      }
    }
  }
  return $cells
}

# The database instance of an STA pin's cell, or NULL. Looked up through STA's own
# link to the database: the database keeps a bus register's name escaped
# (tile_et\[370\]_reg) where STA gives it plain, so a lookup by STA's name
# missed every register with a bus index in its name (up to the flow of run w4,
# these were never tried for a swap, nor their clock buffers).
proc vt_db_inst {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [expr {$inst eq "" ? "NULL" : $inst}]
}

# The names of the standard cells of a path's data part, from its startpoint on,
# the launching register included, the capturing cell, ports and any macro or
# block left out. Read through STA's own objects only: a path end does not
# outlive a change of the netlist, so the names are taken before any swap.
proc vt_data_cells {block path_end clock_cells} {
  set pins [lreverse [[$path_end path] pins]]
  set start 0
  for {set i 0} {$i < [llength $pins]} {incr i} {
    set pin [lindex $pins $i]
    if {[$pin is_top_level_port] || ![$pin is_driver]} continue
    set inst [vt_db_inst $pin]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
      set start $i
    }
  }
  set cells {}
  foreach pin [lrange $pins $start end-1] {
    if {[$pin is_top_level_port]} continue
    set inst [vt_db_inst $pin]
    if {$inst eq "NULL"} continue
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [dict exists $clock_cells $name]} continue
    if {[lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
  }
  return $cells
}

# Slack through a cell, in ps: its output pin's worst max (setup) or min (hold)
# slack over both corners. A pin with no path through it counts as far met.
proc vt_pin_slack {pin_name kind} {
  set slack [get_property [get_pins $pin_name] slack_$kind]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    return 1e6
  }
  return $slack
}

# Hold margins of their own at some endpoints, by STA's pin name: the input pins
# of some blocks (vt_set_block_margin) and the data pins that an input port
# reaches (vt_set_port_margin). ::vt_block_hold_margin is the largest of them.
# Blocks: the top's flat timing reads hold inside a tile about 8 ps worse than
# the top reads it at the tile's pin from the tile's view (run w5: -1.3 ps at
# u_tile3/u_input.pin_et[72]_reg/D where the top read +6.6 ps at u_tile3/tw_et[72]).
set ::vt_block_pins [dict create]
set ::vt_block_hold_margin 0.0
proc vt_set_pin_margin {name margin} {
  if {![dict exists $::vt_block_pins $name] || [dict get $::vt_block_pins $name] < $margin} {
    dict set ::vt_block_pins $name $margin
  }
  set ::vt_block_hold_margin [expr {max($::vt_block_hold_margin, $margin)}]
}
proc vt_set_block_margin {block masters margin} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        vt_set_pin_margin [$inst getName]/[[$iterm getMTerm] getName] $margin
        incr count
      }
    }
  }
  return $count
}
# Ports: the data pins of registers and blocks that an input port reaches
# through logic alone, the clock and the scan enable left out. Their hold counts
# from the register that the port budgets name, which sign-off picks again on
# its own extraction. On run rb4's global routes the two worst hold endpoints
# were tower input registers (+3.4 and +5.2 ps at FF), with +89 ps of setup at
# SS, whose clock comes over a wire of 52.6 ps at FF (161 ps slew); sign-off
# read -4.7 ps at one of them on the layout of 62496cc, as reported from a run
# outside this project. Returns the number of endpoints.
proc vt_set_port_margin {block margin} {
  set ::vt_walk_found [dict create]
  foreach bterm [vt_signal_ports $block] {
    if {[$bterm getIoType] eq "INPUT"} {
      vt_port_walk $bterm vt_port_pin_visit
    }
  }
  dict for {name unused} $::vt_walk_found {
    vt_set_pin_margin $name $margin
  }
  return [dict size $::vt_walk_found]
}
proc vt_port_pin_visit {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    return 0
  }
  # STA's name: the database escapes a bus index in an instance name
  set name [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
  if {![llength [get_pins -quiet $name]]} {
    error "vt_set_port_margin: STA has no pin $name"
  }
  dict set ::vt_walk_found $name 1
  return 1
}
# The ports with a signal net, the clock and the scan enable left out
proc vt_signal_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ni {clk scan_en}} {
      lappend ports $bterm
    }
  }
  return $ports
}
# Walks the signal nets from a port through the cells on the way, forward from
# an input or backward from an output, and calls visit with each pin met that
# faces the walk (an input going forward, an output going back); the walk stops
# at a pin for which visit returns 1 and goes through that pin's cell otherwise.
proc vt_port_walk {bterm visit} {
  set inward [expr {[$bterm getIoType] eq "INPUT"}]
  set pending [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$inward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      if {[$visit $iterm]} continue
      foreach other [[$iterm getInst] getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && [$next getSigType] eq "SIGNAL"
            && ($inward ? [$other isOutputSignal] : [$other isInputSignal])} {
          lappend pending $next
        }
      }
    }
  }
}
# The margin that an endpoint aims for, in ps
proc vt_endpoint_margin {kind name margin} {
  if {$kind eq "min" && [dict exists $::vt_block_pins $name]} {
    return [expr {max($margin, [dict get $::vt_block_pins $name])}]
  }
  return $margin
}
# Path ends, worst first, whose slack is under their endpoint's margin
proc vt_failing_ends {kind margin max_paths} {
  set search [expr {$kind eq "min" ? max($margin, $::vt_block_hold_margin) : $margin}]
  set found {}
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count $max_paths \
      -endpoint_path_count 1 -slack_max $search -sort_by_slack] {
    if {[sta::time_sta_ui [$path_end slack]] < [vt_endpoint_margin $kind [get_full_name [$path_end pin]] $margin]} {
      lappend found $path_end
    }
  }
  return $found
}
# The sum over endpoints of what their slack lacks of their margin, in ps
proc vt_shortfall {kind margin} {
  set sum 0.0
  foreach path_end [vt_failing_ends $kind $margin 5000] {
    set sum [expr {$sum + [vt_endpoint_margin $kind [get_full_name [$path_end pin]] $margin] \
      - [sta::time_sta_ui [$path_end slack]]}]
  }
  return $sum
}

# One round: every cell on the data part of each path that misses the check by
# more than its margin is tried one flavour step away (faster for setup, slower
# for hold), worst path first. Returns the number of swaps kept.
proc vt_swap_round {block kind margin other_margin max_paths} {
  set clock_cells [vt_clock_cells $block]
  if {$kind eq "max"} {
    set direction 1
    set other min
  } else {
    set direction -1
    set other max
  }
  set path_ends [vt_failing_ends $kind $margin $max_paths]
  set names {}
  foreach path_end $path_ends {
    lappend names {*}[vt_data_cells $block $path_end $clock_cells]
  }
  set paths [llength $path_ends]
  unset path_ends
  set tried [dict create]
  set kept 0
  set rejected 0
  foreach name $names {
    if {[dict exists $tried $name]} continue
    dict set tried $name 1
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set next [vt_neighbour $master $direction]
    if {$next eq ""} continue
    set pin [vt_output_pin $inst]
    if {$pin eq ""} continue
    set before [vt_pin_slack $pin $kind]
    set before_other [vt_pin_slack $pin $other]
    $inst swapMaster $next
    set after [vt_pin_slack $pin $kind]
    set after_other [vt_pin_slack $pin $other]
    if {$after > $before + 0.1 && $after_other >= min($before_other, $other_margin)} {
      incr kept
    } else {
      $inst swapMaster $master
      incr rejected
    }
  }
  puts [format "vt swaps (%s), %d paths under %.1f ps: %d cells tried, %d swaps kept, %d undone" \
    [expr {$kind eq "max" ? "setup, faster" : "hold, slower"}] $paths $margin \
    [dict size $tried] $kept $rejected]
  return $kept
}

# Share of the level's standard cells by flavour, as counted by cell
proc vt_census {block} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

# The layout of every cell (its master less the flavour), its place and its
# orientation, by name
proc vt_layout_census {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} layout
    dict set cells [$inst getName] [list $layout [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Stops with an error unless two censuses of vt_layout_census hold the same
# cells with the same layouts, places and orientations: nothing but flavours
# may change. Checked on bad inputs by tests/vt_checks.tcl.
proc vt_check_layouts {before after} {
  if {[dict size $after] != [dict size $before]} {
    error "the cell count changed: [dict size $before] to [dict size $after]"
  }
  dict for {name layout} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $layout} {
      error "cell $name changed its layout, place or orientation"
    }
  }
}

# The pin names of the violations in the text of 'report_check_types -max_slew
# -violators', which must be as many as STA counts: a line that the pattern
# misses stops the stage. Checked on bad inputs by tests/vt_checks.tcl.
proc vt_parse_slew_violations {text count} {
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  if {[llength $pins] != $count} {
    error "[llength $pins] pins read from the slew report, $count counted"
  }
  return $pins
}
