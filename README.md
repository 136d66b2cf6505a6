# Mendipite-TSC

Mendipite-TSC is the calorimeter tower-sum capture unit of the scouting board's
ASIC, hardened on ASAP7 at 1.122 GHz (891 ps). Each unit takes 1,792 towers on
every 40.08 MHz crossing, 64 a cycle on eight streams, calibrates them, sums
them into 112 regions, keeps the passing towers and the leading 16, and sends
one 28-word record of 256 bits per crossing. It is eight copies of one
logic-only tile (`tsc_tile`) under a top level (`tsc_top`) that holds twelve
SRAM macros: eight calibration banks and four FIFO register files.

![Routed top](doc/images/tsc_top_routed.png)

*The routed top of run w3 (commit `86304d9`'s flow), 344.7 x 507.1 um, drawn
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
top, run w3 (flow of `86304d9`, the stage report of `2597aee`; built from the
clock tree stage on, `runs/2026-12-28-top-leaf-clusters.rst`), went through
the sign-off command: setup passes at every corner and mode, clocks pass,
hold misses by 9.3 ps at FF (5 endpoints) and 7.8 ps at SS, and 24 tile index
pins tied across the die miss their slew limit; DRC, LVS, routing and IR
pass. With the stale pending row for clocks removed, a second run that wrote
its figures (`--record`, `runs/signoff.csv`) read SIGNOFF OPEN: 27 checks
passed, slack and electrical open (`runs/excerpts/w3.top.signoff-record.txt`). The earlier flow's top, run clean-3
(at `dbb7663`), read SIGNOFF OPEN with hold -57.5 ps at 60 endpoints.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, tile | 891 ps at SS, setup and hold >= 0 | setup +11.3 ps SS, hold +10.3 ps FF (signoff) | w2 |
| Clock, top | 891 ps at SS, setup and hold >= 0 | setup met at every corner; hold -9.3 ps FF (5 endpoints), -7.8 ps SS (3), -1.5 ps TT (1) (signoff) | w3 |
| Flat timing | slack >= 0 across the levels | setup -10.0 ps SS at a tower input register, hold -7.8 ps SS, -3.6 ps FF (`make flat-timing`) | w3 |
| Throughput | 64 towers a cycle | 64.00 | bench `workload` |
| Header latency | at most 40 cycles | 36 cycles worst | bench `workload` |
| Outline | tile at most 6,810 um2, top at most 180,000 um2 | tile 116.64 x 58.32 um (6,802 um2), top 344.7 x 507.1 um (174,800 um2) | w2, clean-3 |
| SLVT share | at most 35% at each level | tile 14.3%, top 9.5% | tile-r2, clean-3 |
| Static IR drop | 1% tile, 2% top | tile 0.44% (the same layout passes ir in w2), top 1.17% VDD and 1.23% VSS (signoff; w3's top passes ir too) | tile-s1, clean-3 |
| Clock pins | slew at TT at most 60 ps, port registers within 44.55 ps | tile pass; top pass (signoff clocks; 56.4 ps at TT at most in flat timing) | w2, w3 |
| Mutants | 85% of 30, 70% of 20 in control | tile 30 of 30 and 20 of 20 (no survivor); top 27 of 30 and 19 of 20, the rest proved equivalent or unreachable (`formal/README.rst`) | w2, scratch run at `7e83410` |
| Coverage | 90% lines and branches | 100% at both levels (signoff) | w2, clean-3 |
| Scan | every chain flushed | tile 4 chains; top 36 chains on clean-3, 35 of 36 on w3 (chain 0 one flop short in simulation, cause not found) (`make scan-flush-*`) | clean-3, w3 |

## Closed and open

- Closed: the tile (SIGNOFF PASS, run w2); the reference model's output timing,
  compared by the bench at every edge; the mutant survivors (two more caught by
  the bench, three proved equivalent, one visible only to an RTL assertion);
  the hand-off target (fails on a missing or empty view); the RC calibration of
  the global routes against the extraction.
- Open: the top's sign-off (run w3: hold at FF, SS and TT by at most 9.3 ps,
  and the slew of the tiles' index pins, which one tie cell drives across the
  die), flat timing across the levels (w3: -10.0 ps setup, -7.8 ps hold), the
  top's scan flush (w3: chain 0 one flop short), and `make signoff` in one
  command from an empty folder, which has not been run (runs clean-1 to
  clean-3 were a resumed rebuild, w3 a rebuild from the clock tree stage).
- Known weaknesses: the banks' write data from the one copy select register
  (91 loads) miss setup on the detailed route's extracted wires (bank 3, -83
  ps on w3) where the global routes met it, and only the threshold swaps
  close it; the FIFO macros' read enables miss hold at FF (-9.6 ps on w3
  after the swaps) with +121 ps of setup at SS, where the macro-pin step's
  one delay cell (HB3xp67) took too much; tile 3's clock
  branch arrives 99 ps after the top's registers' mean; the top's hold repair
  on the global routes takes about 90 of that stage's 123 minutes (w3);
  `duplicates` lists the formal harnesses, which repeat each other's port
  lists, and the tile view's figures parsed in both the clock tree and the
  balance stage.

Each open item, with its figure and cause, is in `signoff/pending`. Every run
that decided something has a row in `runs/README.rst` and a record beside it;
this session's is `runs/2026-12-28-top-leaf-clusters.rst`.

## Build

`make signoff` rebuilds both levels from the sources to GDS, signs each off
with the installed `signoff` command (only its SIGNOFF PASS counts), runs the
project's own checks (scan flush, flat timing, four-state reset, the tile at
three sizes, columns, SLVT share) and collects the hand-off views in
`build/handoff` (see `doc/integration.rst`). The top's stages run on 14
threads pinned to cores 0 to 13 (`TOP_THREADS`, `TOP_CPUS`), and its detailed
route needs about 35 GB, so nothing large should run beside it on this machine
(15 cores, 47 GB). Its steps have not run in one command from an empty folder.
On run w3 the top's clock tree took 6 minutes, the balance 5, the global
route stage 123 and the detailed route 108 on 14 threads; the sign-off of the
top took about 50 minutes on clean-3.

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
