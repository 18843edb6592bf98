.. ---------------------------------------------------------------------------
.. t21_p14_readout.rst
.. Runs T21 and P14, the per-station readout laid out
.. ---------------------------------------------------------------------------

==================================================
Runs T21 and P14: The Per-Station Readout Laid Out
==================================================

1. Cause
========

The one-entry seed queue dropped seeds with a tile free (111 in the bench's
random and burst arrivals, 3,097 in the long workload), which the
requirements allow only with every tile busy. The per-station readout of
the *Jizera-SME Block Specification*, section 2.4, replaces it: each
station's buffer pair has its own read sequencer, each seed takes the
station order (0, 1, 2) or (1, 0, 2) by the two ports' load, and its reads
start by deadlines 3, 11 and 19 cycles after acceptance. The tile gets a
start strobe, the order and per-station broadcast beats, and fits station 1
first for the second order. Run T20 also showed that the tile's lane fences
cost more at the clock tree and the route than they gained in placement.

2. Changes
==========

- RTL of both levels, on the merge commit 6850e63: the top's dispatch,
  read sequencers (``jz_read_sequencer``), broadcast, bucket-store tracking
  and result line, and the tile's broadcast ports, capture, setup order and
  sagitta unit (*Jizera-SME Block Specification*, section 9). The top's
  broadcast read data registers load only after a read of their station.
- Tile placement without the lane fences, as in run T19.
- Top LVS with the tile's CDL netlist, written by the tile's final stage.
- Top flow: a buffer that drives only antenna diodes is removed in the
  repair stage, and a register on an upper clock net over the slew target
  gets a buffer of its own. Neither took effect in run P14, which stopped
  before its repair stage.

Both levels were built by the committed flow from synthesis, the tile at
four threads to global route and eight from there, the top at four.

3. Results
==========

3.1 Tile
--------

The tile's synthesis grew by 153 cells to 32,644. Its stages gave, at the
slow corner, setup and the total negative slack, and hold at the fast
corner:

==================================  =========  =========  =========
stage                               WNS ns     TNS ns     hold ns
==================================  =========  =========  =========
clock tree, placement estimates     -0.021     -0.051     +0.034
global route, routed estimates      -0.454     -3.60      +0.028
route, extracted                    -1.354     -68.3      -
repair round 1, extracted           -0.796     -10.98     -
final, extracted                    -0.498     -6.59      +0.049
==================================  =========  =========  =========

Global route left no overflow. The first repair round added 24 cells,
resized 155 and rerouted 554 nets with no marker and no antenna fault; the
second split 48 long nets, with no marker. The final tile holds 39,840
cells. The worst class is a lane's square stage, from
``g_lane[1].u_lane.square_sum_u`` through the squarer's tree and its adder
to the sign of the product stage's Booth digit 7, a long xor and xnor
chain ending at an ``sg13g2_xnor2_1`` on 65 fF, the class of run T19. The
tile's clock report gives register arrivals of 1.787 to 2.172 ns at the
slow corner, and the 20 worst setup paths see -0.300 ns of skew. Stage
times at eight threads: global route 767 s, route 3,988 s, first repair
round 4,756 s, second 1,807 s.

The tile's sign-off run on these databases was cut off when the machine
was replaced, and the databases were lost with it; it gave no figure.

3.2 Top
-------

The top's synthesis grew from 15,265 to 17,239 cells (1,071,831 to
1,104,910 um2 of cells), mostly the seed fields that each tile's seed keeps
for its deferred reads, the clear checks of the four tiles' buckets and the
three sequencers. After the clock tree it held 25,983 cells, with setup
at -0.501 ns at the slow corner on placement estimates, from ``scan_in[23]``
across the top to ``u_tile3``'s chain input, and hold met (+0.015 ns fast).

Global route did not converge. After more than 120 rounds of the router's
overflow removal in 55 minutes (run P13 needed 17 rounds in 11 minutes) the
stage was stopped. A separate pass on the same tree database with five
rounds left 1,479 overflowing edges, all horizontal capacity on Metal3 and
Metal5 (Metal2 245, Metal3 479, Metal4 326, Metal5 429), in the spine above
the tiles and under the short leg, from x 1,400 to 2,600 um and y 1,000 to
1,450 um. The spine's 42 rows were sized for about 400 nets; the readout's
bucket tracking and the per-tile seed fields add wires along it. The top
was therefore not routed in this run.

3.3 Top LVS with the tile's netlist
-----------------------------------

The top's LVS was run once more on the layouts of runs T20 and P13 with the
sign-off command of version 1.6d. Without a netlist for the tile it again
passed 13 of 14 items and asked for the tile's SPICE or a tile run whose
DRC passed. With the tile's CDL netlist, written by OpenROAD's
``write_cdl`` from the tile's final database, it passed 14 of 14 items in
79 minutes, the tile's inside included. The 'tool:' row for that item is
withdrawn, and the tile's final stage now writes the netlist.

4. Open Items
=============

- The top does not route with the readout's added nets along the spine.
  The spine's height, or where the dispatch's per-tile seed fields and the
  bucket tracking sit, is to be changed before the top's next run; the
  outline goal leaves 92,800 um2 of the die area.
- The top's sign-off figures in the README and the pending list are those
  of run P13, on the RTL before the per-station readout.
- Four-state and flat timing were not run again, since they need the final
  netlists of both levels.
