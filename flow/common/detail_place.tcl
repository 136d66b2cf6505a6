# Electrical repair and detailed placement of a level.
# Environment: as open.tcl, plus OUTPUT (.odb).

source [file dirname [info script]]/open.tcl
estimate_parasitics -placement

# Electrical repair
# The scan enable is constant under the functional constraints, so the repair would
# leave its net alone. It is released for this step only.
set enable [get_ports -quiet scan_en]
unset_case_analysis $enable
repair_design
set_case_analysis 0 $enable

# Registers that a script placed (FIRM: port registers and columns) stay where they
# are. The timing-driven placement can upsize one, which then overlaps its FIRM
# neighbour in the row, so such a pair is released to the legalizer, which moves
# them the least distance.
set firm_rows [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    set box [$inst getBBox]
    dict lappend firm_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {y cells} $firm_rows {
  set previous {}
  foreach cell [lsort -integer -index 0 $cells] {
    if {$previous ne {} && [lindex $cell 0] < [lindex $previous 1]} {
      foreach overlapping [list $previous $cell] {
        set inst [lindex $overlapping 2]
        puts "released, overlapping in its row: [$inst getName]"
        $inst setPlacementStatus PLACED
      }
    }
    if {$previous eq {} || [lindex $cell 1] > [lindex $previous 1]} {
      set previous $cell
    }
  }
}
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
