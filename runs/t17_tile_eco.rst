.. ---------------------------------------------------------------------------
.. t17_tile_eco.rst
.. Tile run T17, timing repair on the routed tile
.. ---------------------------------------------------------------------------

=====================================
Run T17: Timing Repair on Routed Tile
=====================================

1. Cause
========

The routed tile of run T16 missed setup by 1.487 ns with the kit's nominal
extraction, and by 2.091 ns in its sign-off run at maximum RC, with 16 pins
over the slew limit. The worst path ends in an ``sg13g2_xor2_1`` that drives
0.207 pF of detoured wire into ``g_lane[0].u_lane.key_ax_sum[52]``. No stage
after routing repaired anything on extracted wires.

2. Fix
======

A new stage, ``make tile-eco``, runs between the detailed route and the
final views. ``flow/extract.tcl`` extracts ``route.odb`` with the nominal
rules in a session of its own, because extraction rewrites the wires of the
database it reads. In a trial session the wire records of ``route.odb`` fell
from 3,815,023 to 1,704,072 entries after extraction. ``flow/eco.tcl`` then
reads the routed database with that SPEF, repairs slew, capacitance and
fanout and then setup to a margin of 0.1 ns, checks hold at the fast corner,
legalizes only the new and resized cells, destroys the wires of each net
whose pins changed or moved, and routes incrementally with the antenna
check and repair of ``flow/route.tcl``. ``flow/finish.tcl`` now reads
``eco.odb``. The stage ran at eight threads, like the route.

The repair added 19 buffers and 4 hold buffers, and sized 130 gates up::

   [INFO RSZ-0038] Inserted 19 buffers in 33 nets.
   eco: setup    slow max  worst   -0.062 ns, total    -0.062 ns
   [INFO RSZ-0032] Inserted 4 hold buffers.
   eco: 316 changed nets, 293 wires destroyed

The router cleared its 5,128 markers of the first pass, the antenna check
found 5 nets, and one more round with diodes ended clean::

   eco: 31 cells added, 111 resized, 293 nets rerouted
   eco: 0 router markers, 0 antenna nets, 3281185 um of signal wire

3. Results
==========

The following table gives the final report of each run, with the nominal
extraction. Setup is at the slow corner and hold at the fast corner.

==========================  ==========  ==========
Figure                      T16         T17
==========================  ==========  ==========
setup WNS, ns               -1.487      -0.953
setup TNS, ns               -26.873     -2.266
failing paths in report     10          10
hold WNS (fast), ns         +0.015      +0.034
insertion delay (slow), ns  1.59-2.13   1.60-2.13
router markers              0           0
antenna nets                0           0
signal wire, mm             3,284       3,281
cells                       39,880      39,911
==========================  ==========  ==========

4. What Failed
==============

The worst path is unchanged in its end. Its driver ``_48550_`` is still an
``sg13g2_xor2_1``, and a buffer that the slew repair inserted on the
``spread[22]`` tree is the smallest one, driving 0.253 pF::

   8    0.253    1.588    1.221    5.873 ^ fanout6659/X (sg13g2_buf_1)
   1    0.203    2.601    1.980    9.097 ^ _48550_/X (sg13g2_xor2_1)
                                    -0.953   slack (VIOLATED)

The resizer had no wire estimate for the nets that it changed, and judged
them without wire::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [WARNING RSZ-0075] makeBufferedNet failed for driver _48352_/Y

So the setup repair could only size gates, the estimate of -0.062 ns did
not hold after the reroute, and the slew repair chose too small a buffer.
The next round must give the resizer wire estimates for the nets that it
changes.

5. Sign-off Timing
==================

The sign-off timing groups were run on the new final database (``signoff
run signoff/jizera_tile.toml --only timing``). Its maximum RC is the
nominal capacitance times 1.12. The following table compares it with the
sign-off run of T16.

==========================  ==========  ==========
Figure                      T16         T17
==========================  ==========  ==========
setup WNS (slow, max), ns   -2.091      -1.507
setup TNS (slow, max), ns   -89.44      -20.2
failing endpoints           220         111
pins over the slew limit    16          16
hold WNS, ns                met         +0.033
==========================  ==========  ==========

The worst path and the worst slew are the same net as before::

   fail setup/func/slow_1p08V_125C: -1.5071 ns (at least 0), g_lane[0].u_lane.spread[22]$_DFF_PN0_/Q to g_lane[0].u_lane.key_ax_sum[52]$_DFF_PN0_/D; 111 of 9314 endpoints miss, by 20.2 ns in all
   fail slew/func/slow_1p08V_125C: 16 pins over; worst g_lane[0].u_lane.key_ax_sum[52]$_DFF_PN0_/D 2.915 ns (at most 2.507), _48550_/X 2.904 ns (at most 2.507)

6. Not Checked Here
===================

The abstract views were rebuilt from the new final database, but the top
was not placed on them. Only the timing groups of sign-off were run, so
routing, antennas, DRC and LVS of the repaired layout are not judged.
