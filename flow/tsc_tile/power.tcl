# Tile taps and power grid.
# Environment: BUILD_DIR, THREADS, INPUT (.odb), OUTPUT (.odb), TOP_LAYER.

source [file dirname [info script]]/../common/asap7.tcl
set_thread_count $::env(THREADS)
read_db $::env(INPUT)

# Taps
# The kit wants a tap within 30 um of every cell along its wells. Taps every 25 um
# in a checkerboard leave no cell further than about 13 um from one.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid
# Rails on M1 and M2 under every row, M5 straps down to them, and M6 straps across
# the tile that are also its supply pins, so the top can drop onto them from M7
# anywhere along their length. At a 5.4 um pitch the placed tile's static drop came
# to about 0.5% at TT (10 mW, vectorless activity of 0.2, ideal clock), which leaves
# half of the tile's 1% for the clock tree and a busier workload.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Grid connectivity
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUTPUT)
