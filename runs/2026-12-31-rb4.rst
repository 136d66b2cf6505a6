Run rb4: the copy's hold on packet headers tested, and the top's hold miss at the input ports
=============================================================================================

Two faults were reported against commit 62496cc: ``make signoff`` from a clean
checkout fails the top's hold at FF (on two machines), and a one-line fault in
the bank control passes every test. This session's machine started with an
empty build folder and ran at rb3's speed (the tile's clock tree stage 161 s,
its global route 273 s). Times are wall clock.

The copy's hold on packet headers (run m1)
------------------------------------------

The fault: ``assign copy_busy = copy_start & copy_running;`` in place of ``|``
in ``rtl/tsc_bank_control.sv``. ``copy_start`` comes only when the copy is
idle, so the fault holds ``copy_busy`` at 0, and the packet decoder accepts
headers while the gap's copy runs. The specification's Copy paragraph drops
headers that reach the pins in the 56 cycles from the start of crossing 3444
(after the first swap), and says that only a gap sent faster than the normal
pace can meet this hold. No bench run did: ``send_gap`` kept crossings 3444 and
3445 whole, so crossing 3446 started 56 cycles after 3444, and neither the
scoreboard nor the reference model had the hold. Any output could show the
fault: a settings or arm packet's error count in the next record's header, and
a calibration word's coefficients in the records after the next swap.

Commit 68a76db: the scoreboard and the model drop such headers (from the
start of crossing 3444, after the first swap, until 56 cycles on or a start of
crossing 0); ``send_gap`` takes the length of crossings 3444 and 3445; the
``swap`` run sends them one cycle long twice. Before the first swap a whole
load comes from two cycles after the start of 3444 and is taken (there is no
copy yet). After it, a calibration word for bank 6 at t0+2 and settings with
threshold 4000 at t0+55 are dropped, settings with threshold 200 at t0+56 and
an arm at t0+57 are taken, and three crossings with random towers in cycle 4
of every stream follow the swap. The model's new tests
(``test_copy_holds_headers_after_first_swap`` at t0+2, t0+55 and t0+56, and
``test_copy_hold_not_before_first_swap``) pass; in a scratch copy of the model
with the hold removed two of them fail, and with it one cycle short one fails.
The model's earlier test of the copy sent its packet at t0+2 after a swap,
inside the hold, and now sends crossings 3444 and 3445 whole.

``make bench`` passes all nine runs (swap 1.38 s). On a scratch copy of the
sources with the fault (run m1), the ``swap`` run fails: the header of crossing
0 of orbit 6 carries 0 packet errors where 2 are due; every other run passes
(``excerpts/m1.copy-busy-bench.txt``). No RTL changed.

The top's hold at the input ports
---------------------------------

As reported from ``make signoff`` at 62496cc: ``slack hold/func/FF`` and
``hold/shift/FF`` read -4.7 ps from the port ``tower2_et[18]`` to
``u_tower_input.tile_et[210]_reg/D``, 2 of 30,438 endpoints, 6.3 ps in all.
rb2 (3f97a19) met hold at +3.6 ps. The item is now a row of
``signoff/pending`` with the reported figures (commit ca93712); no limit and no
check changed.

Run rb4: ``make tile-views`` (8 threads on cores 0 to 7) and then ``make
top-views`` (14 threads on cores 0 to 13) from the empty folder, with the flow
of 62496cc (ca93712 changes no flow file). The tile took 105 minutes (detailed
route 2,730 s, its ECO stage 1,628 s) and came out as rb1's and rb2's layout,
not rb3's: ``signoff run signoff/tsc_tile.toml -j 1`` on core 14 (7,871 s) read
SIGNOFF PASS, 28 checks, setup +10.2 ps, hold +10.1 ps, 3,672.1 um2
(``excerpts/rb4.tile.signoff.txt``). The top: synthesis 109 s, global
placement 691 s, the placed report 966 s, clock tree 843 s (setup -0.3 ps,
hold +1.7 ps at FF, 78,054.6 um2: rb1's figures), balance 602 s, global route
stage 2,598 s (no overflow; +13.0 / -34.8 ps, 78,538.2 um2) and ``5_1_fix``
1,196 s (setup -24.9 ps at SS, TNS -201.8; hold +0.2 ps at FF; 78,603.4 um2),
against rb2's +15.5 / -35.1 and -17.0 / +1.2 ps at those two stages.

Reading p1 (``trials/port-hold-read-p1.tcl``, a session of its own on
``5_1_fix`` with its global routes' parasitics, as the stages open one): the
constraints count the port budgets from
``u_output.u_packer.u_write_queue.g_entry[8].contents[172]_reg/CLK``, and the
two worst hold endpoints at FF are tower input registers,
``u_tower_input.tile_et[251]_reg/D`` at +3.4 ps and
``u_tower_input.tile_et[210]_reg/D`` (the reported one) at +5.2 ps; the next
is at +14.2 ps. The global route stage's repair aims for 15 ps and left these
two short of it. The path from ``tower2_et[18]`` runs through two HB3xp67 in R
and one BUFx2 in L (86 ps at FF), and its setup at SS is +89.3 ps. The
register's clock arrives 73.7 ps after the reference register's at FF; the
last part of its way is a BUFx16f (``wire20246``) driving a wire of 52.6 ps
and 161 ps slew at FF to ``clkbuf_balance_2055``
(``excerpts/rb4.5_1_fix.port-hold.txt``). So these two endpoints are the ones
nearest a hold miss already before the detailed route; their hold counts from
one register that sign-off picks on its own extraction, and their capture
clock comes over a long wire whose delay rests on that extraction. The
threshold-swap stage aims every endpoint but the tiles' pins at 5 ps of hold,
and the reported run left one at -4.7 ps in sign-off's reading. Whether the
stage's own reading there was below or above 0 is not known here: rb4's
route had not ended when this was written.

The change (commit of this record): the threshold-swap stage gives the data
pins that the input ports reach through logic a hold margin of their own,
``TOP_PORT_HOLD_MARGIN_PS`` = 10 in ``flow/top.mk``, as the tiles' input pins
have (``vt_set_port_margin`` in ``flow/common/vt_swap.tcl``), with +89 ps of
setup at SS on the reported path to spend. The walk from the ports is now one
procedure, ``vt_port_walk``, which the stage's list of port registers uses
too. Reading p2 (``trials/port-margin-p2.tcl``, on the same database): 892
endpoints get the margin, the list of port registers is the same 1,122 as
before, and the endpoints short of their margin are those two, 11.4 ps in all
(``excerpts/rb4.port-margin-scratch.txt``). ``tests/vt_checks.tcl`` has three
new cases: the register's pin named as STA names it (the database escapes a
bus index), a pin that STA does not know (stops the stage), and the larger of
two margins kept. rb4's make reads ``flow/common/vt_swap.tcl`` and
``vt_eco.tcl`` when its stages after the detailed route start, so rb4's
``5_2_tiles`` and ``5_3_vt`` run with this change. Neither the stage nor
sign-off has yet run with it on a routed top, so the pending row stays.

After the landing (CI passed at 49ccb6d), rb4's detailed route went on: 31,343
violations after its first iteration (58 minutes), 8,037 after the second (about
60 minutes), and it was in its third at 20:28, when the session ended
without its threshold-swap stage having run. The build folder holds rb4's
databases up to ``5_1_fix``; a later session that finds it can go on from there
with ``make top-views``, then sign off the top (the tile's sign-off is in
``build/signoff/tsc_tile``).
