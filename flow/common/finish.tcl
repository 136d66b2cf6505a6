# Fill, then the final database, DEF and netlist of a routed level.
# Environment: as open_corners.tcl, plus OUTPUT (6_final.odb; the DEF, netlist and
# parasitics are written beside it) and REPORT.

source [file dirname [info script]]/open_corners.tcl

# Fill
# Every gap in every row gets a filler, so the wells run unbroken between the cells.
# The placer matches each filler's threshold implant to its neighbours, so it needs
# the fillers of every flavour in use. The taps stay where they are.
set fillers {}
foreach vt $vt_flavors {
  lappend fillers FILLER_ASAP7_75t_[dict get $vt_tags $vt] FILLERxp5_ASAP7_75t_[dict get $vt_tags $vt]
}
filler_placement $fillers
global_connect
check_placement -verbose

# Final views
set final [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $final.def
write_verilog $final.v

# Timing on extracted wires
source [file dirname [info script]]/extract.tcl
set parasitics "extracted"
source [file dirname [info script]]/stage_report.tcl
