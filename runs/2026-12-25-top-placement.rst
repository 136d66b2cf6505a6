Top placed on the L floorplan (run top-p1)
==========================================

``make top-place`` on the top with the tile as a hard macro (its floorplan-only
abstract and a Liberty model written from the placed tile at SS, one corner per
session), the eight banks and the four FIFO macros. The floorplan and its
derivation are in the floorplan document.

==============================  ================================
Figure                          Value
==============================  ================================
Die (bounding box of the L)     344.736 x 507.06 um
Corridor width                  54.432 um
Channel between tiles           5.424 um
Own cells, synthesized          51,379 (12,207 flops)
Own cells, placed               53,961
SLVT share                      10.5%
Worst setup slack at SS         -17.5 ps (placement parasitics)
Setup TNS                       -51.2 ps, 3 endpoints
Global route overflow           343 gcells, 333 of them in the corridor
Corridor track use              46.9% beside bank 0, 31.5% at its foot
==============================  ================================

The three failing endpoints are the valid registers of streams 1 to 3::

    tower0_orbit -> u_tower_input.tile_valid[3]_reg   -17.5 ps
    tower0_orbit -> u_tower_input.tile_valid[2]_reg   -16.9 ps
    tower0_orbit -> u_tower_input.tile_valid[1]_reg   -16.8 ps

The gating term is built from stream 0's pins after their 445 ps input budget,
about five gates deep, and then buffered up the corridor to the registers of
streams 1 to 3, beside their tiles. Stream 0's own register passes with
+2.4 ps. The fix is to build the gating next to each stream's register from a
copy of the few flops it needs, or to move the decision a cycle earlier; it is
not made yet. The next worst endpoint, the copy select register that fans out
to the 2,048 copy multiplexers of the eight banks, passes with +1.5 ps.

The corridor's overflow sits at the banks' pin edges and in the 8 um hop to
the tiles, not on the climbing buses, whose share of the tracks stays under
the planned 60%. Not run: clock tree, routing, hold, IR drop.
