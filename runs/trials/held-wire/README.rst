Held-wire ECO (trial, left the flow)
====================================

These scripts made the top's held-wire ECO stage: delay cells and the
electrical repair on the routed top, the changed nets routed in a session
where every other net was held as fixed wiring, and their routes spliced into
the DEF. The stage never routed clean (runs top-h4, top-h5 and top-h6 in the
table of runs) and was taken out of the flow once the top moved to one
detailed route after repair at global routing. They are kept as they last ran
and are not run by the flow or by CI. Their relative paths point at
``flow/common``, where ``eco.tcl``, ``vt_swap.tcl`` and ``open_corners.tcl``
stay: to run them, copy them there.

They were tried once more on run w5's threshold swaps (run w5h), with two
options added to ``held_eco.tcl`` for it: ``HELD_TILE_HOLD_MARGIN_PS`` (a hold
margin of its own at the tiles' input pins) and a buffer of its own, half way
from its driver, for each pin that the electrical repair leaves over its slew
limit. Seven delay cells and one buffer, 16 changed nets, all in the channel
west of the tiles; the route did not converge either (see the table of runs).

``held_checks.py`` is the DEF text checks' own test on good and bad inputs. It
passed in CI until the scripts left the flow, and each bad input was seen to
raise its error (the records of runs top-h4 and top-h5).
