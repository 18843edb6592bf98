.. ---------------------------------------------------------------------------
.. t19_p11_repair_rounds.rst
.. Runs T19, P11 and P12, repair rounds on extracted wires
.. ---------------------------------------------------------------------------

==================================================
Runs T19, P11 and P12: Repair on Extracted Wires
==================================================

1. Cause
========

After runs T18 and P10 the tile missed setup by 1.031 ns and the top by
0.875 ns, with hold at the top missed by 0.493 ns. The tile's repair stage
had sized cells only, and it judges every net that it changes without wire
(EST-0027). Its worst path was left on an ``sg13g2_o21ai_1``, a cell with
no larger size, driving 0.157 pF of wire to a far register, behind an
``sg13g2_buf_1`` fanout buffer on 0.31 pF::

   8    0.315    1.988    1.444    5.506 ^ fanout6708/X (sg13g2_buf_1)
   1    0.156    2.321    1.856    9.265 ^ _49557_/Y (sg13g2_o21ai_1)
                                   -0.995   slack (VIOLATED)

The top had no repair stage at all: its incremental global route stopped
on a heap underflow (GRT-0183) after it had dropped the clock nets'
non-default rules to ease congestion (GRT-0273).

2. Changes
==========

- First round (``flow/eco.tcl``), both levels: the non-default rules are
  taken off every net (152 in the tile, 82 in the top) before the
  incremental global route, and setup repair may add buffers (never remove
  them, at most 3% of the cells). The top's final views now come from this
  round. The underflow did not recur.
- Second round (``flow/eco_wires.tcl``), tile only: the first round's
  database is extracted in a session of its own, and every net with a pin
  over 1.2 ns at the slow corner gets an ``sg13g2_buf_8`` beside its driver,
  which then drives the wire and every load. Hold is repaired if either
  corner misses its margin, and only the new cells are legalized and their
  nets rerouted.
- The top's rule check leaves out the kit's extra decks, as a release does
  above 10,000 cells (its configuration says why). The tile's run keeps
  them.

3. Results
==========

Every stage ran on the routed databases of runs T18 and P10, with the
committed files of commit 4af0933. The figures are each stage's own
report at the slow corner on extracted wires, and the sign-off figures of
the timing checks on the final database.

The tile's first round found the same paths as before. Its buffering moves
failed (RSZ-0075, ``makeBufferedNet failed``), so it added 49 cells against
44, resized 112 and rerouted 464 nets, for -0.995 ns. The second round
split 71 nets, driven by 20 ``sg13g2_xor2_1``, 20 ``sg13g2_buf_1``, 16
``sg13g2_xnor2_1``, 10 ``sg13g2_o21ai_1`` and 5 others, and rerouted them
with no marker and no antenna net after one antenna round. The stage took
29 minutes at eight threads, its extraction included.

The top's first round added 235 cells, 199 of them hold buffers, resized
163 and rerouted 573 nets, with no marker and no antenna net on 3,342 mm
of signal wire, in 28 minutes at eight threads.

The following tables give the figures of each run, at the tile and at the
top.

==============================  ============  ============  ============  ============
Figure                          T18 final     T19 round 1   T19 round 2   sign-off
==============================  ============  ============  ============  ============
tile setup WNS, ns              -1.014        -0.995        -0.310        -0.295
tile setup TNS, ns              -24.68        -24.75        -2.55         -2.40
tile hold WNS, ns               +0.032        +0.031        +0.031        +0.022
tile cells over 300 fF          2             -             -             0
==============================  ============  ============  ============  ============

=============================  ==========  ==========  ==========
Figure                         P10         P11         P12
=============================  ==========  ==========  ==========
top setup WNS, ns              -0.875      -0.545      -0.591
top setup endpoints missed     217         14          12
top hold WNS, ns               -0.493      -0.010      -0.018
recovery WNS, ns               -0.165      met         met
scan output WNS, ns            -0.319      met         met
cells over 300 fF              0           0           1
pins over the slew limit       3           3           3
=============================  ==========  ==========  ==========

The top's figures are those of sign-off's timing checks, for P12 from a
run of those checks alone (``--only parasitics,slack,electrical,clocks``).
Run P12 was a second round at the top as at the tile: it split
127 nets (43 ``sg13g2_a221oi_1``, 16 ``sg13g2_or4_1``, 11 hold buffers and
others), then repaired hold, and one of those hold buffers came out at
314.1 fF. Setup and hold read no better than after the first round, so the
top keeps the first round's database and P12 is not part of the flow.

The three slew misses at the top are the antenna diodes on ``test_mode``,
one 3.5 mm net from the port to all four tiles. Run P12's buffer at the
port changed them from 3.325 to 3.275 ns only, so the wire's resistance
sets them, and the net needs repeaters.

4. Sign-off
===========

``make signoff THREADS=12`` ran on the build folder that held these
stages, so that it rebuilt nothing and began with the tile's sign-off. Its
stages are up to date by the content of their inputs, which are those of
commit 746cf85, and the run took 67 minutes in all. The tile's run came
first, then the top's, then the project's own checks::

   SIGNOFF OPEN jizera_tile (not signed off): 26 passed; open: slack; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   PASS  drc          3 of 3 items passed, 893 s
         note: black boxes, not checked inside: jizera_tile (passed in .../signoff/jizera_tile/report.json)
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  lvs          13 of 13 items passed, 840 s
   OPEN  levels       0 of 1 items passed, 0 s
         fail jizera_tile: build/signoff/jizera_tile/report.json says OPEN [open: listed at the block's level]
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN jizera_sme (not signed off): 26 passed; open: slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults, record
   PASS  check-targets
   PASS  scan-shift-tile
   PASS  scan-shift-top
   OPEN  four-state, listed as four_state
   PASS  flat-timing
   PASS  clock-report

This is the first verdict of the top: every check was judged in both
modes, and all that failed is on the pending list. The tile's DRC, with
the kit's extra rules, passed in 32 minutes. The top's rule check takes
the tile from the tile's passing run, and ran in 15 minutes. The tile
used 8.52 mW and the top 49.2 mW in all, with static IR drops of 0.045%
and 0.23%. The mutant runs left one survivor at the tile (20) and three
at the top (23, 24 and 106). The bench's compare case killed the
three survivors in the select's compare tree, and it joins the precision
run, since the specification allows twelve bench runs.

Flat timing on both final netlists gave, at the slow corner, setup
-1.106 ns from ``hit1_data[23]`` (the hit input's budget), and hold
-0.164 ns (fast -0.082 ns) from the ``result_data[26]`` register to the
``scan_out[27]`` port. Hold into every tile's hold pin and on the
broadcast paths into each tile was met, the least being +0.059 ns into
``u_tile1`` at the fast corner, where run P10 had missed by 0.165 ns
into ``u_tile0``.

5. What Failed
==============

- Tile setup, -0.295 ns at 22 of 9,314 endpoints, in the lanes' key
  stage, the worst through an ``sg13g2_xnor2_1`` whose 85 fF were under the
  second round's threshold.
- Top setup, -0.545 ns at 14 of 8,422 endpoints, all behind the hit
  inputs' budget of 2.6 ns.
- Top hold, -0.010 ns at 3 endpoints at the fast corner, from the hit
  inputs into the intake's pin registers.
- Top slew, the three antenna diodes on ``test_mode`` (3.325 ns against
  2.507 ns), which need repeaters on that net.
- Top clock slew, 287 ps at the typical corner at 8 pins, where a register
  hangs on an upper net of the tree of ``u_result_merge``'s gated clock
  that spans 930 um; and port skew, 0.555 ns at ``result_data[29]``.
- Four-state: ``scan_out[26]`` unknown in functional mode, as before.
- The mutant survivors 20 (tile), 23, 24 and 106 (top). A probe of the
  bench found them not to be told apart from the specified behaviour at
  the pins: the two registers without reset are loaded with zero while the
  reset is held, the reset synchronizer's first stage changes only the
  first acknowledge time, which the interface leaves open, and the
  inverted clock of one configuration register changes only the moment of
  a write that a seed may see either way. They stay listed here.

6. Not Checked Here
===================

The top's rule check left out the kit's extra rules, and neither level
was checked for density or has metal fill. The top's antenna check cannot
see the tile's inputs, for want of gate area in its LEF. The equivalence
and RTL checks compare with ``scan_en`` low only, and 40 of the tile's
14,210 compare points rest on random cycles. ``make signoff`` rebuilt no
stage here, since every stage of this build folder was current; a run
from an empty folder would take about four hours by the stage times of
runs T18 to T19 and P10 to P11, most of it in the tile's detailed route
and repair rounds. The second repair round was tried at the top as run
P12 and is not part of the flow.
