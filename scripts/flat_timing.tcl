# Flat timing of a level with its hardened blocks read as routed netlists; see flow/flat.mk.

set script_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)

# Summary
# Run after the sessions, in a plain Tcl shell. Every session must have left its
# figures, complete and parsed, and a zero exit code.
if {$::env(STEP) eq "summary"} {
  set dry_run [expr {$::env(DRY_RUN) eq "1"}]
  set failures {}
  set rows {}
  set clock_rows {}
  set slews {}
  set references {}
  foreach session $::env(SESSIONS) {
    set code_file $out_dir/$session.rc
    set figures_file $out_dir/$session.figures
    if {![file exists $code_file]} {
      lappend failures "$session: did not run"
      continue
    }
    set code [string trim [read [set file [open $code_file]]]]
    close $file
    if {$code ne "0"} {
      set cause [expr {$code eq "124" ? "timed out" : "exit code $code"}]
      if {[file exists $out_dir/$session.log]} {
        set file [open $out_dir/$session.log]
        set errors [lsearch -all -inline -regexp [split [read $file] \n] {^Error}]
        close $file
        if {[llength $errors]} { append cause ", [lindex $errors end]" }
      }
      lappend failures "$session: $cause"
      continue
    }
    if {![file exists $figures_file]} {
      lappend failures "$session: no figures"
      continue
    }
    set figures {}
    set file [open $figures_file]
    foreach line [split [read $file] \n] {
      if {$line eq ""} continue
      if {![regexp {^(\w+) (.*)$} $line -> key value]} {
        lappend failures "$session: unparsed line '$line'"
        continue
      }
      if {$key eq "clock"} {
        lappend clock_rows [list $session {*}$value]
      } else {
        dict set figures $key $value
      }
    }
    close $file
    set keys {setup_wns setup_tns hold_wns hold_tns unannotated partial top_spef reference clock_slew seconds end}
    set missing {}
    foreach key $keys {
      if {![dict exists $figures $key]} { lappend missing $key }
    }
    if {[llength $missing]} {
      lappend failures "$session: figures lack $missing"
      continue
    }
    dict with figures {
      lappend rows [format "%-14s %9.1f %12.1f %9.1f %12.1f %6d %6d  %5s %6d" $session \
        $setup_wns $setup_tns $hold_wns $hold_tns $unannotated $partial $top_spef $seconds]
      if {$setup_wns < 0} { lappend failures "$session: setup slack $setup_wns ps" }
      if {$hold_wns < 0} { lappend failures "$session: hold slack $hold_wns ps" }
      if {$unannotated + $partial > 0} {
        lappend failures "$session: $unannotated unannotated and $partial partially annotated drivers"
      }
      if {$top_spef ne "yes"} { lappend failures "$session: the top level has no parasitics" }
      lappend slews [list $session $clock_slew]
      lappend references $session $reference
    }
  }

  set report [open $out_dir/flat_timing.txt.partial w]
  if {$::env(TILES) ne ""} {
    puts $report "Flat timing of $::env(TOP_CELL), with every $::env(TILE_CELL) read as its routed netlist\n"
  } else {
    puts $report "Timing of $::env(TOP_CELL) alone, from its routed netlist\n"
  }
  puts $report "top netlist   $::env(TOP_NETLIST)"
  puts $report "top SPEF      [expr {$::env(TOP_SPEF) eq "" ? "none" : $::env(TOP_SPEF)}]"
  if {$::env(TILES) ne ""} {
    puts $report "tile netlist  $::env(TILE_NETLIST)"
    puts $report "tile SPEF     $::env(TILE_SPEF), read at $::env(TILES)"
  }
  puts $report ""
  puts $report "Slack (ps) and unannotated drivers"
  puts $report [format "%-14s %9s %12s %9s %12s %6s %6s  %5s %6s" session "setup WNS" "setup TNS" \
    "hold WNS" "hold TNS" unann partly "SPEF" "time/s"]
  puts $report [join $rows \n]
  puts $report ""
  puts $report "Clock arrival at the register clock pins, midway between early and late (ps)"
  puts $report "(entry: at a tile's first clock buffers; inside: a tile's mean less its entry)"
  puts $report [format "%-14s %-10s %6s %7s %7s %7s %7s %9s %7s %7s" session group pins min max mean skew \
    "pin slew" entry inside]
  set means {}
  foreach row $clock_rows {
    puts $report [format "%-14s %-10s %6d %7.1f %7.1f %7.1f %7.1f %9.1f %7s %7s" {*}$row]
    lassign $row session group pins earliest latest mean skew
    dict set means $session $group $mean
    if {$group eq "registers"} { dict set spread $session $skew }
  }
  puts $report ""
  dict for {session groups} $means {
    if {[dict exists $groups tiles]} {
      puts $report [format "%-14s tiles' mean less the top's %6.1f ps, skew across both levels %6.1f ps" $session \
        [expr {[dict get $groups tiles] - [dict get $groups top]}] [dict get $spread $session]]
    }
  }
  foreach {session reference} $references {
    puts $report [format "%-14s port budgets from %s" $session $reference]
  }
  puts $report ""
  foreach pair $slews {
    lassign $pair session slew
    if {[string match typical.* $session]} {
      puts $report [format "worst clock pin slew at typical (%s) %.1f ps, limit 60 ps: %s" $session $slew \
        [expr {$slew <= 60 ? "met" : "exceeded"}]]
    }
  }

  # A dry run still fails on a session that did not finish.
  set broken [llength [lsearch -all -regexp $failures {: (did not run|timed out|exit code|no figures|unparsed|figures lack)}]]
  if {$dry_run && !$broken} {
    set verdict "FLAT DRY RUN"
  } elseif {[llength $failures]} {
    set verdict "FLAT FAIL"
  } else {
    set verdict "FLAT PASS"
  }
  if {[llength $failures]} {
    puts $report "\n[expr {$verdict eq "FLAT DRY RUN" ? "Would fail" : "Failed"}]:"
    foreach failure $failures { puts $report "  $failure" }
  }
  puts $report "\n$verdict"
  close $report
  file rename -force $out_dir/flat_timing.txt.partial $out_dir/flat_timing.txt
  puts $verdict
  exit [expr {$verdict eq "FLAT FAIL"}]
}

# Session: one corner and one mode
set start [clock seconds]
source $script_dir/../flow/common/asap7.tcl
sta::set_thread_count $::env(THREADS)
suppress_msg 1212
set corner $::env(CORNER)
set session $corner.$::env(MODE)
set dry_run [expr {$::env(DRY_RUN) eq "1"}]
set tiles $::env(TILES)
set tile_cell $::env(TILE_CELL)

proc mark {step} {
  puts "flat timing: $step at [expr {[clock seconds] - $::start}] s"
}

# Runs a command and stops on any warning or error it prints, except those that match allowed.
proc checked {allowed args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} { error $result }
  foreach line [split $messages \n] {
    if {[regexp {^(Warning|Error)} $line] && ($allowed eq "" || ![regexp $allowed $line])} {
      error "[lindex $args 0] stopped on: $line"
    }
  }
  return $result
}

# Inputs
set inputs [list $::env(TOP_NETLIST) $::env(SDC)]
if {$::env(TOP_SPEF) ne ""} {
  lappend inputs $::env(TOP_SPEF)
} elseif {!$dry_run} {
  error "no SPEF for $::env(TOP_CELL): only a dry run (DRY_RUN=1) goes without"
}
if {[llength $tiles]} {
  lappend inputs $::env(TILE_NETLIST) $::env(TILE_SPEF)
}
foreach path $inputs {
  if {![file readable $path]} { error "$path is missing" }
}

# Views
# The SRAMs have a typical view only, which the constraints derate by 10%.
set memories {fakeram7_64x256 fakeregfile_128x64}
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
foreach lib $liberty($kit_corner) {
  read_liberty $lib
}
foreach memory $memories {
  read_liberty $lib_dir/$memory.lib
}

mark "views read"

# Netlists
# Fill and tap cells have no Liberty and link as empty boxes; any other unknown
# module is an error, a missing tile netlist among them.
read_verilog $::env(TOP_NETLIST)
if {[llength $tiles]} {
  read_verilog $::env(TILE_NETLIST)
}
checked {^Warning 198: .* module (FILLER\w*|TAPCELL)_ASAP7_75t_S?[LR] not found} link_design $::env(TOP_CELL)

set linked {}
foreach instance [get_cells -quiet *] {
  if {[get_property $instance ref_name] eq $tile_cell} {
    if {![get_property $instance is_hierarchical]} {
      error "[get_full_name $instance] is a leaf cell, not the netlist of $tile_cell"
    }
    lappend linked [get_full_name $instance]
  }
}
if {[lsort $linked] ne [lsort $tiles]} {
  error "instances of $tile_cell are {$linked}, expected {$tiles}"
}

mark "netlists linked"

# Nets with more than one driver
# A net that keeps a port's name after the port was moved to another net merges
# with the port's net when the netlist is read back.
foreach net [get_nets *] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set sources [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $drivers] + [llength $sources] > 1} {
    error "net [get_full_name $net] has the drivers [lmap pin [concat $drivers $sources] { get_full_name $pin }]"
  }
}

mark "netlists checked"

# Parasitics
# Every tile reads the same routed SPEF, scoped to its instance.
if {$::env(TOP_SPEF) ne ""} {
  checked {} read_spef $::env(TOP_SPEF)
}
foreach tile $tiles {
  checked {} read_spef -path $tile $::env(TILE_SPEF)
}

mark "parasitics read"

# Constraints
# The port budgets count from the register nearest the mean arrival of all
# registers, the tiles' included, whereas sign-off of the top sees only its own.
set ::clock_tree_built 1
checked {} read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set reference [lindex [split [lindex [array names ::clock_arrival::chosen] 0] ,] 1]

mark "constraints read"

# Report file
set report_file $out_dir/$session.rpt
set report [open $report_file.partial w]
puts $report "$::env(TOP_CELL), $corner corner, $::env(MODE) mode[expr {$dry_run ? ", dry run" : ""}]"
puts $report "port budgets from [expr {$reference eq "" ? "the clock source" : $reference}]\n"

# Annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation: unparsed output"
}
puts $report "unannotated drivers $unannotated, partially annotated $partial"
set lines [split [string trim $annotation] \n]
if {[llength $lines] > 42} {
  set lines [concat [lrange $lines 0 39] [list "  ... [expr {[llength $lines] - 40}] more lines"]]
}
puts $report "[join $lines \n]\n"

mark "annotation checked"

# Slack
set figures {}
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  dict set figures ${check}_wns [format %.2f $wns]
  dict set figures ${check}_tns [format %.2f $tns]
  puts $report [format "%-5s WNS %8.1f ps  TNS %10.1f ps" $check $wns $tns]
}
puts $report ""

mark "slack found"

# Worst endpoints inside the tiles and at the top
proc level_of {name} {
  foreach tile $::tiles {
    if {[string match $tile/* $name]} { return $tile }
  }
  return top
}

proc worst_ends {side} {
  set count 200
  set found -1
  while {1} {
    set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set top {}
    set inside {}
    foreach end $ends {
      if {[level_of [get_full_name [$end pin]]] eq "top"} { lappend top $end } else { lappend inside $end }
    }
    set enough [expr {[llength $top] >= 10 && ([llength $inside] >= 10 || ![llength $::tiles])}]
    if {$enough || [llength $ends] == $found || $count >= 100000} break
    set found [llength $ends]
    set count [expr {$count * 10}]
  }
  return [list [lrange $top 0 9] [lrange $inside 0 9]]
}

proc print_ends {report title ends} {
  puts $report "$title\n"
  puts $report [format "%-64s %9s %9s %8s" Endpoint Required Arrival Slack]
  foreach end $ends {
    puts $report [format "%-64s %9.1f %9.1f %8.1f" [get_full_name [$end pin]] \
      [sta::time_sta_ui [$end data_required_time]] [sta::time_sta_ui [$end data_arrival_time]] \
      [sta::time_sta_ui [$end slack]]]
  }
  puts $report ""
}

foreach {check side} {setup max hold min} {
  lassign [worst_ends $side] top inside
  print_ends $report "$check, 10 worst endpoints at the top" $top
  if {[llength $tiles]} {
    print_ends $report "$check, 10 worst endpoints inside the tiles" $inside
  }
}

mark "worst endpoints found"

# Clock arrivals
# Arrival at a register is midway between early and late, as the constraints take
# it. A tile is entered at its first clock buffers, and its own tree is the mean
# arrival at its registers less that entry.
set clock [get_name [lindex [all_clocks] 0]]
set groups {}
dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
  set level [level_of [get_full_name $pin]]
  set members [list $level registers]
  if {$level in $tiles} {
    lappend members tiles
  } elseif {[get_property [$pin instance] ref_name] in $memories} {
    set members memories
  }
  set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
  set slew [get_property $pin slew_max]
  foreach group $members {
    dict lappend groups $group [list $time $slew]
  }
}

proc entry_arrival {tile} {
  set times {}
  foreach pin [get_pins -of_objects [get_nets $tile/$::clock] -filter "direction == input"] {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    lappend times [sta::time_sta_ui [lindex [dict values [dict get $arrival $::clock]] 0]]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

puts $report "Clock arrival at the register clock pins (ps)\n"
puts $report [format "%-10s %6s %7s %7s %7s %7s %9s %7s %7s" group pins min max mean skew "pin slew" entry inside]
set clock_lines {}
foreach group [concat top $tiles tiles registers memories] {
  if {![dict exists $groups $group]} continue
  set times [lmap pair [dict get $groups $group] { lindex $pair 0 }]
  set slews [lmap pair [dict get $groups $group] { lindex $pair 1 }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set entry -
  set inside -
  if {$group in $tiles} {
    set entry [format %.1f [entry_arrival $group]]
    set inside [format %.1f [expr {$mean - $entry}]]
  }
  dict set means $group $mean
  set line [list $group [llength $times] $earliest $latest $mean [expr {$latest - $earliest}] \
    [tcl::mathfunc::max {*}$slews] $entry $inside]
  lappend clock_lines $line
  puts $report [format "%-10s %6d %7.1f %7.1f %7.1f %7.1f %9.1f %7s %7s" {*}$line]
}
if {[dict exists $means tiles]} {
  puts $report [format "\ntiles' mean less the top's mean %.1f ps" [expr {[dict get $means tiles] - [dict get $means top]}]]
}
puts $report ""
puts $report "OpenSTA's clock skew, clock gates included"
report_clock_skew -setup -digits 1 > $report_file.skew
report_clock_skew -hold -digits 1 >> $report_file.skew
set file [open $report_file.skew]
puts $report [read $file]
close $file
file delete $report_file.skew

mark "clock arrivals found"

# Worst paths in full
close $report
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report_file.partial
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report_file.partial
file rename -force $report_file.partial $report_file

# Figures for the summary, written last so that a session cut short leaves none
set file [open $out_dir/$session.figures.partial w]
dict for {key value} $figures {
  puts $file "$key $value"
}
puts $file "unannotated $unannotated"
puts $file "partial $partial"
puts $file "top_spef [expr {$::env(TOP_SPEF) ne "" ? "yes" : "no"}]"
puts $file "reference [expr {$reference eq "" ? "none" : $reference}]"
puts $file "clock_slew [lindex [lsearch -inline -index 0 $clock_lines registers] 6]"
foreach line $clock_lines {
  puts $file "clock $line"
}
puts $file "seconds [expr {[clock seconds] - $start}]"
puts $file "end 1"
close $file
file rename -force $out_dir/$session.figures.partial $out_dir/$session.figures
mark done
