Run rb5: both levels again, and the threshold-swap stage's port margin on the top's global routes
==================================================================================================

The session that followed rb4 found its build folder gone, so rb4's
databases could not be carried on. Run rb5 builds both levels again from an
empty folder at 611669e, whose flow files are those of 49ccb6d (611669e
changes records only): the threshold-swap stage gives the endpoints that the
input ports reach 10 ps of hold (``TOP_PORT_HOLD_MARGIN_PS``). The aim is the
reported hold miss at the top (-4.7 ps at FF from ``tower2_et[18]`` to
``u_tower_input.tile_et[210]_reg/D``, ``make signoff`` at 62496cc). The
machine ran at rb3's and rb4's speed (the tile's clock tree stage 123 s).
Times are wall clock.

The tile
--------

``taskset -c 0-7 make tile-views`` (8 threads) took 90 minutes: synthesis
80 s, clock tree 123 s, global route 239 s, detailed route 2,887 s, the
tile's ECO stage 1,616 s. It came out as rb3's layout (and tile-r2's and
tile-s1's), not rb4's, from the same files: ``signoff run
signoff/tsc_tile.toml -j 1`` on core 14 (6,646 s) read SIGNOFF PASS, 28
checks, setup +11.3 ps at SS, hold +10.3 ps at FF, 3,671.9 um2, 1.7317e+05 um
of wire (``excerpts/rb5.tile.signoff.txt``). Which of the two layouts a run
gives is still not known ahead; the cause was not looked for (README, known
weaknesses).

The top to the global route stage's repair
------------------------------------------

``make top-views`` (14 threads on cores 0 to 13), started at 22:36 once the
tile's views were written: global placement and placement as before, the
placed report 950 s, clock tree 756 s (setup +10.0 ps at SS, hold +0.9 ps at
FF, 77,943.6 um2: rb3's figures, as the tile views are rb3's), balance 805 s,
global route stage 2,327 s (no overflow; setup +22.7 ps, hold -31.3 ps at FF
before the next stage's repair, 78,392.9 um2) and ``5_1_fix`` 924 s (setup
-20.0 ps at SS, TNS -63.4 ps; hold -6.3 ps at FF, TNS -6.3 ps; 78,486.7
um2). rb3, on the same tile views with the flow of 95afef8, read -20.3 and
-19.6 ps at ``5_1_fix``. The detailed route started at 00:35.

Trial v1: the swap stage on the global routes
---------------------------------------------

The threshold-swap stage runs after the detailed route, which takes about
three hours on this machine. To see sooner whether it reaches the new port
margin, trial v1 (``trials/vt-port-margin-v1.tcl``) ran the stage's own
script, ``flow/common/vt_eco.tcl`` unchanged, on ``5_1_fix`` with the global
routes' parasitics (one SPEF a corner) in place of the detailed route's
extraction, in a session of its own on core 14 (one thread, about 15
minutes). That SPEF is written inside ``5_1_fix`` before its hold repair, so
the nets that the repair changed do not match it (over 1,000 warnings of
STA-1651); the trial's figures are therefore an estimate, not the routed
top's.

892 endpoints reached from the input ports and 3,296 tile input pins got
10 ps of hold margin. Before the swaps: setup -8.6 ps at SS, hold -8.4 ps at
FF (TNS -9.4). Nine setup swaps and three hold swaps, then six clock buffers
ahead of the capture of hold paths one flavour slower: setup +11.8 ps, hold
+9.8 ps, with scan enable at 0 and at 1. One endpoint stays short of its
margin, ``u_tower_input.start_seen[2]_reg/D`` at +9.85 ps against 10. The
reported register ``u_tower_input.tile_et[210]_reg/D`` reads +38.8 ps and
``tile_et[251]_reg/D`` +22.9 ps at FF here, where rb4's global routes had
put them at +5.2 and +3.4 ps: on this layout they are not the weakest
(``excerpts/rb5.vt-port-margin-v1.txt``).

What this shows and what it does not
------------------------------------

On rb5's global routes the stage, with the port margin, leaves hold at FF
at +9.8 ps, and the worst port endpoint 0.15 ps short of its 10 ps aim.
Sign-off reads hold on its own extraction of the routed top and picks its
own reference register for the port budgets; rb2 showed 0.2 ps between the
stage's reading and sign-off's; the reported run at 62496cc, whose stage
aimed such endpoints at 5 ps, ended with one at -4.7 ps in sign-off's
reading, and the stage's own reading there is not known. So the trial does
not show the hold met. The pending row stays until a signed-off top
shows it.

After the landing
-----------------

CI passed at d3ff867 (25 minutes). rb5's detailed route (started 00:35 on 14
threads) left 30,820 violations after its first iteration (about 52
minutes), 7,501 after the second (about 78 minutes), 6,235 after the third and
760 after the fourth, at 04:00, and none after its ninth (14,321 s in all).
On the extraction (``5_2_route``): setup -109.7 ps at SS (TNS -14,635.0), hold
-18.6 ps at FF (TNS -40.8), 78,486.7 um2; rb2's routed top read -75.5 and
-5.7 ps there before its swaps. ``5_2_tiles`` (171 s) left -109.7 and -18.5
ps. The threshold-swap stage with the port margin started at about 04:37,
with the session's eight hours ending at 05:06; its figures, the final
database and the top's sign-off were not read in this session. The
build folder holds rb5's databases up to ``5_1_fix`` and the tile's sign-off
(``build/signoff/tsc_tile``); a later session that finds it can go on with
``make top-views`` (the detailed route starts again from ``5_1_fix``), then
sign off the top.
