# Detailed route of a level along its global routes.
# Environment: as open_corners.tcl, plus OUTPUT (.odb) and REPORT.

source [file dirname [info script]]/open_corners.tcl

# Route
# A route with violations is kept under another name, so make does not take it.
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
if {$markers} {
  write_db [file rootname $::env(OUTPUT)]_failed.odb
  error "$markers routing violations remain, listed in 5_2_route_drc.rpt"
}
check_antennas -report_file $build_dir/reports/5_2_antennas.rpt
write_db $::env(OUTPUT)

# Timing on extracted wires
source [file dirname [info script]]/extract.tcl
set parasitics "extracted"
source [file dirname [info script]]/stage_report.tcl
