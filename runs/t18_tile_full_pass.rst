.. ---------------------------------------------------------------------------
.. t18_tile_full_pass.rst
.. Tile run T18, first full pass from the sources to sign-off
.. ---------------------------------------------------------------------------

==========================================
Run T18: Tile from Its Sources to Sign-off
==========================================

1. Cause
========

Run T16 read 0.6 ns worse at sign-off, which extracts at maximum RC, than its
own nominal estimate, and the repair stage of run T17 could not size the
gates on the nets that it changed, for want of wire estimates. This run
takes the tile from a clean build folder through every stage with the
changes below, and judges it with ``signoff run`` in both modes.

2. Changes
==========

- Wire estimates by corner (``flow/wire_rc.tcl``): the kit's nominal layer
  values scaled by 1.12 at the slow corner and by 0.88 at the fast one, as
  sign-off extracts at maximum and minimum RC. Every stage sources it.
- Rebuffer chains removed after setup repair at placement and after the
  tree (``flow/open.tcl``): 46 and 55 cells in this run. A trial of this run
  had shown 15 ``sg13g2_buf_1`` in a row costing 1.7 ns on a product path.
- Global route repair in two rounds on the routes that detailed routing
  follows, with a second slew and capacitance repair after the fresh full
  route, which in a trial of this run had detoured an ``sg13g2_o21ai_1`` into
  0.19 pF.
- Extraction by corner (``flow/extract_corners.tcl``): nominal rules for the
  typical corner, scaled to maximum and minimum RC for the slow and fast
  ones. The repair stage reads those of the routed database alone, since the
  resizer refuses global-route estimates beside them (EST-0104), and
  repairs hold when either corner misses.
- The abstract written from the final database, one session a corner, with
  obstructions over the whole outline on Metal1 to Metal5; the same views
  from the tree (``make tile-early``) serve the top while the tile is routed.

3. Results
==========

Every stage ran from the committed files of commit 5ac88a8 into an empty
build folder. The tile's GDS was streamed by that commit's stream script;
its later fix changes only the merge of hard blocks at the top and which
empty cells it rejects. A first run of the repair stage was lost when its
script was edited while it ran, and the stage was run again. The figures are each stage's own report at the slow corner,
with estimates up to global route and extracted wires after it.

==============================  ==========  ==========  ==========  ==========  ==========
Figure                          placement   tree        groute      route       final
==============================  ==========  ==========  ==========  ==========  ==========
setup WNS, ns                   -0.052      -0.087      -0.644      -1.102      -1.014
setup TNS, ns                   -0.110      -0.268      -8.490      -46.680     -24.681
hold WNS (fast), ns             +0.095      +0.017      +0.008      +0.007      +0.032
insertion delay (slow), ns      -           1.79-2.44   1.80-2.53   -           -
chained rebuffer cells removed  46          55          -           -           -
cells                           -           39,765      39,836      -           -
==============================  ==========  ==========  ==========  ==========  ==========

The detailed route ended with no router marker and no antenna net, on
3,290 mm of signal wire, in 83 minutes at eight threads, beside the top's
route. The repair stage estimated -0.211 ns after setup repair, added 44
cells, resized 112 and rerouted 464 nets, and its incremental route ended
with no marker and no antenna net on 3,283 mm of wire. The final stage,
on the rerouted nets, read -1.014 ns, so the reroute gave back most of
what the repair had won.

4. Sign-off
===========

``signoff run signoff/jizera_tile.toml --record`` judged the final
database and GDS in both modes. Its verdict was SIGNOFF FAIL, with 24
checks passed and three failed, two of them on stale rows of the pending
list:

::

   FAIL  structure    7 of 8 items passed, 38 s
           fail pending/unread_input: nothing fails under the pending row jizera_tile:structure:unread_input: remove the row
   FAIL  electrical   17 of 20 items passed, 313 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout6705/X 320.4 fF (at most 300), fanout6708/X 313.1 fF (at most 300)
           fail pending/slew/*: nothing fails under the pending row jizera_tile:electrical:slew/*: remove the row
   OPEN  slack        35 of 36 items passed, 316 s
           fail setup/func/slow_1p08V_125C: -1.0306 ns (at least 0), g_lane[0].u_lane.spread_triple[11]$_DFF_PN0_/Q to g_lane[0].u_lane.key_ax_carry[39]$_DFF_PN0_/D; 108 of 9314 endpoints miss, by 24.69 ns in all
   PASS  lvs          9 of 9 items passed, 753 s
   PASS  drc          3 of 3 items passed, 2824 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row jizera_tile:record: remove the row
   figures: ... power_mw=8.5169 period_ns=7.2727 setup_slack_ns=-1.0306 hold_slack_ns=0.024439 ...

The pending list was then brought up to date: the stale rows went, and
the capacitance miss was listed. The whole run was made again on the same
database and GDS, and ended open, with nothing failed that the list does
not hold::

   OPEN  electrical   ...
   OPEN  slack        ...
   PASS  drc          3 of 3 items passed, 2478 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN jizera_tile (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Its figures: 39,887 placed cells, 3,283 mm of signal wire, 8.52 mW at the
typical corner, of which 4.85 mW in the clock, and a static IR drop of
0.045% (0.53 mV), fed at the tile's Metal5 pins.

The 16 slew misses of run T17 are gone, and the setup miss fell from
-1.507 to -1.031 ns. Routing, antennas, LVS, DRC, IR drop, power,
gate-level simulation, equivalence and the RTL comparison all pass on the
repaired layout. The mutant run passed its bars, with survivors listed in
section 5.

5. What Failed
==============

- Setup, -1.031 ns at 108 of 9,314 endpoints, in the lanes' key stage. The
  repair stage's estimate of -0.211 ns rests on nets without wire, and the
  incremental route detoured them again. The next round must repair with
  estimates of the rerouted nets, or route the changed nets before the
  last sizing.
- Capacitance, two ``sg13g2_buf_1`` fanout buffers at 320.4 and 313.1 fF
  against 300 fF.
- The mutant run passed its bars, and these mutants survived; each needs a
  bench case that kills it::

     survivor 20 (all): rtl/jz_tile_select.sv:282: u_select.close_valid is never reset
     survivor 24 (all): rtl/jz_tile_select.sv:124: 'equal[index+span] && equal[index]' stuck at 1 in 'equal[index+span] && equal[index]', in the logic of u_select.g_compare[1].beats
     survivor 28 (all): rtl/jz_tile_select.sv:124: 'left[index] == right[index]' stuck at 1 in 'equal[index+span] && equal[index]', in the logic of u_select.g_compare[1].beats

6. Not Checked Here
===================

The DRC run did not check density ("note: density was not checked"), and
the tile has no metal fill. The RTL comparison rests on 20,000 random
cycles for 40 of 14,210 compare points, which the proof left open. The
equivalence and RTL checks compare with ``scan_en`` low only. The run was
made stage by stage with the make targets, from an empty build folder,
and not by one call of ``make signoff``.
