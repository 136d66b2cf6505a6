Tile routed to GDS (runs tile-r1 and tile-r2)
=============================================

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

Run tile-r2: the fixes and the rebuild
--------------------------------------

Three causes were found and fixed before the whole back end was rebuilt from
the clock tree (about 41 minutes on 8 threads):

* The input endpoint. Against the built tree, port budgets count from the
  register nearest the mean clock arrival, which is picked when the
  constraints are read. The stages had read them with no wire parasitics
  loaded, about 12 ps off sign-off's pick. Every stage now reads the
  constraints again once its parasitics are set, and the ECO stage loads the
  extracted parasitics first.
* The scan enable's slew (338 to 358 ps against 320 ps at the SE pins of the
  port registers). Global route now repairs slew and load with ``scan_en``
  released.
* Global route overflow (754 gcells) at the west edge, from 1,868 hold buffers
  there and a 25% track reserve on M4 to M6. The hold repair may now use the
  HB3xp67 delay cell, which cut that to about 1,000 cells, and M4 to M6 keep
  5% of their tracks back. The root cause is left open: the port-buffer gap in
  the pin script is 4 sites where BUFx2 needs 5, so every port buffer lands
  east of the port-register columns.

=============================  ========  ========  ========  ===========
Figure                         CTS       Glob. rt  Routed    ECO (final)
=============================  ========  ========  ========  ===========
Setup WNS at SS, ps            +12.0     +9.9      +2.9      +11.3
Hold WNS at FF, ps             +6.3      +6.8      +5.7      +10.3
Global route overflow                    0
Router violations                                  0         0
Cell area um2                  3,664.9   3,669.8   3,669.8   3,671.9
=============================  ========  ========  ========  ===========

``signoff run signoff/tsc_tile.toml --only timing,layout`` on the final
database then passed all 13 checks it ran (setup +11.3 ps at SS, hold
+10.3 ps at FF, static IR drop 0.44%, 10.26 mW), and ``--only drc,lvs`` passed
both decks. The clock tree has a mean insertion delay of 252.8 ps at SS and
29.4 ps of skew, and the worst clock-pin slew at TT is 56.2 ps against 60 ps.
Margins are thin: hold inside the tile reads 4 to 6 ps worse in flat timing,
which leaves about 4 to 6 ps. Not run yet: the function, logic and project
groups on the final netlist, and flat timing with the top.
