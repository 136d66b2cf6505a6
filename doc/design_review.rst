Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and once more later by reading the plan alone.
Each row below is a failing case that they showed, what the design does about
it, and the test or run that covers it. Bench runs are named by their
``+test=`` argument (see the testbench in ``tb/``), and cases by their file in
``tests/cases/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 32 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The tile's running-list merge as four compare-exchange stages in one
       cycle needs 1.0 to 1.4 ns at SS against 864 ps.
     - serious
     - Rank merge: one level of ``LEADERS_K`` x 8 comparators and a one-hot
       select built from the comparison matrix.
     - Placed and routed tile timing at SS (runs/); ``make bench-tile`` at
       ``LEADERS_K`` 4, 15 and 16; ``leaders`` (one tile's list at a time,
       every list position and sort lane)
   * - R2
     - The top's leader merge through an eight-way maximum is three compare
       levels in a one-cycle loop (about 1.05 ns).
     - serious
     - A matrix of the 28 pairwise comparisons of the eight list heads; only
       the refilled head's seven comparisons are in the loop.
     - Placed top timing at SS (runs/); ``leaders``, ``workload`` and the
       ``physics`` case
   * - R3
     - With index 224 x tile + 8 x cycle + lane, towers 8 and 224 came out as
       [224, 8], and the caps dropped low indices.
     - serious
     - Index = 64 x cycle + 8 x tile + lane, so arrival order is index order.
     - ``datapath``: towers 8 and 224, caps at 10 and 11 a cycle and 180
       and 181 a crossing; ``physics`` case
   * - R4
     - The FIFO's single write port gets about 48 writes in 36 cycles in a
       burst across a crossing boundary; served in arrival order the older
       header is 46 cycles late.
     - serious
     - Oldest-crossing-first write queue in the packer, sized from the worst
       case in the specification.
     - ``datapath`` burst with ``out_ready`` high: nothing inside the caps
       lost, header within 40 cycles; queue overflow assertion in the RTL
   * - R5
     - With all banks in the corner, about 1,560 wires pass tile 0 in the
       corridor against about 1,600 tracks.
     - serious
     - Every bank beside its own tile; the corridor is sized from a wire count
       at no more than about 60% of its tracks.
     - The wire count in the floorplan document; global-route overflow and
       congestion map of the top (runs/)
   * - R6
     - A partial reload in a second gap ran on a set two orbits old.
     - serious
     - The gap's first two crossings copy the active set and settings into
       the shadow.
     - ``swap`` (load and arm, then one word and arm, then the third orbit's
       coefficients; a gap with crossings 3444 and 3445 one cycle long, whose
       headers up to 55 cycles after the start of 3444 are dropped while the
       copy runs and later ones taken)
   * - R7
     - A packet ending in crossing 3563 reaches the bank while crossing 0
       reads it.
     - serious
     - Windows stated in bank time; packets accepted from crossing 3446 to
       3562, later ones dropped and counted.
     - ``swap`` and the ``boundary`` case: a packet ending in the last
       allowed cycle and one a cycle later
   * - R8
     - Before any load the coefficient is unknown, and so are pass, counts and
       ``out_valid`` in a four-state run; a flop behind a closed clock gate
       never sees its synchronous reset.
     - serious
     - The unit is uncalibrated until the first swap; the clock-gate wrapper
       opens during reset; the minimum reset length covers gated flops.
     - ``make sim-x`` (Icarus, four-state, traffic before any packet);
       ``resets``; ``errors`` case
   * - R9
     - With no spare output cycle in physics, a 7-cycle stall makes every later
       header late until the gap, and a full FIFO stays full.
     - serious
     - No record for gap crossings, so the FIFO drains there; the bound is
       stated for ``out_ready`` high since reset, or since the start of the
       last abort gap that ran to crossing 3563; a crossing
       with no free slot is dropped whole and counted.
     - ``stalls``: a short stall, and ``out_ready`` low until the FIFO is full,
       with drop counts and recovery after the gap
   * - R10
     - A ``start`` at the wrong phase left a slot that never completed.
     - moderate
     - Superseded by S2 below: a short crossing is discarded and counted.
     - ``phases``: starts 27 and 29 cycles apart; ``errors`` case
   * - R11
     - A reset in mid-record leaves a short record that a receiver joins to
       the next one.
     - moderate
     - The receiver is reset with the block; one that was not finds the next
       header after the next ``out_last`` (the header's fixed marker can also
       stand in a region word).
     - ``resets``: reset at each word position of a record
   * - R12
     - The tile outline had no margin at 0.12 um2 a cell, and the platform bars
       xp, x1p, SDF* and ICG* cells.
     - moderate
     - About 0.13 um2 a cell; the flow frees SDF* and ICG*.
     - First synthesis cell count and area (runs/)
   * - R13
     - The header of gap crossing 3563 could take the next orbit's numbers and
       set.
     - minor
     - Crossing and orbit numbers travel with the crossing's data.
     - ``swap`` and the ``boundary`` case: headers of crossings 3443 and 0

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 32 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After reset neither set holds data. A load of some banks without an
       arm, then a gap copy, then an arm of the rest makes the first swap
       activate words that were never written, with the header saying
       calibrated.
     - serious
     - Until the first swap there is no gap copy, and an arm is refused (and
       counted) unless every calibration word and the settings have been
       written since reset.
     - ``swap``: a first arm with words missing; ``errors`` case (refused arm)
   * - S2
     - One early ``start`` completed the short crossing on its own schedule,
       so every later header missed the 40-cycle bound until the gap, and the
       leader merge was needed by two crossings at once.
     - serious
     - A short physics crossing is discarded: no record, no slot, no leader
       merge; it is counted as dropped in the next header.
     - ``phases``: latency of the crossings after a phase error; ``errors``
       case
   * - S3
     - Between reset and the first orbit marker the crossing number, and so
       the gap's position, was undefined.
     - moderate
     - After reset the unit takes no towers or packets and makes no record
       until the first ``start`` with ``tower0_orbit``.
     - ``resets``: reset released in mid-orbit and inside the gap; ``errors``
       case (a start before synchronization)
