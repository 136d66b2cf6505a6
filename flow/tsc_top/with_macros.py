# Runs a common stage script on the top with the hard macros' LEFs read right after the technology LEF.
# scan_swap.py reads only the kit's views, and the top's netlist links only with its macros.

import os
import runpy

import openroad

kit_read_lef = openroad.Tech.readLef
macro_lefs = os.environ["TOP_MACRO_LEFS"].split()


def read_lef(tech, path):
    kit_read_lef(tech, path)
    if os.path.basename(path).startswith("asap7_tech"):
        for lef in macro_lefs:
            kit_read_lef(tech, lef)


openroad.Tech.readLef = read_lef
runpy.run_path(os.environ["COMMON_STAGE"], run_name="__main__")
