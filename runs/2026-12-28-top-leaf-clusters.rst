Top clock tree: compact leaves, and the last repair on the routes it is judged on
=================================================================================

What run w2 left open (``2026-12-28-top-clock-tree.rst``): on the extracted
wires setup missed by 276.3 ps on the banks' write data and hold by 59.8 ps at
FF, with 125 ps of register skew where the clock tree stage's estimate read
26 ps. These runs read w2's databases, changed the clock tree's leaves and the
global route stage, and built run w3 with both. Slacks are at SS and hold at
FF unless marked; times are wall clock.

What w2's routed wires showed
-----------------------------

Read on w2's ``5_2_route.odb`` with a script of this session (not committed,
since it only reads the database):

* The global router honours ``set_routing_layers -clock M4-M7`` only for the
  clock nets above the leaves. Of w2's 1,500 leaf nets (all of signal type
  CLOCK), 34% of the routed wire was on M2, 52% on M3 and 12% on M4. The clock
  tree stage's estimate takes every clock wire at M5's figures.
* The leaf nets' routed wire had a median of 23.5 um; 133 were over 40 um and
  20 over 60 um. The longest, ``clknet_leaf_95_clk_regs`` (177.7 um), fed seven
  record merge registers at y = 393 um and two more at y = 500 to 503 um: the
  tree builder's sink clustering made that cluster. The second,
  ``clknet_2_0__leaf__53034_`` (149.4 um), is a leaf under the packet
  decoder's high gate whose registers lie in two groups at y = 267 and 320 um;
  its registers saw 177 ps of clock slew, and they are the -59.8 ps hold
  misses.
* The worst setup path runs from ``u_bank_control.bank_copy_reg`` through an
  INVx8, a BUFx10 with 55 loads and a BUFx6f with 36 (120 ps of slew), a
  shared NOR2x1 (252 ps with its wire) and two more buffers across the die to
  ``u_bank4.u_ram/wd_in[79]``. The launch register's leaf carries four balance
  buffers (clock at 510 ps), the SRAM's clock arrives at 429 ps.

What changed
------------

* ``flow/tsc_top/cts.tcl``: after the tree builder, every leaf net whose
  farthest load lies more than ``CTS_LEAF_RADIUS`` um from its buffer is split
  into groups, each within the radius of its first load; the buffer moves to
  the middle of the group nearest it and every other group gets a copy of the
  buffer, fed from the buffer's own input net (commit ``8ab68ea``). The top
  uses 20 um.
* ``flow/common/stage_report.tcl``: each stage report gives the leaf nets'
  farthest load from their buffer and their longest routed wire.
* ``flow/common/global_route.tcl`` and ``flow/top.mk``: the top's hold repair
  runs on the global routes' parasitics with an incremental route after it,
  as the tile's always did; the ``GRT_HOLD_ON_PLACEMENT`` branch (repair on
  the placement estimate, then the whole level routed again) left the script,
  since no stage sets it any more. With ``GRT_SETUP_AFTER_HOLD``
  the electrical and setup repairs run once more on the routed nets of the
  hold cells, followed by one more incremental route.

Trials at the clock tree stage (c20, c12, c20s)
-----------------------------------------------

``make``'s clock tree and balance stages with w2's environment, in scratch
folders on w2's placement (8 threads for c20 and c12, 4 for c20s). Clock
tree stage on the placement estimate, then the balance stage on its global
routes:

=====  ==================================  ========  ========  =========  ==========  ===========  =============
Trial  Leaves                              Skew SS   Skew FF   Hold FF    Hold cells  Split nets   Branches, GRT
=====  ==================================  ========  ========  =========  ==========  ===========  =============
w1/w2  as the builder made them            25.9      41.8      +3.3       3,957       none         495 to 571
c20    radius 20 um                        29.6      43.3      +0.9       1,239       147 (111)    477 to 569
c12    radius 12 um                        42.6      50.7      -24.0      1,566       481 (505)    477 to 566
c20s   radius 20 um, gate groups 40 um     31.4      47.5      -5.0       1,496       64 (72)      480 to 573
=====  ==================================  ========  ========  =========  ==========  ===========  =============

Split nets gives the leaf nets split and, in brackets, the buffers added.
Branches is the spread of the branches' mean register arrival at SS on the
balance stage's global routes (median 501 ps for c20 and c12, 499 ps for
c20s). With the radius at 20 um the farthest load of any leaf is 28.4 um from
its buffer, slew at a register clock pin is at most 25.0 ps at SS, and the
hold repair at the tree stage puts in 1,239 delay cells, against 3,957 for
w2's tree. At 12 um the tree had more skew and more delay cells.

On c20's global routes the latest branches were the original gates of the
bank settings (active and shadow) and the packet decoder's high words (568.8,
566.3 and 561.4 ps): their first group of registers lay in two places about
55 um apart with the gate between them. c20s also cut a gate's group where its
box was more than 40 um long, at its widest gap (a trial option of the gate
split, not kept): the gate copies then became the latest branches
(573.1 ps), setup and hold on the global routes were no better (-232.6 and
-45.5 ps against -251.9 and -35.2 ps), and the option was taken out again. The
top keeps the radius alone.

Hold repair on the global routes (trial G1)
-------------------------------------------

The global route stage of w2's flow repaired hold on the placement estimate
and then routed the whole level again, because an incremental route after the
hold repair had crashed in detailed placement on an earlier top (signal 11).
On w2, setup met after the first route's repair (+30.8 ps) read -195.4 ps
after the second route. G1 ran the stage on w2's balance database without
``GRT_HOLD_ON_PLACEMENT`` (8 threads): hold repaired on the global routes'
parasitics, then an incremental route. It did not crash, and took 62 minutes.

* First route: setup -211.3 ps, hold -43.4 ps.
* Setup repair: +30.8 ps. Hold repair: 1,147 endpoints short of its 15 ps
  margin, 49 delay cells. Delay cells ahead of macro pins: 204.
* After the incremental routes: setup -164.7 ps (TNS -640 ps), hold -24.8 ps
  (TNS -197 ps); w2's stage ended at -195.4 and -47.9 ps.

The worst path, ``u_bank_control.bank_copy_reg`` to ``u_bank0.u_ram/wd_in[182]``,
ends in an AO21x1 that drives 35.6 fF at 562 ps of slew into a delay cell
(``eco_hold_14526955``, HB3xp67, 333 ps) beside the bank's pin. The delay
cells ahead of macro pins go in on the estimate of the routes before them:
the net that a cell splits has no route until the incremental route, so the
cell's driver was timed against the cell's pin alone and the check on the
pin's setup slack passed. Bank 0's SRAM clock also read 62.7 ps after the
registers' mean on these routes (on the tree stage's estimate, 0.0 ps), which
is why its write data needed the cells.

Setup again after the hold cells (trial t1)
-------------------------------------------

On G1's database, in a scratch session on one thread: a global route from
scratch (the database keeps no routes), then what ``GRT_SETUP_AFTER_HOLD``
runs: ``repair_design`` with 25% slew and load margin, ``repair_timing
-setup`` with its 30 ps margin and ``-skip_buffer_removal`` (so that no delay
cell is taken out), and an incremental route.

* After the fresh global route: setup -138.7 ps, hold -47.7 ps.
* ``repair_design``: 225 buffers on 148 nets. ``repair_timing``: 874 cells
  resized, 4 buffers; +29.8 ps on the old routes.
* After the incremental route: setup -30.4 ps on one endpoint (TNS -30.4 ps,
  ``u_bank0.u_ram/wd_in[182]`` again; the next ones +7.4 to +19.4 ps at tile
  4 and 5 settings pins); hold -55.4 ps at ``u_tower_input.tile_et[*]``.

Hold reads worse here than at G1's end because the fresh global route moved
the clock nets; the stage itself does not route from scratch. The step went
into the top's global route stage for run w3.

Run w3
------

``make build/tsc_top/5_1_grt.odb`` on 14 threads in the build folder at
``86304d9``'s flow (the stage started on the script before its unused branch
was taken out, which changes nothing that the top runs), from w2's placement
and the tile as built (restamped, not rebuilt).

* Clock tree stage: the report is c20's line for line (354 s).
* Balance stage (315 s): it did not repeat c20's on 8 threads, since the
  global route differs with the thread count. Branches 479.5 to 594.0 ps
  (median 500.7 ps), 22 buffers added and 165 removed; setup -270.1 ps, hold
  -51.4 ps.
* Global route stage (7,404 s, of which the hold repair about 90 minutes):
  first route setup -266.7 ps, hold -33.9 ps, no overflow. The electrical
  repair put in 1,514 buffers on 897 nets, the setup repair reached +30.2 ps,
  the hold repair found 1,255 endpoints and put in 138 delay cells, and 3 went ahead of macro pins (G1: 204). After those routes setup
  read -34.6 ps and hold -3.7 ps; the step added in this session put in 22
  buffers and 2 more and resized 119 cells, and the last incremental route
  ended with no overflow.

Stage report of ``5_1_grt.odb`` (global route estimate)::

  cells              66995 (taps and fill excluded)
  slow  setup        WNS    27.7 ps  TNS       0.0 ps
  slow  hold         WNS     0.5 ps  TNS       0.0 ps
  fast  hold         WNS   -31.3 ps  TNS    -131.1 ps
  slow  mean  500.3  min  457.3  max  537.3  skew  80.1  port registers  -43.0 to  +12.2 of the mean
  fast  mean  306.7  min  284.8  max  341.3  skew  56.5  port registers  -21.9 to  +32.2 of the mean
  worst slew at a register clock pin 26.0 ps (slow corner), 0 pins over 45 ps
  leaf clock nets 1590: farthest load 29.6 um from its buffer (clknet_2_1__leaf__51136_), 0 over 40 um

Setup is met on the global routes for the first time since the tree was
redesigned (w2: -195.4 ps), with its 30 ps margin nearly kept. The hold
misses at FF are the four FIFO macros' read enables (-31.3 to -30.0 ps),
whose setup at SS leaves no room for a delay cell, as on every top before, and
five registers within 2.7 ps. Tile 3's registers arrive 82.5 ps after the
top's mean at SS (the tile branch's latest chain, 594 ps in the balance), so
the skew of 80 ps is that branch; the other tiles are within 6.1 ps.
The hold repair's share of the stage, about 90 of its 123 minutes, is a cost
that the five-hour build has to carry.

The detailed route was started on this database: no overflow, setup met with
its margin nearly kept, hold short only at the FIFO read enables.

Detailed route (``make build/tsc_top/5_3_vt.odb``, 14 threads): 24,966
violations after the first pass (w2: 25,588 on clean-3's count, see its
record), none at the end; the database was written after 108 minutes. The
stage then stopped in its report, on a line of this session's stage report
that read the routed wire's length through dbWire's ``getLength``, which
returns a pointer in Tcl (``Error: detail_route.tcl, 20 can't use non-numeric
string as operand``). That line was taken out (``2597aee``), the build folder
was restamped so that make took the written database, and the report was
made in a scratch session from the stage's own SPEF with the fixed script.
On the extracted wires (``excerpts/w3.top.5_2_route.txt``)::

  slow  setup        WNS   -83.2 ps  TNS   -3778.6 ps
  slow  hold         WNS    -2.9 ps  TNS      -4.4 ps
  fast  hold         WNS   -28.1 ps  TNS    -117.0 ps
  slow  mean  455.9  min  412.3  max  493.5  skew  81.3  port registers  -43.6 to   +5.5 of the mean
  fast  mean  283.2  min  263.6  max  315.9  skew  52.3  port registers  -16.6 to  +25.1 of the mean
  worst slew at a register clock pin 31.0 ps (slow corner), 0 pins over 45 ps

Against w2's detailed route (-276.3 ps setup, -59.8 ps hold, 125.4 ps of
skew, 177.2 ps of clock slew) and clean-3's (-138.7 and -57.9 ps), this is
the best routed top so far on every one of these figures. Setup misses on
bank 3's write data (the copy select's paths, 113 ps worse than on the global
routes); hold misses at FF on the four FIFO read enables (-28.1 to -25.6 ps)
and by less than 4 ps at five other pins, two of them tile 3's tower inputs.
Tile 3's registers arrive 99.5 ps after the top's mean at SS, the other tiles
11 to 25 ps after it: tile 3's branch is the skew.

Threshold swaps (stage ``5_3_vt``, 428 s, report 99 s; excerpt
``excerpts/w3.top.5_3_vt.txt``): 221 cells one flavour faster on setup paths,
30 one flavour slower on hold paths, 8 clock buffers ahead of the capture of
hold misses, 1 ahead of a launch and 4 ahead of the capture of setup misses;
pins over the slew limit went from 48 to 62. On the extracted wires::

  slow  setup        WNS     6.4 ps  TNS       0.0 ps
  slow  hold         WNS    -7.8 ps  TNS     -18.5 ps
  fast  hold         WNS    -9.6 ps  TNS     -35.9 ps
  slow  mean  456.0  min  412.2  max  493.5  skew  81.3  port registers  -43.8 to  +22.7 of the mean
  fast  mean  283.3  min  263.6  max  322.5  skew  59.0  port registers  -16.7 to  +31.6 of the mean

Setup is met at SS. Hold misses at FF are the four FIFO read enables (-9.6 to
-7.1 ps) and one scan input (``out_data[178]_reg/SI``, -3.6 ps). On the same
stage, clean-3 (with its whole-reroute ECO before it) signed off at setup
+5.8 ps and hold -57.5 ps. The sign-off command was started on this database
(``make signoff-top``, clean-3's run kept aside in the build folder).

The FIFO read enables, read on ``5_3_vt.odb`` with its SPEF in a scratch
session: the hold path at FF starts at the input port ``out_ready``, whose
budget counts from the port register nearest the mean arrival (262.8 ps at
FF), and runs through five cells to ``u_output.u_fifo_ram.u_ram2/ren_in``
(358.9 ps); the macro's clock comes through two balance buffers and its own
BUFx16f at 310.5 ps, and the macro asks 50 ps of hold. The same pin has
+121.3 ps of setup at SS, so the records' earlier reading (no setup room for
a delay cell) does not hold here: the macro-pin step of the global route stage
tried its one delay cell, HB3xp67, at each of the four pins and took it out
again because it left less than 5 ps of setup at SS. A smaller delay cell, or
two small buffers, would fit; that step offers none. Not tried in this
session.

Sign-off and own checks of w3
-----------------------------

``make signoff-top`` (the final database, GDS, abstract and timing views of
the flow, then ``signoff run`` with 8 jobs; clean-3's run moved aside in the
build folder), started on the threshold-swap database; 58 minutes. Verdict:
``SIGNOFF FAIL tsc_top (not signed off): 26 passed; failed: clocks, record;
open: slack, electrical`` (``excerpts/w3.top.signoff.txt``).

* PASS: lock, size, design, equiv, bench, structure, placement, crossings,
  coverage, grid, gatesim, rtl, mutants, parasitics, corners, power, macros,
  ir, lvs, exceptions, constrained, sdc, routing, drc, levels, goals.
* record: the figures differ from those recorded for clean-3 in
  ``signoff.csv``: cell area 10,406 against 10,068 um2 (the top's own cells
  as the command counts them), power 206.1 against 196.1 mW, wire length
  1.124 against 1.060 m, hold -9.3 against -57.5 ps.
* clocks: 10 of 11 items passed, and the one that failed is the pending row
  ``tsc_top:clocks``, under which nothing fails any more: the register clock
  pins' slew and the port registers' skew pass at every corner. Flat timing
  read 56.4 ps of clock pin slew at TT at most (limit 60 ps).
* slack, OPEN: setup passes at every corner in both modes. Hold: -9.3 ps at
  FF (5 endpoints, 34.5 ps in all; the FIFO read enables and one scan input),
  -7.8 ps at SS (3 endpoints, scan inputs of the write queue), -1.5 ps at TT
  (1 endpoint, ``out_data[178]_reg/SI``). clean-3: -57.5 ps at 60 endpoints.
* electrical, OPEN: 30 pins over their slew limit at SS and TT, 62 at FF. 24
  of them are the tiles' ``cfg_tile`` inputs (limit 150 ps from the tile's
  view, up to 4.17 ns): the top's netlist holds one TIEHI and one TIELO cell,
  which drive every constant pin of the level, the eight tiles' index pins
  included, across the die: synthesis maps constants with ``hilomap
  -singleton`` (``flow/common/synth.tcl``) and no later stage splits tie
  cells by load (``repair_tie_fanout``). Before the tile views carried an
  input limit these nets were not checked. The other six are within 6 ps of the 320 ps
  limit.

With the pending row ``tsc_top:clocks`` removed, ``signoff run
signoff/tsc_top.toml -j 8 --record`` on the same build (58 minutes) wrote
w3's figures to ``signoff.csv`` and read ``SIGNOFF OPEN tsc_top (not signed
off): 27 passed; open: slack, electrical``
(``excerpts/w3.top.signoff-record.txt``).

``make flat-timing`` (own check, 5 sessions of 1 thread): FLAT FAIL, setup
-10.0 ps at SS (``u_tower_input.tile_et[422]_reg/D``, where the port budget
counts from a tile register rather than the top's), hold -7.8 ps at SS, -3.6
ps at FF, -1.5 ps at TT; clean-3: setup -97.7 ps into tiles 4 and 5.

``make scan-flush-top`` (own check): SCAN FLUSH FAIL, 35 of 36 chains pass;
chain 0 (3,052 flops, ``u_tower_input.tile_et[246]_reg`` to
``start_seen[4]_reg``) shows its scan input after 3,051 cycles, one flop
short. The simulation has no cell delays, so one flop that takes its clock
through more buffers than its neighbour could capture the new value in the
same edge; which hop does it was not found, so the miss stands as a fail of
this run.

What the next pass needs: tie cells split per load and placed by the pins
(the placement stage), a smaller delay cell for the macro-pin hold step, the
hop of chain 0 found and its cause fixed, and tile 3's clock branch (99 ps
after the mean) brought in.

Pictures: ``images/w3-clock-tree.png`` (w3's clock tree stage) and the
README's picture (w3's detailed route), both drawn by
``scripts/clock_tree_picture.py``.
