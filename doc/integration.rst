Integration notes
=================

These notes are for the chip team that places the unit. The ports and their
behaviour are in :doc:`interface`, and the plan and its derivations in
:doc:`specification`.

Clock, reset and modes
----------------------

The unit has one clock, ``clk``, at 891 ps in functional mode and 10 ns in scan
shift. ``rst_n`` is asynchronous at the pin and is synchronized inside. It must
be held low for at least 8 clock cycles with the clock running, and it takes
effect three rising edges after it is first sampled low. The receiver of the
output stream must be reset together with the unit, because a reset cuts the
record being sent.

=========  ========  =============================================================
Mode       Period    Settings
=========  ========  =============================================================
``func``   891 ps    ``scan_en`` = 0
``shift``  10 ns     ``scan_en`` = 1; 36 scan chains from ``scan_in[i]`` to
                     ``scan_out[i]``
=========  ========  =============================================================

Chains 0 to 3 are the top's own flops and chain 4 + 4t + i is chain i of tile t.
Every flop is a scan flop (``SDFH``), which has only an inverted output, so each
chain inverts at every flop.

Port budgets
------------

==================================  =============  ================
Ports                               Input delay    Output delay
==================================  =============  ================
``tower*`` (from the link layer)    445 ps
``out_ready``                       355 ps
``out_data``, ``out_valid``,                       355 ps
``out_last``
``scan_*``, ``tower*``, ``out_*``   3,000 ps       3,000 ps
(shift mode)
==================================  =============  ================

Budgets count from the mean clock arrival at the unit's registers. Every port
is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 3 fF in the sign-off
constraints.

Outline and pins
----------------

The top is an L: the northeast quarter of its bounding box is left to the
board-link controller, and the unit places no cell, wire or pin there. Tower
pins are on the west edge, each stream beside its input register; the output
stream, clock, reset and scan pins are on the south edge. Signals route on M1
to M7; M8 and M9 carry the power mesh, fed from the bump array given in
:doc:`floorplan`.

Views
-----

The flow builds, for each level, the GDS, the LEF abstract, Liberty timing
views at the slow, typical and fast corners (each written in a session with
one corner loaded, from constraints without a driving cell), the final
netlist, SPEF and the SDC. The SRAM macros are the kit's ``fakeram7_64x256``
and ``fakeregfile_128x64``, whose views are typical-only, so every figure that
rests on them is an estimate.

``make handoff`` copies them to ``build/handoff/tsc_tile`` and
``build/handoff/tsc_top``. The kit ships no layout for the two SRAM macros, so
the top's GDS holds them as empty cells of their names, to be replaced by the
memory compiler's layouts. The SDC files source the sign-off command's
port-budget helper (``/opt/signoff/sdc.tcl``), which sets each input and output
delay against the mean clock arrival of the layout at hand, so that file must be
present wherever the constraints are read.
