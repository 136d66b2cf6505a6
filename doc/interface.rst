Interface
=========

The unit has one clock, ``clk``, and one reset, ``rst_n``. Everything on this
page is stated in cycles of ``clk`` at the pins of ``tsc_top`` unless a
paragraph says otherwise. A crossing is 28 cycles and an orbit is 3,564
crossings. The last 120 crossings of an orbit (numbers 3444 to 3563) form the
abort gap. Crossings 0 to 3443 are physics crossings.

Top-level ports
---------------

=========================  =====  =====  ==============================================================
Port                       Dir    Width  Meaning
=========================  =====  =====  ==============================================================
``clk``                    in     1      The only clock, 891 ps in ``func``, 10 ns in ``shift``
``rst_n``                  in     1      Reset, active low, asynchronous at the pin
``tower<s>_et``            in     96     Stream s (0 to 7): eight 12-bit raw ET values, lane l at [12l+11:12l]
``tower<s>_valid``         in     1      The word carries data
``tower<s>_start``         in     1      First cycle of a crossing
``tower0_orbit``           in     1      With ``tower0_start``: the crossing is number 0 of a new orbit
``out_data``               out    256    Output record word
``out_valid``              out    1      ``out_data`` holds a word
``out_last``               out    1      The word is word 27 of a record
``out_ready``              in     1      The receiver takes the word
``scan_en``                in     1      Scan shift enable, 0 in ``func``, 1 in ``shift``
``scan_in``                in     36     Scan chain inputs: chains 0 to 3 are the top's own, chain 4+4t+i is chain i of tile t
``scan_out``               out    36     Scan chain outputs, numbered as ``scan_in``
=========================  =====  =====  ==============================================================

All inputs are sampled on the rising edge of ``clk``. All outputs change only
after a rising edge.

Tower streams
-------------

Stream s feeds tile s. A crossing's first cycle carries ``tower<s>_start``
on every stream, and the following 27 cycles carry the rest of the crossing.
In cycle c (0 to 27) of a crossing, lane l of stream s carries the tower whose
index is

    index = 64 c + 8 s + l

so indices run from 0 to 1791 and towers arrive in index order. A word with
``tower<s>_valid`` low inside a crossing counts as eight towers of ET 0. A word
outside a crossing is ignored.

The unit takes the phase of every crossing from ``tower0_start``. A cycle in
which ``tower<s>_start`` of another stream differs from ``tower0_start``
counts as one phase error. ``tower0_orbit`` is read only together with
``tower0_start``.

Crossing and orbit numbers
--------------------------

After reset the unit is not synchronized. It takes no tower and no packet and
makes no record until the first ``tower0_start`` with ``tower0_orbit``. Phase
errors are counted from the cycle of that start. That crossing is crossing 0
of orbit 0. From then on every start that the unit takes gives the next
crossing number:

* A start with ``tower0_orbit`` begins crossing 0 and adds one to the orbit
  number (except the very first, which is orbit 0).
* A start without it adds one to the crossing number.
* A start without ``tower0_orbit`` after crossing 3563 begins crossing 0 of the
  next orbit and counts a phase error.
* A start with ``tower0_orbit`` after any crossing other than 3563 begins
  crossing 0 of the next orbit and counts a phase error.

The orbit number is 32 bits wide and wraps.

Crossing phase
--------------

A crossing runs from its start (phase 0) to phase 27.

* A start at phase 1 to 27 ends the running crossing early. A phase error is
  counted, and the new crossing begins at phase 0 in the same cycle. If the
  short crossing is a physics crossing, it is discarded: it makes no record,
  and it is counted in the next header as a dropped crossing. A short gap
  crossing makes no record anyway and counts only the phase error.
* When phase 27 is not followed by a start in the next cycle, a phase error is
  counted and the unit waits, taking no towers, until the next start.

Discarding the short crossing keeps the 40-cycle header bound for the crossings
that follow, because no slot, write cycle or leader merge is spent on it.

Calibration
-----------

For a tower of raw ET ``et`` (12 bits) in lane l, in cycle c of a physics
crossing:

1. ``bin = (et >= edge0) + (et >= edge1) + (et >= edge2)`` (0 to 3, any edge
   values allowed).
2. The coefficient ``k`` is byte ``4l + bin`` of calibration word c of the
   tile's bank in the active set, that is bits [8(4l+bin)+7 : 8(4l+bin)].
   It is unsigned with seven fraction bits.
3. ``cal = min(4095, (et * k + 64) >> 7)``.
4. The tower passes when the unit is calibrated and ``cal > threshold``. A tower
   that does not pass counts as ET 0 from here on.

``edge0``, ``edge1``, ``edge2`` and ``threshold`` are the active settings, 12 bits
each. While the unit is uncalibrated no tower passes.

Region sums
-----------

Region r (0 to 13) of tile t is the sum of the passing calibrated ET of the 16
towers of stream t in cycles 2r and 2r+1. Its region index is 14t + r. A sum
fits 16 bits (16 x 4095 = 65,520).

Records and caps
----------------

A record is 24 bits: ``{1'b0, index[10:0], et[11:0]}``, with the calibrated ET
in bits [11:0]. Every passing tower gives one record. The unit keeps the
records of each cycle in index order:

* Of the passing towers of one cycle, the first ten by index are kept. If more
  than ten pass, the cycle-overflow flag of the crossing is set.
* Of the kept records of the crossing, the first 180 are sent. If more are
  kept, the crossing-overflow flag is set.

Leaders
-------

Each tile keeps its ``LEADERS_K`` highest passing towers of the crossing. The
leading 16 of the crossing are the 16 highest records of the union of the eight
tiles' lists. "Higher" means higher calibrated ET, and among equal ET the lower
index. When fewer than 16 records exist, the remaining positions are zero.
Note that when one tile holds more than ``LEADERS_K`` of the crossing's 16
highest towers, the leading 16 are not the crossing's 16 highest towers.

Output record
-------------

Each physics crossing that is not discarded or dropped gives one record of 28
words of 256 bits, sent in crossing order.

========  ===================================================================================
Word      Content
========  ===================================================================================
0         Header
1 to 7    Word 1+j: regions 2j and 2j+1 of every tile, tile t at bits [32t+31:32t],
          region 2j in bits [32t+15:32t] and region 2j+1 in bits [32t+31:32t+16]
8         Leaders 0 to 9, leader i at bits [24i+23:24i], bits [255:240] zero
9         Leaders 10 to 15, leader 10+i at bits [24i+23:24i], bits [255:144] zero
10 to 27  Records in index order, record i of the crossing in word 10 + i/10 at bits
          [24(i mod 10)+23 : 24(i mod 10)], unused positions and bits [255:240] zero
========  ===================================================================================

Header word
~~~~~~~~~~~

===========  ==================  ==========================================================
Bits         Field               Meaning
===========  ==================  ==========================================================
[11:0]       crossing            Crossing number, 0 to 3443
[43:12]      orbit               Orbit number
[51:44]      records             Records in words 10 to 27, 0 to 180
[52]         cycle_overflow      More than ten towers passed in some cycle
[53]         crossing_overflow   More than 180 records were kept
[54]         active_set          Calibration set of this crossing, 0 for A, 1 for B
[55]         calibrated          The crossing was calibrated
[63:56]      (zero)
[71:64]      dropped             Crossings dropped or discarded since the previous header
[79:72]      phase_errors        Phase errors since the previous header
[87:80]      packet_errors       Packets dropped since the previous header
[223:88]     (zero)
[255:224]    marker              32'h7C5A_E1B3
===========  ==================  ==========================================================

The three counts saturate at 255. ``phase_errors`` and ``packet_errors`` add at
most one per cycle, and ``dropped`` adds one for every crossing lost. The
header of crossing N takes every event whose cause was at the pins in or
before N's phase-27 cycle and after the previous header's phase-27 cycle, and
the count then starts again from zero. The cause of each event is at these
cycles:

=================================  ======================================================================
Event                              Cycle of its cause
=================================  ======================================================================
Start at phase 1 to 27             The start (a phase error, and for a physics crossing a dropped one)
Missing start after phase 27       The cycle after phase 27 (a phase error)
Misplaced or missing orbit marker  The start (a phase error)
Streams' starts differ             That cycle (a phase error)
Crossing without a free FIFO slot  Its start (a dropped crossing)
Malformed header word              That word
Dropped packet                     Its last word, or the start that closes the window while it is
                                   unfinished
Refused arm                        The arm word
=================================  ======================================================================

The crossing number, orbit
number, active set and calibrated bit travel down the pipeline with their
crossing's data, so a header never takes a later crossing's values.

Output stream
-------------

``out_data``, ``out_valid`` and ``out_last`` form a valid/ready stream. A word is
transferred in a cycle in which ``out_valid`` and ``out_ready`` are both high.
Once ``out_valid`` is high, it and ``out_data`` and ``out_last`` hold until the
transfer. ``out_last`` is high with word 27 of every record. Records follow each
other in crossing order, with no other words between them.

Latency. While ``out_ready`` has been high since reset, or since the start of
the last abort gap that ran to crossing 3563, the header of a crossing is on
``out_data`` with ``out_valid`` high at most 40 cycles after the crossing's
phase-27 cycle at the pins. A stall (``out_ready`` low) inside an orbit delays
every later header by up to its length until the next gap, in which no record
is made and the FIFO drains while ``out_ready`` is high.

FIFO. The unit holds four records. A crossing that finds all four record slots
held 10 cycles after its start at the pins is dropped whole, and counted in the
next header. A slot is free again from the cycle after its word 27 is
transferred. A record is never sent part-written.

Configuration packets
---------------------

Packets arrive on stream 0 in the valid words of gap crossings. Every such
word is read by the packet decoder, whatever its position in its crossing.
Words of the other streams in the gap are ignored. A packet starts with a
header word:

===========  =============================================================
Bits         Meaning
===========  =============================================================
[95:88]      Start code, 8'hA5
[87:84]      Type: 1 calibration word, 2 settings, 3 arm
[83:11]      (ignored)
[10:8]       Bank (type 1)
[7:5]        (ignored)
[4:0]        Word, 0 to 27 (type 1)
===========  =============================================================

* Type 1, calibration word: three more valid words follow, carrying the 256-bit
  word in bits [95:0], [191:96] and [255:192] (bits [95:64] of the third word are
  ignored). The word is written to word ``word`` of bank ``bank`` in the shadow
  set.
* Type 2, settings: the header word itself carries ``edge0`` in [11:0],
  ``edge1`` in [23:12], ``edge2`` in [35:24] and ``threshold`` in [47:36]
  (bits [83:48] ignored). They go to the shadow settings.
* Type 3, arm: the shadow set and settings become active at the next orbit
  start.

A header word with another start code, another type, or in type 1 a word
number above 27, is malformed: it counts as one packet error and the decoder
takes the next valid word as a header.

Window. A packet is accepted when its header word arrives in crossings 3446 to
3562, after the gap's bank copy has finished (before the first swap, from the
start of crossing 3446), and its last word arrives by the end of crossing 3562.
The window closes at the first start after crossing 3562 began, whatever that
start's number, or at an earlier start of crossing 0. A packet that is
unfinished when the window closes is dropped then, and a word in the cycle of
that start is read as a header. Any other packet outside the window is parsed
as usual and dropped when its last word arrives, or at the next start of
crossing 0 if it is still unfinished. Each dropped packet counts one packet
error. A dropped packet is never completed in a later gap.

Written bits and arming. From reset until the first swap, the unit tracks which
of the 224 calibration words and whether the settings have been written. An arm
before the first swap is accepted only when every word and the settings have
been written since reset; otherwise it is refused and counted as a packet
error. After the first swap every arm is accepted.

Calibration sets, copy and swap
-------------------------------

Each tile has its own bank of 64 words. Set A is words 0 to 27 and set B words
32 to 59. All banks read word c of the active set for cycle c of every physics
crossing.

* Copy. In crossings 3444 and 3445 of every gap after the first swap, each bank
  copies the 28 words of its active set into its shadow set, and the active
  settings are copied into the shadow settings. The copy finishes before any
  packet is accepted, so a packet write always lands after it. Before the first
  swap there is no copy.
* Writes. Packet writes land in the order in which their packets end. Two
  packets for the same word leave the later one's data.
* Swap. At every start that begins crossing 0 (with ``tower0_orbit``, or after
  crossing 3563 without it) an armed unit makes the shadow set and settings
  active, becomes calibrated and clears the arm. After reset set A is the
  active set, so the first load goes to set B. Crossing 0 of that orbit and all later ones use the new set. The last
  physics crossing before the gap has left the tiles long before, so no
  crossing sees part of both sets.

Reads stop in the gap and writes land only there. A bank never sees a read and
a write in one cycle.

Reset
-----

``rst_n`` is asynchronous at the pin and is synchronized inside by two flip-flops
before it reaches any logic. The reset must be held low for at least 8 cycles
with ``clk`` running. That clears the synchronizer, the reset pipeline into the
tiles, every valid bit and every flip-flop behind a clock gate (the gates open
while reset is asserted).

The logic sees ``rst_n`` three rising edges late in both directions: a reset
takes effect from the third rising edge after the one at which ``rst_n`` is
first sampled low. While the unit is in reset, ``out_valid`` is low, ``out_ready`` is ignored, and no
tower, start or packet is taken. After reset the unit is unsynchronized and
uncalibrated, its FIFO is empty and its counts are zero. A start at the pins is
taken from the third rising edge after the one at which ``rst_n`` is first
sampled high.

A reset in the middle of a record cuts the record short. The receiver must be
reset with the unit. A receiver that was not reset finds the next header in the
word after the next ``out_last``. A region word can hold the marker's 32 bits, so
the marker alone does not find a header.

Tile ports (``tsc_tile``)
-------------------------

The tile is hardened once and placed eight times. Every port is registered
inside the tile next to its pin. ``rst_n`` of the tile is synchronous. A
``tw_start`` sampled at the first edge that samples ``rst_n`` high is taken.

===================  =====  =====  ===============================================================
Port                 Dir    Width  Meaning
===================  =====  =====  ===============================================================
``clk``              in     1      Clock
``rst_n``            in     1      Synchronous reset, active low
``scan_en``          in     1      Scan shift enable
``scan_in``          in     4      Scan chain inputs
``scan_out``         out    4      Scan chain outputs
``tw_et``            in     96     Eight raw ET values, lane l at [12l+11:12l]
``tw_valid``         in     1      The word carries data
``tw_start``         in     1      First cycle of a crossing
``coef_data``        in     256    Calibration word for the tower word two cycles earlier
``cfg_edge0``        in     12     Bin edge 0
``cfg_edge1``        in     12     Bin edge 1
``cfg_edge2``        in     12     Bin edge 2
``cfg_threshold``    in     12     Pass threshold
``cfg_calibrated``   in     1      Towers may pass
``cfg_tile``         in     3      Tile number, tied at the top
``rec_valid``        out    1      A cycle of a crossing
``rec_first``        out    1      Cycle 0 of a crossing
``rec_count``        out    4      Passing towers of the cycle, 0 to 8
``rec_data``         out    184    Dense list of {index[10:0], et[11:0]}, record i at [23i+22:23i]
``sum_valid``        out    1      A region sum
``sum_first``        out    1      Region 0 of a crossing
``sum_data``         out    16     Region sum
``lead_valid``       out    1      A leader of the crossing just ended
``lead_first``       out    1      The first (highest) leader
``lead_data``        out    23     Leader {index[10:0], et[11:0]}, zero for an empty position
===================  =====  =====  ===============================================================

``rec_data`` is zero above record ``rec_count`` - 1. While ``rec_valid`` is low,
``rec_count`` and ``rec_data`` keep their last values, zero after a reset.

Tile timing. A tower word at the ``tw_`` pins in cycle P takes its calibration
word from ``coef_data`` and its settings from ``cfg_`` in cycle P+2.
``rec_``, ``sum_`` and ``lead_`` follow their inputs by fixed numbers of cycles,
given in the specification. The first leader leaves at most 12 cycles after
the phase-27 word of the crossing was at ``tw_et``.

Tile behaviour. ``tw_start`` begins a crossing at phase 0. A start at phase 1 to
27 abandons the running crossing: the tile sends no leaders for it, and the
sums and records already sent are left to the top to discard. After phase 27
the tile waits for the next start. In every cycle of a crossing the tile sends
one ``rec_`` word, with ``rec_first`` in cycle 0, and after every second cycle one
region sum. After phase 27 it sends exactly ``LEADERS_K`` leaders, highest first,
in consecutive cycles.
With ``cfg_calibrated`` low no tower passes and no output bit is unknown, whatever
``coef_data`` holds.
