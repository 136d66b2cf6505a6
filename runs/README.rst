Runs
====

One line per run that reached a stage worth recording. Slacks are at SS with
the scan flops, clock gates, 5% OCV and 27 ps setup uncertainty in; before the
clock tree the clocks are ideal and hold is not judged. Records of the runs that
decided something are beside this file.

=======  ===========  =======  ==========  ========  =======  =====  ========  ===  ==========  =====================================
Run      Commit       Level    Stage       WNS ps    TNS ps   Hold   Overflow  DRC  Cell um2    Note
=======  ===========  =======  ==========  ========  =======  =====  ========  ===  ==========  =====================================
tile-p1  4ebf055 (1)  tile     placed      +65.7     0        n/a    n/a       n/a  2,705.7     LEADERS_K 8, 102.6 x 51.3 um
tile-p2  66fd5f8      tile     placed      +36.8     0        n/a    n/a       n/a  3,479.9     LEADERS_K 15, 116.6 x 58.3 um
top-p1   3087fce      top      placed      -17.5     -51.2    n/a    343       n/a  8,400       own logic; tile as floorplan view
tile-r1  cb4e59b (2)  tile     routed      -0.7 (3)  -0.7     +6.9   0         0    3,680.4     signoff timing/layout, IR 0.45%
tile-r2  cb4e59b      tile     routed+ECO  +11.3     0        +10.3  0         0    3,671.9     signoff timing/layout and decks pass
tile-s1  bcd428b      tile     signoff     +11.3     0        +10.3  0         0    3,671.9     SIGNOFF PASS, all 26 checks
top-p2   0cf62d4      top      placed      +21.6     0        n/a    131 (4)   n/a  n/a         tile's own views
top-c1   0cf62d4      top      CTS         -10.4     -25.9    -43.6  n/a       n/a  77,761.7    registers 600 ps after the pin
top-g1   c44db45      top      global rt.  -111.9    -2,754   -71.7  0         n/a  77,895.9    11,297 hold cells of 66,558
top-r1   affa229      top      routed      -176.2    -15,236  -102   0         0    77,895.9    no ECO (RSZ-0074), extracted
top-s1   affa229      top      signoff     -176.2    -15,236  -102   0         0    77,895.9    fails slack, electrical, clocks, ir
top-e8   dfc12a5 (5)  top      ECO repair  -25.6     n/a      -11.2  n/a       n/a  n/a         on top-r1, repair only, no reroute
top-c2   dfc12a5      top      CTS         -8.4      -18.7    -42.8  n/a       n/a  77,791.1    tile chains; port regs +54.3 ps
top-g2   dfc12a5      top      global rt.  -124.6    -5,647   -61.9  0         n/a  77,930.2    banks 4-7 write data again
top-r2   1209b62      top      routed      -232.6    -25,566  -47.4  0         0    77,930.2    before ECO, extracted
top-s2   1209b62 (6)  top      signoff     -232.6    -25,540  -45.7  0         0    77,930.2    no ECO; fails slack, electrical, clocks, ir
top-e9   b666b52      top      ECO         -4.4 (7)  n/a      -13.3  n/a       n/a  n/a         on top-r2; DRT-1231 twice, stopped
top-i1   6edf77f (8)  top      IR est.     n/a       n/a      n/a    n/a       n/a  n/a         grid variants on top-r2; 1.05/1.22%
top-k1   6edf77f      top      ECO clock   -222.8    n/a      -65.8  n/a       n/a  n/a         on top-r2; port regs +28.8 ps, no repair
top-c3   6edf77f      top      CTS         -8.4      -18.7    -42.8  n/a       n/a  77,791.1    same figures as top-c2
top-g3   6edf77f      top      global rt.  -127.2    -9,604   -52.4  0         n/a  77,945.8    denser M7: 7% less M7 resource
top-r3   6edf77f      top      routed      -207.8    -41,630  -56.8  0         0    77,945.8    before ECO; port regs +60.4 ps
top-s3i  6edf77f (9)  top      signoff ir  n/a       n/a      n/a    n/a       n/a  n/a         IR 1.06% VDD, 1.23% VSS: pass
top-e10  e2c3dd5      top      ECO+route   -1,861.2  -391569  -726   n/a       0    78,057.7    nets detoured; not kept
top-s3   8ab2bf7 (9)  top      signoff     -207.8    -41,620  -56.0  0         0    77,945.8    OPEN: slack, clocks, electrical, record
top-e11  4e4931a      top      ECO repair  -40.3     n/a      -16.1  0         n/a  n/a         on top-r3; stopped before DR (10)
top-e12  1217701      top      ECO+route   -161.0    -2,571   -38.3  0         0    78,052.6    on top-r3; GR from scratch (10)
top-e13  c188cd0      top      ECO repair  +0.1      n/a      -18.8  0         n/a  n/a         top-e12 redone by make; DR stopped (10)
top-s4   26df83d      top      signoff     -161.0    -2,359   -38.3  0         0    78,052.6    FAIL: record row (11); open: slack, clocks, electrical
top-e14  72f0386      top      ECO GR      -193.2    n/a      -38.4  0         n/a  n/a         round 2 on top-e12; DR stopped (12)
top-e15  6576e85      top      ECO GR      -186.3    n/a      -39.1  0         n/a  n/a         round 2, buffers kept; own stop (12)
top-g4   b7fddeb      top      global rt.  -1,347.8  n/a      -111   0         n/a  78,053.5    bank copy selects; reverted (13)
top-s5   8754214      top      signoff     -161.0    -2,359   -38.3  0         0    78,052.6    OPEN: slack, clocks, electrical (14)
tile-s2  f4388b6      tile     signoff     +11.3     0        +10.3  0         0    3,671.9     SIGNOFF PASS, clean checkout (15)
top-v5   f4388b6      top      Vt swaps    +1.3      0        -31.0  n/a       n/a  78,052.6    on top-e12; no wire moved (16)
top-s6   f4388b6      top      signoff     +1.3      0        -31.0  0         0    78,052.6    OPEN: slack (hold), clocks, electrical
top-x1   f4388b6      top      ECO GR      -2,450.8  n/a      -1549  yes       n/a  n/a         targeted round, GR kept; detours (17)
top-v6   682fd1a      top      Vt swaps    +1.3      0        -31.0  n/a       n/a  78,052.6    top-v5 again; same database (16)
clean-1  f4388b6      top      signoff     +5.4      0        -61.6  0         4    n/a         FAIL: on the outline's views (18)
top-h1   (19)         top      held route  n/a       n/a      n/a    0         622  n/a         GR blind to held wires; stopped
top-h2   (19)         top      held route  n/a       n/a      n/a    0         41   n/a         GR of every net first; stalled
top-h3   (19)         top      held route  n/a       n/a      n/a    0         73   n/a         rounds; round 2 misread an error
top-h4   e575b87      top      held route  n/a       n/a      n/a    0         18   n/a         3 rounds; clock roots in the way
clean-2  e575b87      top      placed      n/a       n/a      n/a    n/a       n/a  n/a         clean clone, tile views (20)
top-h5   4840cc8      top      held route  n/a       n/a      n/a    0         5    n/a         no splits; 5 rounds, not converged (21)
top-h6   (22)         top      held route  n/a       -17.8    -7.4   0         161  n/a         bank 0's delay cells; stopped (22)
top-c4   (23)         top      CTS         -15.8     -50.8    -52.7  n/a       n/a  77,783.0    SRAM leaves by slack; not kept (23)
clean-3  dbb7663      tile     signoff     +11.3     0        +10.3  0         0    3,671.9     SIGNOFF PASS, 27 checks (24)
clean-3  dbb7663      top      CTS         -15.8     -51.5    -26.4  n/a       n/a  77,780.9    clean placement of clean-2 (24)
clean-3  dbb7663      top      global rt.  -101.5    -4,514   -52.0  0         n/a  77,942.2
clean-3  dbb7663      top      routed      -138.7    -15,316  -57.9  0         0    77,942.2    before ECO, extracted
clean-3  dbb7663      top      ECO+route   -99.8     -2,189   -57.5  0         0    78,059.5    whole reroute, extracted
clean-3  dbb7663      top      Vt swaps    +5.1      0        -57.5  n/a       n/a  78,059.5    no wire moved
clean-3  dbb7663      top      signoff     +5.8      0        -57.5  0         0    78,059.5    FAIL: record only (25)
clean-3  dbb7663      top      signoff     +5.8      0        -57.5  0         0    78,059.5    OPEN, with --record (26)
top-t1   (27)         top      CTS         -8.5      -48.2    -52.7  n/a       n/a  77,893.8    branches balanced; skew 40.5 ps SS
top-t2   (27)         top      CTS         -8.1      -39.0    -52.7  n/a       n/a  78,291.2    gate copies too; skew 31.8 ps SS
top-t3   (27)         top      CTS         -10.4     -17.0    -41.7  n/a       n/a  78,276.9    SRAM buffers too; FIFO read enables
top-p1   (28)         top      CTS         +0.9      0        +3.4   n/a       n/a  78,414.2    clock on west edge; 10,782 hold cells
w1       f150289      top      CTS         +6.9      0        +3.3   n/a       n/a  77,814.5    chains by leaf; 3,957 hold cells (29)
w1       f150289      top      global rt.  -142.2    -24,151  -58.9  0         n/a  78,243.5    skew 110.2 ps SS on the routes (29)
w1       f150289      top      routed      n/a       n/a      n/a    n/a       n/a  n/a         stopped in the first pass (29)
w2       79b07e2      top      balance     -269.2    n/a      -53.5  n/a       n/a  n/a         in the GRT stage: EST-0104, stopped (30)
w2       a316bf6      top      balance     -216.1    n/a      -24.2  n/a       n/a  n/a         16 added, 78 removed (31)
w2       a316bf6      top      global rt.  -195.4    -9,311   -47.9  0         n/a  78,219.3    skew 85.9 ps SS on the routes (31)
w2       a316bf6      top      routed      -276.3    -64,354  -59.8  0         0    78,219.3    extracted; skew 125.4 ps SS (31)
c20      8ab68ea      top      CTS         +10.0     0        +0.9   n/a       n/a  77,943.6    leaf radius 20 um; 1,239 hold cells (32)
c20      8ab68ea      top      balance     -251.9    n/a      -35.2  n/a       n/a  n/a         branches 477-569 ps on the routes (32)
c12      8ab68ea      top      CTS         -52.1     -52.7    -24.0  n/a       n/a  78,134.2    leaf radius 12 um; 1,566 hold cells (32)
c20s     8ab68ea      top      balance     -232.6    n/a      -45.5  n/a       n/a  n/a         and gate groups of 40 um; not kept (33)
G1       f852479      top      global rt.  -164.7    -640.3   -24.8  0         n/a  78,257.3    hold on the routes; 204 macro cells (34)
t1       scratch      top      global rt.  -30.4     -30.4    -55.4  n/a       n/a  n/a         setup again after the hold cells (35)
w3       86304d9      top      CTS         +10.0     0        +0.9   n/a       n/a  77,943.6    as c20; 1,239 hold cells (36)
w3       86304d9      top      balance     -270.1    n/a      -51.4  n/a       n/a  n/a         branches 480-594 ps on the routes (36)
w3       86304d9      top      global rt.  +27.7     0        -31.3  0         n/a  78,397.8    skew 80.1 ps SS; 141 hold cells (36)
w3       86304d9      top      routed      -83.2     -3,779   -28.1  0         0    78,397.8    extracted; skew 81.3 ps SS (36)
w3       2597aee      top      vt swaps    +6.4      0        -9.6   0         0    78,397.8    extracted; FIFO read enables (37)
w3       2597aee      top      signoff     +6.4      0        -9.3   0         0    78,397.8    FAIL: clocks (row stale), record (38)
w3       2597aee      top      flat        -10.0     -10.0    -7.8   n/a       n/a  n/a         own check; scan flush 35 of 36 (38)
w3       e86c968      top      signoff     +6.4      0        -9.3   0         0    78,397.8    OPEN: slack, electrical; --record (38)
w4       c83a9f2      top      GRT fix     -42.0     -95.9    -1.1   0         n/a  78,478.1    tie cells per tile; 388 hold cells (39)
w4       c83a9f2      top      routed      -98.9     -7,833   -34.7  0         0    78,478.1    extracted; skew 72.3 ps SS (39)
w4       c83a9f2      top      vt swaps    -12.6     -51.6    -10.1  0         0    78,478.1    extracted; tile 3's inputs at FF (39)
w4       396494b      top      signoff     -12.6     -51.6    -10.1  0         0    78,478.1    OPEN: slack, electrical; --record (40)
w4       396494b      top      flat        -12.6     -106.8   -17.9  n/a       n/a  n/a         own check; hold inside tile 3 at FF (40)
w5       39d14b2      top      vt swaps    +2.7      0        +0.6   0         0    78,478.1    bus registers now swapped (41)
w5       39d14b2      top      signoff     +2.7      0        -0.2   0         0    78,478.1    OPEN: slack, electrical; --record (41)
w5       39d14b2      top      flat        -17.3     -107.1   -1.3   n/a       n/a  n/a         own check; port budgets, tile 3 (41)
w5h      scratch      top      held route  n/a       n/a      n/a    n/a       4    n/a         8 cells, 16 nets; stopped (42)
w6       b5fc60f      top      vt swaps    +5.7      0        +5.0   0         0    78,478.1    margins in the clock steps (43)
w6       23d18a0      top      signoff     +5.7      0        +4.7   0         0    78,478.1    OPEN: electrical; --record (44)
w6       b5fc60f      top      flat        -17.6     -102.5   -0.6   n/a       n/a  n/a         own check; port budgets, tile 3 (44)
w6r      scratch      top      held route  n/a       n/a      n/a    n/a       4    n/a         net15569 alone; stopped (45)
rb1      5b66d02      tile     signoff     +10.2     0        +10.1  0         0    3,672.1     SIGNOFF PASS, new machine (46)
rb1      5b66d02      top      CTS         -0.3      -0.3     +1.7   n/a       n/a  78,054.6    placement estimate (47)
rb1      5b66d02      top      global rt.  -14.1     -33.1    -35.3  0         n/a  78,483.0    stage 12,914 s (47)
rb1      5b66d02      top      GRT fix     -18.7     -152.9   -4.9   n/a       n/a  78,583.7    detailed route running (47)
g1       scratch      top      global rt.  +25.6     0        -35.0  0         n/a  78,491.9    hold on written-out routes (48)
g1       scratch      top      GRT fix     -14.7     -53.9    +7.2   n/a       n/a  78,588.2    5_1_fix on g1's routes (48)
rb2      3f97a19      tile     signoff     +10.2     0        +10.1  0         0    3,672.1     SIGNOFF PASS, rb1's layout (49)
rb2      3f97a19      top      CTS         -0.3      -0.3     +1.7   n/a       n/a  78,054.6    as rb1 (50)
rb2      3f97a19      top      global rt.  +15.5     0        -35.1  0         n/a  78,516.0    g1's hold repair, 1,709 s (50)
rb2      3f97a19      top      GRT fix     -17.0     -99.1    +1.2   n/a       n/a  78,589.4    (50)
rb2      3f97a19      top      routed      -75.5     -3,901   -5.7   0         0    78,589.4    extracted (50)
rb2      3f97a19      top      vt swaps    +5.1      0        +3.4   0         0    78,589.4    extracted (50)
rb2      3f97a19      top      signoff     +5.1      0        +3.6   0         0    78,589.4    FAIL: slew, 2 pins FF; --record (51)
rb2      315773c      top      signoff     +5.1      0        +3.6   0         0    78,589.4    OPEN: electrical (53)
rb2      3f97a19      top      flat        -7.8      -93.2    +5.9   n/a       n/a  n/a         own check; port registers at SS (51)
e1       scratch      top      swaps       -20.4     -92.9    -1.7   n/a       n/a  n/a         clock net's slew; not kept (52)
rb3      2389284      tile     signoff     +11.3     0        +10.3  0         0    3,671.9     SIGNOFF PASS, tile-s1's layout (54)
rb3      2389284      top      placed      +33.2     0        n/a    n/a       n/a  n/a         on rb3's tile views (54)
rb3      95afef8      top      CTS         +10.0     0        +0.9   n/a       n/a  77,943.6    placement estimate (56)
rb3      95afef8      top      global rt.  +24.6     0        -31.3  0         n/a  78,371.4    stage 2,278 s (56)
rb3      95afef8      top      GRT fix     -20.3     -231.2   -19.6  n/a       n/a  78,454.8    detailed route cut by session end (56)
t1       scratch      top      tree        n/a       n/a      n/a    n/a       n/a  n/a         branch nets listed; no split (55)
t2       scratch      top      tree        n/a       n/a      n/a    n/a       n/a  n/a         5_2_tiles on the tree, 43 swaps (55)
m1       scratch      top      bench       n/a       n/a      n/a    n/a       n/a  n/a         copy_busy fault: swap run fails (57)
rb4      ca93712      tile     signoff     +10.2     0        +10.1  0         0    3,672.1     SIGNOFF PASS, rb2's layout (58)
rb4      ca93712      top      CTS         -0.3      -0.3     +1.7   n/a       n/a  78,054.6    placement estimate; rb1's figures (58)
rb4      ca93712      top      global rt.  +13.0     0        -34.8  0         n/a  78,538.2    stage 2,598 s (58)
rb4      ca93712      top      GRT fix     -24.9     -201.8   +0.2   n/a       n/a  78,603.4    port registers weakest in hold (58)
p1       scratch      top      GRT fix     -17.7     n/a      +3.4   n/a       n/a  n/a         own session; tile_et[210] +5.2 (59)
p2       scratch      top      GRT fix     n/a       n/a      +3.4   n/a       n/a  n/a         port margins: 2 ends short of 10 ps (59)
rb5      611669e      tile     signoff     +11.3     0        +10.3  0         0    3,671.9     SIGNOFF PASS, rb3's layout (60)
rb5      611669e      top      CTS         +10.0     0        +0.9   n/a       n/a  77,943.6    placement estimate; rb3's figures (60)
rb5      611669e      top      global rt.  +22.7     0        -31.3  0         n/a  78,392.9    stage 2,327 s (60)
rb5      611669e      top      GRT fix     -20.0     -63.4    -6.3   n/a       n/a  78,486.7    (60)
rb5      611669e      top      routed      -109.7    -14,635  -18.6  0         0    78,486.7    extracted; swaps not read (60)
v1       scratch      top      vt swaps    +11.8     0        +9.8   n/a       n/a  n/a         swap stage on global routes (61)
=======  ===========  =======  ==========  ========  =======  =====  ========  ===  ==========  =====================================

(1) The RTL of that commit with ``LEADERS_K`` at its earlier default of 8.
(2) The flow scripts of cb4e59b as they stood before the last fixes of run tile-r2.
(3) From signoff's own extraction; the flow's report read +11.0 ps.
(4) The placement report's route, a quarter of every layer held back; top-g1 has none.
(5) The ECO script of that commit with the hold step at the macros' inputs added (next commit); slacks are
    the repair's own estimate on top-r1's extracted wires, before rerouting; see ``2026-12-26-top-second-pass.rst``.
(6) The flow of that commit; the ECO script changed after it does not take part (final from detailed routing).
(7) The repair's own estimate on the routed run's extracted wires (top-r2, top-r3), before rerouting; nothing was
    written.
(8) Drop estimates of our own, with sign-off's instance powers of run top-s2 (see ``2026-12-26-top-third-pass.rst``);
    the figures are VDD and VSS of the grid chosen; no sign-off IR run.
(9) On the final database made from top-r3's detailed route without the ECO: ``signoff run --only ir`` for top-s3i;
    for top-s3 the full run.
(10) Repair estimate before rerouting for top-e11 and top-e13, extracted wires after the whole reroute for top-e12;
     overflow is that of the ECO's global route from scratch. See ``2026-12-26-top-eco-rounds.rst``.
(11) The full run with ``--record`` on the final database from top-e12. It wrote the top's figures to ``signoff.csv``,
     which left nothing failing under the pending row ``tsc_top:record``; signoff fails such a row, and it was then
     removed. Hold is at FF.
(12) Timing on the ECO's new global routes from scratch, before the detailed route (hold at FF); see
     ``2026-12-27-top-second-round.rst``.
(13) Before the repair after global routing, which was stopped; cell area after the clock tree.
(14) The full run again on top-e12's final database, without ``--record``, after the record row was removed; 27 checks
     pass and the record check finds the figures as recorded. Excerpt: ``excerpts/top-s5.signoff.txt``.
(15) ``make signoff`` in a fresh clone (run clean-1): the tile's stages at 6325e60, this sign-off run at f4388b6,
     whose changes touch only the top; see ``2026-12-27-top-threshold-swaps.rst``. Excerpt:
     ``excerpts/tile-s2.signoff.txt``.
(16) Threshold swaps only (stage ``5_4_vt``), on top-e12's database and extraction, no cell moved and no wire
     changed; slacks from the stage's report in a session of its own, hold at FF (-0.9 ps at SS). Excerpt:
     ``excerpts/top-v5.report.txt``.
(17) A trial script on top-v5's database (``trials/top-x1.tcl``, committed after the run), judged on the global
     routes of every net after an incremental global route that ended congested; hold at FF. Before routing the
     trial read -21.9 ps of hold; see ``2026-12-27-top-threshold-swaps.rst``.

(18) ``make signoff`` in a fresh clone, resumed at f4388b6: the top's sign-off (hold at FF, DRC markers counted);
     every top stage had read the tile's outline views. Excerpt: ``excerpts/clean-1.top.signoff.txt``; see
     ``2026-12-27-top-held-wire-eco.rst``.
(19) The held-wire stage's scripts as they stood before the commit that lands them, on the edit session's output
     from top-v5; DRC is the detailed route's violation count when stopped. See ``2026-12-27-top-held-wire-eco.rst``.
(20) ``make top-tile-views top-place`` in the clean rebuild's folder with its top moved aside: netlist and floorplan
     database equal to the build folder's, placement not; placed again on 14 threads, the same as on one.
(21) Rounds 1 to 4 by make with 4840cc8's scripts except ``held_route.sh``, which then ran four rounds of 8 passes;
     round 5 by hand with 20 passes (``trials/top-h5-round5.sh``); DRC is the violations left after round 5 (a sixth
     round by hand left 7).
(22) The edit session of the commit that lands it (macro pins kept, delay cells 4 um outside the macros, no
     electrical repair), on top-v5's database in a scratch folder; TNS and hold are the edit's placement estimate
     at FF, DRC the violations after round 2 of the held route. See ``2026-12-28-clean-rebuild.rst``.
(23) ``trials/top-c4-sram-leaf.patch`` on aa8de8a's ``flow/tsc_top/cts.tcl``, on the clean rebuild's placement (run
     clean-2) in a scratch folder; the clock tree report's placement estimate, hold at FF. See
     ``2026-12-28-clean-rebuild.rst``.
(24) The clean rebuild's folder (a fresh clone in the build cache) pulled to dbb7663: the tile's databases of run
     clean-1 and the top's placement of run clean-2, then the top's stages by ``make top-tile-views top-views`` on
     14 threads and each level's sign-off; no input of a stage that ran changed between those commits. Hold at FF.
     See ``2026-12-28-clean-rebuild.rst``; excerpts ``clean-3.tile.signoff.txt``, ``clean-3.top.signoff.txt``.
(25) ``make signoff-top``: 26 checks passed; ``record`` failed on hold (-57.5 ps against the -31.0 recorded from
     run top-s6); open: slack, clocks, electrical.
(26) ``signoff run --only slack --record``, then the full run with ``--record`` (``-j 13``): SIGNOFF OPEN, 26 passed;
     open: slack, clocks, electrical; every figure of the top written to ``signoff.csv``. Excerpt:
     ``clean-3.top.signoff-record.txt``.
(27) ``flow/tsc_top/cts.tcl`` between 8203506 and 765375f, in scratch folders on clean-2's placement (clock on the
     south edge), with the tile views' input slew limit; the clock tree report's placement estimate, hold at FF.
     See ``2026-12-28-top-clock-tree.rst``.
(28) A new placement with the clock on the west edge (``flow/tsc_top/pins.py`` of 765375f) on 6 threads, and the
     clock tree stage of 765375f; its placement is the one that runs w1 and w2 start from.
(29) ``make`` in the build folder on 14 threads; the detailed route was stopped at 80% of its first pass (10
     threads), once the global routes had shown the clock skew. See ``2026-12-28-top-clock-tree.rst``.
(30) The first global route stage with the balance inside it, on w1's clock tree; its figures are the global
     routes' after two rounds, before the repair that stopped.
(31) ``make`` in the build folder on 14 threads from w1's clock tree, the balance as a stage of its own (its row
     gives the global routes before it); stopped after the detailed route, which was worse than clean-3's on
     setup and skew. Excerpt: ``w2.top.5_2_route.txt``. See ``2026-12-28-top-clock-tree.rst``.
(32) ``flow/tsc_top/cts.tcl`` as committed in 8ab68ea (c12 with ``CTS_LEAF_RADIUS=12``), run before that commit in
     scratch folders on w2's placement, 8 threads; the balance row gives that stage's global routes before its
     buffers. See ``2026-12-28-top-leaf-clusters.rst``.
(33) c20 with a trial option that also split a gate's registers where their box was over 40 um long; the tree stage
     read +6.6 ps setup, -5.0 ps hold at FF and 1,496 hold cells. The option was taken out again.
(34) The global route stage of f852479 without ``GRT_HOLD_ON_PLACEMENT`` on w2's balance database, 8 threads:
     hold repaired on the global routes' parasitics and an incremental route; overflow is the first route's.
(35) A scratch script on G1's database, one thread: a global route from scratch, then the electrical and setup
     repairs that ``GRT_SETUP_AFTER_HOLD`` adds, and an incremental route.
(36) ``make`` in the build folder on 14 threads from w2's placement; hold at FF, the misses at the FIFO macros'
     read enables. See ``2026-12-28-top-leaf-clusters.rst``.
(37) The threshold-swap stage of ``make`` on w3's detailed route (the flow of 86304d9 with the stage report
     of 2597aee); hold at FF.
(38) ``make signoff-top``, ``make flat-timing`` and ``make scan-flush-top`` on w3's final database; sign-off's hold
     is at FF (-7.8 ps at SS); open also: electrical (24 tile index pins on one tie cell). Excerpts:
     ``w3.top.signoff.txt``, ``w3.flat_timing.txt``, ``w3.scan_flush.txt``.
(39) ``make top-views`` in the build folder on 14 threads from w3's global routes, through the new stage
     ``5_1_fix``; hold at FF. The overflow column gives the stage's new global route. See
     ``2026-12-29-top-tie-and-hold.rst``.
(40) ``signoff run ... --record`` (50 minutes, ``-j 8``) and ``make flat-timing`` on w4's final database;
     sign-off's electrical: 1 pin over 320 ps at SS, 3 at FF. Excerpts: ``w4.top.signoff-record.txt``,
     ``w4.flat_timing.txt``.

(41) ``make top-views`` in the build folder (7 threads) from w4's detailed route, through the threshold-swap
     stage of 39d14b2 (407 s); then ``signoff run ... --record`` (``-j 8``) and ``make flat-timing`` (one core)
     on its final database. Hold at FF; sign-off's -0.2 ps is -0.19 ps at a tower input register. Excerpts:
     ``w5.top.signoff-record.txt``, ``w5.flat_timing.txt``. See ``2026-12-29-top-swaps.rst``.
(42) The held-wire scripts (``trials/held-wire``) with two options added, on w5's swaps, in a scratch folder on 6
     threads: 7 delay cells and one buffer; DRC is the violations at the eighth of the fifth round's 20 passes,
     when it was stopped.
(43) ``make top-views`` in the build folder (7 threads for the swaps, 14 for the rest) from w4's detailed route,
     through the threshold-swap stage of b5fc60f (512 s); hold at FF.
(44) ``signoff run ... --record`` (``-j 8``, 53 minutes) with the pending rows of 23d18a0 (the slack row removed
     after a first run had found nothing failing under it), and ``make flat-timing`` (one core, 21 minutes), on
     w6's final database; SIGNOFF OPEN, 28 passed; ``make scan-flush-top`` passed all 36 chains. Excerpts:
     ``w6.top.signoff-record.txt``, ``w6.flat_timing.txt``, ``w6.scan_flush.txt``.
(45) The held-wire route script (``trials/held-wire/held_route.py``) on w6's swapped database with only the wires
     of ``net15569`` taken out, 8 threads, two rounds of 20 passes; DRC is the violations after round 2.
(46) ``make tile-views`` (8 threads, 85 minutes) and ``signoff run signoff/tsc_tile.toml -j 8`` (20 minutes) on a
     new machine with an empty build folder; hold at FF. Excerpt: ``rb1.tile.signoff.txt``. See
     ``2026-12-29-rebuild.rst``.
(47) ``make top-views`` in the build folder on 14 threads after the tile's views; hold at FF, on each stage's own
     estimate. The session landed during the detailed route. Excerpt: ``rb1.top.grt-g1.txt``.
(48) ``runs/trials/grt-g1.sh`` on rb1's ``4_2_balance.odb``, 6 threads on cores 9 to 14 (2,651 s, then 1,415 s
     for ``5_1_fix``); hold at FF.
(49) ``make tile-views`` (8 threads, 37 minutes) and ``signoff run signoff/tsc_tile.toml -j 7`` (576 s) on another
     new machine with an empty build folder; hold at FF. Excerpts: ``rb2.tile.signoff.txt``,
     ``rb2.tile.own-checks.txt``. See ``2026-12-30-rebuild-g1.rst``.
(50) ``make top-views`` (14 threads, 2 hours 57 minutes) after the tile's views; hold at FF, on each stage's own
     estimate or extraction.
(51) ``signoff run ... --record`` (``-j 8``, 53 minutes) with the pending row of 3f97a19, whose SS slew items no
     longer failed; ``make flat-timing`` (one core, 21 minutes); ``make scan-flush-top`` passed all 36 chains.
     Excerpts: ``rb2.top.signoff-record.txt``, ``rb2.flat_timing.txt``, ``rb2.scan_flush.txt``.
(52) ``runs/trials/clock-slew-e1.tcl`` on rb2's ``6_final.odb``, 4 threads: flavour swaps on one clock net;
     figures after the second swap (driver in SLVT, then one load in RVT), the first with no slew violation,
     worst over both corners.
(53) ``signoff run`` (``-j 5``, 87 minutes, own output folder) on rb2's final database with the pending row of
     315773c, keyed to the two FF slew items; SIGNOFF OPEN, 29 passed. Excerpt: ``rb2.top.signoff-open.txt``.
(54) ``make tile-views`` (8 threads, 86 minutes) and ``make top-place`` (14 threads) from an empty folder on a machine
     at rb1's speed; the tile's ``signoff run`` on one core (``-j 1``, 6,401 s). Excerpt: ``rb3.tile.signoff.txt``.
(55) Scratch runs on rb3's placement: the tree stage with ``TREE_ONLY=1`` and a listing of branch nets
     (``trials/cts-branch-listing.patch``), then ``flow/tsc_top/tile_clock_vt.tcl`` on its tree with the placement
     estimate (``trials/tile-chains-t2.tcl``). Excerpts: ``rb3.branch-nets.txt``, ``rb3.tile-chains-scratch.txt``.
(56) ``make top-views`` from rb3's placement (14 threads), started after the session's landing; hold at FF on each
     stage's own estimate. The session's end stops its detailed route.
(57) ``make bench`` on a scratch copy of the sources at 68a76db with ``copy_busy = copy_start & copy_running`` in
     the bank control. Excerpt: ``m1.copy-busy-bench.txt``. Record: ``2026-12-31-rb4.rst``.
(58) ``make tile-views`` (8 threads, cores 0 to 7) and ``make top-views`` (14 threads, cores 0 to 13) from an empty
     folder, the flow of 62496cc through the detailed route (the stages after it read the port hold margin of the
     commit that adds (59)); the tile's ``signoff run`` on core 14 (``-j 1``, 7,871 s). Hold at FF on each stage's
     own estimate. Excerpt: ``rb4.tile.signoff.txt``.
(59) Scratch sessions on rb4's ``5_1_fix`` with its global routes' parasitics (``trials/port-hold-read-p1.tcl``,
     ``trials/port-margin-p2.tcl``). Excerpts: ``rb4.5_1_fix.port-hold.txt``, ``rb4.port-margin-scratch.txt``.
(60) ``make tile-views`` (8 threads, cores 0 to 7, 90 minutes) and ``make top-views`` (14 threads, cores 0 to 13)
     from an empty folder with the flow of 49ccb6d; the tile's ``signoff run`` on core 14 (``-j 1``, 6,646 s). Hold at
     FF on each stage's own estimate. Excerpt: ``rb5.tile.signoff.txt``. Record: ``2026-12-31-rb5.rst``. The detailed
     route ended clean after nine iterations (14,321 s); the session ended during the threshold-swap stage.
(61) ``flow/common/vt_eco.tcl`` as the flow runs it, with the port margin, on rb5's ``5_1_fix`` with its global
     routes' parasitics in place of an extraction (``trials/vt-port-margin-v1.tcl``), a session of its own on one
     thread; hold at FF. Excerpt: ``rb5.vt-port-margin-v1.txt``.

Records: ``2026-12-25-tile-sizing.rst`` (first synthesis and ``LEADERS_K``),
``2026-12-25-tile-placement.rst`` (tile placed at ``LEADERS_K`` 15),
``2026-12-25-top-placement.rst`` (top placed on the L floorplan),
``2026-12-25-tile-route.rst`` (tile routed to GDS),
``2026-12-25-own-checks.rst`` (the project's checks on bad inputs),
``2026-12-26-top-back-end.rst`` (top clock tree and routing),
``2026-12-26-top-signoff.rst`` (the top's first full sign-off run, flat timing and scan flush),
``2026-12-26-top-second-pass.rst`` (ECO tries, tile clock chains, FIFO grid and bumps, a reverted RTL trial),
``2026-12-26-top-third-pass.rst`` (denser upper grid, the ECO's clock steps and whole reroute),
``2026-12-26-top-eco-rounds.rst`` (ECO rounds with a global route from scratch),
``2026-12-27-top-second-round.rst`` (the second ECO round and a copy select for each bank),
``2026-12-27-top-threshold-swaps.rst`` (threshold swaps on the routed top, its sign-off, and the clean rebuild),
``2026-12-27-top-held-wire-eco.rst`` (the clean rebuild's end, and routing only the changed nets),
``2026-12-28-clean-rebuild.rst`` (the clean rebuild to its end, and the held-wire ECO's pin selection),
``2026-12-28-top-clock-tree.rst`` (the top's clock tree redesigned, the repair margins from the extraction, one detailed route),
``2026-12-28-top-leaf-clusters.rst`` (compact clock leaves, hold on the global routes, run w3 to sign-off),
``2026-12-29-top-tie-and-hold.rst`` (the scan flush's race, tie cells for each tile and hold after setup, run w4),
``2026-12-29-top-swaps.rst`` (threshold swaps that reach every register, margins in the clock steps, the held-wire ECO
once more, runs w5, w5h and w6),
``2026-12-29-rebuild.rst`` (both levels built again on a new machine, run rb1, the hold repair of the global route
stage on written-out routes, trial g1, and the top's LEF cut to the L),
``2026-12-30-rebuild-g1.rst`` (both levels built again with trial g1's hold repair in the flow, run rb2 to sign-off,
the clock net over the slew limit at FF and trial e1, the bench's latency checks on bad inputs),
``2026-12-30-rebuild-rb3.rst`` (both levels started again, run rb3 to the top's placement, the FF slew net read on
the tree, and the stage for the tiles' clock chains),
``2026-12-31-rb4.rst`` (the copy's hold on packet headers tested, run m1, and the top's hold miss at the input ports
reported at 62496cc, run rb4),
``2026-12-31-rb5.rst`` (both levels built again, run rb5, and the threshold-swap stage's port margin on the global
routes, trial v1).
