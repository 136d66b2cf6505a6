Top through the clock tree and routing (runs top-p2, top-c1, top-g1, top-r1)
============================================================================

The top was placed again with the hardened tile's own views (its abstract and
its slow Liberty) in place of the floorplan-only outline, after two RTL
changes that the first placement and clock tree called for, and then taken
through the clock tree and routing with ``make top-route``. Figures are at SS
for setup and FF for hold, from the flow's own reports in
``build/tsc_top/reports``.

Placement (top-p2)
------------------

The three endpoints of run top-p1 (``tower0_orbit`` into the valid registers
of streams 1 to 3, -17.5 ps) are gone: ``take`` now has a register of its own
beside stream 0 and each stream's valid is gated after its register. The
first placement after that change read -81.0 ps, into ``ctx_orbit``: once the
crossing control's clock gates had become plain enables (see below),
synthesis merged the enable from the pins into the 32-bit carry chain. The
orbit number is now counted a cycle after its start from registered copies of
the enable and of ``synced``, which the packer never sees because it samples
the number eight cycles or more later.

==========================  ==========  ==========
Figure                      top-p1      top-p2
==========================  ==========  ==========
Own cells, synthesized      51,379      50,917
Setup WNS, ideal clocks     -17.5 ps    +21.6 ps
Setup TNS                   -51.2 ps    0
Report route overflow (1)   343         131
==========================  ==========  ==========

(1) The placement report's own global route, with a quarter of every layer
held back; the flow's global route holds back 5% on M4 to M7.

Clock tree (top-c1)
-------------------

With the tiles and SRAMs on the clock net, the tree builder made one tree for
the tiles and the 47 clock gates (it counts a gate's subtree as insertion
delay), padded the trunk with delay buffers, and clocked the registers 560 to
650 ps after the pin while the gates saw the clock some 120 ps earlier. The
three gates of the crossing control, whose enables come from
``tower0_start`` and ``tower0_orbit``, then missed their 107 ps gating setup
by 260 ps. Those three registers now take plain enables (commit bb11926).

The tree script (``flow/tsc_top/cts.tcl``) now takes the tiles and SRAMs off
the clock net, builds the tree for the top's registers and gates, hangs each
SRAM clock pin on the nearest leaf of the ungated register tree, and builds a
branch of its own for the tiles (a four-segment trunk of 288 um, a root, a
buffer per leg and one per tile). The branch is balanced against the midpoint
of the tile view's clock tree paths (190 and 234 ps at SS)::

    tile branch with 0 and register tree with 0 delay buffers: registers' mean 460.5 ps, tiles' pins 384.0 ps, tiles' registers +135.2 ps
    ...
    tile branch with 0 and register tree with 7 delay buffers: registers' mean 602.2 ps, tiles' pins 383.5 ps, tiles' registers -7.0 ps

The branch to the tiles is slower than the register tree's trunk, so the
seven delay buffers went ahead of the register tree, and the top's registers
are clocked about 600 ps after the pin at SS. That depth is the weakness of
this tree: with 5% derates on every branch that two registers do not share,
and about 90 ps between the earliest and the latest register, the hold repair
put in 11,297 delay cells (of 66,558 cells), most on short register paths and
on the tower inputs, whose hold counts from the early arrival at the register
that the port budgets refer to against the late arrival at the port register.
A shallower tree (the clock pin at the L's inner corner, a faster tile branch
in place of the register-side delay chain) is the next step; it was not tried
in this pass.

Global route (top-g1)
---------------------

No overflow on any layer (M2 and M3 hold back 25%, M4 to M7 5%), 1,181 mm of
wire. Hold repair on global-route parasitics found 1,849 endpoints and had not
ended after an hour; on placement parasitics it found 215 and took minutes.
The top's global-route stage therefore repairs hold on placement parasitics
and routes the whole design again (an incremental route after that repair
crashed in detailed placement, signal 11). Read on the second route's
parasitics:

==============================  ================  ================
Figure                          top-c1            top-g1
==============================  ================  ================
Setup WNS / TNS at SS, ps       -10.4 / -26       -111.9 / -2,754
Hold WNS / TNS at FF, ps        -43.6 / -145      -71.7 / -5,070
Cells (taps and fill aside)     66,016            66,558
Mean register clock at SS, ps   600.1             618.8
Port registers from the mean    +54.3 ps          +52.7 ps
==============================  ================  ================

The setup misses are the write data of banks 4 and 5 (the copy multiplexers'
select and data crossing to the southeast leg), the hold misses the settings
inputs of tile 0 at FF, where the balance made at SS does not hold. The port
registers lie up to 52.7 ps after the mean, against sign-off's 5% of the
period (44.6 ps).

Detailed route (top-r1)
-----------------------

``detailed_route`` on 14 threads ended with no violation after 58 minutes
(26,109 markers after the first pass, 6,313, 598, then 9 and 0 in the stubborn
tiles' passes). On the extracted wires:

==============================  ================
Figure                          top-r1
==============================  ================
Setup WNS / TNS at SS, ps       -176.2 / -15,236
Hold WNS / TNS at FF, ps        -101.6 / -7,292
Hold WNS at SS, ps              -37.3
Mean register clock at SS, ps   557.0
Port registers from the mean    -181.4 to +47.1 ps (tiles' pins included)
Router violations               0
==============================  ================

The setup misses are the write data of banks 4 and 5 again. The worst path
leaves ``u_bank_control.bank_copy_reg`` and crosses to bank 5 through a chain
of small placement buffers with slews up to 298 ps::

    place14164/Y (BUFx6f_ASAP7_75t_L)    169.1 ps
    place14163/Y (BUFx3_ASAP7_75t_L)      86.3 ps   slew 233.6
    place14162/Y (BUFx2_ASAP7_75t_L)     182.6 ps
    _72479_/Y (AO21x1_ASAP7_75t_R)       155.8 ps   slew 298.0
    u_bank5.u_ram/wd_in[43]                         -176.2 ps

The hold misses are tile 0's settings inputs at FF (-101.6 ps): the tile
branch is balanced at SS, and at FF the tile view's hold time at those pins
outgrows the top's early arrival.

The scripted ECO (``flow/common/eco.tcl``, the stage that closed the tile)
stopped at its first setup move::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place14162/Y'
    and net 'net14162' at grid (167295, 74955): found route to 1 pins, expected 2

so the final database of this pass was taken straight from detailed routing
(``make top-views TOP_FINAL_FROM=5_2_route``), and the misses above stand in
it. Running the repair outside the incremental route, then routing the
changed nets again, is the next step for the ECO.
