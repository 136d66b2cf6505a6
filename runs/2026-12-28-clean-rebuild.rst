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
