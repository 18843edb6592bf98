.. ---------------------------------------------------------------------------
.. p04_p08_top_columns.rst
.. Top runs P04 to P08, buffer columns with one station to a row
.. ---------------------------------------------------------------------------

======================================
Runs P04 to P08: Buffer Columns by Row
======================================

1. Floorplan
============

Runs P02 and P03 showed that a row of three hit buffers across the foot of
the leg walls the logic above it off from the spine (*Runs P02 and P03:
Station Bays at the Foot*). Every SRAM blocks Metal1 to Metal4, and the leg
of 2354.88 um holds 5,705 um of SRAM width in three rows, so each row leaves
about 530 um open at best. From P04 on, the hit buffers stand in two
columns, m0 at the left and m1 at the right, one station to a row, and the
radius tables in a third column. Station 0 stands at the foot with its pins
down, so its read data go straight to the broadcast in the spine. Stations
1 and 2 face each other across the leg's channel, station 1 turned by MX on
the back of station 0, and each radius table stands in the row of its
station, facing the same logic. The pT table takes the top of the left
column with its pins down, and the left pins stand beside the spine and the
left column, clear of every SRAM. Only the read data registers are held at
their SRAM pins through global placement.

The floorplan of the last run is given in the following table, with the
leg's height derived from 52% utilization with the SRAMs counted.

==================================  ======================================
Item                                P07
==================================  ======================================
die                                 4672.32 x 1931.58 um
spine                               42 rows, 158.76 um
short leg                           2354.88 x 635.04 um
columns, left to right              left column 256.80 um (pT table at the
                                    top), m0, gap 90.72 um, radius tables,
                                    gap 90.72 um, m1, corridor 74.34 um
rows, bottom to top                 station 0 (R0), station 1 (MX), leg
                                    channel 104.13 um, station 2 (R0)
halos                               40 um on pin edges, 20 um elsewhere
soft blockages                      rows of both gaps, spine to station 2
==================================  ======================================

2. Run P04
==========

P04 had the radius tables in a column at the notch wall, beside m1. The
overflow rose to 6,267, most of it in cells of no capacity over the station
0 row and over ``u_tile0`` and ``u_tile1``::

    Metal2          352977        105837           29.98%             0 /  3 / 840
    Metal3          443412        211883           47.78%             4 /  1 / 954
    Metal4          356749         47103           13.20%             1 /  5 / 3564
    Metal5          443438        137644           31.04%             4 /  1 / 909

The spine under the leg now carried the pins, ties and read data of the
station 0 buffers besides the broadcast and the tile pins, and the router
spilled into the tiles. A count found 407 nets between the leg's channel and
the spine, half of P03's, but they converged on the one gap between the
buffer columns. The placed slack was -0.909 ns on the station 2
interpolation, whose write register settled between its two buffers, 300 um
from the radius table at the wall. Removing the rebuffer chains, kept from
P03, took the repair from -0.733 to -0.978 ns.

3. Runs P05 to P07
==================

P05 put each radius table between its station's buffers, so that the write
register, which drives both, settles next to the interpolation. The leg then
reaches the spine through four openings: the left column, a gap on each side
of the radius tables and a corridor at the notch wall. The spine grew to 38
rows for the station 0 pins, and the chain removal was dropped. The overflow fell
to 68, all horizontal in the spine under the station 0 row, and the placed
slack to -0.298 ns.

After global route the slack was -1.03 ns, on the station 2 interpolation,
with nine rebuffer cells in series within 26 um. Every chain of three or more
in P05 stood within 34 um, so P06 cut each back to its first cell and grew the
spine to 40 rows. The overflow fell to 30, in single cells at the ends of the
station 0 row, where the routes from the openings turn into the spine. The
cut cost 0.03 ns, and the placed slack was -0.404 ns.

The worst path after global route in P06 held no chain and no long wire. It
is the interpolation of the hit intake, a 10 by 4 bit product, a rounding add
and the radius add with saturation, about 34 cells deep, and it loses 0.75 ns
to routed parasitics spread over its stages::

     2    0.015    0.134    0.176    7.491 ^ _22049_/Y (sg13g2_nor2_2)
     8    0.043    0.056    0.177    7.668 ^ fanout2288/X (sg13g2_buf_8)
     1    0.009    0.155    0.139    7.807 v _10362_/Y (sg13g2_a22oi_1)
                   0.155    0.001    7.808 v buffer_wr_data[47]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                    -1.148   slack (VIOLATED)

P07 dropped the chain cut and grew the spine to 42 rows, which leaves a leg
channel of 104 um. The overflow fell to 6, and every one of them lies in the
row of global-route cells just inside the top edge of a tile, where its pins
are reached. Five are at the right end of ``u_tile3`` and one at the right
end of ``u_tile0``, where the tile's ``bcast_road`` pins and ``test_mode``
stand closest together::

	comment: capacity:8 usage:9 overflow:1
	bbox = (4651.2000, 1130.4000) - (4658.4000, 1137.6000) on Layer -

The placed slack was -0.585 ns, again on the station 2 interpolation, now
with 17 rebuffer cells (1.8 ns) on its worst path. The first repair of P05,
P06 and P07 ended at -0.186, -0.410 and -0.504 ns on the same path, so the
narrower leg channel of P07 costs the interpolation some of its room, and
the chains that repair leaves vary from run to run.

P08 ran the timing repair of P07 without its buffering move, so that no
chain could be built. The repair then ended at -2.399 ns, because it could no
longer isolate the interpolation's side loads, and the move was restored.
The committed flow is that of P07.

4. Figures
==========

The following table compares the runs. Timing is at the slow corner after
placement repair with estimated parasitics, and after global route with the
router's parasitics. Hold is with ideal clocks.

=================================  ===============  ===============  ===============  ===============  ===============
Figure                             P04              P05              P06              P07              P08
=================================  ===============  ===============  ===============  ===============  ===============
die, um                            4672 x 1954      4672 x 1947      4672 x 1939      4672 x 1932      4672 x 1932
spine rows                         36               38               40               42               42
utilization, SRAMs counted         51.2%            51.0%            51.0%            51.0%            50.9%
utilization of the rows            43.6%            44.3%            44.2%            44.1%            43.9%
placed cells                       22,188           21,956           21,885           21,941           21,700
setup WNS / TNS, ns                -0.909 / -8.8    -0.298 / -2.0    -0.404 / -4.2    -0.585 / -5.6    -2.357 / -43.4
hold WNS slow / fast, ns           -0.427 / -0.160  -0.416 / -0.153  -0.457 / -0.196  -0.416 / -0.178  -0.416 / -0.178
overflow                           6,267            68               30               6                7
overflow Metal2/3/4/5              840/954/         1/23/0/44        0/12/1/17        0/4/2/0          0/4/2/1
                                   3564/909
setup WNS after global route, ns   -2.35            -1.03            -1.15            -1.36            -3.34
farthest broadcast bit, mm         4.52             4.51             4.51             4.50             -
=================================  ===============  ===============  ===============  ===============  ===============

The farthest broadcast bit is measured on the placement, from the read data
register of ``u_hbuf_s2_m0`` at the left end of the top row to the
``bcast_hit`` pins of ``u_tile3``.

.. image:: pictures/top_columns.png

5. Open Items
=============

The following targets of this pass are not met by P07, the committed flow.

* Global route leaves 6 overflows, all in the cells where the densest tile
  pins are reached from the spine. They follow from the tile's pin spacing
  at its right end and were left to the tile's pin placement.
* The placed slack is -0.585 ns against -0.36 ns, and it is -1.36 ns after
  global route. The interpolation of the hit intake (count stage to write
  register) is 34 to 39 cells deep, and its placed slack moved between
  -0.30 and -0.59 ns over P05 to P07 with the rebuffer chains that repair
  leaves on it. A floorplan change cannot shorten it.
* Hold misses of -0.42 ns (slow) and -0.18 ns (fast) are the SRAMs' data
  input hold times against neighbouring registers with ideal clocks. They
  are left to hold repair after the clock tree.

The floorplan departs from the specification's floorplan section in two
places. The pT table stands at the top of the left column and not at the
foot of the leg, because the foot is the only way from the leg to the spine
that no SRAM blocks. The radius tables stand between their station's
buffers and not next to the hit pins, which leaves the hit pins about 1 mm
from their tables, across three register stages.

The tile's spine budget of 3.2 ns assumes a farthest broadcast bit of
4.53 mm, counted to the right end of ``u_tile3`` at x 4672 um. In P07 the
farthest bit starts at the read data register of ``u_hbuf_s2_m0`` at x 251 um
and y 1727 um, 590 um above the tile row. To the ``bcast_hit`` pins it runs
4.50 mm, which at the same 0.5 ns/mm, 5% derate, 0.45 ns of clock to output
and 0.25 ns for the last branch gives 3.06 ns. Counted to x 4672 um as
before, it runs 5.01 mm and gives 3.33 ns. The hold register was placed next
to ``u_tile3``, 3.43 mm from the ``hold`` pin of ``u_tile0``.

Not run on these placements: the clock tree, detailed route, the power grid
analysis, ``signoff run --early`` and ``make ci``. A global route of P02 with
30 congestion rounds in place of 5 ended with more overflow (2,861), so the
bounded rounds of the flow's global route did not hide a routable result.
