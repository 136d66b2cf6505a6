# Trial of run top-x1 (not part of the flow): a targeted ECO on the threshold-
# swapped top with the global routes of untouched nets kept, judged at global
# route only; it writes OUT_DIR/inc_gr.odb and routes nothing in detail.
# Run from the project's root with the top's stage environment (as the 5_4_vt
# stage has it, INPUT=build/tsc_top/5_4_vt.odb, THREADS=4) and OUT_DIR:
#   openroad -threads 4 -no_splash -exit runs/trials/top-x1.tcl
# Record: runs/2026-12-27-top-threshold-swaps.rst.
source flow/common/open_corners.tcl
# The ECO script's own procedures, taken from it as they stand
set text [read [open flow/common/eco.tcl]]
foreach name {layout_name net_pins clock_buffers_above split_slow_leaves} {
  if {![regexp "\nproc $name \{.*?\n\}\n" $text definition]} {
    error "procedure $name not found in flow/common/eco.tcl"
  }
  eval $definition
}
set block [ord::get_db_block]
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner [file rootname $::env(INPUT)].spef }
constrain_to_tree
sta::find_requireds
puts "start: setup [sta::worst_slack -max] hold [sta::worst_slack -min] tns_hold [sta::total_negative_slack -min]"
set before [net_pins $block]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [layout_name [$inst getMaster]] }
set t0 [clock seconds]
global_route -start_incremental
puts "start_incremental: [expr {[clock seconds]-$t0}] s"

# a. delay cells at macro input pins short of hold with setup to spare
unset_dont_use [get_lib_cells */HB3xp67_ASAP7_75t_R]
set cell [lindex [get_lib_cells */HB3xp67_ASAP7_75t_R] 0]
set microns [$block getDbUnitsPerMicron]
set n 0
for {set round 1} {$round <= 4} {incr round} {
  set short {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set h [get_property $pin slack_min]
      if {$h ne "" && $h < 5.0 && [get_property $pin slack_max] > 60.0} { lappend short $pin }
    }
  }
  set added 0
  foreach pin $short {
    incr n
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list [expr {([$box xMin]+[$box xMax])/2.0/$microns}] [expr {([$box yMin]+[$box yMax])/2.0/$microns}]] \
      -buffer_name xhold_$n -net_name xhold_net_$n
    incr added
  }
  sta::find_requireds
  puts "delay round $round: $added cells; hold [sta::worst_slack -min] tns [sta::total_negative_slack -min] setup [sta::worst_slack -max]"
  if {!$added} break
}
set_dont_use $::dont_use_cells
# b. slew
set enable [get_ports scan_en]
unset_case_analysis $enable
repair_design -slew_margin 0 -cap_margin 0
set_case_analysis 0 $enable
sta::find_requireds
puts "after repair_design: setup [sta::worst_slack -max] hold [sta::worst_slack -min] slew_viol [sta::max_slew_violation_count]"
# c. clock leaves
set ::split_nets [dict create]
set ::created_nets [dict create]
set ::clock_split 0
foreach inst [$block getInsts] {
  if {[regexp {^eco_clock_split_([0-9]+)$} [$inst getName] -> index] && $index > $::clock_split} { set ::clock_split $index }
}
split_slow_leaves $block 52
sta::find_requireds
puts "after splits: setup [sta::worst_slack -max] hold [sta::worst_slack -min]"

# legalize new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]
      && [dict get $masters [$inst getName]] eq [layout_name [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect
set changed {}
dict for {name pins} [net_pins $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend changed $name
}
puts "changed nets: [llength $changed]"
set t0 [clock seconds]
global_route -end_incremental -congestion_iterations 30 -allow_congestion -congestion_report_file $::env(OUT_DIR)/congestion.rpt
puts "end_incremental: [expr {[clock seconds]-$t0}] s"
# changed nets: guide length against their pins' box
set long 0
foreach name $changed {
  set net [$block findNet $name]
  set xs {}; set ys {}
  foreach it [$net getITerms] { lassign [[$it getInst] getLocation] x y; lappend xs $x; lappend ys $y }
  if {[llength $xs] < 2} continue
  set hp [expr {([tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs]+[tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys])/double($microns)}]
  set gl 0.0
  foreach g [$net getGuides] { set b [$g getBox]; set gl [expr {$gl + max([$b dx],[$b dy])/double($microns)}] }
  if {$gl > 3*$hp + 20} { incr long; if {$long <= 10} { puts [format "long guide: %s hpwl %.1f guides %.1f" $name $hp $gl] } }
}
puts "changed nets with guides over 3x their box + 20 um: $long"
estimate_parasitics -global_routing
sta::find_requireds
puts "all nets on global routes: setup [sta::worst_slack -max] (tns [sta::total_negative_slack -max]) hold [sta::worst_slack -min] (tns [sta::total_negative_slack -min]) slew_viol [sta::max_slew_violation_count]"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
write_db $::env(OUT_DIR)/inc_gr.odb
puts DONE
