# Timing views of the top's hard macros, read ahead of a common stage

foreach lib $::env(TOP_MACRO_LIBS) {
  read_liberty $lib
}

# The first Liberty read sets the units of every later command, and the SRAM views are
# in ns and pF, so the constraints and wire parasitics would be read 1,000 times too
# large. The kit's own units are put back here.
set_cmd_units -time ps -capacitance fF -current mA
