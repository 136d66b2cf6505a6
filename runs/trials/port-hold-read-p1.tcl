# Reading p1 (not part of the flow): hold paths at FF on a database with the parasitics SPEF_slow and SPEF_fast, in a
# session of its own as the stages open one. Run at ca93712 from the project's root by openroad -threads 1 with the
# environment of the top's 5_1_fix stage (flow/top.mk), INPUT build/tsc_top/5_1_fix.odb and SPEF_slow, SPEF_fast its
# 5_1_fix_routes_*.spef; record: runs/2026-12-31-rb4.rst.
source flow/common/open_corners.tcl
estimate_parasitics -placement
set spef_slow $::env(SPEF_slow); set spef_fast $::env(SPEF_fast)
read_spef -corner slow $spef_slow; read_spef -corner fast $spef_fast
constrain_to_tree
puts "reference pins: [array get ::clock_arrival::chosen]"
lassign [::clock_arrival::measure clk] name pins means
puts "mean clock arrival (top registers) by corner: $means"
sta::find_requireds
puts [format "worst hold %.2f ps, TNS %.2f; worst setup %.2f ps" [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::worst_slack -max]]
set n 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 12 -endpoint_path_count 1 -sort_by_slack] {
  incr n
  puts [format "hold end %d: %s slack %.2f ps" $n [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
}
foreach ep {u_tower_input.tile_et[210]_reg/D} {
  if {[llength [get_pins -quiet $ep]]} {
    report_checks -path_delay min -to [get_pins $ep] -corner fast -format full_clock_expanded -fields {slew cap input_pins} -digits 2
    report_checks -path_delay max -to [get_pins $ep] -corner slow -format full_clock_expanded -fields {slew cap input_pins} -digits 2
  }
}
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pins} -digits 2
