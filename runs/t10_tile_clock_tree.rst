.. ---------------------------------------------------------------------------
.. t10_tile_clock_tree.rst
.. Tile run T10, first clock tree of the placed tile
.. ---------------------------------------------------------------------------

==============================
Run T10: First Tile Clock Tree
==============================

The clock tree was built on the placement of T06 (36,885 cells, six scan
chains stitched, 64 clock gates of ``sg13g2_slgcp_1``). Leaf clusters held at
most 8 sinks within 40 um, and the tree was repeated every 100 um from an
``sg13g2_buf_16`` root. The constraints were then read again with the tree
marked as built, and setup repair started at both corners.

The two lane branches (733 and 712 sinks) came out eight to nine levels
deep, because the tree splits in two at each level and adds a repeater
wherever a branch runs over 100 um. The insertion delay at the slow corner
was 2.01 to 2.59 ns. Every clock gate sits near the root, so its enable is
launched 1.2 ns later than the gate's own clock arrives. The worst path
became the enable of a select minimum's gate::

    Startpoint: g_lane[0].u_lane.key[1]$_DFF_PN0_
    Endpoint: u_select.g_minimum[0].u_gate.u_cell (rising clock gating-check end-point clocked by clk)
         5    0.180    2.490 ^ clkbuf_leaf_103_g_lane[0].lane_clk/X (sg13g2_buf_16)
         3    0.098    8.533 ^ delaybuf_56_clk/X (sg13g2_buf_16)
                         -1.924   slack (VIOLATED)

Setup repair ran 870 iterations in five minutes and held at -1.48 ns on
that endpoint, which sizing cannot mend. The run was stopped there.

The tree is now repeated every 200 um, which the IHP notes give as the
upper end of a working range. The lane branches became five to six levels
deep, and the tree of T11 was built that way. The following table compares
the two trees before timing repair.

===============================  ===============  ===============
Figure (slow corner)             T10, 100 um      T11, 200 um
===============================  ===============  ===============
lane branch depth                8 to 9           5 to 6
balancing buffers                72               47
insertion delay, ns              2.008 to 2.590   1.593 to 2.135
setup WNS / TNS, ns              -1.924 / -208.4  -1.762 / -194.9
clock gates with negative slack  5                5
===============================  ===============  ===============

The gating checks improved by only 0.16 ns, because the gates' own clock
moved earlier with the rest of the tree. Even with ideal clocks the enable
of each select minimum misses by about 0.8 ns (24 cells after the lane
key, eight of them buffers, and 0.33 ns of gating setup), so the remaining
fix is in the select unit's RTL.
