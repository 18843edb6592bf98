.. ---------------------------------------------------------------------------
.. t16_tile_routed.rst
.. Tile run T16, routed tile on the retimed RTL
.. ---------------------------------------------------------------------------

=================================
Run T16: Routed Tile to GDS
=================================

1. Run
======

The tile RTL of T15 (select and setup retiming, select loads as register
enables) was taken from synthesis to GDS by the committed stage scripts, at
commit ea1d6b8, four threads a stage and eight in detailed routing. The RTL
at the head of the branch differs from it only by a comment in the select
unit. The abstract views (LEF, and Liberty at the slow, typical and fast
corners, each written in a session of its own) were made from the routed
database. The run took 83 minutes, 62 of them in detailed routing.

The stages gave the following figures. Setup is at the slow corner and hold
at the fast corner. Up to global routing the wires are estimated, and the
final figures use the parasitics extracted with the kit's nominal rules.

==========================  ==========  ==========  ==========  ==========
Figure                      Tree        Global      Detailed    Final
==========================  ==========  ==========  ==========  ==========
setup WNS, ns               -0.008      -0.355      -           -1.487
setup TNS, ns               -0.014      -5.316      -           -26.873
hold WNS (fast), ns         +0.030      -0.023      -           +0.015
insertion delay (slow), ns  1.71-2.22   1.72-2.35   -           1.59-2.13
overflow                    -           0           -           -
router markers              -           -           0           -
antenna nets                -           -           0           -
cells                       39,698      39,870      -           39,880
==========================  ==========  ==========  ==========  ==========

The die is 1144.32 x 1145.34 um, with the core sized for 58%. The router
needed two rounds. The first ended with no marker, and the antenna check
that follows found ten nets over the rule, so diodes were placed and the
router ran again, to no marker and no antenna net::

   [INFO ANT-0002] Found 10 net violations.
   route: 0 router markers, 0 antenna nets, 3283756 um of signal wire
 The signal wire is 3,284 mm long.

2. Extracted Timing
===================

Setup fails by 1.487 ns after extraction, against 0.355 ns on the global
route's estimate. Ten endpoints fail, all in lane 0's key stage. The worst
path ends in a two-input XOR of the smallest size that drives 0.207 pF
through a detoured wire, with a slew of 2.66 ns and a setup time of
0.75 ns at its register::

   1  0.207  2.659  2.097  9.624 ^ _48550_/X (sg13g2_xor2_1)
               2.669  0.137  9.761 ^ g_lane[0].u_lane.key_ax_sum[52]$_DFF_PN0_/D
                                  -1.487   slack (VIOLATED)

The path starts at ``spread[23]``, whose fanout tree from the placement's
gain buffering is six ``sg13g2_buf_4`` deep with slews of 0.3 to 0.7 ns.
Neither the driver nor the tree was resized after routing, because no stage
repairs timing on extracted wires. The fix is a scripted repair stage on
the routed database: repair of slew and capacitance and of setup on the
extracted parasitics, legalization of the changed cells, and an incremental
route of the nets that they touch.

3. Not Checked Here
===================

The run did not judge timing at the typical corner or in the shift mode,
which the sign-off run does. The result of that run is given in the README
and in ``signoff/pending``.
