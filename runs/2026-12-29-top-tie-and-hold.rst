Tie cells for each tile, hold after setup on the global routes, and the scan flush race
=======================================================================================

What ``2026-12-28-top-leaf-clusters.rst`` left open on run w3: sign-off's hold
at FF (-9.3 ps at four FIFO read enables and one scan input) and at SS (-7.8
ps at three write-queue scan inputs), the slew of the tiles' tile-index pins,
flat timing, and chain 0 of the top's scan flush. Times are wall clock on this
machine. Slacks are at SS unless marked FF.

Scan flush: a race in the simulation, not in the chain
------------------------------------------------------

Chain 0 came out one flop short on w3 because of a race between clock
branches in a simulation without delays. Flop 669 of the chain,
``u_packet_decoder.data_high[20]_reg``, takes its clock through 11 buffers
(one of them the leaf copy ``clkbuf_split_94``) and the decoder's high gate
``u_high_gate.u_icg``. Flop 670, ``u_output.u_record_merge.data_in[278]_reg``,
takes it through 17 buffers of the ``clk_regs`` tree, and its SI is flop 669's
QN with nothing between. The kit's cell models have no delay, so flop 669's
new value reached flop 670's D in about as many delta steps as flop 670's own
clock edge took, and Icarus took the data first. A scratch bench loaded the
chain through forced SI nets and shifted it six edges. Flop 670 was the only
one that failed, on the edges where flop 669 changed. The events of one edge
(ns, event number, flop)::

  35.000 15335 CLK 669 1      35.000 17597 D   670 0
  35.000 15846 QN  669 1      35.000 18067 CLK 670 1

``scripts/scan_flush.py`` now wraps every flop and latch model of the kit and
delays its outputs by 10 ps (``CLOCK_TO_Q_NS``). The netlist, the chain order
and the comparison are unchanged. The same bench then showed flop 669's QN at
35.010 ns, after flop 670's clock, and every flop shifted correctly.

==========================  ===============================  ===========================================
Run                         Kit models, no delay             Flop outputs delayed 10 ps
==========================  ===============================  ===========================================
w3 top, 36 chains           35 pass, chain 0 after 3,051     36 pass (vvp 3,307 s, one core)
Tile, 4 chains              4 pass                           4 pass
Self-test, chains crossed   fails on chains 0 and 1          fails on chains 0 and 1, trace and simulation
==========================  ===============================  ===========================================

Excerpt: ``excerpts/w3.scan_flush_delayed.txt``. Clean-3's netlist was not run
again with the delayed models. A simulation without cell delays says nothing
about hold between the two branches; that is sign-off's. The top's run needs
about 9.5 GB (most of it the 991,636 filler instances of the top netlist) and
now takes 56 minutes on one core, against 34 before.

Stage ``5_1_fix`` on w3's global routes (run w4)
------------------------------------------------

Sign-off's two open classes on w3 had causes that only new cells mend, and
on this flow every change of cells costs a whole detailed route, so they are
mended ahead of it, in a stage of its own between the global route stage and
the detailed route (``flow/tsc_top/grt_fix.tcl``), run by ``make`` in the build
folder on w3's ``5_1_grt.odb`` (14 threads):

- Tie cells. The top's netlist had one TIEHI (12 tile pins and 256 pins of the
  FIFO register files) and one TIELO (12 tile pins), from synthesis's
  ``hilomap -singleton``. Each tile now gets its own tie cell for each value
  that its ``cfg_tile`` pins take, placed at their middle and legalised: 14
  cells, 24 pins moved, and the TIELO with no load left was removed. The
  register files' pins, which carry no slew limit, stay on the old TIEHI.
- Hold after setup. The global route stage ends with a setup repair on the hold
  cells' routes, which took w3's hold at FF from -3.7 to -31.3 ps. The stage
  routes every net again, repairs slew and setup (margins 25 and 30 ps), and
  repairs hold last (15 ps), so that no setup move follows it.
- Smaller delay cells at macro pins. ``endpoint_hold.tcl`` takes a list of
  delay cells (``ECO_DELAY_CELLS``, HB3xp67, HB2xp67, HB1xp67 here) and swaps a
  cell that leaves its pin under 5 ps of setup for the next smaller one before
  taking it out. The other stages call it as before, with HB3xp67 alone.

Three tries were needed to get the stage through:

=====  ==============================================================  ==========================================
Try    Change                                                          Result
=====  ==============================================================  ==========================================
1      tie cells inside an incremental route on the routes read back   EST-0104 at the hold repair: the routes
       from ``5_1_grt.odb``                                            read back left no parasitics to repair on
2      a new global route; hold repaired on its own parasitics         setup -55.9 ps on the new route (+27.7 on
                                                                       w3's), then stopped: 299 endpoints, and
                                                                       after 2 h the repair had legalised the
                                                                       whole top 27 times, once for each of its
                                                                       passes, with no end in sight
3      the routes' parasitics written to SPEF and read back; nets      signal 11 in ``addDirtyNet`` at the
       that the repair changes estimated from placement                placer's first move: the incremental
                                                                       route was opened after the repair
4      the incremental route opened ahead of the repair                ran through in 527 s
=====  ==============================================================  ==========================================

Try 4, the committed stage (c83a9f2), step by step:

==================================  =========  =========  ===============================================
Step                                Setup SS   Hold       Notes
==================================  =========  =========  ===============================================
w3's global routes (as read)        +27.7      -36.6
a new global route                  -55.9      -28.5      the same netlist, 14 tie cells added
slew and setup repair               +34.7      -29.2      215 buffers for 156 slew misses; 66 resized
hold repair, delay cells            n/a        -1.9       388 hold cells; 4 delay cells at the FIFO read
                                                          enables, each swapped down from HB3xp67
incremental route of the changes    -42.0      -1.1 FF    6 endpoints under 0: three banks' ``wd_in[212]``
                                                          and three of the packer's ``ram_write_data``
==================================  =========  =========  ===============================================

The last row's figures are the stage report's (``build/tsc_top/reports/5_1_fix.rpt``);
hold at SS is +5.2 ps. The hold cells' own routes cost the six write-data
endpoints their setup, as in trial t1, and the stage does not repair setup
after hold, so that the threshold swaps after the detailed route, which met
w3's bank write data from -83.2 ps, have them. The new route also moved the
tiles' clock branches: tile 3 is +105.5 ps on the registers' mean at SS (w3's
global routes +82.5), tile 2 +30.4.

Why flat timing misses setup, and why tile 3 is late (read, not yet fixed)
--------------------------------------------------------------------------

Flat timing's setup miss on w3 (-10.0 ps at ``u_tower_input.tile_et[422]_reg``
from the input ``tower4_et[38]``) is a port budget, not a slow path. The flat
check counts the input budgets from the register nearest the mean clock
arrival of every register of both levels, and the tiles' registers, the
greater number, arrive later than the top's: that register was
``u_tile2/u_calibrate.g_lane[4].u_lane.cal_q[10]_reg`` at 515.4 ps, where the
top's own registers' mean on the extracted wires is 456.0 ps. Counted from a
register near the top's own mean, as sign-off counts them on the top, the
budget starts about 59 ps earlier, and sign-off's top passes the path. The tiles are late for two reasons, both in the extracted
figures of w3's final report:

- The top's register tree came out 44 ps faster extracted than on the global
  routes (mean 500.3 to 456.0 ps at SS), the tiles' branches only about 25 ps
  faster, so every tile that the balance stage had set within a few
  picoseconds of the mean on the global routes was 11 to 25 ps late
  extracted.
- Tile 3's branch is 90 ps late. Its four chain buffers stand in a straight
  line at x = 50.4 um, 67 um apart, in the west channel beside the tower
  inputs, and their routed nets are 83, 113, 96 and 171 um long, against 65 to
  68 um for tile 4's chain of the same length (routed lengths from w3's DEF;
  the last net has 91 um on M4). With 82 fF against 49 fF on the chain, the
  branch is slower than the balance stage allowed for, and tile 3's chain has
  no delay buffer that the balance could take out.

Not tried this session, since each needs the top again from the clock tree
stage (about five hours): balancing the tiles to the register tree with the
measured difference between the global routes and the extraction allowed
for, and keeping the tile chains out of the west channel or off its crowded
layers.

Run w4 through the detailed route and the threshold swaps
---------------------------------------------------------

``make`` went on from the new stage through the detailed route (5,885 s, 31,114
violations after the first pass, none after the last), the threshold swaps
(232 s), the final database and the views. Extracted figures, with w3's:

=======================  =================  ====================  ===========================================
Figure                   w3                 w4                    Where w4's worst lies
=======================  =================  ====================  ===========================================
Setup SS, routed         -83.2              -98.9 (TNS -7,833)
Hold FF, routed          -28.1              -34.7
Setup SS, after swaps    +6.4               -12.6 (TNS -51.6)     ``u_bank3.u_ram/wd_in[193]``, six bank 3
                                                                  write-data pins from the copy select
Hold FF, after swaps     -9.6               -10.1 (TNS -42.4)     ``u_tile3/tw_et[82]`` and seven more of tile
                                                                  3's tower inputs
Hold SS, after swaps     -7.8               -1.4                  a write-queue scan input
FIFO read enables, FF    -9.6               met                   (the smaller delay cells)
Pins over 320 ps         6 (+24 tie pins)   4, worst 327.9        ``place15567/A``
Register skew SS         81.3               75.6
Tile 3's registers, SS   +90.4              +101.7                on the registers' mean
=======================  =================  ====================  ===========================================

The tie cells and the smaller delay cells did what they were for: no tile
index pin and no FIFO read enable is among the misses. The new global route
of the stage put tile 3's chain on longer wires still (its last three nets at
37.7, 26.7 and 33.6 fF, with the chain's buffers already swapped to SLVT by
the threshold stage), and tile 3's registers now capture 100 to 120 ps after
the top's, so the short paths from the tower input registers into tile 3 miss
hold at FF. Bank 3's write data are the copy select's nets again. Both are
w3's known weaknesses; this run did not reach them. Excerpts:
``excerpts/w4.top.5_1_fix.txt``, ``w4.top.5_2_route.txt``,
``w4.top.6_final.txt``; picture: ``images/w4-clock-tree.png``.

Sign-off and flat timing of w4
------------------------------

``signoff run signoff/tsc_top.toml -j 8 --out build/signoff/tsc_top --record``
on w4's final database read SIGNOFF OPEN: 27 checks pass (DRC, LVS, routing,
IR, clocks and macros among them), slack and electrical are open, and the
figures are in ``signoff.csv``. From the command's lines:

- setup/func/SS: -12.6 ps, ``u_bank_control.bank_copy_reg/QN`` to
  ``u_bank3.u_ram/wd_in[193]``, 6 of 30,439 endpoints;
- hold/func/FF: -10.1 ps, ``u_tower_input.tile_et[370]_reg/QN`` to
  ``u_tile3/tw_et[82]``, 10 endpoints; hold at SS -1.4 ps at one write-queue
  scan input; TT passes;
- slew: ``place15567/A`` 327.9 ps at SS, three pins at most 0.2 ps over 320 ps
  at FF; none of the tile index pins.

Flat timing (``make flat-timing``, FLAT FAIL) reads the same setup miss
(-12.6 ps at bank 3) and hold -17.9 ps at FF at
``u_tile3/u_input.pin_et[82]_reg/D``, the register behind the tile pin that
sign-off's top misses by 10.1 ps; the tower input registers' budget miss of
w3 is gone. The tiles' registers arrive 27.3 ps (SS) and 35.6 ps (FF) after the
top's on average. ``make scan-flush-top`` on w4's netlist passed all 36
chains (``excerpts/w4.scan_flush.txt``). CI (``.ci/run``, empty HOME) passed at
48f80de. Excerpts: ``excerpts/w4.top.signoff-record.txt``,
``excerpts/w4.flat_timing.txt``.

What w4 leaves, each for the top again from the clock tree stage:

- Tile 3's branch (hold into tile 3, flat timing's hold): keep the tile
  chains' nets out of the west channel, or give the balance stage a way to
  speed a late tile branch up, and balance the tiles with the measured
  difference between the global routes' and the extraction's clock arrival.
- Bank 3's write data: the copy select's 91 loads again; a copy of the select
  register for each bank, an RTL change after the freeze, was tried and
  reverted once (``2026-12-26-top-second-pass.rst``).
- The global route stage's own hold repair could read the routes'
  parasitics back from SPEF as ``5_1_fix`` does, which would take most of its
  123 minutes off the build; ``5_1_fix`` could then move into it.
- ``scripts/rc_calibration.py`` compares ``5_1_grt.odb``'s routes with the
  detailed route's extraction. The detailed route now follows ``5_1_fix``'s
  own global route, so on a build of this flow that comparison is between two
  different global routes; it was not run again, and its figures stay those of
  clean-3.
