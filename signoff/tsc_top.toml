# tsc_top: the top level with its eight tiles and twelve SRAM macros
include = "signoff/tsc_top.limits.toml"
design = "design.json"
patience = 4

# Scan ports carry nothing in functional mode (scan_en is 0), so the chains'
# wires get most of the cycle there; their shift-mode budgets are the limits'.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[files]
synth = "build/tsc_top/1_synth.v"
odb = "build/tsc_top/6_final.odb"
gds = "build/tsc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsc_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "tsc_tile"
lef = "build/tsc_tile/tsc_tile.lef"
gds = "build/tsc_tile/6_final.gds"
lib = { slow = "build/tsc_tile/tsc_tile_slow.lib", typical = "build/tsc_tile/tsc_tile_typical.lib", fast = "build/tsc_tile/tsc_tile_fast.lib" }

# scan chains are stitched after synthesis; functional mode holds the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

# the reset pin is asynchronous and goes through the two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "outside reset pin, synchronized by tsc_reset_sync"
