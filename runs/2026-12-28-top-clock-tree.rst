Top clock tree redesigned, and one detailed route
=================================================

The top's register tree was the common cause of the open hold, slew and clock
pin misses of run clean-3. Its clock tree stage left the top's own registers
123 ps apart at SS and 104 ps at FF, the SRAM clock pins up to 61 ps after the
registers' mean, and 183 register clock pins over 45 ps of slew, measured
with this commit's stage report (macros left out of the skew, as sign-off
leaves them out) on clean-3's ``4_cts.odb``. With 5% OCV the spread becomes
hold misses on short paths all over the die, which the hold repair answered
with 12,306 delay cells, 6,832 of them on scan inputs.

What changed
------------

All in ``flow/tsc_top/cts.tcl`` unless named, described in the floorplan
document's Clock tree section:

* The clock port moved to the west edge at y = 187.0 um, where the farthest
  tile clock pin is nearest (341 um along the axes, against 493 um from the
  south edge), by ``flow/tsc_top/pins.py``. The tile branch sets the top's
  insertion delay, so every register's arrival falls with it (585 to 494 ps
  at SS on the estimate).
* Each clock gate is copied for every 32 registers (44 gates, 283 copies).
* Each SRAM clock pin gets a buffer of its own at leaf level, fed from the net
  above the nearest leaf buffer.
* A balance pass pads every branch more than 15 ps before the latest one with
  BUFx4f (1,864 buffers).
* The scan chains are taken a clock leaf at a time (1,360 leaf groups over
  the four chains), and the scan enable is rebuilt as a tree of 24 pins a leaf.
* Hold misses left at macro pins get delay cells of their own
  (``flow/common/endpoint_hold.tcl``, moved out of the ECO script).
* The global route stage propagates the clocks before its estimate, which
  otherwise left every clock net without parasitics, and on the top uses layer
  figures fitted to the extraction of clean-3 (``scripts/rc_calibration.py``,
  ``excerpts/rc-calibration.txt``): M2's resistance was 56% over the
  extraction's, M7's capacitance 32% under. Its repair margins follow from the
  same fit: 25% on slew and load, 30 ps on setup, 15 ps on hold.
* The whole-reroute ECO stages and the held-wire stage left the flow; the
  chain is one detailed route, then the threshold swaps.

Trials at the clock tree stage
------------------------------

On clean-2's placement (south-edge clock) in scratch folders, and on a new
placement with the west-edge clock (p1). Placement estimate, ps:

=========  ==================================  ========  ==========  ==========  ========  ==========
Run        Tree                                Skew SS   Skew FF     Hold FF     Slew>45   Hold cells
=========  ==================================  ========  ==========  ==========  ========  ==========
clean-3    as built                            123.3     103.8       -26.4       183       n/a
top-t1     balance only                        40.5      47.5        -52.7       142       n/a
top-t2     gate copies and balance             31.8      44.5        -52.7       85        n/a
top-t3     and SRAM buffers                    47.9      60.0        -41.7       3         n/a
top-p1     clock on the west edge              25.9      41.7        +3.4        3         10,782
w1         chains by clock leaf                25.9      41.8        +3.3        3         3,957
=========  ==================================  ========  ==========  ==========  ========  ==========

In t1 to t3 the hold miss at FF is the FIFO macros' read enables, which the
hold repair leaves alone (RSZ-0064); the macro pin step fixed them from p1 on.
In p1, 7,511 of the 10,782 delay cells were on scan inputs: the chains,
stitched by location before the tree, hopped between clock leaves at almost
every flop. Taking them a leaf at a time removed all of those (w1: none on a
scan input; 1,456 at data inputs, 541 at logic inputs and 1,040 behind
other delay cells, most on the tower inputs, whose budget starts at the mean
arrival with no minimum delay).

Run w1: the global routes
-------------------------

On the global routes the tree read 110 ps of skew at SS, against 23 ps on
the same database with the placement estimate::

  slow  mean  528.2  min  502.7  max  612.8  skew 110.2  port registers  -21.2 to  +81.7 of the mean
  fast  mean  324.2  min  298.6  max  414.1  skew 115.6  port registers  -17.6 to  +81.6 of the mean

The router takes the leaf nets on M2 and M3 only, where the estimate takes
every clock wire at M5's figures (19 ohm/um, against 30 ohm/um and the vias).
Where a CTS leaf buffer feeds gate copies or an SRAM buffer 50 to 100 um
away, that wire took 99 ps and 114 ps on the global routes (the leaf above
the packet decoder's high gate, and the net above bank 3's buffer), and
those branches carried five or six balance buffers that the estimate had
asked for. Setup read -142.2 ps at SS and hold -58.9 ps at FF there. The
global route stage now balances the branches again on its own routes
(``flow/tsc_top/grt_balance.tcl``): on w1's global routes one round took the
branches from 494 to 684 ps to 484 to 560 ps (42 early and 113 late against
the median; 13 and 39 after it).

Run w2: balance on the global routes, then one detailed route
-------------------------------------------------------------

Inside the global route stage, the balance's second global route left pins
without routes, and ``repair_design`` then stopped (``EST-0104 inconsistent
parasitics state``). On that try the branches went from 496 to 571 ps to 491
to 556 ps over two rounds, with 24 buffers added and 100 removed. The balance
became a stage of its own (``4_2_balance``, one round: 16 buffers added and 78
removed), ahead of the global route stage, which routes again from scratch.

The global route stage then read, after its repair (clock figures on the
global routes, ps)::

  slow  setup        WNS  -195.4 ps  TNS   -9310.6 ps
  slow  hold         WNS   -15.3 ps  TNS     -17.2 ps
  fast  hold         WNS   -47.9 ps  TNS    -325.3 ps
  slow  mean  518.9  min  503.4  max  589.3  skew  85.9  port registers  -12.2 to  +15.4 of the mean
  fast  mean  316.8  min  298.3  max  385.1  skew  86.8  port registers  -10.5 to  +33.8 of the mean

Against w1's global routes, hold at FF went from -58.9 ps (TNS -30,576 ps) to
-47.9 ps (TNS -325 ps), the skew from 110 to 86 ps and the port registers from
+81.7 to +15.4 ps of the mean at SS. Setup did not follow: the repair had met
it with its 30 ps margin (+30.8 ps) on the stage's first global route, and
the second one, made after the hold repair's 827 delay cells, read -195.4 ps.
The worst paths are the banks' write data from ``u_bank_control.bank_copy_reg``
through its 91-load select, the paths of clean-3's -138.7 ps: a ``NOR2x1``
with 134 ps at its input took 211 ps, and the select register's leaf carries
four balance buffers from the tree stage, which put it 43 ps after the mean on
the global routes. The register tree's leaves still read up to 156 ps of slew
on the global routes (the packet decoder's high words, behind a gate copy),
where the tree stage's estimate gave 62 ps at most: the estimate takes clock
wires at M5's figures, and the router puts leaf nets on M2 and M3, whose
resistance with the vias is about twice that (43 ohm/um on clean-3's clock
nets, ``excerpts/rc-calibration.txt``).

The detailed route took 6,837 s on 14 threads (clean-3: 3,517 s), with 30,568
violations after its first pass (clean-3: 25,588), and ended with none. On the
extracted wires (``excerpts/w2.top.5_2_route.txt``)::

  slow  setup        WNS  -276.3 ps  TNS  -64353.9 ps
  slow  hold         WNS   -30.8 ps  TNS     -71.4 ps
  fast  hold         WNS   -59.8 ps  TNS   -1306.4 ps
  slow  mean  470.6  min  440.8  max  566.2  skew 125.4  port registers  -29.2 to  +19.5 of the mean
  fast  mean  291.1  min  267.6  max  379.1  skew 111.5  port registers  -16.4 to  +38.7 of the mean
  worst slew at a register clock pin 177.2 ps (slow corner), 44 pins over 45 ps

Against clean-3's detailed route (-138.7 ps setup, -57.9 ps hold at FF, 309 ps
of skew with the macros in it), the insertion delay fell by 80 ps and the
port registers stay within 29 ps of the mean at SS, but the run is worse where
it matters. Setup misses by 276 ps on the banks' write data (the copy select
path of the global routes, 81 ps worse again once extracted), and the hold
misses at FF are the packet decoder's high words, whose leaf reached 177 ps
of clock slew. The extracted skew (125 ps) is larger than the global routes'
(86 ps), so the balance on the global routes did not carry over to the wires.

A placement estimate of w2's global route database with the clock wires at
clean-3's fitted whole-net figures (43.3 ohm/um, 0.161 fF/um) read 87 ps of
skew, but with a different pattern (banks 2 and 3 at +54 and +57 ps, 63 ps of
worst slew), so one clock figure does not stand in for the router's layers.

Not done, because the routed result was already worse than clean-3's on setup
and skew: the threshold swaps, the final database, the views, the sign-off and
the own checks of w2. The picture of w2's tree over its cells is
``images/w2-clock-tree.png``.

Stage times of w2 (14 threads): clock tree 600 s (w1), balance 360 s, global
route 2,400 s, detailed route 6,837 s.

What the next pass needs
------------------------

* Leaf nets that the tree stage sizes for M5 and the router takes on M2 and M3:
  keep every leaf net short (a cluster diameter for the builder, and the gate
  copies and SRAM buffers near the buffer that feeds them) rather than pad
  around long ones, and judge the tree on the global routes before padding.
* The hold repair runs on the placement estimate, then the whole level is
  routed again, and the setup met on the first route (+30.8 ps) is lost on the
  second (-195.4 ps). The repair and the route it is judged on must be the same.
* The banks' write data: 91 loads on the copy select. A select register for
  each bank, an RTL change after freeze, was tried twice and reverted before;
  the flat timing and this run are its reason now.

Checks of this session seen to fail on a bad input
---------------------------------------------------

* ``scripts/check_floorplan_top.py`` on clean-3's placement (south-edge clock):
  ``FAIL pin clk is not on the corner's west edge``, 1 miss.
* ``make handoff`` on a scratch folder: ``handoff: .../tsc_top.spef is empty``
  with an empty SPEF, and ``cp: cannot stat .../columns.6_final.txt`` with the
  column report gone; both stop the target.
* ``scripts/rc_calibration.py`` with 1 fF added to every SPEF total: it
  stopped on the totals that no longer add up.
* ``runs/trials/held-wire/held_checks.py``, run once more at its move out of
  the flow: every bad input raised its error (``excerpts/held-checks.txt``).
