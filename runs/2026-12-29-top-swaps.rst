Threshold swaps that reach every register, and a held-wire ECO once more
=========================================================================

What ``2026-12-29-top-tie-and-hold.rst`` left open on run w4: sign-off's
setup at bank 3's write data (-12.6 ps), hold at FF at tile 3's inputs (-10.1
ps) and at SS at one write-queue scan input (-1.4 ps), four pins over the slew
limit (one at SS, 327.9 ps, three at FF by at most 0.2 ps), and flat timing
(-12.6 ps setup, -17.9 ps hold inside tile 3). Every run here starts from w4's
detailed route (``5_2_route.odb`` and its extraction); no cell moved and no
wire changed in the runs that the flow keeps. Times are wall clock on this
machine. Slacks are at SS unless marked FF.

The swap stage never tried a register with a bus index in its name
--------------------------------------------------------------------

Reading w4's hold path into ``u_tile3/tw_et[82]`` (launched by
``u_tower_input.tile_et[370]_reg``) showed four balance buffers in L ahead of
the launching register, yet w4's threshold-swap log read "clock buffers ahead
of the launch of hold misses: 0 tried". The step finds the launching register
by looking the STA instance up in the database by name, and the database keeps
a bus register's name escaped (``u_tower_input.tile_et\[370\]_reg``) where STA
gives it plain; the lookup returned NULL for every register with a bus index
in its name (a scratch session on w4's database: ``findInst`` on STA's name
NULL, ``sta::sta_to_db_inst`` the instance). The same lookup picked the cells
of the data paths for the swap rounds, so those registers were never swapped
either. Both now go through STA's own link to the database
(``vt_db_inst`` in ``flow/common/vt_swap.tcl``).

Two steps were added in the same change:

- clock buffers ahead of the launching register of a setup miss one flavour
  faster (bank 3's write data: the copy select register's clock passes three
  balance buffers and a leaf in L);
- where a net is over the slew limit and its driver has no faster flavour, its
  loads one flavour slower, whose input pins are smaller on ASAP7 (an
  AO21x1's A1 is 0.52 to 0.68 fF in SL at FF, 0.46 to 0.62 fF in R), each kept
  only if the net's slew falls and the slacks through the load hold.

Run w5 (``make top-views`` in the build folder, 7 threads; the stage took 407
s): setup +2.7 ps, hold +0.6 ps at FF and +13.1 ps at SS, one pin over the slew
limit (``place15567/A``, 327.1 ps at SS), against -12.6, -10.1 and four on w4.
The launch step kept 8 of 13 buffers (tile 3's inputs), the setup launch step
1 of 6 (``clkbuf_leaf_20_clk_regs``, the copy select register's leaf, to SL),
the slew step 6 loads of the copy select's net ``net18276`` (142 AO21 loads),
which took the three FF pins under the limit. Port registers came at most 35.4
ps after the mean (sign-off allows 44.55).

``place15567/A`` is the far load of ``net15569``: a BUFx6f in SL at (40, 329)
um drives 57 fF of wire to a buffer at (100, 251) um; the pins add 2.9 fF. No
flavour of the driver or the loads moves that, so it needs a buffer, which is
a routing change.

Sign-off of w5 (``signoff run ... --record``, ``-j 8``): slack open by 0.19 ps
of hold at FF at ``u_tower_input.start_seen[2]_reg/D`` from the port
``tower2_start`` (the stage had read +0.6 ps there; sign-off counts the port
budgets from ``u_output.u_packer.u_write_queue.head[7]_reg`` on its own
extraction), electrical open on ``place15567/A`` alone; setup met. Flat timing
(``make flat-timing``, one core): FLAT FAIL, setup -17.3 ps at the FIFO macros'
read enables and the tower input registers, from input ports whose budgets
flat timing counts from a tile register (``u_tile0/u_calibrate...mul_sum_q[5]_reg``,
518.2 ps at SS, where the top's registers average 456.3 and the tiles' 489.7),
and hold -1.3 ps at FF inside tile 3 at ``u_input.pin_et[72]_reg/D``, where
the top read +6.6 ps at the tile's pin ``tw_et[72]`` (offsets of 6.9 to 7.9 ps
on the three worst pins).

The held-wire ECO on w5 (run w5h, trial)
----------------------------------------

The held-wire stage (``runs/trials/held-wire``) was put back in the flow for
the slew pin and for delay cells at the tiles' input pins, with two options
added to its edit session: a hold margin of its own at the tiles' pins
(``HELD_TILE_HOLD_MARGIN_PS``, 10 ps, from the offsets above), and a buffer of
its own, half way from its driver, for each pin that the electrical repair
leaves over its limit: ``repair_design`` found the one violation on w5 and
repaired nothing (it estimates the nets that it would change from placement,
where this one reads under the limit). Scratch folder, 6 threads:

- the edit (15 minutes): 7 delay cells (5 at tile 3's tower inputs, 2 at tile
  4's scan inputs), 1 buffer, 16 changed nets; legalised with every other
  cell locked, the buffer moved 18.4 um from (70.0, 290.1) um, inside a tile's
  outline, to (51.7, 290.0) um;
- the route, four rounds of 8 passes: 1 violation left (one held net
  released), 1, 1, 2; the fifth round, of 20 passes, still had 4 at its eighth
  and was stopped, about 20 minutes in all.

The five held nets that the rounds released all lie within x = 46.4 to 54.6
um and y = 274.5 to 292.9 um, around the new buffer at (51.7, 290.0) um, in the
channel between the west banks and the tiles, where the copy select's buffers
(``net18261``, 34 pins) stand; tile 3's delay cells sit in the same channel
further north (x = 51.9 um, y = 498 to 504 um). Each round's last violation lay
on another held net, as in runs top-h4 and top-h5. The stage left the flow again; ``held_eco.tcl`` keeps the two options
as they ran (``runs/trials/held-wire/README.rst``).

Margins instead of zero in the clock steps (run w6)
---------------------------------------------------

The clock steps acted only on endpoints with negative slack, so a pin at +0.6
ps was left alone even where sign-off, counting port budgets from another
register, read -0.19 ps. They now act on every endpoint short of its margin
(5 ps for setup and hold, as the swap rounds already used), and a swap is
judged on the shortfall: what the slacks lack of their margins, summed over
the endpoints. The tiles' input pins get a hold margin of their own
(``VT_MARGIN_BLOCKS=tsc_tile VT_BLOCK_HOLD_MARGIN_PS=10``), in the swap rounds
as well, for flat timing's offset above.

Scratch run on w4's route (6 threads, 10 minutes), then the same stage by
``make top-views`` in the build folder (run w6, 512 s, with the same result):
setup +5.7 ps, hold +5.0 ps at FF and +13.1 ps at SS, one slew pin; a hold
shortfall of 17.5 ps left at the tiles' pins; port registers at most 31.9 ps
after the mean. The launch step for hold kept 22 of 38 buffers, the capture
step for hold 13 of 27, for setup 3 of 9 at the capture and 5 of 6 at the
launch (the copy select register's leaf, its three balance buffers and the
tree buffer above them, to SL). SLVT share 9.9%, as before. The new check in
the stage, that ``VT_MARGIN_BLOCKS`` names a block that the level holds, was
seen to stop the stage on a bad input: on the tile's routed database, which
holds no ``tsc_tile``, it stopped with "no input pin of tsc_tile found for
VT_BLOCK_HOLD_MARGIN_PS".

Sign-off of w6: the first full run with ``--record`` failed ``slack`` on its
pending row alone ("nothing fails under the pending row tsc_top:slack: remove
the row"), 17 minutes in; every slack item passed at every corner and mode.
The row was removed and the run started again (53 minutes): SIGNOFF OPEN,
28 passed, electrical open on ``place15567/A`` alone (327.1 ps at SS, both
modes). Setup +5.7 ps at SS (``u_bank_control.active_settings[18]_reg`` to
``u_tile4/cfg_edge1[6]``), hold +4.7 ps at FF (port ``tower3_valid`` to
``u_tower_input.valid_raw[3]_reg``), +13.1 ps at SS and +15.2 ps at TT;
port registers within 37.2 ps of the mean at SS (44.55 allowed); IR drop
1.08% on VDD and 1.25% on VSS; clock pin slew 29.7 ps at TT. Excerpt:
``excerpts/w6.top.signoff-record.txt``; the figures are in ``signoff.csv``.
A mistake of this session's
own: the first run was stopped by its process group, which the flat timing
and the scan flush, started from the same shell line, shared, so both were
stopped too and started again, each in a group of its own.

Flat timing on w6 (``make flat-timing``, one core, 21 minutes): FLAT FAIL.

- Setup -17.6 ps at SS (TNS -102.5) at the FIFO macros' read enables and the
  tower input registers, as on w5: flat timing counts the input ports'
  budgets from a register near the mean of both levels' registers
  (``u_tile4/u_rank_merge.running_q[209]_reg``), and the tiles' registers
  come 34.0 ps after the top's on average at SS, tile 3's 111.1 ps and tile
  2's 62.8 ps. The top's sign-off counts them from the top's own registers
  and passes.
- Hold -0.6 ps at FF inside tile 3 at ``u_input.pin_et[82]_reg/D``: the
  swaps left 17.5 ps of the tiles' 10 ps hold margin unmet in sum (the stage's
  log), and this pin's path is among those short of it. Why no further swap
  was kept there was not read.

The scan flush on w6's netlist (``make scan-flush-top``, one core, vvp
4,406 s) passed all 36 chains (``excerpts/w6.scan_flush.txt``); the swaps
change no function, and the chains are w4's.

Both flat misses come from the late tile branches, which only the top's clock tree stage
can move: tile 3's chain nets routed up to 2.6 times their length in the
channel west of the tiles (run w4), and tile 2's branch.

The last slew pin rerouted alone (run w6r, trial)
--------------------------------------------------

``net15569`` is routed 238.5 um long in w6's DEF (112.0 um on M4, 93.7 on M5,
17.5 on M6, 6.7 on M7, 8.7 on M2 and M3) for a span of 138 um from its driver
at (40, 329) um to ``place15567`` at (100, 251) um: the detour is what puts
its far pin over the limit. In a scratch folder, its wires were taken out of
w6's swapped database (no cell changed) and it was routed alone with every
other net held, by the held-wire route script of ``runs/trials/held-wire``
(8 threads, 20 passes a round): round 1 left 1 violation, against the held
copy select net ``net18266``; round 2, with that net released, left 4, against
another held net (``_18246_``). It was stopped there; nothing was kept.

That is the third try at the class (the swaps of its driver and loads, a
repeater by the held-wire ECO in run w5h, and this reroute), each stopped by
the crowding of the channel between the west banks and the tiles, where the
copy select's buffer tree stands. The pin stays open in ``signoff/pending``.

After run w6 the slew steps' try-and-keep was made one procedure (9d0bc4b).
The stage run again with it on w4's route, in a scratch folder on 8 threads,
gave every one of the 77,634 instances the same master as w6's database, so
w6's figures stand for the flow of that commit.

Left open
---------

- Electrical: one pin at SS, ``place15567/A``, 327.1 ps against 320 (run w6).
  A repeater on its net is a routing change, and the one that the held-wire
  ECO placed landed in the crowded west channel and did not route clean.
- Flat timing: setup -17.6 ps at the port paths and hold -0.6 ps inside tile
  3, from the late tile branches.
- The next pass from the top's clock tree stage (``2026-12-29-top-tie-and-hold.rst``):
  tile chains kept out of the west channel, the tile balance corrected by the
  measured difference between global routes and extraction, and a repeater on
  long nets across that channel before the detailed route.
- ``make signoff`` in one command from an empty folder, which has not run.
