# Trial t2 (not part of the flow): flow/tsc_top/tile_clock_vt.tcl on a clock tree database without parasitics beside it,
# the placement estimate standing for the extraction. Run at bd5c93b from the project's root by openroad -threads 14 with the
# environment of the top's 5_2_tiles stage (flow/top.mk), INPUT a TREE_ONLY database of flow/tsc_top/cts.tcl with an empty
# .spef beside it; record: runs/2026-12-30-rebuild-rb3.rst.
proc read_spef {args} { puts "scratch: read_spef $args skipped" }
source flow/tsc_top/tile_clock_vt.tcl
