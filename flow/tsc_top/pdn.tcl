# Top power grid: rails up to an M8/M9 mesh, M7 down to the tiles' M6 pins, M5 over the SRAMs' M4 pins,
# and a denser M5 over the FIFO macros

source [file dirname [info script]]/../common/asap7.tcl
set_thread_count $::env(THREADS)
read_db $::env(INPUT)

# Taps and end caps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid and mesh
# The M9 pair pitch is the bump column pitch, so every bump lands on a strap of its own rail.
# M8 and M9 carry no signals; sign-off reads them at 0.4 ohm a square, as thin as M7.
# With M7 every 21.6 um, M8 every 10.8 um and bump columns every 50 um for each
# rail, the drop reached 5.34% on VDD at the FIFO macros and 2.2% at the tiles
# (run top-s2); on a drop estimate over that run's cells and powers, M7 every
# 10.8 um, M8 every 5.4 um and bump columns every 25 um read 1.93% (run top-i1).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 12.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at pdngen's own pitch stand 34 nm apart against 45 nm in the rule deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays fail the GDS wire check, so the cuts are spread.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 pins meet the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# FIFO macros: 4 mW each on 8.4 um of width. At the banks' pitch two M5 straps of
# each rail crossed a macro, and the drop reached 8.4% on VSS at the FIFO (run
# top-s1), so M5 straps cross them every 1.08 um, up to the core's M6 straps.
# M6 straps of the macro grid's own cut the core's M6 along the whole row of
# FIFO macros, and left the macros with no way up to M7.
define_pdn_grid -name fifo -voltage_domains CORE -macro -cells {fakeregfile_128x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid fifo -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid fifo -layers {M4 M5}
add_pdn_connect -grid fifo -layers {M5 M6}
# M7 every 2.16 um over the FIFO macros: the core's M6 straps carried their
# 14.5 mA each sideways to M7 straps up to 5.4 um away, and the drop there stayed
# at 1.93% on the estimate with the core mesh above; with these, 1.05%.
add_pdn_stripe -grid fifo -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.3
add_pdn_connect -grid fifo -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid fifo -layers {M7 M8}

# Tiles: their M6 pins meet the M7 straps
define_pdn_grid -name tile -voltage_domains CORE -macro -cells {tsc_tile} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db $::env(OUTPUT)
