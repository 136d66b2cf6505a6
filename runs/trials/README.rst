Trial scripts
=============

Scripts and patches of ECO and clock tree trials that the current layout does
not use. They are not run by the flow, by ``make`` or by CI, and are kept as
they last ran. Each runs at the commit given here, from the project's root,
with the build folder of its run; the record named holds its result.

============================  ========================  =========  ==========================================
File                          Run                       Commit     Record
============================  ========================  =========  ==========================================
``top-c4-sram-leaf.patch``    top-c4                    aa8de8a    ``2026-12-28-clean-rebuild.rst``
                                                        (applied
                                                        to it)
``top-x1.tcl``                top-x1                    f11a7a7    ``2026-12-27-top-threshold-swaps.rst``
``top-h5-round5.sh``          top-h5                    4840cc8    ``2026-12-27-top-held-wire-eco.rst``
``top-h5-round8.sh``,         top-h5                    e74745d    ``2026-12-27-top-held-wire-eco.rst``
``top-h5-window.py``
``held-wire/``                w5h (the held-wire ECO),  b5fc60f    ``2026-12-29-top-swaps.rst``
                              w6r (``held_route.py``
                              alone)
``grt-g1.sh``,                g1                        5b66d02    ``2026-12-29-rebuild.rst``
``grt-g1-global_route.tcl``
``clock-slew-e1.tcl``         e1                        3f97a19    ``2026-12-30-rebuild-g1.rst``
``cts-branch-listing.patch``  t1 (on rb3's placement)   2389284    ``2026-12-30-rebuild-rb3.rst``
                                                        (applied
                                                        to it)
``tile-chains-t2.tcl``        t2 (on rb3's tree)        bd5c93b    ``2026-12-30-rebuild-rb3.rst``
``port-hold-read-p1.tcl``     p1 (on rb4's 5_1_fix)     ca93712    ``2026-12-31-rb4.rst``
``port-margin-p2.tcl``        p2 (on rb4's 5_1_fix)     the one    ``2026-12-31-rb4.rst``
                                                        that adds
                                                        it
``vt-port-margin-v1.tcl``     v1 (on rb5's 5_1_fix)     the one    ``2026-12-31-rb5.rst``
                                                        that adds
                                                        it
============================  ========================  =========  ==========================================

``held-wire/README.rst`` says how those scripts are set up to run.
``grt-g1-global_route.tcl`` is ``flow/common/global_route.tcl`` of 5b66d02
with its hold repair done as in ``flow/tsc_top/grt_fix.tcl``, kept whole as it
ran, so it repeats most of both files. The flow has done the top's hold
repair this way since trial g1 (``GRT_HOLD_ON_ROUTES=1`` in ``flow/top.mk``);
the trial's two scripts stay as they ran.
