Tile routed to GDS (run tile-r1)
================================

``make tile-views`` took the placed tile (tile-p2) through the clock tree,
global and detailed routing, fill, the final database and GDS, and the views
for the top (LEF abstract and Liberty at the slow, typical and fast corners,
each written in a session with one corner loaded). The clock tree uses the M5
wire RC for its estimate; timing was repaired at both corners after the tree,
with the constraints sourced again once the tree was built.

=============================  =========  ==========  ============
Figure                         CTS        Global rt.  Final (ext.)
=============================  =========  ==========  ============
Setup WNS at SS, ps            +12.0      +2.6        +11.0
Hold WNS at FF, ps             +6.3       +7.8        +6.9
Global route overflow                     0
Router violations                                     0
Cells (taps and fill aside)    28,460     28,627      28,632
Clock skew at SS, ps           32.6                   28.4
Clock latency at SS, ps        259.9                  252.2
=============================  =========  ==========  ============

The project's own report reads the flow's extraction. ``signoff run
signoff/tsc_tile.toml --only timing,layout`` on the final database, which
extracts afresh, gave::

    FAIL  slack  setup/func/SS: -0.000672 ns (at least 0), tw_et[58] to
          u_input.pin_et[58]_reg/D; 1 of 5714 endpoints miss

Every other timing and layout check passed there, among them clocks,
electrical (after the scan enable's tree was rebuffered; the first run had
30 scan-enable pins over the 320 ps slew limit), routing with no violation,
the grid, power (10.3 mW on the workload) and static IR drop, 0.45% of the
supply against the tile's share of 1%. The one endpoint is a tower input
whose budget (60% of the period) leaves the pin register 356 ps; a scripted
ECO on the routed database is the fix in progress. Not run yet: drc, lvs,
equiv, rtl, gatesim, structure and crossings.
