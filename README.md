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

*The routed top (run top-r2), 344.7 x 507.1 um, cell outlines only: the eight tiles in two legs of four, each with its calibration bank to the west, the four FIFO macros by the south edge, and the top's own cells (with fill) in the corridor and the corner. The northeast quarter is left out.*

## Status

The tile is signed off: `signoff run signoff/tsc_tile.toml` gave SIGNOFF PASS
in run tile-s1 (all 26 checks that apply). The top is not signed off. The
third pass (commit `6edf77f`: M7 every 10.8 um, M8 every 5.4 um, M9 and bump
columns every 25 um, M7 every 2.16 um over the FIFO macros) is routed with no
router violation (run top-r3). Its full `signoff run` on the database from
detailed routing without the ECO (run top-s3, flow of `8ab2bf7`) ended SIGNOFF
OPEN: 26 checks pass, among them DRC, LVS and IR drop (1.06% VDD, 1.23% VSS against 2%; the `ir` row is gone from
`signoff/pending`), and slack, clocks, electrical and record stay open under
their pending rows. The ECO stage on top-r3 splits slow clock leaves,
speeds up the clock buffers of late port registers and reroutes the whole top;
its repair reached +0.4 ps setup and -16.1 ps hold on its estimate, but the
one start that routed to the end (run top-e10, the fifth; four stopped before
writing anything) came out broken: its incremental global route, left
congested, sent changed nets of a few pins over 400 to 800 um, and setup read
-1,861 ps on the extracted wires. That database was not kept, and the final
database comes from detailed routing again (`TOP_FINAL_FROM` defaults to
`5_2_route`; see `runs/2026-12-26-top-third-pass.rst`). The figures below come
from the runs named, recorded in `runs/` with their commits.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, tile | 891 ps at SS, setup and hold slack >= 0 | setup +11.3 ps SS, hold +10.3 ps FF (signoff) | tile-s1 |
| Clock, top | 891 ps at SS, setup and hold slack >= 0 | setup -207.8 ps SS, hold -56.0 ps FF (signoff, third pass without ECO) | top-s3 |
| Flat timing across levels | slack >= 0 | setup -235.0 ps SS, hold -43.0 ps FF (`make flat-timing`, third pass without ECO) | top-s3 |
| Throughput | 64 towers a cycle | 64.00 | bench `workload` |
| Header latency | at most 40 cycles | 36 cycles worst | bench `workload` |
| Tile outline | 2:1 at 52% | 116.64 x 58.32 um, 52.0% at floorplan, 56.0% routed | tile-r1 |
| Top outline | L, NE quarter left out, channels at most 12 um | 344.7 x 507.1 um L, channels 5.4 um, routed with no violation | top-r3 |
| Column registers | within 1 um of their slots | 1,148 registers, worst 0.000 um | tile-r2 |
| SLVT share | at most 35% at each level | tile 14.3%; top 8.7% routed (second pass) | tile-r2, top-r2 |
| Cells | tile 27,000, top own 18,000 | tile 27,071, top own 50,992 synthesized (signoff's size check passes); top 66,805 routed (third pass, before ECO) | tile-p2, top-r3 |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.44%; top 1.06% VDD, 1.23% VSS (signoff, 95 VDD and 100 VSS bumps as sources) | tile-s1, top-s3i, top-s3 |
| Clock pins | slew at TT at most 60 ps; port registers within 44.6 ps of the mean | tile pass; top 173.1 ps and 62.2 ps (signoff, third pass without ECO); the ECO's clock steps took the port registers from 60.7 to 23.4 ps on its estimate | tile-s1, top-s3, top-e10 |
| Mutants | 85% of 30, 70% of 20 in control | pass at both levels (signoff) | tile-s1, top-s2 |
| Coverage | 90% lines and branches | 100% at both levels (signoff) | tile-s1, top-s2 |
| Scan | every chain flushed | tile: 4 chains pass (`make scan-flush-tile`); top: 36 chains pass on the first routed top, not run since | tile-r2, top-s1 |

RTL freeze was declared at commit `0cf62d4` (see the specification's RTL freeze
section).

Open, in `signoff/pending` and the runs records:

- Top timing and slew. Routed without ECO, the third pass misses setup by
  207.8 ps at SS on the write data of banks 4 to 7, whose multiplexer selects
  all come from one copy register, and hold by 56.8 ps at FF (flow's
  extraction; sign-off's last figures are the second pass's, run top-s2).
  The ECO's repair meets setup and leaves hold 16.1 ps short on its estimate,
  with the hold repair unable to insert more (RSZ-0064); its one routed result
  (top-e10) was broken by detours from the congested incremental global route.
  The next try, not run yet, routes the whole top globally from scratch after
  the repair, as the global route stage does, since every wire is destroyed in
  that mode anyway. Giving each bank a copy register of its own doubled the
  multiplexer cells in the northwest hop and made global routing detour
  (reverted; RTL stays as frozen).
- Top clock tree. The register tree is about 540 ps deep at SS with 7 delay
  buffers ahead of it. Sign-off's clock check fails without the ECO (port
  registers up to 53.2 ps after the mean against 44.6 ps and 52 clock pins
  over 60 ps at TT on the second pass; 62.2 ps and 64 pins up to 173.1 ps on
  the third, run top-s3);
  the ECO's clock steps address both, but no ECO'd top has been kept.
- The top's sign-off figures are not recorded in `runs/signoff.csv` until these
  close. The top's scan flush on the third pass was still running when these
  records were written (its last result is the first routed top's).
- `make signoff` from a clean checkout has not been run.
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
