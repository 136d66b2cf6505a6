The project's own checks on bad inputs
======================================

Each check that the project writes was run once on a deliberately broken
input, in a scratch copy of the build, to see it fail. None of the broken
inputs was committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``flow/common/checks.tcl`` (unconstrained endpoint)
     - tile SDC without the ``sum_*`` output delays
     - 18 unconstrained endpoints
   * - Global placement (a constraint that matches nothing)
     - the pattern ``cfgx_*`` in the SDC
     - port 'cfgx_*' not found
   * - ``flow/common/checks.tcl`` (illegal macro)
     - a bank placed across the tile's east core edge
     - macro bank_misplaced is outside the core
   * - ``flow/common/checks.tcl`` (unconnected supply)
     - VSS connection rule dropped, one cell's VSS cut
     - 1,280 open supply pins
   * - ``scripts/check_floorplan.py``
     - ``lead_data[0]`` moved to the east edge
     - a failure on the pin side
   * - ``scripts/check_floorplan_top.py``
     - bank 2 turned to R0
     - FAIL bank u_bank2.u_ram (R0) is not beside u_tile2 with its pins toward the tile's west edge
   * - ``scripts/check_floorplan_top.py``
     - a missing database
     - exit 1
   * - Testbench runs
     - RTL mutants in scratch copies (window end, rounding constant, marker bit, copy disabled, cycle cap, tie order)
     - each caught by a run
