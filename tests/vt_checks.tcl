# Checks of the threshold-swap stage's own checks on good and bad inputs, in plain
# Tcl: the layout comparison (nothing but flavours may change) and the reading of
# STA's slew report. Run: tclsh tests/vt_checks.tcl (make vt-checks, part of make ci).
# Exits 1 if any case comes out other than expected.

source [file join [file dirname [info script]] .. flow common vt_swap.tcl]

set failures 0
# Each case: a name, a script, and whether it must stop with an error
proc expect {name script must_fail} {
  global failures
  set failed [catch {uplevel #0 $script} message]
  if {$failed == $must_fail} {
    puts [format "PASS  %-44s %s" $name [expr {$failed ? "stopped: $message" : "passed"}]]
  } else {
    puts [format "FAIL  %-44s %s" $name [expr {$failed ? "stopped: $message" : "passed, but should have stopped"}]]
    incr failures
  }
}

# Layouts: name -> {layout {x y} orientation}
set good [dict create u1 {NOR2x1 {1000 2160} R0} u2 {BUFx6f {5000 2160} MX}]
expect "layouts: same cells, same places" {vt_check_layouts $good $good} 0
expect "layouts: a cell moved" \
  {vt_check_layouts $good [dict replace $good u2 {BUFx6f {5054 2160} MX}]} 1
expect "layouts: a cell flipped" \
  {vt_check_layouts $good [dict replace $good u1 {NOR2x1 {1000 2160} MY}]} 1
expect "layouts: a cell resized" \
  {vt_check_layouts $good [dict replace $good u1 {NOR2x2 {1000 2160} R0}]} 1
expect "layouts: a cell removed" {vt_check_layouts $good [dict remove $good u2]} 1
expect "layouts: a cell added" \
  {vt_check_layouts $good [dict replace $good u3 {HB3xp67 {0 0} R0}]} 1
expect "layouts: a cell renamed" \
  {vt_check_layouts $good [dict create u1 {NOR2x1 {1000 2160} R0} u9 {BUFx6f {5000 2160} MX}]} 1

# Slew report, in the form that report_check_types -max_slew -violators writes
set report {max slew

Pin                                    Limit    Slew   Slack
------------------------------------------------------------
place17365/A                          320.00  460.03 -140.03 (VIOLATED)
u_output.u_leader_merge.g_entry[6].records[56]_reg/SE  320.00  435.34 -115.34 (VIOLATED)
}
expect "slew report: two pins, two counted" {
  set pins [vt_parse_slew_violations $::report 2]
  if {[lindex $pins 0] ne "place17365/A"
      || [lindex $pins 1] ne {u_output.u_leader_merge.g_entry[6].records[56]_reg/SE}} {
    error "wrong pins read: $pins"
  }
} 0
expect "slew report: two pins, three counted" {vt_parse_slew_violations $::report 3} 1
expect "slew report: a line in another form" \
  {vt_parse_slew_violations [string map {"(VIOLATED)" "(violated)"} $::report] 2} 1
expect "slew report: empty, one counted" {vt_parse_slew_violations "" 1} 1

if {$failures} {
  puts "vt checks: $failures case(s) not as expected"
  exit 1
}
puts "vt checks: all cases as expected"
