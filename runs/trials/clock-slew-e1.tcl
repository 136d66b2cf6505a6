# Trial e1 (not part of the flow): flavour swaps on the clock net clknet_3_5_0_clk of run rb2's final database,
# each followed by the slew violators and the worst slacks on the extracted parasitics. Run at 3f97a19 from the
# project's root by openroad -threads 4 with the stage environment of runs/trials/grt-g1.sh, DB=build/tsc_top/6_final.odb
# and SWAPS="instance:master ..."; record: runs/2026-12-30-rebuild-g1.rst.
set ::env(INPUT) $::env(DB)
source flow/common/open_corners.tcl
foreach corner {slow fast} { read_spef -corner $corner [file rootname $::env(DB)].spef }
constrain_to_tree
proc show {} {
  foreach p {clkbuf_split_92/A clkbuf_split_88/A} {
    foreach c {slow fast} {
      
    }
  }
  report_check_types -max_slew -violators
  report_worst_slack -max -digits 2
  report_tns -digits 2
  report_worst_slack -min -digits 2
}
show
set block [ord::get_db_block]
set db [ord::get_db]
foreach swap $::env(SWAPS) {
  lassign [split $swap :] name master
  set inst [$block findInst $name]
  puts "== $name [[$inst getMaster] getName] -> $master"
  $inst swapMaster [$db findMaster $master]
  show
}
