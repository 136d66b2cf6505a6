# Mendipite-TSC

Mendipite-TSC is the calorimeter tower-sum capture unit of the scouting board's
ASIC, hardened on ASAP7 at 1.122 GHz (891 ps). Each unit takes 1,792 towers on
every 40.08 MHz crossing, 64 a cycle on eight streams, calibrates them, sums
them into 112 regions, keeps the passing towers and the leading 16, and sends
one 28-word record of 256 bits per crossing. It is eight copies of one
logic-only tile (`tsc_tile`) under a top level (`tsc_top`) that holds twelve
SRAM macros: eight calibration banks and four FIFO register files.

![Routed top](doc/images/tsc_top_routed.png)

*The routed top, 344.7 x 507.1 um, drawn by `scripts/clock_tree_picture.py`
from run w4's detailed route, which runs w5 and w6 keep wire for wire: the SRAM
banks (dark grey) beside the tiles (light grey) in two legs, the FIFO macros by
the south edge, the top's standard cells (blue-grey), the clock port and tile
branch (red), the register tree (black), clock gate copies (blue), leaf buffers
(green) and balance buffers (orange); tree lines run straight from driver to
load. The northeast quarter is left out.*

## Results

The build folder of the runs below w6 is gone: this session began on a new
machine and built both levels again from the committed files (run rb1, commit
`5b66d02`). The tile is signed off again there (SIGNOFF PASS, rb1). **The top
is not signed off.** Its last sign-off is run w6's (previous machine, flow of
`b5fc60f`: w4's detailed route, then the threshold swaps): SIGNOFF OPEN, 28
checks pass, slack among them, and electrical is open on one pin, 7.1 ps over
the slew limit at SS (`runs/excerpts/w6.top.signoff-record.txt`, figures in
`runs/signoff.csv`); flat timing across the levels fails. Rb1's top reached
the detailed route, which had not ended when this session landed, and is not
w6's layout again (`runs/2026-12-29-rebuild.rst`).

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, tile | 891 ps at SS, setup and hold >= 0 | setup +10.2 ps SS, hold +10.1 ps FF (signoff) | rb1 |
| Clock, top | 891 ps at SS, setup and hold >= 0 | setup +5.7 ps SS, hold +4.7 ps FF, +13.1 ps SS (signoff) | w6 |
| Slew, top | at most 320 ps | 1 pin at 327.1 ps SS (`place15567/A`); none at TT and FF (signoff) | w6 |
| Flat timing | slack >= 0 across the levels | setup -17.6 ps SS at port paths, hold -0.6 ps FF inside tile 3 (`make flat-timing`) | w6 |
| Throughput | 64 towers a cycle | 64.00 | bench `workload` |
| Header latency | at most 40 cycles | 36 cycles worst | bench `workload` |
| Outline | tile at most 6,810 um2, top at most 180,000 um2 | tile 6,802 um2, top 174,800 um2 | rb1, w6 |
| Top LEF | the L outline, quarter free | obstructions cut to the L and checked in the view stage and `make handoff`; run on rb1's floorplan abstract only, no final LEF on this machine | rb1 |
| SLVT share | at most 35% at each level | tile 14.3%, top 9.9% | tile-r2, w6 |
| Static IR drop | 1% tile, 2% top | tile 0.44%, top 1.08% VDD and 1.25% VSS (signoff ir) | tile-s1, w6 |
| Clock pins | slew at TT at most 60 ps, port registers within 44.55 ps | tile pass; top pass (signoff clocks) | rb1, w6 |
| Mutants | 85% of 30, 70% of 20 in control | tile 30 of 30 and 20 of 20; top 27 of 30 and 19 of 20, the rest proved equivalent or unreachable (`formal/README.rst`) | w2, scratch run at `7e83410` |
| Coverage | 90% lines and branches | 100% at both levels (signoff) | rb1, w6 |
| Scan | every chain flushed | tile 4 chains; top 36 of 36 (`make scan-flush-*`, flop outputs delayed 10 ps in the simulation) | rb1, w6 |

## Closed and open

- Closed: the tile (rb1); on w6, the top's setup and hold at every corner and
  mode, its clock checks, DRC, LVS, routing, IR and scan flush; the reference
  model's output timing; the mutant survivors.
- Open: the top's sign-off on this machine (rb1's top has no detailed route
  yet); the top's electrical check (one pin on w6, `signoff/pending`, keyed
  to the slew items at SS alone); flat timing (the tiles' clock branches
  arrive late, tile 3's by 111 ps at SS on w6); the hand-off target, whose
  top LEF now must describe the L but which has not run on a final database
  since that check came in; `make signoff` in one command from an empty
  folder, which has not run; release 1.0, which follows the closure.
- Known weaknesses: the copy select register drives every bank's write data
  (91 loads) through one buffer tree in the channel west of the tiles; tile
  3's clock chain is routed up to 2.6 times its length in that channel (w6);
  the top's global route stage took 3 hours 35 minutes on rb1, most of it in
  hold repair (trial g1 did it in 44 minutes with better figures, not yet in
  the flow); a chip placer that keeps macros apart by their LEF size alone
  still sees the top's whole box (`doc/integration.rst`, Outline).

The open sign-off item has its figure and cause in `signoff/pending`; flat
timing, an own check, has them in the record of runs w5 and w6,
`runs/2026-12-29-top-swaps.rst`. Every run that decided something has a row in
`runs/README.rst` and a record beside it. Run w6 was signed off with the
pending rows of `23d18a0`, whose electrical row covered the whole check.
Scripts of ECO and clock tree trials that the layout no longer uses stay in
`runs/trials`, outside the flow and CI; `runs/trials/README.rst` names the
commit at which each runs.

## Build

`make signoff` rebuilds both levels from the sources to GDS, signs each off
with the installed `signoff` command (only its SIGNOFF PASS counts), runs the
project's own checks (scan flush, flat timing, four-state reset, the tile at
three sizes, columns, SLVT share) and collects the hand-off views in
`build/handoff` (see `doc/integration.rst`). The top's stages run on 14
threads pinned to cores 0 to 13 (`TOP_THREADS`, `TOP_CPUS`); its detailed
route needs about 35 GB of the machine's 47, so nothing large should run
beside it. Its steps have not run in one command from an empty folder. On run rb1 they
ran by hand on this machine: the tile's views in 85 minutes (8 threads), its
sign-off in 20 beside the top's first stages, and the top's stages up to the
detailed route in about 4 hours 50 minutes, of which the global route stage
took 3 hours 35 minutes. From earlier records, the detailed route takes about
100 minutes, the threshold swaps 9, the top's sign-off 50 minutes (`-j 8`)
and its scan flush an hour on one core and 9.5 GB.

## Test

```
bash .ci/run
```

It installs what it needs and runs `make ci`: the reference model's tests and
generated cases, the threshold-swap stage's own checks on good and bad inputs,
the top LEF's L-outline check on good and bad
inputs, sign-off's lock, design, bench and mutant checks of both levels, and `signoff
run --early` on the placed tile and the top's netlist (about 20 minutes).
`make mutant-proofs`, outside CI, runs the formal proofs of `formal/README.rst`;
it fails by design on the three survivors that can change their module's
outputs, two of which the bench now catches.

## Tools

The installed `signoff` command, which is the project's sign-off, Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, SBY
with Yices, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
Python 3 with pytest.
