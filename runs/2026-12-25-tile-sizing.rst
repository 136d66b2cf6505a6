Tile sizing: first synthesis and the choice of LEADERS_K
========================================================

The plan puts the tile at about 27,000 cells and lets ``LEADERS_K`` (leaders
kept per tile and crossing) be set from 4 to 16 after the first synthesis.
We synthesized the tile with the project's synthesis script
(``flow/common/synth.tcl``: Yosys with ``read_slang``, Kogge-Stone adders, ABC
mapped for delay at SS to LVT, RVT and SLVT cells, flat) at several values,
overriding the parameter on the ``read_slang`` command line only.

=========  =======  ==============  ====================
LEADERS_K  Cells    Cell area um2   Distance from 27,000
=========  =======  ==============  ====================
8          20,194   2,487.9         -6,806
14         25,908   3,125.2         -1,092
15         27,407   3,259.5         +407
16         28,168   3,350.7         +1,168
=========  =======  ==============  ====================

The counts include the tie and buffer cells that synthesis adds, and no scan
swap, clock tree or repair. The growth is almost all in the rank merge
(``LEADERS_K`` x 8 comparators and the one-hot select) and in the leader output
register.

Decision: ``LEADERS_K`` = 15, the value nearest the planned size. The leader
buffers at the top grow with it (8 x 15 records of 23 bits). The rank merge is
the tile's one-cycle loop, so its placed timing at 15 is the figure to watch.
Before the change, the tile at ``LEADERS_K`` 8 placed with a worst setup slack
of +65.7 ps at SS, with the merge loop's running list as the worst endpoint.
