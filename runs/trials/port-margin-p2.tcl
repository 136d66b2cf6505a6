# Reading p2 (not part of the flow): the port margin procedures and the shared port walk on 5_1_fix with its global
# routes' parasitics, against the port register list of vt_eco.tcl at ca93712 (OLD_ECO, a copy of that file). Run
# as p1 (port-hold-read-p1.tcl) at the commit that added it; record: runs/2026-12-31-rb4.rst.
source flow/common/open_corners.tcl
source flow/common/vt_swap.tcl
estimate_parasitics -placement
read_spef -corner slow $::env(SPEF_slow); read_spef -corner fast $::env(SPEF_fast)
constrain_to_tree
set block [ord::get_db_block]
set text [read [open $::env(OLD_ECO)]]
set a [string first "proc port_register_names" $text]
set b [string first "set ::port_registers" $text]
eval [string map {"proc port_register_names" "proc old_port_register_names"} [string range $text $a [expr {$b - 1}]]]
set text [read [open flow/common/vt_eco.tcl]]
set a [string first "proc port_register_names" $text]
set b [string first "set ::port_registers" $text]
eval [string range $text $a [expr {$b - 1}]]
set old [old_port_register_names $block]
set new [port_register_names $block]
puts "port registers: old [dict size $old], new [dict size $new], same keys: [expr {[lsort [dict keys $old]] eq [lsort [dict keys $new]]}]"
puts "block pins: [vt_set_block_margin $block tsc_tile 10]"
puts "port endpoints: [vt_set_port_margin $block 10]"
puts "pins with margins: [dict size $::vt_block_pins], largest $::vt_block_hold_margin"
set ends [vt_failing_ends min 5.0 400]
puts "hold ends short of their margins: [llength $ends]"
foreach e [lrange $ends 0 9] { puts [format "  %s %.2f" [get_full_name [$e pin]] [sta::time_sta_ui [$e slack]]] }
puts [format "hold shortfall %.2f ps" [vt_shortfall min 5.0]]
