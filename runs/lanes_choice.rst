.. ---------------------------------------------------------------------------
.. lanes_choice.rst
.. Choice of the lane count from the cell counts
.. ---------------------------------------------------------------------------

========================
Choice of the Lane Count
========================

1. Counts
=========

The tile and the top were synthesized at the slow corner with the
structure-preserving ABC mapping. The tile was synthesized at both accepted
lane counts. The counts are logic cells, without ABC buffers and ties. The
following table gives them and the block totals.

==============================  ==========  ==========
Figure                          2 lanes     3 lanes
==============================  ==========  ==========
tile logic cells                29,573      45,777
tile flops                      4,547       5,669
top logic cells                 14,008      14,008
block, four tiles and the top   132,300     197,116
tile limit (cells, times 1.5)   51,000      51,000
==============================  ==========  ==========

The placed tile at 2 lanes has 35,537 cells (run T05), so the placed block
comes to about 160,000 cells at 2 lanes.

2. Choice
=========

``LANES`` is 2, the count that comes nearest the 82,000 placed cells of the
specification. Both counts are far above it. The exact key
``K = A X - n B^2`` needs a 32 by 29 bit product and a 31-bit square in
every lane and every cycle, about 8,000 cells a lane against the plan's
5,000, and station setup needs its own products of positions and radii. At
3 lanes the tile would also exceed its limit of 34,000 planned cells times
1.5 and fill its scan chains to about 945 flops each.

The tile counts at both lane counts come from the unit synthesis of the
tile's RTL. The top count comes from the top's synthesis with the tile as a
black box, both before the flow's own synthesis, which gave 29,475 and 14,497
logic cells at 2 lanes.
