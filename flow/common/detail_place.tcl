# Electrical repair and detailed placement of a level.
# Environment: as open.tcl, plus OUTPUT (.odb).

source [file dirname [info script]]/open.tcl
estimate_parasitics -placement

# Electrical repair
# The scan enable is constant under the functional constraints, so the repair would
# leave its net alone. It is released for this step only.
# Registers that a script placed (FIRM: port registers and columns) keep their size,
# since a larger cell would overlap its neighbours where they stand; their nets are
# buffered instead.
set enable [get_ports -quiet scan_en]
set placed_by_script {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    lappend placed_by_script [get_cells [$inst getName]]
  }
}
set_dont_touch $placed_by_script
unset_case_analysis $enable
repair_design
set_case_analysis 0 $enable
unset_dont_touch $placed_by_script
global_connect

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(OUTPUT)
