# Placed top at the slow corner: setup timing, then a global route for the corridor's congestion
# Environment: as the common open.tcl, plus OUTPUT (.odb after global routing), REPORT and
# CONGESTION (the router's report of overflowing cells).

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/../common/open.tcl
estimate_parasitics -placement

# Setup timing
set report [open $::env(REPORT) w]
puts $report "[file tail $::env(INPUT)] with [file tail $::env(SDC)] at the slow corner, placement parasitics"
close $report
tee -append -file $::env(REPORT) { report_worst_slack -max -digits 1 }
tee -append -file $::env(REPORT) { report_tns -digits 1 }
tee -append -file $::env(REPORT) { report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 }

# Global route
# The same layer adjustment as the platform's router settings, over M2 to M7. Each of the
# router's extra rounds takes about two minutes here, so it stops after ten and reports
# what overflow is left.
set_global_routing_layer_adjustment $bottom_layer-$top_layer 0.25
global_route -congestion_report_file $::env(CONGESTION) -allow_congestion -congestion_iterations 10 -verbose

write_db $::env(OUTPUT)
