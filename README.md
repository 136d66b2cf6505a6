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

## Status

Both levels are placed on their designed floorplans at full size, and the
tile is routed to GDS with its views. Nothing is signed off yet: `signoff`
has passed its function checks (lock, design, bench, mutants, coverage) and
its early constraint checks at both levels, and the rest of the sign-off run
is open. The figures below come from the runs named, recorded in `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, tile, SS | 891 ps, setup slack >= 0 | +11.3 ps routed and extracted by signoff (hold at FF +10.3 ps) | tile-r2 |
| Clock, top's own logic, SS | 891 ps, setup slack >= 0 | -17.5 ps after placement (3 endpoints) | top-p1 |
| Throughput | 64 towers a cycle | 64.00 | bench `workload` |
| Header latency | at most 40 cycles | 36 cycles worst | bench `workload` |
| Tile outline | 2:1 at 52% | 116.64 x 58.32 um, 52.0% at floorplan, 56.0% routed | tile-r1 |
| Top outline | L, NE quarter left out, channels at most 12 um | 344.7 x 507.1 um L, channels 5.4 um | top-p1 |
| Column registers | within 1 um of their slots | 1,148 registers, worst 0.000 um | tile-r2 |
| SLVT share | at most 35% at each level | tile 14.0%, top 10.5% | tile-r1, top-p1 |
| Cells | tile 27,000, top own 18,000 | tile 27,071, top own 51,379 (synthesized) | tile-p2, top-p1 |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.44% (signoff); top not measured yet | tile-r2 |
| Mutants | 85% of 30, 70% of 20 in control | top 26/30 and 18/20, tile 28/30 and 18/20 | CI at b4c24d1 |
| Coverage | 90% lines and branches | 100% at both levels | b4c24d1 |

Open: the top's clock tree, routing and GDS; the full `signoff run` of each
level (the tile's timing, layout, DRC and LVS checks pass in run tile-r2;
its function, logic and project groups on the final netlist are not run yet); IR drop; the scan shift simulation and the flat timing of both levels;
the three top endpoints from `tower0_orbit` into the stream registers of
tiles 1 to 3; the top's own cell count, almost three times its estimate
(see the specification's Size section).

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | Specification, interface, floorplan, design review, integration notes (reStructuredText) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | Behavioural models of the kit's SRAM macros |
| `tb/` | Self-checking testbench, tile bench, four-state check |
| `model/` | Python reference model and its tests |
| `tests/cases/` | Generated cases with their generator |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD and Yosys stages under make |
| `signoff/` | Sign-off configuration, locked limits, pending items |
| `scripts/` | The project's own checks (floorplan, columns, SLVT share, pictures) |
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
