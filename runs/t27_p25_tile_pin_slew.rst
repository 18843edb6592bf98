.. ---------------------------------------------------------------------------
.. t27_p25_tile_pin_slew.rst
.. Runs T27 and P25: a slew limit at the tile's inputs, flat timing judged
.. ---------------------------------------------------------------------------

=====================================================================
Runs T27 and P25: Slew Limit at the Tile Inputs, Flat Timing Judged
=====================================================================

1. Causes
=========

In run P23 flat timing missed functional setup by 0.346 ns at the slow
corner on ``scan_in[21]`` into ``u_tile3``'s chain 3, a path that the top's
sign-off met by +0.102 ns on the tile's Liberty view (*Run P23: Sign-off
Repair Stage, Scan Chain Ends and the Empty Notch*, section 5). The two
differ inside the tile: the chain's first cell there, a shift-mode hold gate
(``sg13g2_dlygate4sd3_1``), took 0.695 ns at the tile's own input slew of
0.035 ns and 1.145 ns behind the top's 0.51 ns at the pin. The view that
``write_timing_model`` writes gives each input one scalar setup value and
one scalar hold value, taken at the tile's own input slew, so the top's
timing cannot see what a slow edge at a tile pin costs inside the tile. 22
of the 24 tile scan inputs saw more than 0.1 ns of slew in P23. The flat
timing script reported its sections without judging them.

2. Changes
==========

- Tile view (``flow/abstract.tcl``): after ``write_timing_model``, every
  input pin of the view with a capacitance above zero gets
  ``max_transition : 0.15`` (``tile_input_slew_ns``), 178 pins a view; the
  clock, the supply pins and the unread pins stay without it. The top's
  electrical repair (placement, global route, both repair rounds) then
  keeps the slew at each tile input within 0.15 ns, and sign-off's
  electrical check judges it there. Within that slew, the hold gate's delay
  differs from the view's by up to about 0.11 ns at the slow corner, which
  the view's scalar arcs still do not show.
- Last repair stage of the top (``flow/eco_signoff.tcl``), a new step 3,
  slew at the tile inputs: at the slow corner, each tile input over
  ``eco_tile_pin_slew_ns`` (0.135 ns) whose driver is an ``sg13g2_buf_*``
  gets that driver sized to ``sg13g2_buf_16``; any other slow pin is
  listed. The stage's report gains ``tile_pins_slow``,
  ``tile_drivers_sized`` and ``tile_pins_slow_left``. Setup sizing and the
  legalization and routing step follow as steps 4 and 5.
- Flat timing (``scripts/flat_timing.tcl``, ``make flat-timing``) now
  judges: a section whose worst slack is below zero is marked ``VIOLATED``,
  and the script ends with ``flat_timing: FAIL, N sections below zero
  slack`` and exit status 1. ``make flat-timing`` prints every section and
  fails on a failed run.
- ``make flat-timing-fails`` gains a case in which twelve
  ``sg13g2_dlygate4sd3_1`` cells stand in front of ``u_tile3``'s ``hold``
  pin in a copy of the top's netlist (``scripts/break_netlist.py delay``);
  the flat run must then mark the hold section into ``u_tile3`` violated
  and fail.

3. Results
==========

3.1 Build
---------

``make signoff THREADS=6`` ran on a checkout of commit dedde75 with an
empty build folder, started at 19:18 UTC, on a machine that a CI run of
the same commit shared from 19:19 to 20:15 (the CI run passed all twelve
steps in 55 minutes). The tile's route and first repair round took 2,818 s
and 1,799 s against 1,094 s and 746 s in a build of the previous commit
on the same machine without the CI run beside it, so the stage times
below are not a figure of the flow alone. The top did not reach sign-off:
its first repair round's detailed route did not converge (section 3.3),
and the run was stopped in it at 00:28 UTC, 5 h 10 min after the start,
so that this session could land. The own checks of ``make signoff`` did not run.

3.2 Tile, run T27
-----------------

The tile's stages do not read the view's limit, and T27 repeated T26: its
clock tree's last legalization mirrored 13,058 cells, its final stage read
+0.123 ns with 40,655 cells, and its sign-off run (``signoff run
signoff/jizera_tile.toml -j 6 --record``) ended::

   SIGNOFF OPEN jizera_tile (not signed off): 27 passed; open: drc

with setup +0.133 ns, hold +0.033 ns, port skew 0.265 ns, clock slew
73.4 ps, 29 of 30 mutants caught (20 of 20 in control logic), 8.62 mW,
LVS 9 of 9, and DRC open only on the two listed TopMetal density items.
Three one-call builds on this machine (T26, a build of commit 27e94f9
that was not recorded further, and T27) thus gave the same tile; T25,
which was built in stages, is the one that differs.

Stage times in seconds: synthesis 67, placement 241, clock tree 240,
global route 290, route 2,818, first repair round 1,799, second 1,678,
final 63; the sign-off run's rule check took 4,163 s of it.

3.3 Top, run P25
----------------

The top was laid out on the tile's early views, whose 178 data inputs each
carry the 0.15 ns limit. At the slow corner, with hold at the fast corner,
against P23:

==================================  ================  ================
stage                               P25 WNS / TNS ns  P23 WNS / TNS ns
==================================  ================  ================
placement, placement estimates      -0.265 / -0.35    -0.287 / -0.33
clock tree, placement estimates     -0.741 / -3.47    -0.772 / -2.75
  hold at the fast corner           -0.005            +0.020
global route, routed estimates      -0.565 / -3.28    -0.720 / -5.24
  hold at the fast corner           -0.182            -0.089
first repair round, extracted       -1.065 / -28.09   -
==================================  ================  ================

- Placement put 6,378 repair buffers into 1,345 nets. A placement test
  of the same top on the tile's early views without the limit, in the
  build of commit 27e94f9, put 5,680; there the tile pins read 4 over
  0.5 ns of slew, 75 from 0.25 to 0.5 ns and 698 from 0.15 to 0.25 ns
  after placement, and with the limit 1, 15 and 110. The one over 0.5 ns
  was ``u_tile3/scan_in[5]`` at 1.01 ns, where setup repair had taken out
  the repeaters of a 1.66 mm wire; later electrical repairs were expected
  to mend it, which this run did not reach.
- Global route left no overflow.
- The detailed route took 8,297 s. Its first pass ended with no marker
  after five iterations, and the antenna check then found 102 nets (111
  pins) over a rule. The first antenna round put 162 diodes, and its
  route held 20
  violations through three guide-tile iterations of 9 to 19 minutes each
  before the eighth iteration cleared them; the second round put 31 diodes
  for 23 nets and routed clean, and left 3 antenna nets for the repair
  rounds, where P23's route had left one.
- The first repair round found 150 slew, 6 fanout and 25 capacitance
  violations on the extracted wires and put 164 buffers (4 cells
  resized); setup repair resized 61 cells and reached +0.104 ns on its own
  estimate, with hold +0.030 ns at the fast corner. It changed 805 nets
  and destroyed the wires of 475. Its detailed route then found 20,003
  violations in its first iteration and 6,747, 6,701, 5,233, 4,696,
  4,032, 3,943 and 3,873 in the next seven, taking 13, 8, 4, 22, 22, 15,
  10 and 12 minutes; P23's whole first round took 579 s with 228 cells added. The
  run was stopped in the ninth iteration, after 1 h 38 min of routing.

The router writes its violation report only at the end of a route, so the
places of those violations were not read, and the cause was not found in
this run. The placement picture is ``runs/pictures/top_p25_placed.png``.
The limit is taken off (section 4).

3.4 Flat timing check on real views
-----------------------------------

``make flat-timing-fails`` ran once on the netlists of T27's final
database and P25's placed database, with their placement parasitics. The
copy with ``u_tile3``'s ``hold`` pin left open failed with no path into
the pin, and the copy with twelve delay cells in front of it failed with
the hold section into ``u_tile3`` at -3.719 ns of setup, marked
``VIOLATED``, and ``flat_timing: FAIL, 4 sections below zero slack``; the
target passed. ``make flat-timing`` on the same views failed, as it must
on a top without its clock tree: functional setup -0.626 ns at the slow
corner on ``scan_in[23]`` into ``u_tile3``, and hold -0.441 ns at the slow
corner and -0.192 ns at the fast one into an SRAM's data pin in both
modes, with every hold and broadcast section into the tiles met. These
are placement figures of the top, not a judgement of the design.

4. After the run
================

The limit in the tile's view and the repair stage's tile pin step are
taken off (``tile_input_slew_ns`` and ``eco_tile_pin_slew_ns`` set to 0;
the code stays), so that the flow is again the one that built P23 and
repeated it in P24. ``make flat-timing`` now judges, and on P23's views it
fails with the functional setup miss of -0.346 ns; that miss is listed
under ``flat_timing`` in the pending list.

5. Left open
============

- Flat timing setup at the scan inputs into ``u_tile3`` in the functional
  mode, -0.346 ns on P23's views, listed. A slew limit at the tile's
  inputs bounded the slews after placement, but the top then did not
  route in the time of one session (section 3.3); a cell at each tile
  scan input inside the tile that takes the top's slow edge, or a tile
  view with slew-dependent setup values, are the remaining ways.
- Why the top's first repair round did not route with the limit: the
  router's violation report of that stage was not reached.
- The top was not built from commit dedde75 to sign-off, and the own
  checks of ``make signoff`` did not run on it.
