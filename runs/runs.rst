.. ---------------------------------------------------------------------------
.. runs.rst
.. Table of flow runs
.. ---------------------------------------------------------------------------

======================
Jizera-SME Run Records
======================

1. Runs
=======

Every run that decided something is listed in the following table, failed
ones too. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV, the
setup uncertainty of the specification, scan flops and clock gates. It rests
on estimated wire parasitics up to global route, and on the kit's nominal
extraction rules once a level is routed. Hold is the worse of the slow and
fast corners. A dash means that the stage did not produce the figure.

=====  ========  ================================  =========  =======  ========  =========  ====  =========  ========
Run    Level     Change                            Stage      WNS ns   TNS ns    Hold ns    Ovfl  DRC        Area mm2
=====  ========  ================================  =========  =======  ========  =========  ====  =========  ========
T01    tile      first full RTL, delay ABC map     placement  -6.831   -         -          -     -          -
T02    tile      structure-preserving ABC map      placement  -0.571   -23.03    0.102      -     -          1.121
T03    tile      lane set and fetch select         placement  -0.491   -43.92    0.094      -     -          -
T04    tile      repair margin 0.05, no last gasp  placement  -0.584   -60.36    0.094      -     -          -
T05    tile      compare with every minimum        placement  -0.248   -22.34    0.092      -     -          1.146
T06    tile      sums set from a register          placement  -0.567   -103.01   0.099      -     -          1.295
P01    top       first L floorplan and placement   placement  -3.417   -40.00    -0.138     -     -          8.478
T10    tile      clock tree repeated every 100 um  tree       -1.480   -         -          -     -          1.295
T11    tile      tree every 200 um, routed         final      -1.563   -249.15   0.049      0     0          1.295
=====  ========  ================================  =========  =======  ========  =========  ====  =========  ========

The area is the die area. The die of T03 and T04 was not recorded before the
next run replaced it. Overflow and DRC counts are given once a level is
routed. It counts the router's violations and the markers of the kit's
decks together. The records of the runs are *Run T01: Tile Mapping with the Delay Script*,
*Run T02: First Tile Placement*, *Runs T03 to T06: Tile Path Fixes*,
*Run P01: First Top Placement*, *Run T10: First Tile Clock Tree*, *Run T11:
First Routed Tile and Its Sign-off* and *Choice of the Lane Count*.
