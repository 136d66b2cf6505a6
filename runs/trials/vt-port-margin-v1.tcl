# Trial v1 (not part of the flow): the threshold-swap stage, flow/common/vt_eco.tcl unchanged, on 5_1_fix with its
# global routes' parasitics, one SPEF a corner (SPEF_slow, SPEF_fast: its 5_1_fix_routes_*.spef), in place of the
# detailed route's extraction, which the stage reads in the flow. Run from the project's root by openroad -threads 1
# with the environment of the top's 5_3_vt stage (flow/top.mk), INPUT a link to build/tsc_top/5_1_fix.odb in a
# scratch folder, with a link 5_1_fix.spef beside it to the slow SPEF (the stage copies that file to OUTPUT's), and
# OUTPUT in that folder; record: runs/2026-12-31-rb5.rst. It tells whether the swaps reach the 10 ps hold margin at the
# endpoints that the input ports reach on the global routes; the routed top's own figures come from the flow.
rename read_spef trial_read_spef
proc read_spef {args} {
  set at [lsearch -exact $args -corner]
  if {$at < 0} {
    error "trial v1: read_spef without -corner: $args"
  }
  set corner [lindex $args [expr {$at + 1}]]
  trial_read_spef -corner $corner $::env(SPEF_$corner)
  puts "trial v1: corner $corner reads $::env(SPEF_$corner)"
}
source flow/common/vt_eco.tcl

# Hold at FF at the endpoints that the input ports reach, after the swaps
sta::find_requireds
set ends [vt_failing_ends min 5.0 400]
puts "trial v1: hold ends short of their margins after the swaps: [llength $ends]"
foreach e [lrange $ends 0 19] {
  set pin [get_full_name [$e pin]]
  set margin [vt_endpoint_margin min $pin 5.0]
  puts [format "trial v1:   %s %.2f ps (margin %.1f)" $pin [sta::time_sta_ui [$e slack]] $margin]
}
foreach ep {u_tower_input.tile_et[210]_reg/D u_tower_input.tile_et[251]_reg/D} {
  set path [lindex [find_timing_paths -path_delay min -to [get_pins $ep] -corner fast] 0]
  puts [format "trial v1: hold at FF %s %.2f ps" $ep [sta::time_sta_ui [$path slack]]]
}
