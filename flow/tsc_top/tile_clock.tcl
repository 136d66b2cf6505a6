# Clock insertion delay inside the routed tile at the slow corner: the shortest,
# the longest and the mean latency from its clock pin to its registers, as the
# tile's views are written (one corner loaded, its extracted wires, the
# constraints without the driving cell; flow/common/views.tcl).
# The tile's slow view gives only the shortest and the longest path. The top's
# stage that sets the tiles' clock chains on the routed top
# (flow/tsc_top/tile_clock_vt.tcl) needs the mean, which is what flat timing
# counts in the mean arrival of all registers.
# Environment: as open.tcl for the tile (LEVEL, BUILD_DIR, TOP_LAYER, THREADS),
# plus INPUT (the tile's 6_final.odb, its .spef beside it), SDC and REPORT.

source [file dirname [info script]]/../common/asap7.tcl
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl
foreach lib $liberty(SS) {
  read_liberty $lib
}
read_db $::env(INPUT)
read_spef [file rootname $::env(INPUT)].spef

set file [open $::env(SDC)]
set text [read $file]
close $file
if {![regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]} {
  error "$::env(SDC) has no set_driving_cell to leave out"
}
set copy $::env(BUILD_DIR)/tile_clock.sdc
set file [open $copy w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $copy]
if {[regexp {\[WARNING} $sdc_log]} {
  error "$copy does not read cleanly"
}
set_propagated_clock [all_clocks]

lassign [::clock_arrival::measure clk] name pins means
if {![dict size $pins]} {
  error "no register clock pin of clk found in $::env(INPUT)"
}
set times {}
dict for {pin corners} $pins {
  lappend times [expr {[lindex [dict values $corners] 0] * 1e12}]
}
set mean [expr {[lindex [dict values $means] 0] * 1e12}]
set file [open $::env(REPORT) w]
puts $file "# Clock latency from the tile's clock pin to its registers at SS, on the extracted wires (ps)"
puts $file [format "registers %d" [llength $times]]
puts $file [format "min %.2f" [tcl::mathfunc::min {*}$times]]
puts $file [format "max %.2f" [tcl::mathfunc::max {*}$times]]
puts $file [format "mean %.2f" $mean]
close $file
puts [format "tile clock latency at SS: %d registers, min %.1f, max %.1f, mean %.1f ps" [llength $times] \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
