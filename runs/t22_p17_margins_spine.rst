.. ---------------------------------------------------------------------------
.. t22_p17_margins_spine.rst
.. Runs T22, T23 and P15 to P17: repair margins, the top's spine and the placer
.. ---------------------------------------------------------------------------

=========================================================================
Runs T22, T23 and P15 to P17: Repair Margins, the Spine and the Placer
=========================================================================

1. Cause
========

Run T21 left the tile 0.498 ns short of setup on its final extraction, in a
lane's square stage that met at the clock tree (-0.021 ns) and lost 0.43 ns
to global route's estimate and more to the routed wires. Run P14, the top on
the per-station readout, did not get through global route. Both runs'
databases were lost with the machine before the tile's sign-off, so both
levels were built again from their sources.

2. Changes
==========

- Tile repair margins (``flow/jizera_tile.tcl``): setup is repaired to 0.1
  ns at placement, 0.3 ns at the clock tree and 0.1 ns at global route, so
  that near-critical paths are sized and buffered before the wires are
  known. The top keeps zero.
- Clock non-default rules (``flow/global_route.tcl``): taken off every net
  before the first global route. Run T22's first try stopped in the antenna
  round of global route on a heap underflow (GRT-0183) on a clock net under
  such a rule, as the top had in run P10; the repair stage took the rules
  off already for that reason.
- Repair round buffers (``flow/eco.tcl``): tried with buffers of drive 4
  and up only, since the nets that the round makes have no wire estimate
  (EST-0027) and its fanout repair put an ``sg13g2_buf_1`` on a net that
  routed to 554 fF. Its detailed route did not converge (section 3.5), and
  the change was taken back.
- After run T22, the tile's clock tree stage splits a clock net over the
  fanout limit into neighbour groups behind an ``sg13g2_buf_8`` each, as
  the top's does (``flow/cts.tcl``, ``flow/top_clock.tcl``). On T22's
  placement it split the three capture store roots, with setup at +0.065
  ns and hold at +0.026 ns after the tree; no routed tile has it yet.
- Top spine (``flow/jizera_sme.tcl``): 50 rows instead of 42 in run P16
  and 51 in run P17, whose horizontal layers also keep 10% of their tracks
  in reserve instead of 15%. The leg gives up two rows for each row of the
  spine, so the own area stays and the die gets lower.
- Global route's antenna round at a congested route (``flow/global_route.tcl``):
  left to the detailed route's antenna rounds, see section 3.3.

3. Results
==========

3.1 Top congestion, runs P15 to P17
-----------------------------------

Run P15 repeated P14's top on the tile's early views of run T22 and was
routed globally for five rounds after each stage (a probe, not a flow
stage), which located the overflow:

==================  ==========  =========================================
database            overflow    where
==================  ==========  =========================================
global placement    112         over and beside station 0's right buffer
placement           162         the same
clock tree          1,452       spine under the leg's right half, x 1,400
                                to 2,600 um, Metal3 and Metal5
==================  ==========  =========================================

The clock tree stage added the tile trunk, 411 hold buffers (the radius
tables' write data missed hold by up to 1.147 ns before them) and its
repairs; demand grew by 10% over placement, most of it in the spine
below station 0's SRAMs, whose pins face the spine across a 40 um halo.
The spine's cut lines at placement carry 480 to 511 nets between x 800 and
2,600 um: the 102 broadcast hit words and 48 road bits over the whole tile
row, the station logic, the seed fields, the tiles' results and the
configuration bus.

With 50 rows (run P16) the die is 4,710.72 x 1,942.92 um (9,152,600 um2,
against 9,295,400 um2 at 42 rows) and the leg's channel keeps 73.89 um. The
five-round probe on its clock tree left 19 overflowing edges. The flow's
own global route left 2 after 50 rounds and 26 after the repair pass, all
horizontal, at the notch corner (x 2,354 to 2,477 um over the spine's full
height), where every net between the leg and tiles 2 and 3 crosses.

3.2 Top clock tree
------------------

After the tree the top read -0.593 ns of setup at the slow corner on
placement estimates, from station 2's ``lookup_bcid_q`` to its bucket
store's ``newest_q``. The launch clock arrives 0.79 ns after the capture
clock within the one gated tree of station 2's intake (566 registers):
the tree's levels sit in the spine and in the leg's channel, and one leaf
net runs about 1,150 um from its level-4 buffer. The registers of the top
arrive from 3.40 to 5.02 ns at the slow corner.

With 51 rows and the horizontal reserve at 10% (run P17) the die is
4,710.72 x 1,939.14 um (9,134,750 um2, against the outline goal of at most
9,180,000 um2), the leg's channel 66.33 um, and both passes of global
route ended with no overflow. Setup read -0.475 ns after the tree and
-0.402 ns (-9.07 ns in all) on global route's estimate at the slow corner;
hold -0.023 ns at the fast corner.

3.3 Top global route and the antenna round
------------------------------------------

In run P16 the antenna round of global route placed 56 diodes and then did
not end: after 36 minutes the router was still in its maze stage
(``repairAntennas``, ``updateDirtyRoutes``, ``mazeRouteMSMD``) on the
congested route, and the stage was stopped. Global route now leaves the
diodes to the antenna rounds after detailed routing whenever its last pass
ended congested.

3.4 Top route and repair round, run P17
---------------------------------------

Run P17 was routed in detail in 4,236 s at eight threads, to no router
marker and no antenna net, with 3,648,156 um of signal wire. On its
extraction the slow corner read -1.035 ns of setup (-94.27 ns in all) and
-0.244 ns of hold, the fast corner -0.127 ns of hold. The repair round
estimated setup at +0.004 ns and hold at +0.030 ns after its repairs, took
out one buffer that drove only antenna diodes, and rerouted 454 nets; its
antenna round after the detailed route then stopped on a segmentation
fault in the router's diode placement (``RepairAntennas::setDiodeLoc``,
``dbInst::getBBox``), on 12 antenna nets. The buffer that the round took
out was one that its own fanout repair had put in, counting diodes as
loads, and it was destroyed with its diodes inside the incremental
router's session. P17 has no final stage and no GDS, and its sign-off is
still to run. P17's stages ran on the
files of commit 2175b4b with the repair round of commit da37133.

A test run of the round on the same route, with the buffers and diodes
taken out before the incremental router starts (run by hand, not by make),
took out no buffer at that point, since the one buffer came from the
round's own fanout repair; its antenna round placed 15 diodes with no
fault and went on to its reroute, which had not ended when this was
written. The flow now takes them out there; a fanout buffer that the
round itself leaves driving only diodes stays, for the sign-off's
capacitance check to judge.

3.5 Tile, run T22
-----------------

The tile's stages ran on the files of commit ffd0c23 to the route and on
those of commit 387635f from the repair round on; their tile files are the
same, since the repair round's buffer choice between them was tried and
taken back (below). At the slow corner, with hold at the fast corner:

==================================  =========  =========  =========
stage                               WNS ns     TNS ns     hold ns
==================================  =========  =========  =========
placement, placement estimates      +0.078     0.000      +0.099
clock tree, placement estimates     +0.065     0.000      +0.034
global route, routed estimates      -0.465     -2.23      +0.026
route, extracted                    -1.537     -41.17     +0.050
repair round 1, extracted           -2.790     -145.71    +0.050
final, extracted                    -0.180     -1.08      +0.050
==================================  =========  =========  =========

Global route left no overflow and the route no marker and no antenna net.
The margins held at the tree but not on the routed wires (section 3.7),
and the first repair round made the worst path worse: its fanout repair put
an ``sg13g2_buf_1`` (``fanout6840``) on a net of a lane's station constant
that routed to 554 fF and took 2.4 ns. The second round splits every net
after a weak driver on a long wire and reroutes it, 68 nets here, and the
final extraction read -0.180 ns, -1.08 ns in all, the best tile on the
changed RTL so far (run T21: -0.498 ns). The final tile holds 40,047 cells;
its registers arrive 1.755 to 2.326 ns at the slow corner. The worst ten
paths all run from the station constant ``spread`` of lane 0 into the
product stage's carry-save registers of both lanes.

A repair round that could use only buffers of drive 4 and up, tried on the
same route, did not converge in its detailed route (16,299 violations after
the first pass, 9,641 after the third) and was stopped and taken back.

Stage times at eight threads: global route 527 s, route 2,288 s, first
repair round 1,868 s, second 1,498 s.

The tile's sign-off run (``signoff run signoff/jizera_tile.toml -j 8
--record``, 59 minutes) ended SIGNOFF FAIL with 25 checks passed. Setup is
open at -0.184 ns (-0.18359 ns), 13 of 9,388 endpoints, -1.086 ns in all;
hold passed at +0.040 ns. DRC is open on the two listed TopMetal1 and
TopMetal2 global density items, 3 of its 5 items passed. The electrical
check failed on fanout in every mode and corner: three clock pins,
``clkbuf_0_u_capture.g_station[0..2].store_clk/X``, drive 16 leaf buffers
each against the limit of 8. The per-station capture gates came with the
readout change, and the tile's clock tree stage had no fanout split; the
item was listed after the run, and the stage now splits such nets. LVS (9
of 9), equivalence, gate-level simulation (24 of 24), the bench through
the top (15 of 15), coverage, mutants, IR drop, power, clocks, routing and
antenna passed. Two mutants survive: ``u_select.close_valid`` without its
reset, and the sagitta unit's swap condition ``close_valid &&
close_station == 2'd0`` inverted. The run's figures went to
``runs/signoff.csv``: 32,647 cells synthesized, 826,880 um2 of cells,
1,319,400 um2 of die, 8.21 mW.

3.6 The placer and ``-skip_io``, run T23
----------------------------------------

Global placement at both levels ran with ``-skip_io``. In this OpenROAD
version that option also leaves out the timing-driven and the
routability-driven passes: the tile placed with and without
``-timing_driven``, with a net weight maximum of 5, with explicit reweight
points, and with net weights of 20 on a lane's square nets gave the same
placement to every iteration's wirelength. Without ``-skip_io`` both passes
run (two timing-driven passes and one routability pass on the tile).

Run T23 is the tile of T22 without ``-skip_io``, to global route:

==================================  =========  =========  =========
stage                               T22        T23
==================================  =========  =========  =========
placement, WNS ns                   +0.078     +0.156
clock tree, WNS ns                  +0.065     +0.302
clock tree, cells                   39,859     43,055
global route, WNS ns                -0.465     -0.744
global route, TNS ns                -2.23      -39.76
==================================  =========  =========  =========

The timing-driven passes keep their repair buffers (8% more cell area) and
raise the target density to 0.71, and T23's global route estimate is worse,
led by the capture unit's entry path through single-size gates. T23 was not
routed, and the flow keeps ``-skip_io`` for now; which placement routes
better is open.

3.7 Wire estimates against the extraction
-----------------------------------------

On T22's routed tile, the extracted capacitance of the slow corner was
compared net by net with the estimates of placement and of global route
(the same scale, 1.12, on both):

==========================  ===========================  ==========================
estimate per net            extracted / placement est.   extracted / global route
==========================  ===========================  ==========================
under 5 fF                  1.01                         0.52
20 to 40 fF                 1.06                         1.12
40 to 80 fF                 1.10                         1.10
over 80 fF                  1.23                         1.22
==========================  ===========================  ==========================

Of the 4,433 nets over 50 fF extracted, 710 came out more than 1.5 times
and 163 more than twice global route's estimate, mostly the repair
buffers' nets (the worst 99 fF estimated, 421 fF extracted). The routed
tile's worst path read -1.537 ns extracted against -0.465 ns at global
route: an ``sg13g2_xor2_1`` drives 124 fF to a product register 223 um away
(1.35 ns), and the station constant's fanout tree drives 162 to 414 fF from
``sg13g2_buf_1`` and ``sg13g2_buf_2``.

4. Open Items
=============

- The tile's setup, see section 3.5, and the fanout of three clock roots,
  for which the tile's clock tree stage now splits such nets.
- The top was not judged by the sign-off command in this session; its
  figures in the README stay those of run P13. Its repair round must not
  destroy cells inside the incremental router's session (section 3.4).
- The top's clock arrival spread and the notch corner's congestion.
- Global placement without ``-skip_io`` is to be routed before it is
  adopted.
