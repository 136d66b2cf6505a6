# Checks of the threshold-swap stage's own checks on good and bad inputs, in plain
# Tcl: the layout comparison (nothing but flavours may change), the reading of
# STA's slew report, and the port margins' pin names. Run: tclsh tests/vt_checks.tcl (make vt-checks, part of make ci).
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

# Port margins on a mock database: one input port through a buffer to a
# register with a bus index in its name, which the database keeps escaped, and
# the clock port. get_pins stands for STA and knows the pins in ::sta_pins.
proc mock_call {methods method args} {return [dict get $methods $method]}
proc mock {name methods} {interp alias {} $name {} mock_call $methods}
mock block {getBTerms {bt_in bt_clk}}
mock bt_in {getNet n_in getIoType INPUT getName tower0_et[3]}
mock bt_clk {getNet n_clk getIoType INPUT getName clk}
mock n_clk {getSigType CLOCK getITerms {}}
mock n_in {getSigType SIGNAL getITerms {it_a}}
mock it_a {isInputSignal 1 isOutputSignal 0 getInst b1 getNet n_in}
mock b1 {getITerms {it_a it_y} getMaster m_buf getName b1}
mock m_buf {isSequential 0 isBlock 0}
mock it_y {isInputSignal 0 isOutputSignal 1 getInst b1 getNet n_mid}
mock n_mid {getSigType SIGNAL getITerms {it_y it_d}}
mock it_d {isInputSignal 1 isOutputSignal 0 getInst r1 getNet n_mid getMTerm mt_d}
mock r1 {getName {u_in.et\[3\]_reg} getMaster m_reg}
mock m_reg {isSequential 1 isBlock 0}
mock mt_d {getName D}
proc get_pins {quiet name} {return [expr {$name in $::sta_pins ? [list $name] : {}}]}
proc reset_margins {} {
  set ::vt_block_pins [dict create]
  set ::vt_block_hold_margin 0.0
}
expect "port margins: the register's pin by STA's name" {
  reset_margins
  set ::sta_pins {u_in.et[3]_reg/D}
  if {[vt_set_port_margin block 10] != 1 || [vt_endpoint_margin min {u_in.et[3]_reg/D} 5.0] != 10
      || [vt_endpoint_margin max {u_in.et[3]_reg/D} 5.0] != 5.0 || [vt_endpoint_margin min b1/A 5.0] != 5.0} {
    error "wrong margins: $::vt_block_pins"
  }
} 0
expect "port margins: a pin that STA does not know" {
  reset_margins
  set ::sta_pins {}
  vt_set_port_margin block 10
} 1
expect "port margins: the larger of two margins kept" {
  reset_margins
  vt_set_pin_margin {u_tile3/tw_et[72]} 10
  vt_set_pin_margin {u_tile3/tw_et[72]} 6
  if {[vt_endpoint_margin min {u_tile3/tw_et[72]} 5.0] != 10} {
    error "wrong margin: $::vt_block_pins"
  }
} 0

if {$failures} {
  puts "vt checks: $failures case(s) not as expected"
  exit 1
}
puts "vt checks: all cases as expected"
