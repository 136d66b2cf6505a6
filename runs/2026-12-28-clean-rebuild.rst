The clean rebuild to its end, and the held-wire ECO's pin selection
===================================================================

What ``2026-12-27-top-held-wire-eco.rst`` left open: ``make signoff`` with
each level's steps in a make of its own had not run from a clean checkout to
its end, and the clean folder held the top only through placement (run
clean-2, at e575b87). The top's hold at FF (bank 0's write data, -31.0 ps) was
open, and the held-wire stage had not routed clean. Times are wall clock on
this machine. Slacks are at SS unless marked FF.

The clean rebuild resumed (run clean-3)
---------------------------------------

The clean folder (a fresh clone in the build cache, whose tile was built and
signed off by run clean-1 and whose top was placed by run clean-2) was pulled
to dbb7663; the pull changed no input of a built stage (``make -n`` listed the
top's stages from the placement report on, and nothing of the tile). The steps
of ``make signoff`` were then started by hand, the tile's sign-off beside the
top's build, since the top needs the tile's sign-off only at its own:

- ``make signoff-tile`` (``-j 8``): SIGNOFF PASS, 27 checks, setup +11.3 ps
  and hold +10.3 ps, as runs tile-s1 and tile-s2
  (``excerpts/clean-3.tile.signoff.txt``);
- ``make top-tile-views top-views``, then ``make signoff-top``, ``make
  own-checks`` and ``make handoff``, each in its own make, in one shell.

The top's clock tree (``reports/4_cts.rpt``, placement estimate): setup -15.8
ps, hold -26.4 ps at FF, register clock skew 282.1 ps at SS (-221.2 to +60.8
ps of the mean at the port registers); the build folder's tree (run top-c3)
read -8.4, -42.8, 279.4 and -218.7 to +54.3.

The first detailed route was killed by the kernel for memory (out of memory
at 35.6 GB resident) 17 minutes into its second pass, while two trial
sessions of the held-wire stage (below) ran beside it on the build folder's
top. That was this session's mistake: the top's detailed route alone takes
about 34 GB of the machine's 47. The shell's next step, ``make own-checks``,
started the detailed route again, since the top's views are among its
prerequisites; from then on nothing else ran beside the rebuild while it
routed.

The top's stages after the restart, on 14 threads (stage times from make's
log): detailed route 3,517 s (0 violations, setup -138.7 ps and hold -57.9 ps
at FF on the extracted wires, against -207.8 and -56.8 in run top-r3), the
ECO round 5,126 s (18 leaf splits and 2 more, 57 clock buffers to the fastest
flavour for the port registers, repair, and a whole reroute with 0
violations; extracted: setup -99.8 ps, hold -57.5 ps at FF), the threshold
swaps 477 s (setup +5.1 ps, hold -57.5 ps at FF and -43.9 ps at SS, SLVT share
9.5%), the final database, GDS and the three views in about 6 minutes. Each
view was written in a session of its own corner. Bank 0's write data does not
miss hold on this top. The misses are elsewhere: a record merge register's
scan input (``data_in[272]``), FIFO macro 3's read enable, write data and read
address.

``make signoff-top`` (``-j 8``, 53 minutes, beside the own checks) read
SIGNOFF FAIL: 26 passed; ``record`` failed (hold -57.5 ps at FF against the
-31.0 ps recorded from the build folder's top, run top-s6); open under their
pending rows:

- ``slack``: hold -57.5 ps at FF (60 endpoints, 0.516 ns in all), -53.2 ps at
  TT (5) and -43.9 ps at SS (2), the worst from ``data_in[341]`` to
  ``data_in[272]``'s scan input in the record merge; setup passes (+5.8 ps at
  SS);
- ``electrical``: 298 pins over the 320 ps slew limit at SS (290 at TT, 390 at
  FF), worst 486.9 ps at ``place14134/A``;
- ``clocks``: 36 register clock pins over 60 ps at TT, worst 150.0 ps at
  ``u_packet_decoder.data_high[9]_reg/CLK``; the port registers' check passes.

The other checks pass, among them ``macros``, ``lvs``, ``drc``, ``levels`` and
``ir``, which run clean-1 (built on the tile's outline views) had failed or not
reached. Excerpt: ``excerpts/clean-3.top.signoff.txt``.

The own checks (``make own-checks``, in the same shell as the top's build,
before its sign-off): the scan flush passed at both levels (4 chains in the
tile, 36 in the top, on the final netlists), and flat timing read FLAT FAIL:
setup -97.7 ps at SS inside tiles 4 and 5 (``u_input.edge1[0]``,
``edge2[8]``, ``threshold[7]``), from the top's settings registers, and
-37.5 ps at the top's tower input registers; hold as sign-off's
(``excerpts/clean-3.flat_timing.txt``; -199.5 ps on top-s6). Make stopped
there, before the four-state check and the tile at three sizes; they were
run by hand (``make -k sim-x bench-tile``: BENCH PASS; ``LEADERS_K`` 4, 15 and
16 pass). ``make handoff`` then collected both levels' GDS, LEF, three
Liberty views, netlist, SPEF and SDC. ``flow/signoff.mk`` now runs every own
check and every step of ``make signoff`` even when one before it fails, and
fails at the end; that has not run from a clean checkout.

So the clean rebuild does not reproduce the build folder's top: the same
netlist and floorplan, another placement (run clean-2), and from there
another route, ECO and swaps. Its figures are worse on all three open checks
than top-s6's (hold -31.0 ps at FF, 122 slew pins at SS, 26 clock pins, worst
105.4 ps), but they are the ones that ``make signoff`` makes from committed
files, so the README now gives them, and the recorded figures
(``runs/signoff.csv``) were renewed from this top with ``signoff run --only
slack --record``; the hold figure was the one outside the record's 2%. A
second full run, with ``--record`` (``-j 13``, 49 minutes, on the same
database), read SIGNOFF OPEN: 26 passed, open ``slack``, ``clocks`` and
``electrical`` with the same figures, and wrote every figure of the top to
``runs/signoff.csv`` (``excerpts/clean-3.top.signoff-record.txt``).

The held-wire ECO's pin selection
---------------------------------

Bank 0's write data (hold -31.0 ps at FF at ``wd_in[15]``, 53 endpoints) had
got no delay cell in run top-h5, and the record said that the pin had too
little setup to spare. A look at the pins on top-v5's database (scratch
session) read hold -30.99 ps and setup +400.37 ps for ``wd_in[15]``, and
+177.4 ps at the worst of bank 0's write data pins: room for a delay cell at
every one of them. The edit session kept only the D and SI pins of any master
that counts as sequential, and the macros count as sequential, so every macro
pin was skipped. ``flow/common/held_eco.tcl`` now keeps every input pin of a
macro. The ECO script's own endpoint list (``eco.tcl``, stage ``5_3_eco``)
tests for a macro first and was not affected.

With the macro pins in, the ECO script's reread of the extraction stopped the
edit with its own count check (86 changed nets expected out of the
extraction, 85 found). The missing one was
``u_output.u_fifo_read.read_word\[0\]``: the extraction escapes the dots of
hierarchical net names (``u_output\.u_fifo_read\.read_word\[0\]``), which the
database keeps unescaped, and the reread looks nets up by the extraction's
names. The held-wire stage now hands it the names in that form (the earlier
changed nets had no dot in their names). ``eco.tcl``'s own uses of the reread
pass clock leaf nets, whose names have no dot; it was left as it is, since
every routed stage of both levels depends on it.

Two options were added for trials, both off by default:
``HELD_DELAY_OFFSET_UM`` (a delay cell for a macro's pin goes that far outside
the macro's nearest edge, where the legaliser then finds it a site) and
``HELD_ELECTRICAL=0`` (no electrical repair, so that only the delay cells
change nets).

Run top-h6 (trial, build folder's top-v5, scratch folder, 4 threads): hold
only (``HELD_ELECTRICAL=0``), no leaf splits, delay cells 4 um outside the
macros. The edit put in 87 delay cells (85 and 2 over two rounds, none taken
out for setup), 54 of them at bank 0's write data, 1 at bank 5's and 1 at a
FIFO macro's read address; hold on the estimate went from -31.0 to -7.4 ps
(TNS -342.2 to -17.8), setup stayed +1.3 ps. 173 nets changed. The held route
left 194 violations after round 1's eight passes (575 after the first) and
161 after round 2's (1,202 after the first, with 83 held nets released); it
was stopped in round 3. For comparison, run top-h5's rounds (130 changed
nets, no cell at a macro) left 8, 9, 7, 4 and 5.

The cause, read from the placed cells: bank 0's pins face east, and between
bank 0's east edge (x = 46.4 um) and tile 0's west edge (x = 54.4 um) the
channel is 8 um wide; the legaliser put all 54 cells in it, at x = 49.1 to
51.6 um and y = 290.3 to 302.4 um, among the bank's own pin wiring. A second
edit (trial, one thread) with the cells 10 um out put them back into the same
strip (x = 49.4 to 52.0 um; tile 0 begins at x = 54.4 um); its route was not
started. Delay cells at the pins cannot close bank 0's hold on
this floorplan with the held route. What remains is the capture clock: bank
0's clock pin sees the clock 128 ps after the launching register at FF
(431.4 against 303.2 ps), and 48.3 ps of it is one wire, from
``clkbuf_4_12_0_clk_regs`` (13 loads, 71.2 fF) to ``clkbuf_leaf_56_clk_regs``
(145 ps of slew at its input). Setup into bank 0 has at least 177 ps to
spare, so an earlier clock at bank 0 would cost nothing there. That is a
clock tree change, for the next session.

Run top-c4 (trial, clock tree on the clean rebuild's placement, scratch
folder, two threads, ``trials/top-c4-sram-leaf.patch``): each SRAM clock pin
first joins the nearest register leaf, as now, and then moves to the leaf,
among those whose driver is at most 30 um farther, whose clock arrival leaves
the best of the SRAM's four worst slacks on the placement estimate (hold and
setup into its data pins and out of it). Before the hold repair, bank 0's
worst of the four was -48.5 ps (its hold in) and the best leaf in reach made
it -45.9 ps; bank 1 went from -36.5 to -20.1 ps, bank 7 from -28.6 to -18.9.
The trial was flawed for the FIFO macros: their two clock pins were each
judged on all the macro's data pins, and they moved to other leaves. After the
repair the tree read hold -52.7 ps at FF (the FIFO macros' read enables) and
164 ps of register clock slew, against -26.4 ps and 118 ps for the same
placement's tree in run clean-3. Not kept: a leaf within reach cannot move
bank 0's clock by the 31 ps that its hold needs.
