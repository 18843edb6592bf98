.. ---------------------------------------------------------------------------
.. t07_t09_tile_select_retiming.rst
.. Tile runs T07 to T09, select and sums retiming
.. ---------------------------------------------------------------------------

===========================================
Runs T07 to T09: Select and Sums Retiming
===========================================

1. Run T07
==========

In T06 the select unit's compare started at the lanes' key registers, which
were placed at the lanes on the right of the tile, and ended at the running
keys near the top edge. The 61-bit compare against three minima crossed about
850 um of the tile in weak cells (one a221oi_1 drove 46 fF with a 0.97 ns
slew), and timing repair then left a chain of 16 sg13g2_buf_1 on the worst
net. Two more paths had a select fan-out in series with their logic: the key
stage took 2.4 ns to spread the lane's scale bits over the 122 bits of the
n B**2 rows, and capture chose the z to add before adding it::

     slack  depth  startpoint                            endpoint
    -0.567     33  g_lane[0].u_lane.key[1]$_DFF_PN0_/Q   u_select.g_minimum[0].running_key[60]$_DFF_PN0_/D
    -0.480     27  g_lane[0].u_lane.key[1]$_DFF_PN0_/Q   best_b[31]$_DFF_PN0_/D
    -0.471     27  u_capture.g_word[2].first[1]$_DFF_PN0_/Q  sums_z[32]$_DFF_PN0_/D
    -0.409     22  g_lane[1].u_lane.key_scale[0]$_DFF_PN0_/Q  g_lane[1].u_lane.key[59]$_DFF_PN0_/D

The following changes were made, none of which adds a cycle:

* The lane hands its key, Su and B to the select unit unregistered, and
  their registers stand in the select unit. The wire between the two units
  is crossed in the key stage, and the compare stage is local.
* The select unit keeps one running key instead of three. A lane whose
  station began before its cycle belongs to the station of the previous
  cycle's last lane, so its key is always compared with that station's
  minimum. The register follows the last lane's station, and a station's
  first cycle always loads it.
* The two scaled rows of n B**2 are selected in the product stage, after
  the square's own add, so the key stage is one 4-row add.
* Capture forms every z sum that the keep decision can choose (base, first,
  second, both) while the road is matched, and the decision selects one.

T07 placed the tile at a worst slack of +0.013 ns with no failing endpoint.
Before timing repair the worst slack was -0.855 ns, against -1.970 ns in
T06::

       0* | ... |   -0.855 |     -118.4 |     -109.6 |    243 | u_select.minimum_key\[60\]$_DFF_PN0_/D
    final | ... |    0.001 |      -80.4 |        0.0 |      0 | best_b\[60\]$_DFF_PN0_/D

     slack  depth  startpoint                            endpoint
     0.013     20  u_select.minimum_key[5]$_DFF_PN0_/Q   best_b[60]$_DFF_PN0_/D
     0.028     21  u_select.lane_best[48]$_DFF_PN0_/Q    best_sum_u[15]$_DFF_PN0_/D

The same RTL also held ten copies of the sums-stage set register, one for
each group of terms. Synthesis merged them, and the copies of both lanes,
into one register that drove the 318 term selects, which both lanes share,
through a chain of 17 buffers (3.3 ns), so that part of the change had no
effect in T07.

2. Run T08
==========

Three changes followed from T07:

* Each copy of the sums-stage set is a register process marked to be kept,
  so synthesis leaves the ten copies. The lanes of one cycle share a
  station when stations issue in whole cycles, and then they share the
  copies and the term selects.
* The square stage's scale is registered from the sums stage, like the
  product operands, which takes the set select and the scale decode out of
  the squarer's cycle.
* The best terms and the running key are taken from the lane with the
  lowest key of each station in the cycle, and the compare with the running
  key only enables their clocks, so that compare no longer drives the wide
  selects.

T08 placed the tile at -0.005 ns, with one failing endpoint. Before repair 91
endpoints failed instead of 243, so the slack after repair rests much less on
the repair. The worst paths are now the key adders into their registers in
the select unit and the setup unit's writes into the term sets::

       0* | ... |   -0.732 |      -98.1 |      -25.4 |     91 | u_select.lane_best\[106\]$_DFF_PN0_/D
    final | ... |   -0.017 |      -80.4 |       -0.0 |      1 | u_select.lane_best\[106\]$_DFF_PN0_/D

     slack  depth  startpoint                                    endpoint
    -0.005     21  g_lane[1].u_lane.key_ax_carry[3]$_DFF_PN0_/Q  u_select.lane_best[106]$_DFF_PN0_/D
     0.054     26  u_setup.sum_first$_DFF_PN0_/Q                 g_station[0].u_station.spread_triple[31]$_DFF_PN0_/D
     0.061     21  g_lane[0].u_lane.combination[1]$_DFFE_PN0P_/Q  g_lane[1].u_lane.u_sum_u_square.g_digit[7].negative$_DFF_PN0_/D

3. Run T09
==========

The global placement of T08 was taken through the flow's electrical repair
again, and the slack of each register group was read before timing repair.
Three groups led::

     slack  group
    -0.732  u_select.lane_best                     key adders into the select unit
    -0.523  g_station[1].u_station.base_sum_uu     setup unit's write into a term set
    -0.484  g_lane[1].u_lane.u_sum_u_square        sums stage

The key stage used the generic adder of synthesis, with 12 gate levels in
its carry path, one of them a nand4_1 driving 66 fF of wire for 1.0 ns. In
the sums stage, each bit of the issue counter drove the 69 row selects of
one hit through a buffer chain of 2.9 ns. The following changes were made:

* The issue sends each lane's combination a clock ahead, and the lane
  registers it once for the Su rows, once for the Suu rows and once for the
  B rows, each register process kept.
* The key's four rows are taken to two by two carry-save levels, with the
  +2 in the free low bits of their carry rows, and completed by the lane's
  Sklansky adder.

T09 placed the tile at +0.006 ns with no failing endpoint. Before timing
repair the sums and key stages no longer fail, and the select unit's running
key is the worst path of the tile's own units (-0.489 ns). The worst path
before repair is now the setup unit's write into the term sets (-0.963 ns),
which timing repair closes::

       0* | ... |   -0.963 |      -90.5 |      -32.1 |    102 | g_station\[0\].u_station.base_sum_u\[15\]$_DFF_PN0_/D
    final | ... |    0.001 |      -80.4 |        0.0 |      0 | u_select.minimum_key\[59\]$_DFF_PN0_/D

     slack  depth  startpoint                                 endpoint
     0.006     26  u_sagitta.lower_folded[5]$_DFF_PN0_/Q      u_sagitta.outer_difference[14]$_DFFE_PN0P_/D
     0.008     24  g_lane[0].u_lane.u_sum_u_square.g_digit[0].negative$_DFF_PN0_/Q  g_lane[0].u_lane.product_x[19]$_DFF_PN0_/D
     0.033     24  u_select.lane_best[156]$_DFF_PN0_/Q        u_select.minimum_key[58]$_DFF_PN0_/D

At 2 lanes the two lanes had shared the sums rows of hits 1 to 3, because
their combinations differ only in hit 0. With a register set in each lane
they no longer do, so the tile has 866 more logic cells and a die 9 um wider
than T08's. Lane 1 always places hit 0 at yt + r at 2 lanes, so two of its
copies hold 1 after reset.

4. Figures
==========

The following table compares the runs. The slack before repair is the first
line of the flow's timing repair.

==================================  =================  =================  =================  =================
Figure                              T06                T07                T08                T09
==================================  =================  =================  =================  =================
setup WNS / TNS, slow, ns           -0.567 / -103.01   +0.013 / 0.00      -0.005 / -0.005    +0.006 / 0.00
setup WNS before repair, ns         -1.970             -0.855             -0.732             -0.963
worst before repair, own units, ns  -1.970             -0.855             -0.732             -0.489
endpoints failing before repair     399                243                91                 102
hold WNS slow / fast, ns            0.317 / 0.099      0.319 / 0.101      0.315 / 0.099      0.316 / 0.099
setup WNS, fast, ns                 2.587              2.631              2.533              2.561
logic cells at synthesis            30,358             29,691             29,598             30,464
flops                               4,603              4,597              4,608              4,628
placed cells                        36,885             35,973             35,927             36,903
die, um                             1138.56 x 1137.78  1132.80 x 1134.00  1133.76 x 1134.00  1142.40 x 1141.56
utilization of the rows             57.5%              57.1%              57.1%              57.2%
scan chains                         766 to 768         766 to 767         766 to 770         771 to 772
==================================  =================  =================  =================  =================

The own units are capture, issue, the lanes and the select unit. Every run
from T07 on meets the target of this pass, a worst slack no worse than
-0.36 ns (5% of the period), and stays within 0.15 ns of zero. The flow
repairs setup to a margin of zero, so many paths end just above zero in each
run. The figures are estimates from placement with ideal clocks.

5. Checks
=========

Every RTL change was checked with ``signoff run --only lock,design,bench``:
all twelve bench runs passed at 2 lanes, with a latency of 60 cycles and one
seed every 6 cycles. The RTL of each run was also benched on a copy of the
tree with ``LANES`` set to 3 and the cases written for 3 lanes. Eleven runs
passed each time, at a latency of 52. The precision case could not be
written for 3 lanes, because ``model/gen_cases.py`` stops with "seed 3 on
tile 0". Its 2-lane vectors failed, and each of the 32 mismatches reported
had the expected word, 8 cycles earlier than the 2-lane stamp. That script
fault is not fixed here.

The mutant runs on the RTL of T09 caught 25 of 30 mutants over all modules
(83.3%, below the bar of 85%, as before) and 18 of 20 in control logic. One
survivor is new and lies in the issue unit: bit 1 of lane 1's combination
inverted in one tile. It only reorders the combinations that the lane tries,
so a result changes only on an exact key tie between combinations of
different Su or B, which no bench case holds. It is listed in
``signoff/pending`` and needs such a case.

The top was not placed again, and the tile abstract that it reads was not
rebuilt. The clock tree and routing were not run on this RTL. The setup unit's writes into the term sets, the worst paths before
repair in T09, lie outside the units changed here.
