# Global placement of a level, timing-driven, around whatever the earlier stages fixed.
# Environment: as open.tcl, plus OUTPUT (.odb) and PLACE_DENSITY.

source [file dirname [info script]]/open.tcl

# Synthesis buffers out, port buffers in
# buffer_ports skips inputs under case analysis, so the scan enable gets its own.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
set enable_port [[ord::get_db_block] findBTerm scan_en]
if {$enable_port ne "NULL"} {
  insert_buffer -net [get_nets [[$enable_port getNet] getName]] -buffer_cell $buffer_cell \
    -buffer_name scan_en_buffer -net_name scan_en_buffered
}

# Placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(OUTPUT)
