Held-wire ECO (trial, left the flow)
====================================

These scripts made the top's held-wire ECO stage: delay cells and the
electrical repair on the routed top, the changed nets routed in a session
where every other net was held as fixed wiring, and their routes spliced into
the DEF. The stage never routed clean (runs top-h4, top-h5 and top-h6 in the
table of runs) and was taken out of the flow once the top moved to one
detailed route after repair at global routing. They are kept as they last ran
and are not run by the flow or by CI. Their relative paths still point at
``flow/common``, where ``eco.tcl`` and ``open_corners.tcl`` stay.

``held_checks.py`` is the DEF text checks' own test on good and bad inputs. It
passed in CI until the scripts left the flow, and each bad input was seen to
raise its error (the records of runs top-h4 and top-h5).
