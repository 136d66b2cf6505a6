# Held-wire ECO, last step: the new database extracted (its .spef beside it) and
# reported on the extracted wires. Environment: as open_corners.tcl (INPUT is the
# new database), plus OUTPUT (the same database) and REPORT.
source [file dirname [info script]]/open_corners.tcl
source [file dirname [info script]]/extract.tcl
set parasitics "extracted"
source [file dirname [info script]]/stage_report.tcl
# Written last, so that a failed report leaves no database for make to take as done
write_db $::env(OUTPUT)
