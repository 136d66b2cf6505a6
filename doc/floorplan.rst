Top floorplan
=============

The top (``tsc_top``) is an L. Its bounding box is split into four equal
quarters, and the northeast quarter belongs to the board-link controller, so
the top holds no cell, wire or pin there. The southwest quarter is the corner,
where the top's own logic sits. Tiles 0 to 3 stand in the northwest leg,
stacked from the corner upward, and tiles 4 to 7 in the southeast leg, stacked
from the south edge upward. Every tile faces west, because all of its signal
pins are on its west edge. The numbers below come from the floorplan script
(``flow/tsc_top/floorplan.py``), which sizes everything from the macros' LEF
views, so a new tile size moves the whole plan with it.

Data flow
---------

The floorplan follows the data. Tower words enter on the west edge and pass one
register at the edge before they go to their tile. Every tile reads its own
calibration bank each cycle, 256 bits a word, and returns records, region sums
and leaders to the corner, where the merges, the packer and the FIFO build the
output record. The output stream leaves on the corner's south edge.

The heaviest traffic is the coefficient word from each bank into its tile, so
every bank stands right beside its tile with its pin edge toward the tile's
west edge. What remains to carry between the legs and the corner is the
return traffic, one shared 256-bit bank write bus, and a few controls.

========================  ==================================================================
Block                     Place
========================  ==================================================================
Tiles 0 to 3              Northwest leg, west edges on the corridor, tile 0 at the corner
Tiles 4 to 7              Southeast leg, west edges facing the corner, tile 4 at the south edge
Banks 0 to 3              In the corridor, each beside its tile, pins facing east
Banks 4 to 7              Along the corner's east side, each beside its tile, pins facing east
FIFO macros               By the corner's south edge, between the packer and the output pins
Top logic                 Corner and corridor, placed by the global placer
Tower pins                West edge, each stream level with its tile's tower pins
Output, reset             Corner's south edge, the 256 data bits under the two FIFO channels
Clock                     West edge at y = 187.0 um, nearest the farthest tile clock pin
Scan pins                 Corner's south edge, chains of tiles 0 to 3 and the top's own to the
                          west, those of tiles 4 to 7 to the east
========================  ==================================================================

Tile size
---------

After the flop swap for scan, the tile's netlist has 3,441.7 um2 of cells, so
at 52% utilization and 2:1 its outline is 116.64 x 58.32 um. Until the tile is
hardened, the top is planned on a floorplan-only copy of it, built in the top's
build folder from the tile's netlist with the tile's own floorplan, power and
pin scripts. Its abstract has the tile's real pin order: towers at
the north end of the west edge, the coefficient word below them, then the
settings, clock, reset and scan, and the returns at the south end.

Corridor
--------

The corridor is the strip between the die's west edge and the west edges of
tiles 0 to 3. From west to east it holds the tower pins and input registers,
the bank, and a hop of 8 um to the tile, where the bank's inputs get their
hold buffers and its read data turns into the tile's pins.

The width is set by the wires that climb past tile 0 to tiles 1 to 3 and
their banks. We counted them from the tile ports and the top's RTL. The
tower buses of streams 1 to 3 are counted in full, although their pins sit
level with their own tiles, so the count still holds if the link layer moves
those pins toward the corner.

=========================================  ===========  =====
Wires climbing past tile 0                 Per tile     Total
=========================================  ===========  =====
Records ``rec_``, tiles 1 to 3             190          570
Region sums ``sum_``, tiles 1 to 3         18           54
Leaders ``lead_``, tiles 1 to 3            25           75
Bank write bus, shared                                  256
Bank address, read, copy, write enables    1            11
Settings ``cfg_``, shared                               49
Tile reset and start, shared                            2
Towers of streams 1 to 3                   98           294
Scan in and out, tiles 1 to 3, and enable  8            25
Total                                                   1,336
=========================================  ===========  =====

The top routes on M1 to M7, and the vertical layers are M3 (0.036 um
pitch), M5 (0.048 um) and M7 (0.064 um). M1 is left to the cells. The bank
blocks M1 to M4, so over its 33.25 um only M5 and M7 pass. The table gives the
free vertical tracks of a 54.432 um corridor, counted on the floorplan's track
grid less the bank and the supply straps with their spacing (with M7 straps
every 10.8 um, as from the third pass; every 21.6 um left 804 M7 tracks).

=======================  ==========  ==========  ==========  =======
Cut across the corridor  M3 tracks   M5 tracks   M7 tracks   Total
=======================  ==========  ==========  ==========  =======
Beside bank 0            589         1,064       757         2,410
Foot, below bank 0       1,512       1,064       757         3,333
=======================  ==========  ==========  ==========  =======

The 1,336 wires use 55% of the 2,410 tracks beside bank 0, under the 60% that
we allow. At the corridor's foot, tile 0's own returns, scan and towers join
(340 more wires), but no bank stands there, so the foot runs at 50%. Had all eight banks stayed in
the corner, the three northwest coefficient buses alone would have added 768
wires past tile 0, which would not fit.

Outline
-------

=================================  ============  ==============================================
Figure                             Value (um)    From
=================================  ============  ==============================================
Core margin                        1.08          four rows
Tower strip                        12.0          pins, input registers, part of the bus
Bank width                         33.25         ``fakeram7_64x256``
Hop, bank pins to tile             8.0           hold buffers at the bank inputs
Corridor                           54.432        sum of the above, on a 0.432 um grid
Tile                               116.64 x      tile netlist at 52%
                                   58.32
Channel between tiles              5.424         tile pitch 63.744 um on the pins' 0.192 um grid
Quarter, W/2                       172.368       corridor, tile, margin
Quarter, H/2                       253.530       margin, four tiles, three channels and a half
Die                                344.736 x     bounding box of the L
                                   507.060
=================================  ============  ==============================================

The channels carry no signal, because the tiles' pins are all on their west
edges, so they are kept small and hold no rows. Tiles stand on a 0.192 um grid
in y, where their M4 and M6 pins fall on the top's own tracks, and the banks
and FIFO macros on a 0.048 um grid, where their M4 pins do.

The quarters must be equal, so the southeast leg is as wide as the
northwest one, and a strip of about 51 um east of tiles 4 to 7 stays empty.
The corner holds four banks, the FIFO and most of the top's own cells (about
8,400 um2 after placement), and the spare room lets the returns from both legs
converge.

The banks' pins sit on every M4 track of their east edges, and the tiles' pins
on every second M4 and M6 track of their west edges, so the 8 um hop between
them is where the router is busiest. That is where global routing leaves its
few overflowing cells, not on the climbing buses.

FIFO macros
-----------

The four ``fakeregfile_128x64`` macros stand upright in two facing pairs
(``MY`` and ``R0``) 10 um above the south edge, each pair around a 12 um channel
that takes the 424 pin wires of both macros. Upright, their M4 supply pins stay
horizontal and cross the M5 straps. Bits 0 to 127 of ``out_data`` leave under
the first channel and bits 128 to 255 under the second, with the handshake
and reset between them.

Power grid
----------

The grid runs from the M1 and M2 rails up to a mesh on M8 and M9, which the
bumps feed. M7 straps cross the tiles and drop onto their M6 supply pins, and
M5 straps cross the SRAMs' M4 supply pins: every 5.4 um over the banks and
every 1.08 um over the FIFO macros, which draw 4 mW each on 8.4 um of width.
With the banks' pitch over them, the drop at the FIFO macros reached 8.4% on
VSS (run top-s1).

Sign-off reads M7, M8 and M9 at 0.4 ohm a square, so the upper mesh is no
stronger than M7 and has to be dense. With M7 every 21.6 um, M8 every 10.8 um
and bump columns every 50 um for each rail, the drop was 5.34% on VDD at the
FIFO macros and 2.2% at the tiles (run top-s2), against the top's 2%. On a drop
estimate of our own over that run's cells and sign-off's instance powers
(run top-i1), M7 every 10.8 um, M8 every 5.4 um and bump columns every 25 um
brought VDD to 1.93%, all of it at the FIFO macros, whose 14.5 mA each went
sideways on the core's M6 to M7 straps up to 5.4 um away; M7 straps every
2.16 um over the FIFO macros alone brought it to 1.05%. M8 and M9 carry no
signals; the denser M7 takes about one M7 track in eight.

=====  =========  ==========  ======================================================
Layer  Width      Pair pitch  Use
=====  =========  ==========  ======================================================
M1,M2  0.018      0.54        rails under every row
M5     0.12       5.4         straps to the rails, over the banks; 1.08 over FIFOs
M6     0.288      5.4         straps across the corner and corridor
M7     0.544      10.8        straps over everything, onto the tiles' M6 pins
M7     0.544      2.16        over the FIFO macros only, onto the core's M6
M8     1.6        5.4         mesh
M9     1.6        25.0        mesh, one strap under each bump column
=====  =========  ==========  ======================================================

The cuts between M6 and M7 are spread to a 0.078 um pitch and those between M8
and M9 to 0.114 um, because the generator's own via arrays break the V6
spacing rule and the GDS wire check.

The bumps are 16 x 16 um pads above M9, each on a strap of its own rail, and
each is drawn as a pin on the 16 um of strap under it, because M9 may be at
most 2 um wide. VDD and VSS columns alternate every 12.5 um, and each rail's
bumps lie on a 25 x 50 um grid (25 um in x, 50 um in y), with the two rails
staggered by 25 um in y: VSS rows from 12.5 um above the south edge and VDD
rows from 37.5 um, so that the nearest pads of the two rails stand 28 um apart
centre to centre. The L takes 95 VDD and 100 VSS bumps (each rail's pitch was
50 um until run top-s2), which are the top's supply pins, so that drop
analysis feeds the grid where a package would. With the first rows at 25 um
(VDD) and 50 um (VSS), the strip along the south edge, where the FIFO macros
and the output registers lie, was the worst of the die (run top-s1).

Clock tree
----------

The clock enters on the west edge at y = 187.0 um, 66 um below the corner's
north end. Measured along the axes, that is the point of the west edge whose
farthest tile clock pin is nearest: 341 um to tile 4's and 333 um to tile 3's.
From the corner's south edge, where the port stood until run clean-3, the
branch to tile 3 ran 493 um. Because the tiles' registers sit a clock tree
path of 190 to 234 ps behind their pins, the tile branch sets the insertion
delay of the whole top (see the specification's Clocking and reset section),
and a shorter branch lowers every register's clock arrival.

The clock tree script (``flow/tsc_top/cts.tcl``) builds the tree in these
steps, each found by query in the placed database:

1. Every clock gate is copied until no copy clocks more than 32 registers,
   by halving its registers along the longer side of their box, and each copy
   is placed in the middle of its group. The 44 gates of the RTL clock up to
   428 registers over 60 x 120 um; with their copies there are 327, each a
   leaf-level sink of the register tree.
2. The eight tiles and the twelve SRAMs (sixteen clock pins) are taken off
   the clock net, and the tree builder makes the register tree from BUFx12
   and BUFx16f with sink clustering.
3. Every leaf net whose farthest load lies more than 20 um from its buffer
   is split: its loads are grouped, each group within 20 um of its first load
   (groups seeded nearest the buffer first), the buffer moves to the middle of
   the group nearest it, and every other group gets a copy of the buffer in its
   middle, fed from the buffer's own input net, so all stay at leaf level. The
   builder's clusters were not always compact (run w2: a leaf of seven record
   merge registers with two more 110 um away, 178 um of routed wire), and the
   router takes leaf nets on M2 and M3, below the clock layers. At 20 um, 147
   of 1,500 leaf nets were split (run w3's trial c20); at 12 um, 481, and the
   skew on the estimate grew from 30 to 43 ps at SS (trial c12).
4. Each SRAM clock pin gets a BUFx16f of its own beside it, driven from the
   net above the nearest leaf buffer, so it sits at the leaves' level. Hung on
   the leaf net itself, as before, the pin stretched that leaf to 46 um and its
   registers saw 109 ps of clock slew at SS.
5. The tile branch is a chain of BUFx16f from a root beside the port to each
   tile's clock pin, a buffer every 80 um or less. For tiles 0 to 3 it runs
   east to the channel between the banks and the tiles and up it; for tiles 4
   to 7 east to the west side of banks 4 to 7, along it to the gap between two
   banks, and through the gap to the channel beside the tiles. Delay buffers at
   the chains' heads bring every tile pin within 10 ps of the latest.
6. Every branch of the register tree (a leaf buffer, a gate copy or an SRAM's
   buffer) whose registers' mean arrival at SS lies more than 15 ps before the
   latest branch gets BUFx4f ahead of its head, a round at a time with the
   estimate taken again after each.
7. Buffers between the clock port and the register tree, or ahead of the
   tile branch, bring the tiles' registers (pin arrival plus the middle of the
   view's clock tree path) within 10 ps of the top's registers' mean at SS.
8. The scan chains keep their flops but take them a clock leaf at a time, so
   that only the hops between leaves see skew. Stitched by location alone, the
   chains hopped between leaves at almost every flop, and the hold repair put
   7,500 delay cells on scan inputs.
9. The scan enable is rebuilt as a tree: every 24 nearby pins on a BUFx4f in
   their middle, and every 8 of those on a BUFx8 above them. The placement's
   repair had hung its 12,260 pins on a chain up to 45 buffers deep.

Figures at the clock tree stage (placement estimate) and on the routed top
are in the table of runs (runs w1 to w3); the targets are 60 ps of skew across the
top's own registers at SS and FF, the tiles' registers within 10 ps of the
top's mean, and 45 ps of slew at every register clock pin at SS on the
estimate.

