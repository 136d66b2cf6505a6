Tie cells for each tile, hold after setup on the global routes, and the scan flush race
=======================================================================================

What ``2026-12-28-top-leaf-clusters.rst`` left open on run w3: sign-off's hold
at FF (-9.3 ps at four FIFO read enables and one scan input) and at SS (-7.8
ps at three write-queue scan inputs), the slew of the tiles' tile-index pins,
flat timing, and chain 0 of the top's scan flush. Times are wall clock on this
machine. Slacks are at SS unless marked FF.

Scan flush: a race in the simulation, not in the chain
------------------------------------------------------

Chain 0 came out one flop short on w3 because of a race between clock
branches in a simulation without delays. Flop 669 of the chain,
``u_packet_decoder.data_high[20]_reg``, takes its clock through 11 buffers
(one of them the leaf copy ``clkbuf_split_94``) and the decoder's high gate
``u_high_gate.u_icg``. Flop 670, ``u_output.u_record_merge.data_in[278]_reg``,
takes it through 17 buffers of the ``clk_regs`` tree, and its SI is flop 669's
QN with nothing between. The kit's cell models have no delay, so flop 669's
new value reached flop 670's D in about as many delta steps as flop 670's own
clock edge took, and Icarus took the data first. A scratch bench loaded the
chain through forced SI nets and shifted it six edges. Flop 670 was the only
one that failed, on the edges where flop 669 changed. The events of one edge
(ns, event number, flop)::

  35.000 15335 CLK 669 1      35.000 17597 D   670 0
  35.000 15846 QN  669 1      35.000 18067 CLK 670 1

``scripts/scan_flush.py`` now wraps every flop and latch model of the kit and
delays its outputs by 10 ps (``CLOCK_TO_Q_NS``). The netlist, the chain order
and the comparison are unchanged. The same bench then showed flop 669's QN at
35.010 ns, after flop 670's clock, and every flop shifted correctly.

==========================  ===============================  ===========================================
Run                         Kit models, no delay             Flop outputs delayed 10 ps
==========================  ===============================  ===========================================
w3 top, 36 chains           35 pass, chain 0 after 3,051     36 pass (vvp 3,307 s, one core)
Tile, 4 chains              4 pass                           4 pass
Self-test, chains crossed   fails on chains 0 and 1          fails on chains 0 and 1, trace and simulation
==========================  ===============================  ===========================================

Excerpt: ``excerpts/w3.scan_flush_delayed.txt``. Clean-3's netlist was not run
again with the delayed models. A simulation without cell delays says nothing
about hold between the two branches; that is sign-off's. The top's run needs
about 9.5 GB (most of it the 991,636 filler instances of the top netlist) and
now takes 56 minutes on one core, against 34 before.
