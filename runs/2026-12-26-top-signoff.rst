Top's first full sign-off run (run top-s1)
==========================================

``signoff run signoff/tsc_top.toml`` on the routed top of run top-r1 (commit
affa229, final database taken from detailed routing without the ECO), with the
tile's views and its passing run tile-s1. The run is no sign-off. Every
failing check has a row in ``signoff/pending``.

Checks
------

==============  ======  ================================================
Check           Result  Note
==============  ======  ================================================
lock            pass
design          pass
bench           pass    throughput 64 towers a cycle, header latency 36
coverage        pass    100% lines and branches
mutants         pass
gatesim         pass    16 runs, synthesized and final netlists
size            pass    cells inside the tiles not counted
equiv           pass    compared with ``scan_en`` = 0
rtl             pass
structure       pass
crossings       pass
placement       pass
macros          pass
grid            pass
power           pass
lvs             pass    metal and vias traced to the cells' pins
parasitics      pass
corners         pass
exceptions      pass
constrained     pass
sdc             pass
electrical      fail    slew and one load, see below
slack           fail    setup and hold, see below
ir              fail    5.49% VDD, 8.40% VSS
clocks          fail    port skew and clock pin slew, see below
routing         pass
drc             fail    52 markers of M9.W.5 on the bump pads
levels          pass    the tile's run tile-s1 passes on the same GDS
goals           pass    throughput and header latency
record          error   no row for the top in runs/signoff.csv
==============  ======  ================================================

The run took 49 minutes on 10 cores and ended ``SIGNOFF FAIL tsc_top (not
signed off): 24 passed; failed: ir, drc, slack, clocks, electrical, record``.
The failures, as the command reported them::

    fail setup/func/SS: -0.17618 ns (at least 0), u_bank_control.bank_copy_reg/QN
         to u_bank5.u_ram/wd_in[43]; 384 of 30156 endpoints miss, by 15.2 ns in all
    fail hold/func/FF: -0.10157 ns (at least 0), u_bank_control.active_settings[4]_reg/QN
         to u_tile0/cfg_edge0[4]; 524 of 30155 endpoints miss, by 6.698 ns in all
    fail hold/func/SS: -0.034416 ns (at least 0), tower4_start to
         u_tower_input.start_seen[4]_reg/D; 6 of 30155 endpoints miss
    fail slew/func/SS: 416 pins over; worst _73092_/B 0.55 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst place15556/Y 95.71 fF (at most 92.16)
    fail drop/VDD: 5.4927 % (at most 2), 38.4 mV at u_output.u_fifo_ram.u_ram1
    fail drop/VSS: 8.3996 % (at most 2), 58.8 mV at u_output.u_fifo_ram.u_ram2
    fail port_skew/func/FF/clk: 0.050363 ns (at most 0.04455),
         u_tower_input.tile_et[36]_reg/CLK at 0.3971, mean 0.3467; 87 of 1101 port registers over
    fail slew/func/TT: 88.681 ps (at most 60), u_packet_decoder.data_high[1]_reg/CLK; 50 of 12208 pins over
    fail rule/M9.W.5: 52 of 'Max. width of M9 : 2000nm' at (38.58, 325.00) in tsc_top, ...
    error run: runs/signoff.csv has no row for tsc_top: run once with --record, and commit it

Causes
------

Setup and slew. The write data of banks 4 and 5 cross from the corner to the
southeast leg on chains of small placement buffers, with slews up to 550 ps.
The flow's repair fixed them once on global-route parasitics (+15 ps), but
the design was routed globally again after the hold repair and no repair ran
on the detailed routes, because the ECO stage stopped at its first move
(RSZ-0074). A second try ran the repair outside the incremental route
(``ECO_FULL_REROUTE=1``, on a copy of the routed database); it crashed in its
first setup move with signal 11, in ``GlobalRouter::addDirtyNet`` called from
a threshold swap, the same function as the crash at global route. The ECO of
the top therefore needs the global router's database callbacks out of the way
(a session without the routing guides loaded, or a repair on a database
written without them); that was not tried.

Hold. The project's flat timing (``make flat-timing``, below) shows the cause:
after routing, the tiles' clock entries lie 376 to 491 ps after the pin at SS,
115 ps apart, so tile 0's registers are clocked about 150 ps after the top's
mean. The branch was balanced on placement estimates of its long wires, and
the legalizer moved the buffer beside each tile's pin. The balance must be
made per tile, on the routed wires.

IR drop. The FIFO macros (4 mW each by the limits) sit 10 um above the south
edge and take their supply over the M5 straps of the SRAM grid. Their drop of
5.5% and 8.4% is far over the top's 2% share, where the tile's own grid reads
0.44%. The macros need straps of their own on M6 and M7 and bumps over them.

DRC. The floorplan draws each bump as a 16 x 16 um pin on M9, and M9 may be
at most 2 um wide. The pins must shrink to the 1.6 um strap under each pad,
which is also the source that the drop analysis should see.

Record. The top's figures are not written to ``runs/signoff.csv`` while so
much is open, so the record check has nothing to compare.

Flat timing
-----------

``make flat-timing`` (the top's netlist and SPEF, every tile's netlist and
SPEF by instance, one ``sta`` session per corner and mode) ended FLAT FAIL, as
the timing above says it must:

=============  ==========  ===========  ========  =========
Session        Setup WNS   Setup TNS    Hold WNS  Hold TNS
=============  ==========  ===========  ========  =========
slow.func      -176.2      -20,471.3    -5.0      -29.5
slow.shift     +197.1      0            -5.0      -29.5
fast.func      +126.4      0            -101.8    -12,286.7
fast.shift     +439.4      0            -101.8    -12,286.7
typical.func   +18.7       0            -58.7     -4,758.7
=============  ==========  ===========  ========  =========

Every driver was annotated. Clock arrival at SS, midway between early and
late:

===========  ======  ======  ======  ======  ==========
Group        Pins    Min     Max     Mean    Pin slew
===========  ======  ======  ======  ======  ==========
Top          12,208  491.5   653.8   557.1   96.3
Tile 0       2,850   694.9   724.0   706.3   58.9
Tile 1       2,850   577.7   606.8   589.1   58.9
Tiles        22,800  577.7   724.0   635.2   58.9
Memories     12      567.0   656.6   600.5   113.9
===========  ======  ======  ======  ======  ==========

Each tile's own tree spans 29 ps, as in the tile alone. The port budgets in
these sessions count from a register that ``sta`` picks among all registers,
the tiles' too, since it has no list of macros; sign-off picks among the top's
own.

Scan
----

``make scan-flush-top`` on the final top and tile netlists ended SCAN FLUSH
PASS: all 36 chains (four of the top's own of 3,052 flops each, 32 tile chains
of 712 and 713) shifted both patterns with the traced lengths and inversions,
and no chain ends on the reset synchronizer's first stage, which is flop 2,829
of 3,052 on chain 3. The simulation took 39 minutes in Icarus on the
1,085,760 instances of the flattened netlist::

    chain  ports                    flops inversions  scan_out    bits  result
        0  scan_in[0]>scan_out[0]    3052       3052  true        6242  pass
        3  scan_in[3]>scan_out[3]    3052       3052  true        6242  pass
        4  scan_in[4]>scan_out[4]     712        712  true       10922  pass
       35  scan_in[35]>scan_out[35]   713        713  inverted   10920  pass
    SCAN FLUSH PASS: top build/tsc_top/6_final.v
