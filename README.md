# Mendipite-TSC

Mendipite-TSC is the calorimeter tower-sum capture unit of the scouting board's
ASIC, hardened on ASAP7 at 1.122 GHz (891 ps). Each unit takes 1,792 towers on
every 40.08 MHz crossing, 64 a cycle on eight streams, calibrates them, sums
them into 112 regions, keeps the passing towers and the leading 16, and sends
one 28-word record of 256 bits per crossing. It is eight copies of one
logic-only tile (`tsc_tile`) under a top level (`tsc_top`) that holds twelve
SRAM macros: eight calibration banks and four FIFO register files.

![Routed top](doc/images/tsc_top_routed.png)

*The routed top of run w4 (commit `c83a9f2`'s flow), 344.7 x 507.1 um, drawn
by `scripts/clock_tree_picture.py` from its detailed route: the eight SRAM
banks (dark grey) beside the eight tiles (light grey) in two legs, the four
FIFO macros by the south edge, the top's standard cells (blue-grey), the clock
port and the tile branch (red), the register tree (black), clock gate copies
(blue), leaf buffers (green) and balance buffers (orange); tree lines run
straight from driver to load, not along the routed wires. The northeast
quarter is left out.*

## Results

The tile is signed off: SIGNOFF PASS at this commit's bench and views (run w2,
`runs/excerpts/w2.tile.signoff.txt`). The top is not. The committed flow's
top, run w4 (flow of `c83a9f2`, built from w3's global routes on through the
new stage `5_1_fix`, `runs/2026-12-29-top-tie-and-hold.rst`), read SIGNOFF
OPEN from the sign-off command with `--record` at `396494b`: 27 checks pass
(DRC, LVS, routing, IR and clocks among them), and slack and electrical are
open (`runs/excerpts/w4.top.signoff-record.txt`, figures in
`runs/signoff.csv`). Setup misses by 12.6 ps at SS at bank 3's write data,
hold by 10.1 ps at FF at tile 3's inputs, and four pins are up to 7.9 ps over
the slew limit. Run w3, the flow before, read setup +6.4 ps, hold -9.3 ps
and 24 tied tile pins over their slew limit.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, tile | 891 ps at SS, setup and hold >= 0 | setup +11.3 ps SS, hold +10.3 ps FF (signoff) | w2 |
| Clock, top | 891 ps at SS, setup and hold >= 0 | setup -12.6 ps SS (6 endpoints); hold -10.1 ps FF (10), -1.4 ps SS (1) (signoff) | w4 |
| Flat timing | slack >= 0 across the levels | setup -12.6 ps SS at bank 3's write data, hold -17.9 ps FF inside tile 3 (`make flat-timing`) | w4 |
| Throughput | 64 towers a cycle | 64.00 | bench `workload` |
| Header latency | at most 40 cycles | 36 cycles worst | bench `workload` |
| Outline | tile at most 6,810 um2, top at most 180,000 um2 | tile 116.64 x 58.32 um (6,802 um2), top 344.7 x 507.1 um (174,800 um2) | w2, clean-3 |
| SLVT share | at most 35% at each level | tile 14.3%, top 9.9% | tile-r2, w4 |
| Static IR drop | 1% tile, 2% top | tile 0.44% (the same layout passes ir in w2), top 1.17% VDD and 1.23% VSS (signoff; w3's and w4's tops pass ir too) | tile-s1, clean-3 |
| Clock pins | slew at TT at most 60 ps, port registers within 44.55 ps | tile pass; top pass (signoff clocks) | w2, w4 |
| Mutants | 85% of 30, 70% of 20 in control | tile 30 of 30 and 20 of 20 (no survivor); top 27 of 30 and 19 of 20, the rest proved equivalent or unreachable (`formal/README.rst`) | w2, scratch run at `7e83410` |
| Coverage | 90% lines and branches | 100% at both levels (signoff) | w2, clean-3 |
| Scan | every chain flushed | tile 4 chains; top 36 of 36 on w3's and on w4's netlist, with flop outputs delayed 10 ps in the simulation (without the delay, chain 0 of w3 lost a flop to a race between clock branches) (`make scan-flush-*`) | w3, w4 |

## Closed and open

- Closed: the tile (SIGNOFF PASS, run w2); the reference model's output timing,
  compared by the bench at every edge; the mutant survivors (two more caught by
  the bench, three proved equivalent, one visible only to an RTL assertion);
  the hand-off target (fails on a missing or empty view); the RC calibration of
  the global routes against the extraction; the top's scan flush (w3's
  and w4's netlists); the tiles' tied index pins and the FIFO read enables' hold (w4).
- Open: the top's sign-off (w4: setup at bank 3's write data, hold into tile
  3, four pins within 8 ps of the slew limit), flat timing across the levels
  (w4: -12.6 ps setup, -17.9 ps hold), and `make signoff` in one command from
  an empty folder, which has not been run (w3 was a rebuild from the clock tree
  stage, w4 from the global routes).
- Known weaknesses: the banks' write data come from one copy select register
  (91 loads) and miss setup on the detailed route's extracted wires, where the
  global routes met them, so only the threshold swaps can close them; tile 3's
  clock branch arrives 100 to 120 ps after the top's registers, since its
  chain's nets are routed up to 2.6 times their length in the west channel,
  and the tiles' registers as a whole arrive 27 to 36 ps after the top's in
  flat timing; the top's global route stage takes about 123 minutes, 90 of
  them in a hold repair that `5_1_fix` now does in minutes by reading the
  routes' parasitics back from SPEF; `duplicates` lists the formal harnesses,
  which repeat each other's port lists, and the tile view's figures parsed in
  both the clock tree and the balance stage.

Each open item, with its figure and cause, is in `signoff/pending`. Every run
that decided something has a row in `runs/README.rst` and a record beside it;
this session's is `runs/2026-12-29-top-tie-and-hold.rst`.

## Build

`make signoff` rebuilds both levels from the sources to GDS, signs each off
with the installed `signoff` command (only its SIGNOFF PASS counts), runs the
project's own checks (scan flush, flat timing, four-state reset, the tile at
three sizes, columns, SLVT share) and collects the hand-off views in
`build/handoff` (see `doc/integration.rst`). The top's stages run on 14
threads pinned to cores 0 to 13 (`TOP_THREADS`, `TOP_CPUS`), and its detailed
route needs about 35 GB, so nothing large should run beside it on this machine
(15 cores, 47 GB). Its steps have not run in one command from an empty folder.
On run w3 the top's clock tree took 6 minutes, the balance 5 and the global
route stage 123 on 14 threads; on run w4 the stage `5_1_fix` took 9, the
detailed route 98, the threshold swaps 4 and the final database 2, and the
top's sign-off 50 minutes (`-j 8`). The top's scan flush takes about an hour
on one core and 9.5 GB.

## Test

```
bash .ci/run
```

It installs what it needs and runs `make ci`: the reference model's tests and
generated cases, the threshold-swap stage's own checks on good and bad inputs,
sign-off's lock, design, bench and mutant checks of both levels, and
`signoff run --early` on the placed tile and the top's netlist (about 25
minutes). `make mutant-proofs`, outside CI, runs the formal proofs of
`formal/README.rst`; it fails by design on the three survivors that can change
their module's outputs, two of which the bench now catches.

## Tools

The installed `signoff` command, which is the project's sign-off, Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, SBY
with Yices, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
Python 3 with pytest.
