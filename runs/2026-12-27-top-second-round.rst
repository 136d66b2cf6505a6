Top, second ECO round and the copy select again
===============================================

What run top-s4 left open: the first ECO round (top-e12) took setup from
-207.8 to -161.0 ps at SS, but its reroute from scratch made nets long that
its repair had seen short. The worst path runs from
``u_bank_control.bank_copy_reg`` through a NOR2x1 that drives 24.8 fF at
400 ps of slew into bank 4's ``wd_in[90]``. These runs tried the second
round (stage ``5_4_eco``) on top-e12's routed and extracted database, and then
a copy select register for each bank. Times are wall clock, 14 threads on
cores 0 to 13. Slacks are at SS unless marked FF.

Second round, first try (runs top-e14a and top-e14)
---------------------------------------------------

top-e14a (flow of ``ac2b565``) stopped eight minutes in, in the leaf split
step::

    worst slack max -161.0
    worst slack min -38.3
    Error: eco.tcl, 277 invalid command name "NULL"

The first round's copies are named ``eco_clock_split_1`` and up, so the
second round's ``dbInst_create`` of the same name returned NULL. The split
step now numbers on from the highest copy in the database, and the check on
the extraction counts only the nets that this round made (commit
``72f0386``). The first round's names and results do not change with it.
The rerun went through ``make -o build/tsc_top/5_3_eco.odb``, so that make
did not build the first round again for the edited script.

top-e14 (flow of ``72f0386``):

- Clock: 14 slow leaves split, no port register late. Hold went from -38.3
  to -58.3 ps FF with the splits.
- Repair: 200 slew misses (66 buffers), then the setup repair removed 99
  buffers and took setup to +0.6 ps; hold to -12.6 ps FF. The delay cells
  at register inputs did not help: 4 of 55 pins took one, and every other
  cell was taken out again, since its pin's setup fell under 5 ps.
- 1,192 changed nets; global route from scratch of all 71,336 nets with no
  overflow. On the new global routes: **-193.2 ps setup, -38.4 ps hold**,
  against -57.5 and -38.8 for the first round on its global routes.

It was stopped by hand at the start of its detailed route.

Second round, second try (run top-e15)
--------------------------------------

The round removed 99 buffers, most of them just put in for slew, and then
judged the merged nets from their placement. Commit ``6576e85`` gave the
second round more slew margin (20% in place of 5%), kept every buffer
(``repair_timing -skip_buffer_removal``), listed the worst endpoints on the
new global routes, and made the stage stop before its detailed route when
setup on the global routes reads worse than -60 ps (the first round read
-57.5 there and ended at -161.0 extracted). The first round's settings did
not change.

- Repair: 614 slew misses (281 buffers, 158 resized), setup +0.6 ps, hold
  -12.6 ps FF; 1,949 changed nets.
- On the new global routes: **-186.3 ps setup, -39.1 ps hold**. The stage
  stopped itself. The worst 20 setup endpoints are all write data of banks 4
  and 5, and bank 7's ``wd_in[131]``::

      u_bank4.u_ram/wd_in[169] (fakeram7_64x256) 1377.3 1563.6 -186.3 (VIOLATED)
      u_bank4.u_ram/wd_in[160] (fakeram7_64x256) 1388.8 1552.3 -163.5 (VIOLATED)
      u_bank5.u_ram/wd_in[36] (fakeram7_64x256)  1393.9 1545.6 -151.7 (VIOLATED)

  The worst hold endpoints are the FIFO macros' read enables (-39.1 ps FF),
  shadow settings scan inputs and banks 2 and 3's write data.

So the round repairs the paths it sees on the old wires, and a global route
from scratch then puts the copy select's paths somewhere else. Two rounds
read -57.5 and -186.3 ps on their global routes for the same paths. These
rounds do not converge, and keeping the buffers changed nothing there.

Copy select register for each bank (run top-g4)
-----------------------------------------------

Commit ``b7fddeb`` gave each bank a copy select register of its own (with a
keep attribute, since synthesis merges equal registers). The top went through
the flow to global routing in its own build folder, on the tile as built.
This repeated a trial from the second pass (``2026-12-26-top-second-pass.rst``)
that had already been reverted, which was missed before the run.

=========================  ==========================  =========================
Figure                     RTL as frozen (top-c3/g3)   Per-bank selects (top-g4)
=========================  ==========================  =========================
Cells after the tree       66,184                      68,677
HPWL after the tree        1.044 m                     1.144 m
Setup after placement      +21.6 ps                    -22.9 ps
Setup, hold after tree     -8.4, -42.8 ps FF           -28.9, -38.4 ps FF
Port registers after tree  +54.3 ps after the mean     +105.9 ps after the mean
Global route               11 extra iterations, 6 min  30 extra iterations, 29 min
Routing resource used      16.0%                       18.6%
Setup on global routes     -179.8 ps before repair     -1,347.8 ps before repair
=========================  ==========================  =========================

Synthesis mapped each bank's copy multiplexer bit as NAND2x1 and OA21x2, in
place of one AO21x1 beside a NOR2x1 shared by the eight banks. The repair
after global routing had not finished its first iteration after 25 minutes,
and the stage was stopped. Commit ``97be9c2`` reverted the change.
The cells within 25 um of the banks' sides were not more than before
(15,269 against 17,329), so the extra wire is not at the banks' pins alone.
Where it is was not found.

Left open
---------

- Top setup, hold, slew and clock pin slew stand as in run top-s4. The
  database of top-e12 is still the top's final one.
- The copy select's paths need a structure that does not depend on how the
  global router happens to route them, for example placement of each bank's
  multiplexers near their bank's pins with the select's buffer tree built
  for it. This was not tried.
- The hold misses at the FIFO macros' read enables and the banks' write data
  have setup paths through the same pins, so no delay cell fits there.
