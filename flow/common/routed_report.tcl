# Timing, size and clock tree of a routed level, in a session of its own, on the
# extracted parasitics beside its database.
# Environment: as open_corners.tcl, plus OUTPUT (the database, whose .spef is read)
# and REPORT.

set ::env(INPUT) $::env(OUTPUT)
source [file dirname [info script]]/open_corners.tcl
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(OUTPUT)].spef
}
constrain_to_tree
set parasitics "extracted"
source [file dirname [info script]]/stage_report.tcl
