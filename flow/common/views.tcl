# Liberty timing model of a routed level at one corner, for the level above.
# Environment: as open.tcl, plus CORNER (SS, TT or FF), ROLE (slow, typical or fast),
# INPUT (6_final.odb, with its .spef beside it), OUTPUT (.lib) and EXTRA_LIBS (optional:
# the macros' views at that corner).
# One corner per session: with several loaded, every view got the slow corner's
# clock-to-output, which hides hold misses at the top.

source [file dirname [info script]]/asap7.tcl
set_thread_count $::env(THREADS)

# Views
source $platform_dir/liberty_suppressions.tcl
foreach lib $liberty($::env(CORNER)) {
  read_liberty $lib
}
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach lib $::env(EXTRA_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(INPUT)
read_spef [file rootname $::env(INPUT)].spef

# Constraints without the driving cell
# write_timing_model counts the clock port's driving cell into every arc, so the
# level above would read its hold from the views better than it is. The model is
# written from a copy of the constraints without it.
set file [open $::env(SDC)]
set text [read $file]
close $file
if {![regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]} {
  error "$::env(SDC) has no set_driving_cell to leave out"
}
set copy $::env(BUILD_DIR)/views_$::env(CORNER).sdc
set file [open $copy w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $copy]
if {[regexp {\[WARNING} $sdc_log]} {
  error "$copy does not read cleanly"
}
set_propagated_clock [all_clocks]

# Input slew limit
# The model's setup and hold arcs are scalars, taken at the slew that the
# constraints give an input. Without a limit the top drove the tile's settings
# pins with up to 755 ps, and flat timing then read 98 ps less setup inside the
# tile than the view gave. So every input but the clock carries a limit in the
# view, which the top's electrical repair meets, and the slow view's arcs are
# taken at that limit. The fast and typical views keep the ideal input edge, at
# which hold is the tightest.
set input_slew_limit 150
set data_inputs [all_inputs -no_clocks]
if {$::env(ROLE) eq "slow"} {
  set_input_transition $input_slew_limit $data_inputs
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name $::env(LEVEL)_$::env(ROLE) -cell_name $::env(LEVEL) $::env(OUTPUT)

set file [open $::env(OUTPUT)]
set text [read $file]
close $file
set limited [regsub -all -line {^(\s*)direction : input;$} $text "&\n\\1max_transition : $input_slew_limit;" text]
if {!$limited} {
  error "$::env(OUTPUT) has no input pin to limit"
}
regsub -all {(pin\("clk"\) \{\s*direction : input;)\n\s*max_transition : [0-9.]+;} $text {\1} text
set file [open $::env(OUTPUT) w]
puts -nonewline $file $text
close $file
puts "input slew limit $input_slew_limit ps on $limited input pins and buses, clock excepted"
