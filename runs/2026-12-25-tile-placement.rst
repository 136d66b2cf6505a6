Tile placed at LEADERS_K 15 (run tile-p2)
=========================================

``make tile-place`` on the tile with ``LEADERS_K`` = 15: synthesis, scan swap,
a 2:1 outline at 52%, the grid to M6, pins and port registers on the west edge,
the column registers fixed in their slots, timing-driven global placement, four
scan chains, electrical repair and detailed placement.

The first attempt stopped in detailed placement::

    [WARNING DPL-0005] Overlap check failed (2).
     u_input.calibrated_reg (SDFHx4_ASAP7_75t_R) overlaps rec_data\[5\]_reg (SDFHx1_ASAP7_75t_L)
     u_input.reset_reg (SDFHx4_ASAP7_75t_L) overlaps rec_data\[9\]_reg (SDFHx1_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

The port registers are placed by script and marked FIRM, so the legalizer may
not move them. The timing-driven global placement keeps its resizing, and it
had upsized the two high-fanout registers (the tile's reset and calibrated
flags) in place, over their neighbours. Keeping the script-placed registers
from being resized (dont_touch) did not work either: the repair then could not
buffer the scan enable net, whose loads include them (RSZ-3006). The detailed
placement stage now releases only the FIRM registers that overlap a FIRM
neighbour in their row, and the legalizer moves them the least distance.

=====================  =============  =============
Figure                 tile-p1 (8)    tile-p2 (15)
=====================  =============  =============
Synthesized cells      20,194         27,071
Placed cells           20,442         27,175
Cell area um2          2,705.7        3,479.9
Outline um             102.6 x 51.3   116.6 x 58.3
Utilization            53.5%          53.0%
Worst setup slack ps   +65.7          +36.8
Setup TNS ps           0              0
Column registers       1,156, 0 um    1,148, 0 um
=====================  =============  =============

The worst paths now end in the first sort layers (from the pass bit of a lane,
+36.8 ps) and in the rank merge's running list (+49.6 ps). The outline came out
at the plan's estimate of 116 x 58 um. Not run: clock tree, routing, hold.
