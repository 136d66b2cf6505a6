# tsc_tile: the tile partition, hardened once and placed eight times
include = "signoff/tsc_tile.limits.toml"
design = "designs/tsc_tile.json"

# Port budgets. Every tile port is registered at its pin, so most of the
# period belongs to the top's wires; the coefficient word comes from a bank's
# output and gets less (see the floorplan document's budget table).
[[timing.port]]
name = "coef_data*"
input_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[files]
synth = "build/tsc_tile/1_synth.v"
odb = "build/tsc_tile/6_final.odb"
gds = "build/tsc_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsc_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

# the top's memories, for the bench that tests the tile where it stands
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# the tile at its own pins and default size, where the top would hide a
# record's tile bits and extra leader pulses
[[extra_bench]]
top = "tsc_tile_tb"
files = ["tb/tsc_tile_tb.sv"]
plusargs = ["+test=crossings +tile=2", "+test=abandon +tile=5", "+test=settings +tile=7", "+test=reset +tile=3"]
