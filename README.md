# Mendipite-TSC

Mendipite-TSC is the calorimeter tower-sum capture unit of the scouting board's
ASIC, hardened on ASAP7 at 1.122 GHz (891 ps). Each unit takes 1,792 towers on
every 40.08 MHz crossing, 64 a cycle on eight streams, calibrates them, sums
them into 112 regions, keeps the passing towers and the leading 16, and sends
one 28-word record of 256 bits per crossing. It is built as eight copies of one
logic-only tile (`tsc_tile`) under a top level (`tsc_top`) that holds twelve SRAM
macros: eight calibration banks and four FIFO register files.

![Placed tile](doc/images/tsc_tile_placed.png)

*The tile after detailed placement (run tile-p2), 116.6 x 58.3 um, cell outlines only: port registers along the west edge, then the register columns of the eight lanes.*

![Routed top](doc/images/tsc_top_routed.png)

*The routed top (run top-r1), 344.7 x 507.1 um, cell outlines only: the eight tiles in two legs of four, each with its calibration bank to the west, the four FIFO macros by the south edge, and the top's own cells (with fill) in the corridor and the corner. The northeast quarter is left out.*

## Status

The tile is signed off: `signoff run signoff/tsc_tile.toml` gave SIGNOFF PASS
in run tile-s1 (all 26 checks that apply). The top is routed to GDS with no
router violation and has had its first full `signoff run` (run top-s1), which
is not a sign-off: timing, electrical, clocks, IR drop and DRC fail and the
top's figures are not recorded yet, and each has a row in `signoff/pending`. Function, logic (equivalence, RTL match,
structure, crossings, gate-level runs), LVS, placement, macros, grid, power,
SDC, constraint, routing and levels checks pass at the top. The figures below come from the
runs named, recorded in `runs/` with their commits.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, tile | 891 ps at SS, setup and hold slack >= 0 | setup +11.3 ps SS, hold +10.3 ps FF (signoff) | tile-s1 |
| Clock, top | 891 ps at SS, setup and hold slack >= 0 | setup -176.2 ps SS, hold -101.6 ps FF (signoff); no ECO yet | top-s1 |
| Flat timing across levels | slack >= 0 | setup -176.2 ps SS, hold -101.8 ps FF (`make flat-timing`) | top-s1 |
| Throughput | 64 towers a cycle | 64.00 | bench `workload` |
| Header latency | at most 40 cycles | 36 cycles worst | bench `workload` |
| Tile outline | 2:1 at 52% | 116.64 x 58.32 um, 52.0% at floorplan, 56.0% routed | tile-r1 |
| Top outline | L, NE quarter left out, channels at most 12 um | 344.7 x 507.1 um L, channels 5.4 um, routed with no violation | top-r1 |
| Column registers | within 1 um of their slots | 1,148 registers, worst 0.000 um | tile-r2 |
| SLVT share | at most 35% at each level | tile 14.3%, top 10.5% (placed) | tile-r2, top-p1 |
| Cells | tile 27,000, top own 18,000 | tile 27,071, top own 50,917 synthesized (signoff's size check passes); top 66,558 routed, 11,297 of them hold cells | tile-p2, top-p2, top-r1 |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.44%; top 5.49% VDD, 8.40% VSS at the FIFO macros (signoff, bumps as sources) | tile-s1, top-s1 |
| Clock pins | slew at TT at most 60 ps; port registers within 44.6 ps of the mean | tile pass; top 88.7 ps and 50.4 ps | tile-s1, top-s1 |
| Mutants | 85% of 30, 70% of 20 in control | pass at both levels (signoff) | tile-s1, top-s1 |
| Coverage | 90% lines and branches | 100% at both levels (signoff) | tile-s1, top-s1 |
| Scan | every chain flushed | tile: 4 chains pass (`make scan-flush-tile`); top: see the top-s1 record | tile-r2, top-s1 |

RTL freeze was declared at commit `0cf62d4` (see the specification's RTL freeze
section).

Open, in `signoff/pending` and the runs records:

- Top timing and slew. The ECO on the routed top stopped at its first move
  (RSZ-0074 in the incremental route; outside it, a crash in the global
  router's callbacks), so setup (bank write data) and hold (tile 0's settings
  at FF) are unrepaired on the detailed routes.
- Top clock tree. Its registers are clocked about 560 ps after the pin, the
  tiles' clock entries lie 115 ps apart after routing, tower input registers
  sit up to 50 ps after the mean, and 50 clock pins exceed 60 ps of slew at TT.
  The OCV on so deep a tree also took 11,297 hold cells.
- Top IR drop at the FIFO macros, which the grid reaches over M5 straps only.
- Top DRC: the 16 um bump pins on M9 broke its 2 um maximum width (52
  markers). The floorplan now draws them on the straps under the pads
  (commit 9181a85); the top has not been rebuilt with that change.
- The top's sign-off figures are not recorded in `runs/signoff.csv` until these
  close.
- The top's own-logic cell count, almost three times its estimate (see the
  specification's Size section); signoff's size check, at 1.5 times the
  locked ceiling, passes.
- The model keeps no FIFO timing and does not model the copy's hold of packet
  headers; the reference documents are cut short, and some assertion comments
  cite sections that rest on their table of contents.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | Specification, interface, floorplan, design review, integration notes (reStructuredText) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | Behavioural models of the kit's SRAM macros |
| `tb/` | Self-checking testbench, tile bench, four-state check, scan shift bench |
| `model/` | Python reference model and its tests |
| `tests/cases/` | Generated cases with their generator |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD and Yosys stages under make |
| `signoff/` | Sign-off configuration, locked limits, pending items |
| `scripts/` | The project's own checks (floorplan, columns, SLVT share, scan flush, flat timing, pictures) |
| `runs/` | Table of runs and records of the runs that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it is signed off. It also uses Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, as installed, and
Python 3 with pytest.

## Test command

```
bash .ci/run
```

It installs pytest and runs `make ci`: the reference model's tests, the
sign-off command's lock, design, bench and mutant checks of both levels, the
tile's flow through global placement with its constraint, macro and supply
checks and the floorplan check, and `signoff run --early` on both levels.

## Full build

`make signoff` rebuilds both levels from the sources to GDS, ECO included
(tile first, then the top on the tile's views), runs `signoff run` on each
level into `build/signoff/NAME`, then the project's own checks (scan flush
of both levels, flat timing, four-state reset, the tile at three sizes) and
collects the hand-off views in `build/handoff`: GDS, LEF, Liberty at the slow,
typical and fast corners, netlist, SPEF and SDC of each level. It takes
several hours on 15 cores.
