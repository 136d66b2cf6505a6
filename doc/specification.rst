Mendipite-TSC specification
===========================

The tower-sum capture unit takes 1,792 calorimeter towers on every 40.08 MHz
crossing, calibrates them, sums them into regions, keeps the passing towers and
the leading towers, and sends one 28-word record per crossing. The scouting
board's ASIC carries four of these units, each taking a quarter of the barrel's
7,168 towers. The unit runs on one clock of 1.122 GHz (891 ps), so a crossing
is 28 cycles, and it takes 64 towers a cycle: eight tower streams of eight
towers, one stream for each of eight identical tiles.

The tiles (``tsc_tile``) are hardened once and placed eight times under the top
level (``tsc_top``), which holds the eight calibration banks, the configuration
packet decoder, the leader merge and the output packer with its FIFO. The kit
is ASAP7. What is seen at the ports is specified in the interface document
(:doc:`interface`), and this page explains how the unit is built to do it.

.. contents::
   :local:
   :depth: 1

Data flow
---------

A crossing's towers arrive in index order, 64 a cycle, and every stage works
on one cycle's worth of towers at a time.

==========================  ==========================================================
Stage                       Where
==========================  ==========================================================
Tower input registers       Top, one register per stream at the west edge
Port registers              Tile, next to its pins
Coefficient alignment       Tile, two cycles, while the bank reads the word
Bin, multiply, threshold    Tile, one lane per tower
Region sums                 Tile, eight-input adder tree, two cycles per region
Compaction                  Tile, dense list of the cycle's passing towers
Leader sort and rank merge  Tile, running list of ``LEADERS_K``
Record merge                Top, the eight tiles' lists of a cycle, first ten kept
Leader merge                Top, sixteen highest of the eight lists
Packer, FIFO, read side     Top, four record slots in four register-file macros
==========================  ==========================================================

Clocking and reset
------------------

There is one clock, ``clk``, and so one clock domain. The only asynchronous
input is ``rst_n``, which goes through a two-flop synchronizer and one more
register before it reaches the top's logic and, inverted, the tiles' ``rst_n``
pins. Every flip-flop has a synchronous reset or none, because ASAP7's scan
flops have no asynchronous reset. The tiles register their ``rst_n`` at the pin.

Minimum reset length. A reset must clear the synchronizer (2 cycles), the
reset register (1), the tiles' reset pin register (1), and then reach every
valid bit and every flip-flop behind a clock gate (1 edge, with the gates held
open by the reset). That is 5 cycles from the first edge that samples
``rst_n`` low. We specify 8 cycles to leave margin for an ``rst_n`` edge that
arrives just after a clock edge.

Clock gates are ASAP7 ICG cells behind the wrapper ``tsc_clock_gate``. Its test
enable is ``scan_en``, so scan shift reaches every flop, and its enable is
forced high while reset is asserted. The layout copies each gate for every 32
registers that it clocks, so the copies share the enable.

Insertion delay. Every register of the unit, the tiles' included, should see
the clock at about the same time, because the port budgets count from their
mean and paths cross between the top and the tiles. The tiles' registers sit
a clock tree path of 190 to 234 ps (SS) behind their clock pins, so the top's
insertion delay is the tile branch's delay plus about 212 ps. The clock pin is
placed on the west edge where the farthest tile clock pin is nearest, 341 um
along the axes. A BUFx16f every 80 um takes about 35 ps a stage with its wire
at SS, so the branch reaches the tile pins at about 275 ps, and the tiles'
registers at about 487 ps. The register tree alone reaches its registers at
about 450 ps, so two delay buffers at its root bring it level, for an
insertion delay of about 495 ps at SS (301 ps at FF). With the clock on the
south edge the branch ran 493 um and the insertion delay was about 585 ps.
The figures are the clock tree stage's estimate in the floorplan document's
Clock tree section; the routed figures are in the table of runs.

Modes
~~~~~

=========  ========  =================================================
Mode       Period    Settings
=========  ========  =================================================
``func``   891 ps    ``scan_en`` held at 0
``shift``  10 ns     ``scan_en`` held at 1, scan ports at 3 ns budgets
=========  ========  =================================================

Tile
----

A tile takes one stream's eight towers a cycle. The tower word is registered at
the tile's pins and then waits two cycles for its calibration word, which the
top's bank reads for the crossing's phase and which reaches the tile's
``coef_data`` pins two cycles after the towers. The settings (edges, threshold,
calibrated) are sampled with the coefficient, so they travel with the word.

Pipeline
~~~~~~~~

A tower word at the ``tw_`` pins in cycle P moves through these stages.

=======  ===========================================================================
Cycle    Stage
=======  ===========================================================================
P+1      Pin registers
P+2      Alignment 1 (``coef_`` and ``cfg_`` pin registers load)
P+3      Alignment 2
P+4      Bin and coefficient select
P+5      Carry-save product of the 12 x 8 multiply
P+6      Rounded product
P+7      Saturated result, pass bit, lane-pair sum
P+8      ``rec_`` and ``sum_`` outputs, sort layers 1 and 2
P+9      Sort layers 3 and 4
P+10     Sort layers 5 and 6
P+11     Running list (rank merge)
P+12     Leader output register
=======  ===========================================================================

So ``rec_first`` leaves 8 cycles after the start word, a region's sum 8 cycles
after its second word, and the first leader 12 cycles after the phase-27 word,
which is the limit that the interface gives the tile.

Multiply. The product ``et * k`` is 20 bits. It is kept in carry-save form for
one cycle, then rounded by adding 64 and shifting by seven, and saturated to
4095 in the next. The coefficient is forced to zero when the tile is not
calibrated, so an unknown word from an unwritten bank never reaches the pass
bit. A word with ``tw_valid`` low carries a cleared valid flag that blocks the
pass in the same way.

Sort and rank merge. The new eight records of a cycle are sorted by a
six-layer odd-even merge network, two layers a cycle. The running list is a
one-cycle loop. Each running entry is compared with each new entry in one level
(``LEADERS_K`` x 8 comparators), and because both lists are sorted, each row of
the comparison matrix is a thermometer code. Entry i of the running list lands
at position k when exactly k - i new entries beat it, which is one AND of two
matrix bits, so the select needs no adder. The loop compares calibrated ET
only: a running entry always comes from an earlier cycle and so has the lower
index, which settles every tie. Four compare-exchange stages in series would
need 1.0 to 1.4 ns at SS, against 864 ps after uncertainty.

Column registers. The multiply (``mul_*``), region-sum (``rsum_q``) and
sort-stage (``sort_layer*_q``) registers sit in per-lane generate blocks
(``g_lane[L]``), so the placement script finds each one and its lane and bit by
name.

Top
---

Front
~~~~~

The tower input registers are the only stage between the pins and the tiles,
so a tower word at the top's pins in cycle t is at the tiles' ``tw_`` pins in
cycle t+1. The register also gates the tiles' ``tw_valid`` and ``tw_start``: they
get a start only for a physics crossing after synchronization, and valid words
only inside such a crossing. All eight tiles share one ``tw_start`` flop, because
the streams are aligned and synthesis would merge eight equal flops anyway.
``tower0_start`` and ``tower0_orbit`` go from the pins through one or two gates,
whose other inputs are flops, to the stream registers and to the enables of the
crossing and orbit number registers.

Banks. All eight banks share one address and read enable. The address of word
c of the active set reaches the banks two cycles after the tower word of
cycle c was at the top's pins, so the word leaves the bank in the next cycle,
straight into its tile's ``coef_data`` pins, two cycles after the towers reached
the tile. Each bank has its own write enable and a local multiplexer that feeds
its write data either from the shared 256-bit packet write bus or from its own
read output, for the copy.

Copy. With t0 the cycle in which crossing 3444 starts at the pins, the copy
reads word 0 of the active set at t0+2 and writes it to the shadow set at t0+3,
and so on, alternating, until the last write at t0+57. After the first swap,
packet headers that arrive at the pins from t0 to t0+55 are dropped as outside
the window. At the normal pace crossing 3446 starts at t0+56, so only a test
that fast-forwards through the gap can meet this hold: the bench's ``swap`` run
sends crossings 3444 and 3445 one cycle long and drops a calibration word at
t0+2 and settings at t0+55, takes settings at t0+56 and an arm at t0+57, and
before the first swap takes a whole load from t0+2 on. A start of crossing 0
stops a running copy in the next cycle.

Packet writes. A calibration word is written to its bank two cycles after
its last word was at the pins. The written bits (224 words and the settings)
sit behind one clock gate and are used only until the first swap.

Swap. At every start of crossing 0, an armed unit toggles the active set and
becomes calibrated at once, for the bank address of crossing 0's first word,
and switches the tiles' ``cfg_`` settings three cycles after the start, together
with crossing 0's first coefficient word at the tiles.

Counts. The phase and packet error pulses are delayed by the tile's record
latency (8 cycles) plus the top's input register, so that each reaches the
output block together with the record word of the cycle in which its cause was
at the pins. The output block takes the counts into a header when tile 0's
phase-27 record word arrives.

Output block
~~~~~~~~~~~~

``tsc_output`` registers every tile output once at the top and then works from
tile 0's markers, since all tiles take the same starts and run in step (an
assertion checks that the other tiles' markers agree).

Record merge. The eight tiles' dense lists of one cycle are joined in tile
order by three levels of two-list joins (pairs, quads, all eight), one level a
cycle, each keeping the first ten. A record travels as its lane and ET only,
and the tile and cycle bits of its index are put back at the end, since the
index is 64 x cycle + 8 x tile + lane. The cycle-overflow flag is set when the
eight counts add up to more than ten, and the crossing cap at 180 is applied
after the join.

Leader merge. Each tile's list is buffered as it arrives (8 x ``LEADERS_K``
records). A matrix holds the 28 pairwise comparisons of the eight list heads.
Each cycle the head that beats the seven others leaves, the next record of its
list takes its place, and only that head's seven comparisons are computed in
the loop. Sixteen records leave in sixteen cycles.

Packer and write queue. The FIFO's four macros form one write port, and every
crossing writes exactly 28 words into its slot: the header, seven sum words,
two leader words and eighteen record words, with unused record positions
written as zero words as soon as they are certain to stay empty. Sum words go
straight to the port. Record words wait in a queue, and the header, the leader
words and the last partial word wait in registers of their own. Each cycle the
port serves, in order: a sum word, a leader word, queued words of a crossing
that has ended, that crossing's header and tail, then the running crossing's
words.

The worst case for the queue is a crossing with ten or more passing towers a
cycle in cycles 10 to 27, followed by one with them in cycles 0 to 17. That is
36 queued record words in 36 cycles, while 14 other writes take the port in the
same window (nine sum words, the leader words of the two previous crossings
and one header), so the queue reaches 36 + 14 - 35 = 15 words. It has 15
entries, and an assertion checks that it never overflows. A cycle model of the
schedule, run exhaustively over five-crossing patterns and on 24,000 random
sequences, agreed with the RTL and reached 15 without passing it. The queue
(about 3,600 flops) is smaller than per-slot header and leader registers plus
the queue that the sum and record words would still need.

Two details of the schedule matter. A zero word written only at the end of a
crossing would need 18 entries after a run of empty crossings. And the tail
(header, partial word and zeros) must be ready in the cycle in which the
crossing's last record word is handled, because the port is fully loaded at
the cap and a one-cycle gap there would make the header latency grow without
bound over a run of crossings.

Drops and discards. A crossing that finds no free slot when its first record
word reaches the packer is dropped whole. A crossing that tile 0 restarts
early (``rec_first`` again before 28 words) is discarded, and the next crossing
takes over its slot. A crossing 3443 cut short by the start of the gap is
reported by a pulse from the front, since the tiles never see that start. The
packer then frees its slot, steps the allocation back, and lets the crossing
run on unkept to its 28th word, so that its leader lists are taken and dropped
like those of a crossing without a slot.

Read side. A slot is complete when all its 28 words are written. Complete
slots are read in order through a two-entry output stage, so ``out_data`` holds
while ``out_ready`` is low, and a slot is free again in the cycle after its
28th word is taken.

Latency
-------

The bound runs from the phase-27 cycle of a crossing at the top's pins to its
header on ``out_data``. The figures below are from the RTL.

====================================================  ======  ========
Step                                                  Plan    RTL
====================================================  ======  ========
Top input register                                    1       1
Tile pin register, alignment, calibrate, sort, merge  10      11
Leader output register, top capture                   2       2
Leader merge (sixteen records), last leader written   17      about 20
Slot complete, FIFO read, output stage                3       2 to 3
Total                                                 34      at most 37
====================================================  ======  ========

The workload run of the testbench measures a worst header latency of 36
cycles over 150 back-to-back calibrated crossings, against the bound of 40.

Size
----

The plan's estimates were 27,000 cells for a tile and 18,000 for the top's own
logic, about 234,000 in all. The first synthesis of each level (the project's
Yosys script, mapped for delay at SS) gives:

=========================  ========  ===========  =======  ===============================
Level                      Planned   Synthesized  Flops    Note
=========================  ========  ===========  =======  ===============================
Tile, ``LEADERS_K`` 15     27,000    27,071       about    ``LEADERS_K`` set to the value
                                                  2,850    nearest the plan (runs/)
Top, own logic             18,000    51,379       12,207   See below
All levels                 234,000   268,000                Eight tiles and the top
=========================  ========  ===========  =======  ===============================

The top's own logic is almost three times its estimate. The estimate counted
the write queue (about 3,800 flops) and the leader buffers (about 1,500 at
``LEADERS_K`` 8) as likely to push it past 18,000. What the RTL holds is: the
write queue and the words waiting beside it (about 4,600 flops), the leader
buffers at ``LEADERS_K`` 15 (8 x 15 records, about 2,800 flops), the tower input
registers (786 flops), the three levels of the record merge with their pipeline
registers, the 2,048 copy multiplexers in front of the banks' write data, and
the 256-bit packet write buffer. Mapping for delay at SS roughly doubles the
cell count of the logic between these registers. We take 51,400 as the top's
planned size from here on. Nothing is padded and no function is cut; the
sign-off ceiling of 36,000 cells allows a synthesized netlist of 1.5 times that
(54,000), which this count is inside.

Power and IR drop
-----------------

The static drop is limited to 3% of the supply on each rail, and the drops of
the two levels add, so the budget is shared: 1% inside a tile, measured from
its M6 power pins, and 2% in the top, from the bumps to the tiles' pins and the
top's own cells. The tile's grid is M1 and M2 rails with M5 and M6 straps at a
5.4 um pitch. The top's grid adds M7 straps onto the tiles' M6 pins and an M8
and M9 mesh fed by 16 x 16 um bumps, each rail on a grid of 25 um in x and
50 um in y (see :doc:`floorplan`; 50 x 50 um until the third pass). For the analysis the banks count 3 mW and the FIFO macros
4 mW each; these are estimates, like every figure that rests on the SRAMs'
typical-only views.

Verification
------------

The reference model (``model/tsc_model.py``) follows :doc:`interface` cycle by
cycle at the pins and writes the expected records of the generated cases in
``tests/cases/``. Its output side follows the output block register by
register (packer, record accumulator, write queue, sum collector, the leader
merge's step counter, slot state and read side), carrying slots but no data.
From that it knows which crossings find no free slot, which word a reset takes
back, and the edges at which every word is offered and taken, whatever
``out_ready`` does. The tiles enter it as two delays: a tower word at the pins
reaches the output block 9 cycles later, and a crossing's first leader 13
cycles after its phase-27 word.

The testbench (``tb/``) was written from the interface specification; its
scoreboard computes every expected word itself, and its ``cases`` run also
compares the model's records. The runs and the review findings that they cover
are listed in :doc:`design_review`. The ``orbits`` run counts the orbit up by
one a cycle and sends whole crossings at orbits 2^k - 1 and 2^k up to 2^14, so
that every bit of the header's orbit field is set in turn.

Output timing is compared edge by edge in every run. In the ``cases`` run the
reference is the model itself. For each of the four generated cases it writes,
beside the stimulus and the records, the first and the last edge at which each
word is on offer (the last is the edge at which it is taken, or at which a
reset takes it back). The run checks ``out_valid`` against the model at every
edge from the case's fourth edge on, the first at which the unit has certainly
been reset, and that each word is taken at the model's edge. The ``stalls``
case holds ``out_ready`` low for 230 and for 150 cycles and high on 50 to 70%
of the cycles elsewhere, so that 13 crossings find no free slot (two of them
are also cut short, and crossing 3443 is cut by the gap), and resets the unit
in mid-crossing while word 9 of a record is on offer, with a start at the pins
as ``rst_n`` falls. In all, 1,550 words are compared.

The other runs use a copy of the model's output side in the scoreboard (the
class ``tsc_output_timing``, written line for line from the model's
``OutputBlock``), fed by the scoreboard's own crossing sequencer. It compares
``out_valid`` at every edge from the one after the first reset that ``rst_n``
caused, about 129,000 edges over the eight runs, with the receiver stalled at
random in the ``stalls`` run and resets with traffic in the ``resets`` run.
The two copies must be changed together. With the first leader one cycle later
than the RTL's (14 cycles after phase 27 instead of 13), the ``cases`` run
fails in each of its four cases, and so do the ``workload``, ``stalls`` and
``resets`` runs with the copy changed the same way.

Some faults show only in that timing. In the ``phases`` run, crossing 3443
starts two cycles after crossing 3442 ends and is cut at phase 2 by the gap's
first start. Had it run on, its sum word 5 would take the FIFO write port in
the cycle of 3442's second leader word, and 3442's record would be offered a
cycle later. A sum collector that misses the cut goes on writing the
crossing's sums into its freed slot. That slot is restarted before it is read,
so the records stay right and only ``out_valid`` shows the fault, a cycle
late.

Both copies were written from the RTL, so they show that the schedule has not
moved, not that it meets the interface. The checks below hold it to the
interface, in every run.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Check against the interface
     - Where
     - Runs
   * - Header at most 37 cycles (the RTL's bound) and 40 cycles (the
       interface's) after its crossing's phase 27, while ``out_ready`` has
       been high since reset, or since the start of the last abort gap that
       ran to crossing 3563
     - Assertions at the pins
     - All
   * - Header at most 40 cycles plus the cycles of ``out_ready`` low since the
       start of the last abort gap that ran to crossing 3563, after its
       crossing's phase 27
     - Scoreboard
     - All but ``cases``
   * - ``out_valid``, ``out_data`` and ``out_last`` hold until the word is taken
     - Assertion
     - All
   * - No ``out_valid`` while no record is due, and none from the eighth cycle
       of a reset on
     - Scoreboard
     - All but ``cases``
   * - Records in crossing order; a crossing is missing only when four earlier
       records were still unsent at its start, and never while ``out_ready``
       has been high since reset, or since the start of the last abort gap
       that ran to crossing 3563
     - Scoreboard, assertion
     - All but ``cases``

``make bench-tile`` runs the tile's own bench, all four of its tests in turn, at
``LEADERS_K`` 4, 15 and 16. Sign-off runs it as an extra bench of the tile at the
tile's own size, one test a run, so that the tile's outputs that the top does
not use are checked too,
and ``make sim-x`` a four-state simulation in Icarus with traffic before any
packet, which fails if ``out_valid`` or ``out_last`` is ever unknown after reset.

The tile's bench also checks that ``rec_count`` and ``rec_data`` read zero
after every reset until the first record word, because a reset clears every
flip-flop behind a clock gate. Its ``reset`` test sends a crossing in which
every tower passes shortly before one of its resets, so the count stands at 8
when that reset comes.

At the top, tile 7's ``lead_valid`` and ``lead_first`` reach only the
``tiles_in_step`` assertion, and sign-off's mutant netlist leaves assertions
out. A fault in tile 7 that changes only those two ports therefore leaves every
pin of the top unchanged, and no run of the top's bench can catch it. Sign-off
draws one such mutant at the top (bit 0 of the leader count inverted, with
``lead_data`` proved unchanged). The tile's bench fails on the same fault,
because it checks ``lead_valid`` at the tile's pins in every cycle.

Every register and memory of the bench starts at a random value (Verilator's
``--x-initial unique``, seed 1), as in sign-off's gate-level runs, so nothing is
judged on state that reset has not set. The RTL's own assertions start once
reset has been held for the minimum of eight cycles, because a randomly started
reset synchronizer can pulse ``reset`` for one cycle before ``rst_n`` acts.

``make scan-flush-tile`` and ``make scan-flush-top`` shift a 0110 pattern and a
pseudo-random one through every scan chain of the final netlists in Icarus with
the kit's cell models, and check each ``scan_out`` from the chain's traced
length on. The kit's models have no delay, so every flop and latch output is
delayed by 10 ps in this simulation. Without that, a flop whose clock passes
more cells than its chain predecessor's can take the predecessor's new value
in the same edge (chain 0 of run w3 came out one flop short so). ``make flat-timing`` times the top with every tile read as its routed
netlist and parasitics, one session per corner and mode.

Reset
~~~~~

The top has one reset pin, ``rst_n``, and so has the tile. The cases below
are the ones that the bench runs and the ones that no run covers.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Case
     - Run
     - Covered
   * - Top's ``rst_n`` falling in mid-traffic at 34 offsets around a record's
       header, so that every word position from 1 to 27 is cut at least once
     - ``make bench``, ``+test=resets``
     - Yes
   * - Top's ``rst_n`` in mid-record with the receiver stalling, output
       compared edge by edge with the model (word 9 taken back)
     - ``make bench``, ``+test=cases`` (``stalls``)
     - Yes
   * - Top's ``rst_n`` in the middle of a packet, and released in mid-orbit and
       inside the gap with packets arriving
     - ``make bench``, ``+test=resets``
     - Yes
   * - Tile's ``rst_n`` alone in mid-crossing (2 cycles), just after a
       crossing's last word (3 cycles) and with the tile idle after a
       crossing in which every tower passes (3 cycles)
     - ``make bench-tile``; sign-off's extra bench of the tile,
       ``+test=reset +tile=3``
     - Yes
   * - Top: a start in the first cycle in which the unit takes one, the third
       rising edge after ``rst_n`` is first sampled high; it is taken
     - ``make bench``, ``+test=resets`` (first block) and ``+test=cases``
       (``physics``, ``boundary`` and ``stalls`` synchronize there)
     - Yes
   * - Top: a start one edge earlier is ignored
     - ``make bench``, ``+test=resets`` (second block) and ``+test=cases``
       (``errors``)
     - Yes
   * - Tile alone: a start sampled at the same edge as the tile's first
       ``rst_n`` high. At the top the first start that the unit takes reaches
       the tiles one edge later, and the tile's own bench starts two edges
       later.
     - None
     - No
   * - Minimum reset length, 8 cycles: the resets of the ``resets`` run (one
       of 9 cycles aside), the second reset of the ``physics`` case and the
       mid-record reset of the ``stalls`` case
     - ``make bench``, ``+test=resets`` and ``+test=cases``
     - Yes
   * - A reset shorter than 8 cycles (outside the interface; the logic needs 5)
     - None
     - No
   * - Random start state, unknown values: every register and memory X at
       start, traffic before any packet; fails if ``out_valid`` or
       ``out_last`` is unknown after reset
     - ``make sim-x`` (Icarus)
     - Yes
   * - Random start state, random values: every register and memory of the
       bench and the RTL at a random value (``--x-initial unique``, seed 1)
     - ``make bench``, every run
     - One seed
   * - Random start state on the netlists: three random starts and all ones
     - Sign-off's gate-level check
     - Not rerun for this change

RTL freeze
----------

The RTL was frozen at commit ``0cf62d4``, after the changes that the top's
placement and clock tree called for, with line and branch coverage of 100% at
both levels (sign-off's coverage check). From then on a change to ``rtl/``
needs a reason from a report, a review finding or a failing test, written in
its commit message.

One change was made after freeze and taken back. Commit ``b7fddeb`` gave
each bank a copy select register of its own, because the top's sign-off run
top-s4 missed setup at SS by 161.0 ps from the one copy register to bank 4's
``wd_in[90]``. Each bank's multiplexers then took two cells a bit, the top's
global route needed all its extra iterations and read -1,347.8 ps before
repair (run top-g4), as an earlier trial of the same change had shown, and
commit ``97be9c2`` reverted it. The RTL is again that of ``0cf62d4``.
