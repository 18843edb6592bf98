.. ---------------------------------------------------------------------------
.. p23_signoff_eco.rst
.. Run P23: a repair stage judged as at sign-off, chain ends and the notch
.. ---------------------------------------------------------------------------

=====================================================================
Run P23: Sign-off Repair Stage, Scan Chain Ends and the Empty Notch
=====================================================================

1. Causes
=========

The top of run P22 ended its sign-off run with four misses that its flow
had not read, and one own check failing (*Runs T25 and P19 to P22*):

- setup -0.033 ns at ``scan_in[23]`` into ``u_tile3``'s ``scan_in[5]``,
  where the flow's final stage read +0.080 ns. The flow times a level with
  the slow and fast corners loaded in one session, and the port reference
  of the SDC (the register nearest the mean clock arrival at every loaded
  corner) is then not the register that sign-off picks with one corner
  loaded. On P22's final database, the slow corner loaded alone and the
  functional SDC read after the extracted wires read -0.096 ns on the same
  path;
- port skew 0.523 ns at ``u_control.seed_seen_q`` (3.478 ns against a mean
  of 4.001 ns), and four ``g_line`` valid registers of the result merge
  0.40 to 0.48 ns late behind ``sg13g2_buf_4`` clock buffers of 0.29 ns
  output slew;
- clock slew 181.5 ps at the typical corner on ``u_result_merge.code_q[3]``,
  ``[7]``, ``[11]`` and ``[12]``, 800 um from their leaf buffer;
- one antenna net, ``net8715``, 1.09 mm of Metal2 from its driver to the
  repeater ``wire3312``. Both repair rounds' antenna rounds put ten diodes
  beside ``wire3312`` and the ratio stayed at 294.94;
- the four-state check found ``scan_out[31]`` unknown after both resets:
  the configuration chain ended on ``access_wdata[7]``, the register of
  ``reg_wdata[7]``, which loads its input in every ``cfg_clk`` cycle.

2. Changes
==========

- Scan stitch (``flow/scan_stitch.tcl``): a level that sets
  ``scan_end_off_inputs`` keeps every chain from ending on a flop that
  loads an input port, directly or through buffers; the last segment of
  such a chain trades places with the nearest segment before it that ends
  elsewhere. The top sets it, and its configuration chain now ends on
  ``reg_rdata[23]``, which reset clears and which loads only on a read.
  The tile leaves it unset, and its stitch is unchanged.
- A last repair stage at the top, ``eco_signoff`` (``flow/eco_signoff.tcl``),
  after the second repair round and before the final stage. It works one
  corner a session, with the functional SDC read after the extracted
  wires, as sign-off does:

  1. at the typical corner it lists the register clock pins over 145 ps of
     slew (the goal is 150 ps);
  2. at the slow corner each group of listed pins on one net gets an
     ``sg13g2_buf_8`` at the group's centre;
  3. every port register further than 0.40 ns from its clock's mean (the
     goal is 0.5 ns) is brought back: an early one gets ``sg13g2_buf_2``
     stages at its clock pin until it is within 0.30 ns, and on a late
     one's clock path every buffer weaker than ``sg13g2_buf_16`` with an
     output slew over 0.15 ns is sized up;
  4. setup is repaired by sizing alone to 0.10 ns, so that every change is
     judged on the extracted wires (a new buffer's nets have none);
  5. the changed cells are legalized, their nets routed again, and the
     antenna rounds follow until the checker finds no net: a violated pin
     further than 300 um from its driver gets an ``sg13g2_buf_8`` midway,
     which halves the wire that each gate collects, and a nearer one gets
     the usual diode.
- Metal fill (``flow/fill.py``): the script read the DEF's layer blockages
  only up to the ``COMPONENTS`` section, and the blockages come after it,
  so no blockage was read and the top's notch was filled on Metal1 to
  Metal5 and TopMetal1 (found by the views check of this run, section 4).
  It now reads them, and names the layers it read.

3. Results
==========

3.1 Build
---------

P23 was built in a build folder of its own on this machine, with the tile
of run T25 copied in: the tile's stages were current, and its global
placement ran again for the changed stitch script and gave the same
database, so that its later stages did not run. The top was built from its
synthesis on commit 151ca6c with ``make top-eco-wires THREADS=6`` (route
and repair rounds at eight threads), and then finished with ``make signoff
THREADS=6`` on commit 901d47c, which ran the new stage, the final stage,
the layout and both levels' sign-off runs and the own checks. The fill
change of commit 5f756a8 came after that run: the top's layout stage and
the rule, layout and antenna checks were run again on it (section 3.5).

The stitch change moved one chain end, so placement differs from P22 from
global placement on. At the slow corner, with hold at the fast corner:

==================================  =========  =========  =========
stage                               WNS ns     TNS ns     hold ns
==================================  =========  =========  =========
placement, placement estimates      -0.287     -0.33      -
clock tree, placement estimates     -0.772     -2.75      +0.020
global route, routed estimates      -0.720     -5.24      -0.089
sign-off repair stage, slow alone   -0.027     -0.03      -
  after its sizing                  +0.115     0.000      -
final, both corners loaded          +0.162     0.000      -0.001
==================================  =========  =========  =========

Global route left no overflow; the route and the first repair round (228
cells added, 55 resized) left one antenna net each, and the second round
split 72 nets and left none. The sign-off repair stage found 5 clock pins
over its slew bound at the typical corner (4 on the result merge's leaf,
and ``stale_keep_q`` at 142.6 ps, under the 145 ps bound of the stage's
final version), 315 port registers of both clocks with 5 over 0.40 ns, put
three ``sg13g2_buf_2`` at ``seed_seen_q``'s clock pin and sized up three
``clksplit`` buffers of the result merge's segment trees, sized five
buffers of the ``scan_in[21]`` and ``scan_in[23]`` repeater chains, and
split one net for its antenna (the new clock buffer's input, 800 um from
its leaf buffer). Its route left no marker and no antenna net. Stage
times: route 1,593 s, first repair round 579 s, second 558 s, sign-off
repair stage 337 s, its survey 7 s.

The final stage's own figure of hold, -0.001 ns at the fast corner on
``buffer_wr_data[31]`` into ``u_hbuf_s0_m1``, is the flow's two-corner
session; sign-off read +0.026 ns on that path.

3.2 Tile sign-off
-----------------

The tile's sign-off run (``signoff run signoff/jizera_tile.toml -j 6
--record``) ended as T25's did::

   SIGNOFF OPEN jizera_tile (not signed off): 27 passed; open: drc

with setup +0.233 ns and hold +0.032 ns, LVS 9 of 9, mutants 29 of 30
caught, and DRC open only on the two listed TopMetal density items.

3.3 Top sign-off
----------------

The top's sign-off run (``signoff run signoff/jizera_sme.toml -j 6
--record``, 40 minutes) ended::

   SIGNOFF OPEN jizera_sme (not signed off): 28 passed; open: drc

- slack passed 36 of 36 items: setup +0.102 ns at the slow corner
  (``scan_in[21]`` to ``u_tile3``'s ``scan_in[3]``), +1.245 ns typical,
  +1.863 ns fast; hold +0.126 ns slow and +0.026 ns fast
  (``buffer_wr_data[31]`` into ``u_hbuf_s0_m1``); both modes;
- clocks passed 16 of 16: port skew 0.347 ns for ``clk`` at the slow corner
  (``g_station[1].u_hit_intake.pin_data_q[26]``), 0.062 ns for
  ``cfg_clk``, none of 228 and 84 port registers over; clock slew 141.1 ps
  at the typical corner, none of 4,216 pins over;
- antenna passed, no net over a rule; electrical 19 of 19;
- LVS 14 of 14, goals 7 of 7 (die 9,148,822 um2), IR drop 0.558% on VDD and
  0.243% on VSS, power 17.12 mW, mutants 28 of 30 and 19 of 20 in control
  logic;
- DRC open only on the listed AFil.g, AFil.g2 and TM2.c items.

3.4 Own checks
--------------

Run one by one on P23's databases: check-targets, scan-shift-tile,
scan-shift-top, four-state, clock-report, readout-probe and flat-timing
passed. Four-state finds every output known after both resets, with
``scan_out[31]`` now on ``reg_rdata[23]``. The flat timing script reports
without judging; its figures are in section 5.

3.5 Fill with the notch kept free, run F03
------------------------------------------

With the blockages read, the fill script's own count over the layout's
extent gives, before and after fill:

==========  ========  ========  =========
layer       before %  after %   P23 as built, %
==========  ========  ========  =========
Metal1      33.34     38.74     46.04
Metal2      25.69     31.28     38.71
Metal3      27.97     32.35     39.76
Metal4      28.22     36.28     43.58
Metal5      32.25     39.26     46.57
TopMetal1   4.93      39.18     46.56
==========  ========  ========  =========

Metal2 and Metal3 fall under the kit's global minimum of 35% over the
extent, which includes the notch (1.40 mm2, 15.3% of it); over the block's
own L they are 36.9% and 38.2%. They are listed with Activ, for the same
reason. The rule, layout and antenna checks on the refilled layout
(``signoff run signoff/jizera_sme.toml -j 6 --only drc,lvs,antenna
--out`` a folder of its own, 38 minutes) passed LVS 14 of 14 and the
antenna check, and DRC passed 3 of 13 items. Besides the listed AFil.g,
AFil.g2 and TM2.c items and the Metal2 and Metal3 global minimums above,
the window rules M1Fil.h to M5Fil.h (at least 25% metal and fill in any
800 um window) failed on 5, 8, 8, 5 and 5 windows, each over part of the
notch, as AFil.g2 does for Activ; with the notch filled they had passed.
They are listed too. That run ended SIGNOFF FAIL, since they were not yet
listed when it ran.

4. Views, run V02
=================

``make views`` on P23's final databases took 79 s, and ``make
views-check`` passed 10 of 11 reads: LEF, Liberty and the placed and
timed wrapper at each corner, both netlists, SPEF and SDC of each mode,
and both physical netlists. The layout read failed: 27,083 to 27,628 fill
shapes on each of Metal1 to Metal5 and 6,800 on TopMetal1 lay more than
1 um inside the notch. That is the fill fault of section 2. ``make
views-check-fails`` passed (each damaged copy rejected). After the fill
change the layout stage ran again (run F03), ``make views`` copied the
new layout, and ``make views-check`` passed all 11 reads, the layout's
with nothing more than 1 um inside the notch.

5. Flat timing
==============

``make flat-timing`` on the sign-off views of T25 and P23 gave, as worst
slack over all paths:

================  ===========================================  ==========
mode and corner   path                                         slack ns
================  ===========================================  ==========
func, slow        ``scan_in[21]`` into ``u_tile3``'s chain 3   -0.346
func, slow, hold  ``conf_data[7]`` into ``u_tile0``            +0.099
func, fast, hold  ``buffer_wr_data[31]`` into ``u_hbuf_s0_m1``  +0.026
shift, slow       setup, ``access_addr[2]``                    +5.296
shift, fast       hold, as func fast                           +0.026
================  ===========================================  ==========

Every hold and broadcast path into each tile is met: hold into the tiles'
clock gates by 0.71 to 1.42 ns and the broadcast by 0.21 to 0.67 ns at the
fast corner. The functional setup miss is the top's own worst path,
+0.102 ns at sign-off on the tile's Liberty view. The two disagree by
0.448 ns inside ``u_tile3``: the chain's first cell there is the shift
mode's hold gate ``hold6984`` (``sg13g2_dlygate4sd3_1``), which takes
0.695 ns in the tile's own run, where its input slew is 0.035 ns, and
1.145 ns in the flat run, where its input comes over 700 um of the top's
Metal3 at 0.51 ns of slew. The tile's view gives each input one scalar
setup value, written at the tile's own input slew, so no slew at the pin
counts in it. 22 of the 24 tile scan inputs see more than 0.1 ns of slew
at their pins. The miss is open; the repairs that would close it are a
buffer beside each slow tile input on a path with little slack (18 pins
under 1 ns), or slew-dependent setup arcs in the tile's view. Neither was
tried in this run.

6. One call of ``make signoff``, runs T26 and P24
==================================================

``make signoff THREADS=6`` ran on a checkout of commit 5f756a8 with an
empty build folder, started at 14:19 UTC, on a machine shared with the
checks of run F03 and a CI run. Before the top's sign-off run started, the
pending list of its checkout was replaced by that of commit 0e012ec, which
adds only the rows of the metal windows over the notch (section 3.5); every
other file is that of commit 5f756a8.

- The tile (T26) did not repeat T25. Its placement is T25's to the last
  bit, and its clock tree's report is T25's, but the tree stage's last
  legalization mirrored 13,058 cells against T25's 13,059, and from global
  route on the two differ: the second repair round split 168 nets against
  127, and the final stage read +0.123 ns against +0.204 ns (40,655 cells
  against 40,611). The stage ran at six threads in both runs, on the same
  inputs, so the flow's stages are not exactly repeatable at a fixed thread
  count on this machine. T26's sign-off run ended SIGNOFF OPEN on the two
  listed TopMetal density items, with setup +0.133 ns, hold +0.033 ns,
  port skew 0.265 ns, clock slew 73.4 ps and 29 of 30 mutants caught.
- The top (P24) repeated P23's stage reports to the last digit through its
  sign-off repair stage (the same 3 delay buffers, 3 sized clock buffers, 1
  clock slew buffer and 1 antenna split); its final stage, on T26's views,
  read +0.157 ns against P23's +0.162 ns.

7. Left open
============

- Flat timing setup at the scan inputs into ``u_tile3`` in the functional
  mode (section 5).
- The density items: TopMetal1 at the tile, TopMetal2 at both levels,
  Activ, Metal2 and Metal3 over the top's extent, and the 800 um windows
  over the notch on Activ and Metal1 to Metal5, each listed.
- The flow's stages did not repeat exactly at six threads: the tile of
  the one call (T26) left T25 at its clock tree's legalization (section 6).
- Hold at the fast corner is +0.026 ns at the top, less than P22's
  +0.052 ns; the sign-off repair stage judges no hold.
- The sign-off repair stage's port register set (315 registers of both
  clocks, by timed paths from inputs and to outputs) is its own; sign-off
  counted 228 of ``clk`` and 84 of ``cfg_clk``.
