.. ---------------------------------------------------------------------------
.. t28_p26_input_slew_tables.rst
.. Runs T28 and P26: input slew tables in the tile view, flat port margin
.. ---------------------------------------------------------------------------

======================================================================
Runs T28 and P26: Input Slew Tables in the Tile View, Flat Port Margin
======================================================================

1. Causes
=========

The flat timing of run P23 missed functional setup by 0.346 ns at the slow
corner on ``scan_in[21]`` into ``u_tile3``, where the top's sign-off read
+0.102 ns on the tile's Liberty view (*Run P23: Sign-off Repair Stage, Scan
Chain Ends and the Empty Notch*, section 5). ``write_timing_model`` gives
each tile input one scalar setup value and one scalar hold value, taken at
the edge of the tile's own driving cell, so the top's timing cannot see
what a slow edge at a tile pin costs inside the tile. A slew limit at the
view's inputs (run P25) bounded the slews but did not route (*Runs T27 and
P25: Slew Limit at the Tile Inputs, Flat Timing Judged*).

Before this run, the two were compared on the routed top of run P25 (its
detailed route, before its first repair round, with its extracted wires)
and the routed tile of run T27, once flat and once with the top's own
timing on the tile's view, at every tile scan input (24 pins), functional
mode, slow corner:

==============================  ==========================================
view                            flat slack minus the top's own, ns
==============================  ==========================================
scalar view (T27 as built)      -0.162 to -0.242, larger at the slower pins
                                (-0.242 at 0.210 ns of slew, -0.162 at
                                0.079 ns)
view with input slew tables     -0.149 to -0.157 at every pin, whatever
                                its slew
==============================  ==========================================

The slew part is thus gone with the tables. The rest, about 0.155 ns, was
taken apart on ``u_tile3/scan_in[3]`` (+0.157 ns on the view with tables,
+0.002 ns flat): the flat run's port reference, the register nearest the
mean clock arrival over both levels, which lies in ``u_tile1``, is reached
0.059 ns later than the top's own reference; ``u_tile3``'s ``clk`` pin is
reached 0.038 ns earlier in the flat run, where the pin carries the tile's
own clock net in place of the view's pin capacitance; and 0.058 ns lies
between the tile's pins and its register, the tile's own timing against
the value that ``write_timing_model`` wrote for it. The top's own data
path up to the pin is the same in both. These experiments read the
databases of runs T27 and P25 in a scratch folder; their scripts were not
committed.

2. Changes
==========

- Tile view (``flow/abstract.tcl``): after the view of each corner is
  written as before, it is written again at six input slews (0.02, 0.06,
  0.15, 0.3, 0.6 and 1.2 ns), each in an OpenROAD session of its own, side
  by side on one thread each, in which the tile's constraints
  (``jizera_tile_timing.sdc``) put ``set_input_transition`` on the data
  inputs in place of the ``sg13g2_buf_4`` driving cell. Each of the 710
  scalar setup and hold values of the view then becomes a table over the
  constrained pin's transition (template ``input_slew``), from the six
  views. The script stops on a value missing from any of them or a session
  that ended badly. Both the early views (from the tile's clock tree) and
  the routed views get the tables. The widest setup table of the routed
  slow view, at ``scan_in[1]``, runs from -0.797 ns at 0.02 ns to
  -0.529 ns at 0.6 ns of slew.
- Flow-only margin at the top (``flow/constraints/jizera_sme_flat_margin.sdc``,
  read by ``jizera_sme.sdc`` and by the sign-off repair stage after the
  functional SDC): ``scan_in[0]`` to ``scan_in[23]``, the tile scan inputs,
  get 3.80 ns of input delay in place of the interface's 3.60 ns
  (``flat_port_margin_ns`` = 0.20 ns), so that the flow leaves those paths
  the difference of section 1 for the flat timing. Sign-off and the flat
  timing read the interface's budgets unchanged.

Before the run, the top's synthesis to clock tree on these views (the
early views of T27's tree written with the tables) in a scratch folder
gave a placement equal to P23's in its buffers (5,680 repair buffers,
10 timing buffers, -0.283 ns), and a clock tree at -0.908 ns whose worst
paths were the scan inputs into ``u_tile3`` and ``u_tile2`` (-1.001 ns at
``u_tile3/scan_in[5]`` with the margin, 0.249 ns of slew at the pin).

3. Results
==========

3.1 Build
---------

``make signoff THREADS=6`` ran on a clean clone of commit 627235b with an
empty build folder, started at 01:48:55 UTC. A CI run of the same commit
(``.ci/run`` with an empty home folder, at the lowest priority) shared the
machine from 01:52 to 03:07 and passed all twelve steps in 4,491 s. In the
clone's parent folder there is no copy of the locked limits, so the
sign-off runs found the lock check not applicable; ``signoff lock`` in the
project's own checkout reported LOCK PASS, 0 of 2 locked files missing or
changed.

3.2 Tile, run T28
-----------------

The tile's stages read the changed constraints only in the view's slew
sessions, and T28 repeated T27 and T26: its clock tree's last legalization
mirrored 13,058 cells, its final stage read +0.123 ns with 40,655 cells,
and every figure of its sign-off run equals T27's but the simulator's
time. The sign-off run (``signoff run signoff/jizera_tile.toml -j 6
--record``) ended::

   SIGNOFF OPEN jizera_tile (not signed off): 26 passed; open: drc; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

with setup +0.133 ns, hold +0.033 ns, port skew 0.265 ns, clock slew
73.4 ps, 29 of 30 mutants caught (20 of 20 in control logic), 8.62 mW,
IR drop 0.036%, LVS 9 of 9, and DRC open only on the two listed TopMetal
density items (TM1.c, TM2.c). T27's run had 27 passed; the one less is the
lock check (above). Each view session took 31 to 78 s with its six slew
sessions.

3.3 Top, run P26
----------------

The top was laid out on the tile's early views with the slew tables and
with the flow margin on the tile scan inputs. At the slow corner, with hold
at the fast corner; the flow's figures include the 0.20 ns margin where the
worst path is a tile scan input:

====================================  =================  ===================
stage                                 WNS / TNS ns       hold ns
====================================  =================  ===================
placement, placement estimates        -0.283 / -0.77     -
clock tree, placement estimates       -0.908 / -5.16     +0.025
global route, routed estimates        -0.587 / -6.98     -0.138
route, extracted                      -0.857 / -29.72    -0.169
first repair round, extracted         -0.560 / -0.61     +0.011
sign-off repair stage, slow only      -0.339, sized to   +0.068 (slow)
                                      -0.153
final stage                           +0.151 / 0.00      +0.015
====================================  =================  ===================

- Placement put the same 5,680 repair buffers as P23. Global route left no
  overflow; the detailed route took 4,157 s and left 0 markers and one
  antenna net. The first repair round's route ran through three antenna
  rounds and ended with 0 markers and 0 antenna nets (its first pass went
  4,210, 635, 550, 37, 0 violations), unlike P25's, which did not
  converge; the second round split 74 nets and ended with 0 markers and 0
  antenna nets.
- The worst paths from the clock tree to the sign-off repair stage were
  the scan inputs into ``u_tile3`` and ``u_tile2`` under the flow's margin;
  the sign-off repair stage left ``scan_in[23]`` into ``u_tile3`` at
  -0.153 ns with the margin, behind 0.453 ns of slew at the pin, where the
  second repair round's split left a long last wire.
- The sign-off repair stage put 2 clock slew buffers, 3 delay buffers at
  early port registers and 3 sized clock buffers, split 3 antenna nets and
  left 0 router markers and 0 antenna nets.

The top's sign-off run (``signoff run signoff/jizera_sme.toml -j 6
--record``, 05:19 to 07:00 UTC) ended::

   SIGNOFF OPEN jizera_sme (not signed off): 27 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults, record

with LVS 14 of 14, the rule check open on 10 of its 13 items, each a
listed density item, port skew 0.359 ns, clock slew 92.7 ps, IR drop
0.56%, 17.06 mW, mutants 28 of 30 and 19 of 20 in control logic (the three
survivors of P23), bench 16 of 16 and gate-level simulation 24 of 24. Its
timing reports give setup +0.178 ns at the slow
corner (``query_bucket_q[1]`` to ``query_fill[2]`` in station 1; P23 +0.102 ns on a scan input) and hold
+0.041 ns at the fast corner (``u_result_merge`` line 39 to line 40; P23
+0.026 ns), in both modes at every corner.

3.4 Flat timing and the own checks
----------------------------------

The flat timing script (``scripts/flat_timing.tcl``, as ``make
flat-timing`` runs it for each mode and corner) was run by hand on the
sign-off views of T28 and P26 in the run's build folder, while the top's
sign-off run went on; its views (the top's netlist and extracted wires)
were complete by then:

Worst slack in ns, setup / hold, of each section (the hold register's
paths into each tile and the broadcast registers' paths into it):

======================  ===============  ===============  ===============  ===============
section                 func, slow       func, fast       shift, slow      shift, fast
======================  ===============  ===============  ===============  ===============
all paths               0.116 / 0.101    1.962 / 0.033    5.374 / 0.101    6.617 / 0.033
hold into u_tile0       1.443 / 3.239    4.656 / 1.402    33.189 / 3.239   36.401 / 1.402
hold into u_tile1       1.827 / 2.904    4.932 / 1.151    33.573 / 2.904   36.678 / 1.151
hold into u_tile2       3.109 / 1.847    5.484 / 0.679    34.855 / 1.847   37.230 / 0.679
hold into u_tile3       3.040 / 1.947    5.486 / 0.687    34.786 / 1.946   37.232 / 0.687
broadcast into u_tile0  1.841 / 0.607    4.991 / 0.243    33.587 / 0.607   36.737 / 0.243
broadcast into u_tile1  1.381 / 0.663    4.877 / 0.204    33.127 / 0.663   36.622 / 0.204
broadcast into u_tile2  0.666 / 1.436    4.587 / 0.456    32.411 / 1.436   36.333 / 0.456
broadcast into u_tile3  0.213 / 1.924    4.411 / 0.649    31.959 / 1.924   36.157 / 0.649
======================  ===============  ===============  ===============  ===============

Every section of every run is met, so ``make flat-timing`` passes; the
miss of P23 (-0.346 ns) is closed. The worst setup path of the functional
mode is ``scan_in[17]`` into ``u_tile2``'s chain 5 (+0.116 ns), and the
worst hold path at the fast corner is the output register of
``result_data[17]`` to its port (+0.033 ns), in both modes. The runs'
sections with their start and end points are kept in
``runs/t28_p26_flat_timing.txt``.

The own checks of ``make signoff`` started at 07:00 UTC; the target check
and the tile's scan shift had passed when this record was written, and the
rest (the top's scan shift, the four-state check, ``make flat-timing``
itself, the clock report and the readout probe) had not finished.

4. Left open
============

- The density items: TopMetal1 at the tile, TopMetal2 at both levels,
  Activ, Metal2 and Metal3 over the top's extent, and the 800 um windows
  over the notch on Activ and Metal1 to Metal5, each listed.
- The flow did not reach its own margin on the tile scan inputs: the
  sign-off repair stage sizes only, and the scan input paths into
  ``u_tile3`` cross the block in long buffered wires (section 3.3). The
  tile's shift hold gates at its scan inputs (about 0.7 ns at the slow
  corner) are there because the tile's budgets let a scan input arrive at
  0 ns; a hold budget that states the top's earliest arrival would take
  most of them out, at the cost of both levels' runs.
- The rest of the flat difference (0.155 ns at the scan inputs) is carried
  by the flow margin, not modelled: 0.058 ns of it lies inside the tile
  between ``write_timing_model``'s value and the flat run, and its cause
  was not isolated.
- The two helpers that read and write a view's lines in
  ``flow/abstract.tcl`` (the slew tables and the unused slew limit) repeat
  the same seven lines of file handling.
