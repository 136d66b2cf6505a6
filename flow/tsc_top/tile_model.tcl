# Slow-corner Liberty model of the tile for the top, from the tile's newest database

source [file dirname [info script]]/../common/asap7.tcl
source $platform_dir/liberty_suppressions.tcl
foreach lib $liberty(SS) {
  read_liberty $lib
}
read_db $::env(INPUT)

# Constraints without the driving cell
# write_timing_model counts the clock port's driving cell into every arc, which would
# make the tile look slower, and its hold faster, than it is at the top.
set file [open $::env(SDC)]
set text [read $file]
close $file
set removed [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
if {!$removed} {
  error "$::env(SDC) has no set_driving_cell to leave out"
}
set copy $::env(BUILD_DIR)/tsc_tile_model.sdc
set file [open $copy w]
puts -nonewline $file $text
close $file
read_sdc $copy

# Wires as placed; the outline's cells all sit at its origin, so its model has none
source $platform_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name tsc_tile_slow $::env(OUTPUT)
