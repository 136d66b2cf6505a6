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
rb2 (3f97a19) met hold at +3.6 ps; since then the top's flow has the stage
``5_2_tiles``, and the tile's flow gives the other of its two layouts on
machines of this kind (rb3), so the top's layout differs. The path has not
been read here: no top of this flow had been routed on this machine, and the
build folder was empty. The item is now a row of ``signoff/pending`` with the
reported figures; no limit and no check changed, and the flow is unchanged.

Run rb4: ``make tile-views`` (8 threads on cores 0 to 7) and then ``make
top-views`` (14 threads on cores 0 to 13) from the empty folder, started at
62496cc's flow (the commits of this session change no flow file), to read
the path on the routed top. At rb3's speed the top's detailed route ends
about seven hours after the tile's start.
