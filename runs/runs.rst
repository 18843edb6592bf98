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
setup uncertainty of the specification, scan flops and clock gates, after
placement and repair with estimated wire parasitics. Hold is the worse of
the slow and fast corners. A dash means that the stage did not produce the
figure.

=====  ========  ================================  =========  =======  ========  =========  ====  =========  ========
Run    Level     Change                            Stage      WNS ns   TNS ns    Hold ns    Ovfl  DRC        Area mm2
=====  ========  ================================  =========  =======  ========  =========  ====  =========  ========
T01    tile      first full RTL, delay ABC map     placement  -6.831   -         -          -     -          -
T02    tile      structure-preserving ABC map      placement  -0.571   -23.03    0.102      -     -          1.121
T03    tile      lane set and fetch select         placement  -0.491   -43.92    0.094      -     -          -
T04    tile      repair margin 0.05, no last gasp  placement  -0.584   -60.36    0.094      -     -          -
T05    tile      compare with every minimum        placement  -0.248   -22.34    0.092      -     -          1.146
T06    tile      sums set from a register          placement  -0.567   -103.01   0.099      -     -          1.295
T07    tile      key register in select            placement  +0.013   0.00      0.101      -     -          1.285
T08    tile      kept set copies, select by key    placement  -0.005   -0.005    0.099      -     -          1.286
T09    tile      lane combination copies, key add  placement  +0.006   0.00      0.099      -     -          1.304
P01    top       first L floorplan and placement   placement  -3.417   -40.00    -0.138     -     -          8.478
T17    tile      ECO repair on extracted wires     sign-off   -1.507   -20.2     0.033      -     0          1.311
=====  ========  ================================  =========  =======  ========  =========  ====  =========  ========

The area is the die area. The die of T03 and T04 was not recorded before the
next run replaced it. Overflow and DRC counts are given once a level is
routed. The records of the runs are *Run T01: Tile Mapping with the Delay Script*,
*Run T02: First Tile Placement*, *Runs T03 to T06: Tile Path Fixes*,
*Runs T07 to T09: Select and Sums Retiming*, *Run P01: First Top Placement*
and *Choice of the Lane Count*.

Run T17 repairs the routed tile of run T16, whose sign-off run read
-2.091 ns. Its figures are from the sign-off timing run at maximum RC, and
its final report with the nominal rules read -0.953 ns. Its record is
*Run T17: Timing Repair on Routed Tile*.
