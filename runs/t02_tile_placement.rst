.. ---------------------------------------------------------------------------
.. t02_tile_placement.rst
.. Tile run T02, first placement at size
.. ---------------------------------------------------------------------------

=============================
Run T02: First Tile Placement
=============================

The tile was synthesized at ``LANES`` = 2, floorplanned square at 58%,
given scan flops and its power grid, placed with timing and routability
driven global placement, stitched into six scan chains by location, and
repaired. The flow ran on four threads (synthesis 60 s, global placement
29 s, repair and legal placement 285 s).

=============================  ==================
Figure                         T02
=============================  ==================
logic cells at synthesis       29,475
flops                          4,533
clock gates                    64
placed cells                   34,874
die, um                        1059.36 x 1058.40
utilization of the rows        58.1%
scan chains                    6, of 755 to 756 flops
setup WNS / TNS, slow, ns      -0.571 / -23.03
hold WNS slow / fast, ns       0.330 / 0.102
setup WNS, fast, ns            2.362
=============================  ==================

The worst paths were two control paths with a wide fan-out::

     slack  depth  startpoint                       endpoint
    -0.571     45  u_issue.stage_cycle[18]$_DFF_PN0_/Q   g_lane[1].u_lane.u_ax.g_digit[1].negative$_DFF_PN0_/D
    -0.437     16  u_setup.running$_DFFE_PN0P_/Q         u_setup.position_radius[5]$_DFF_PN0_/D

The first is the selection of a lane's product operands from the station
term sets, computed from the issue counter in the multiplier's own cycle. The
second selects the setup fetch's station and slot against the run flag ahead
of a twelve-way entry multiplexer. Both were changed in the RTL (run T03).
