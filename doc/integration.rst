Integration notes
=================

The chip places the unit as one hard block, ``tsc_top``: an L-shaped macro
with one clock, one asynchronous reset, eight tower streams on its west edge,
the output stream on its south edge and supply bumps on its top face. The
tiles and SRAM macros inside it are not seen by the chip. The ports are
defined in the interface, and the plan behind the numbers in the
specification and the floorplan.

Every figure here comes from run clean-3, the clean rebuild, unless another
run is named. Since then the clock pin has moved to the west edge at
y = 187.0 um (the floorplan document's Clock tree section), and the tile's views
carry an input slew limit of 150 ps; the pin table below is clean-3's, and the
clock figures are run w6's. The top is not signed off. Run rb2, the committed
flow's latest top, passes every sign-off check but electrical, where two pins
of one clock net (``clkbuf_split_92/A``, ``clkbuf_split_88/A``) are up to 1.6
ps over the 320 ps slew limit at FF, and flat timing across the levels fails
setup at SS by 7.8 ps; the reasons are in ``signoff/pending`` and the run's
record. The views in ``build/handoff`` are those of the last top built, run
rb2's.

Outline
-------

The bounding box is 344.736 x 507.060 um. Its northeast quarter belongs to
the board-link controller, so the unit's outline is the L that remains:

=======  ==========  ==========
Vertex   x (um)      y (um)
=======  ==========  ==========
1        0           0
2        344.736     0
3        344.736     253.530
4        172.368     253.530
5        172.368     507.060
6        0           507.060
=======  ==========  ==========

The floorplan blocks the quarter for placement and puts a routing obstruction
over it on every layer from M1 to M9 and the pad layer. For these notes we
read the final database and DEF, and found no cell, no signal or supply wire
and no pin in it. The rows start 1.08 um inside the die edge. The picture is
drawn by ``scripts/integration_outline.py`` from run clean-3's DEF, floorplan
summary and bump report.

.. image:: images/integration-outline.svg
   :alt: The L outline with tiles, macros, pin groups and bumps

The LEF abstract shows the L. Its ``SIZE`` is the bounding box, since a LEF
macro's size is always a rectangle, and its obstructions, on every layer that
it names (M1 to M9, the pad layer and the six threshold-voltage layers), are
the L's two rectangles: (0, 0) to (344.736, 253.530) and (0, 253.530) to
(172.368, 507.060) um. The northeast quarter has no obstruction and no pin.
The view stage writes the abstract with OpenROAD, which puts one obstruction
over the whole box, and ``scripts/lef_outline.py`` cuts each obstruction to
the floorplan's L; the stage and ``make handoff`` fail unless the LEF
describes that L (its size is the box, no shape lies in the quarter, and the
obstructions cover the L on M1 to M9). The kit's technology LEF defines no
``OVERLAP`` layer, and OpenROAD drops every obstruction of a macro that names
one, so the L is not drawn on ``OVERLAP``. A chip placer that keeps macros
apart by their ``SIZE`` alone still sees the whole box: placing the
board-link controller in the quarter needs a placer, or a placement by hand,
that reads the obstructions. On run rb2 the check passed in the view stage
and again in ``make handoff`` on the handed-off LEF of the final database.

Pins
----

Every signal pin is a 24 x 200 nm shape at the die edge, on every second
routing track (96 nm apart). Buses run in bit order, the lowest bit at the
lowest coordinate. Each tower stream stands level with its tile's tower pins,
so streams 4 to 7 enter the corner's west edge although their tiles stand in
the southeast leg. The scan pins go in pairs, ``scan_in[i]`` beside
``scan_out[i]``, and the clock pin's centre is at x = 74.316 um.

=====  ===================================================  =====  =====  ==================
Edge   Ports                                                Pins   Layer  Span (um)
=====  ===================================================  =====  =====  ==================
West   ``tower3_et``, ``tower3_start``, ``tower3_valid``    98     M4     y 496.4 to 505.8
West   ``tower2_*``                                         98     M4     y 432.7 to 442.0
West   ``tower1_*``                                         98     M4     y 368.9 to 378.3
West   ``tower0_*``, with ``tower0_orbit``                  99     M4     y 305.2 to 314.6
West   ``tower7_*``                                         98     M4     y 241.2 to 250.6
West   ``tower6_*``                                         98     M4     y 177.5 to 186.8
West   ``tower5_*``                                         98     M4     y 113.8 to 123.1
West   ``tower4_*``                                         98     M4     y 50.0 to 59.4
South  ``scan_in``, ``scan_out`` of chains 0 to 19          40     M5     x 27.0 to 30.8
South  ``out_data[127:0]``                                  128    M5     x 51.7 to 64.0
South  ``out_valid``, ``out_last``, ``out_ready``,          6      M5     x 74.0 to 74.5
       ``clk``, ``rst_n``, ``scan_en``, in this order
South  ``out_data[255:128]``                                128    M5     x 84.5 to 96.7
South  ``scan_in``, ``scan_out`` of chains 20 to 35         32     M5     x 129.9 to 132.9
Top    ``VDD``, ``VSS``                                     195    M9     see Power
=====  ===================================================  =====  =====  ==================

Clock and port budgets
----------------------

The unit runs in two modes, ``func`` at 891 ps with ``scan_en`` at 0 and
``shift`` at 10 ns (100 MHz) with ``scan_en`` at 1. Budgets count from the
mean clock arrival at the unit's own registers, which the sign-off
constraints read from the layout at hand. An input budget is the time that
the outside may take after that edge, and an output budget the time that the
outside needs before the next one. The minimum delay of every budget is 0 ps.
Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs loaded with 3 fF,
and the uncertainty is 27 ps for setup and 8 ps for hold.

===========================================  =========  ==========  ==========
Ports                                        Direction  ``func``    ``shift``
===========================================  =========  ==========  ==========
``tower*``                                   in         445 ps      3,000 ps
``out_ready``                                in         355 ps      3,000 ps
``out_data``, ``out_valid``, ``out_last``    out        355 ps      3,000 ps
``scan_in``                                  in         100 ps      3,000 ps
``scan_out``                                 out        100 ps      3,000 ps
``rst_n``, to its first flop only            in         891 ps      891 ps
===========================================  =========  ==========  ==========

``rst_n`` has no hold check, because it meets only the first flop of its
synchronizer. The chip's clock tree should take the mean arrival below as the
insertion delay of ``clk``, so that the unit's registers are clocked together
with the chip's. The 1,101 port registers must stay within 44.55 ps (5% of
the period) of that mean.

======  ============  ==============  =====================  =====================
Corner  Mean arrival  Port registers  View's minimum clock   View's maximum clock
        (sign-off)    (sign-off)      tree path, rise, fall  tree path, rise, fall
======  ============  ==============  =====================  =====================
SS      455.7 ps      within 37.2 ps  374.8, 401.8 ps        325.3, 364.2 ps
TT      344.6 ps      within 28.2 ps  297.8, 312.2 ps        285.0, 322.9 ps
FF      283.3 ps      within 26.6 ps  245.5, 252.7 ps        264.5, 300.1 ps
======  ============  ==============  =====================  =====================

These are run w6's (sign-off's clocks check and the views of ``make
top-views``).
The views' ``min_clock_tree_path`` and ``max_clock_tree_path`` must not be read
as bounds: at SS and TT the minimum is the larger. On clean-3 an OpenSTA
session on the final database with the views' constraints put the earliest of
the top's own registers at 401.8 ps at SS, so the views' minimum was that
arrival with the 5% early derate taken out (401.8 / 0.95 = 423.0); this was
not read again on w6.

Two more results bear on the budgets. Output hold passes by 28.8 ps at FF
(``out_data[49]``, run w6). The flat timing, with every tile read as its
routed netlist, misses setup by 17.6 ps at SS at the FIFO macros' read
enables and the tower input registers (run w6), since its budgets count from
a register near the mean of both levels' registers, and the tiles' registers
arrive 34.0 ps after the top's on average at SS. Sign-off's budgets pass there.

Reset
-----

``rst_n`` is asynchronous at the pin. Two flops synchronize it, and one more
register drives the top's logic and the tiles' ``rst_n`` pins, where each tile
registers it again. The reset must be held low for at least 8 cycles with
``clk`` running and ``scan_en`` at 0, because the synchronizer is made of scan
flops and shifts when ``scan_en`` is 1. It takes effect from the third rising edge after the one at which
``rst_n`` is first sampled low, and ends three edges after it is first sampled
high (the specification, section Clocking and reset).

============================  =================  ================================================
Port                          During reset       After reset
============================  =================  ================================================
``tower*``                    Ignored            Ignored until the first ``tower0_start`` with
                                                 ``tower0_orbit`` (crossing 0 of orbit 0)
``out_ready``                 Ignored            Read while ``out_valid`` is high
``out_valid``, ``out_last``   Low                Low until the first record is ready
``out_data``                  No defined value   Defined while ``out_valid`` is high
``scan_in``, ``scan_out``     Not used           Not used in ``func``
============================  =================  ================================================

From power-up until reset takes effect, the flops hold random values, so
``out_valid`` may be high. The receiver of the output stream must be reset
with the unit, because a reset cuts any record being sent (the interface,
section Reset). In ``shift`` every flop shifts, so ``out_valid`` and
``out_data`` toggle with the scan data, and the unit must be reset again
before it returns to ``func``.

Scan
----

Chains 0 to 3 hold the top's own flops, and chain 4 + 4t + i is chain i of
tile t, 36 chains in all. Every flop is an ``SDFH``, whose only output is
inverted, so a chain with an odd number of flops returns its data inverted at
``scan_out``. All 36 chains flushed on the final netlist (``make
scan-flush-top``).

===============  ======  =============  ===============
Chains           Block   Flops a chain  ``scan_out``
===============  ======  =============  ===============
0 to 3           Top     3,052          As shifted in
4 + 4t, 6 + 4t   Tile t  712            As shifted in
5 + 4t, 7 + 4t   Tile t  713            Inverted
===============  ======  =============  ===============

The top's chains hold 12,208 flops and the tiles' 22,800. At 100 MHz the
longest chain takes 3,052 cycles, 30.5 us, to load. On the south edge the
chains lie in order, so the top's pins (x = 27.0 to 27.7 um) are followed by
tile 0's up to tile 3's, and tiles 4 to 7 follow from x = 129.9 um. Hold in
``shift`` misses on the same endpoints as in ``func``, so shift timing is not
signed off either.

Power
-----

The supply pins are the M9 straps under 95 VDD and 100 VSS bumps, each a 1.6 x
16 um shape centred on a bump site. The bumps are 16 x 16 um pads on a 25 x
50 um grid for each rail, the rails 12.5 um apart in x and 25 um in y, and
none stands in the northeast quarter. The unit draws neither the pads nor the
cuts from M9 up to them. Those belong to the chip's bump layer, at the sites
listed in ``build/tsc_top/reports/bumps.json``.

=====  =====  =====================  ===============  =============  ==========  ==========
Rail   Bumps  Sites (um)             Current, TT      Current, SS    Drop, top   Drop, tile
=====  =====  =====================  ===============  =============  ==========  ==========
VDD    95     26.08 + 25i,           280 mA, 2.95 mA  Not analysed   1.17%       0.44%
              37.5 + 50j             a bump
VSS    100    13.58 + 25i,           280 mA, 2.80 mA  Not analysed   1.23%       0.38%
              12.5 + 50j             a bump
=====  =====  =====================  ===============  =============  ==========  ==========

The drop is shared, at most 1% inside a tile from its M6 pins and 2% in the
top from the bumps (the specification, section Power and IR drop), and the
worst sum is 1.61% on each rail. The top's drops are sign-off's static
analysis with every bump as an ideal source, and its current is sign-off's
196.1 mW of the ``workload`` run at TT over 0.70 V. Sign-off runs power and
IR drop at TT only, so the IR reports hold no current at SS, which has still
to be estimated. The largest current in one grid segment was 4.57 mA on VDD
and 4.21 mA on VSS. The grid is described in the floorplan, section Power
grid.

Routing layers
--------------

Signals route on M1 to M7. M1 is left to the cells' pins, and the routed wire
lies on M2 (161 mm), M3 (309 mm), M4 (184 mm), M5 (196 mm), M6 (113 mm) and
M7 (97 mm). M8 and M9 carry only the supply mesh. On M8 a VDD and a VSS
strap, each 1.6 um wide, repeat every 5.4 um, which covers 59% of the layer
and leaves gaps of 1.1 um. On M9 the pair repeats every 25 um with 10.9 um
between the straps, so 21.8 um of every 25 um is free. The chip could route
over the unit on M9 between the straps, but only once the abstract shows
those gaps.

Estimates
---------

The SRAM macros are the kit's ``fakeram7_64x256`` (eight banks) and
``fakeregfile_128x64`` (four FIFO macros), whose timing and power views exist
only at the typical corner. Every figure that rests on them is an estimate:

- every path to or from an SRAM pin, at every corner, with the SRAM cells
  derated by 10% instead of 5%, among them bank 3's write data (+104.6 ps of
  setup at TT, run w6) and the FIFO macros' read enables;
- any arc of the top's slow and fast views whose path meets an SRAM, since
  they were written with the typical SRAM views loaded;
- the power (196.1 mW at TT, 173.3 mW of it in the tiles and SRAMs), the rail
  currents and both drops of the top.

The kit ships no layout for the SRAMs, so the top's GDS holds empty cells of
their names, to be replaced by the memory compiler's layouts.

Hand-off views
--------------

``make handoff`` copies each level's views to ``build/handoff/tsc_tile`` and
``build/handoff/tsc_top``. The table compares the top's folder, as run
clean-3 left it, with the list that the chip expects.

==============================  ========================  ===================================================
Expected                        Handed off                State
==============================  ========================  ===================================================
GDS                             ``tsc_top.gds``           Tiles merged in, SRAMs as empty cells
LEF                             ``tsc_top.lef``           Obstructions cut to the L; northeast quarter free
Liberty at SS, TT and FF        ``tsc_top_slow.lib``,     Each written in a session of its own corner from
                                ``_typical``, ``_fast``   the ``func`` SDC without ``set_driving_cell``;
                                                          no ``shift`` view
Final netlist                   ``tsc_top.v``             Tiles as ``tsc_tile`` instances
SPEF at each extraction corner  ``tsc_top.spef``          One file, from the kit's only set of RC rules
SDC of each mode                ``tsc_top.func.sdc``,     Source the sign-off command's ``/opt/signoff/sdc.tcl``,
                                ``tsc_top.shift.sdc``     which is not handed off
Tile's column report            (none)                    Missing; ``reports/columns.6_final.txt`` of the
                                                          tile (1,148 registers, worst 0.000 um) is not copied
==============================  ========================  ===================================================

Every view in the folder comes from a top that is not signed off. The SDC
files need the port-budget helper wherever they are read, because it sets each
budget against the mean clock arrival of the layout at hand.
