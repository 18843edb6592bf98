.. ---------------------------------------------------------------------------
.. t25_p22_bucket_clears.rst
.. Runs T25 and P19 to P22: registered bucket clears and critical splits
.. ---------------------------------------------------------------------------

===========================================================================
Runs T25 and P19 to P22: Registered Bucket Clears and Critical-Net Splits
===========================================================================

1. Cause
========

The top of run P18 ended its sign-off run at -1.439 ns of setup on 165
endpoints, all in the bucket stores' clear logic, the worst in station 2
from ``u_bucket_store.clear_q`` to the fill counts ``fill_q``. Each of the
21 bits of ``clear_q`` (the clear ranges of the newest crossing) fed the
range compares of all 64 buckets, whose results then selected the 384 count
bits, so the cycle held the compares, their fanout over the bucket store's
area and the count update. The repair round after the route added an
``sg13g2_buf_1`` as a fanout buffer of that net, judged without wire, which
the route gave 336 fF (1.48 ns of delay, and the capacitance miss).

The station's registers also see a spread clock: in station 2's gated
intake tree (``pipe_clk``) the registers that launch the clear arrive up to
0.8 ns after the fill counts that capture it, since the tree spans 1.6 mm,
from the lookup registers at x = 2,300 um to the counts at x = 900 um
(clock tree of run P20, slow corner, placement estimates).

2. Changes
==========

- RTL (``jz_bucket_store``): each bucket's range compares are made a cycle
  ahead, from ``clear_next``, and registered beside ``clear_q``:
  ``above_low_q[b]`` is ``b >= first_low``, ``below_second_q[b]`` is
  ``b <= second_high``, and ``high_last_q`` says that ``first_high`` is the
  orbit's last bucket (43), else it equals ``second_high``. The count
  update then takes four flags of ``clear_q`` and one gate a bucket. The
  station holds 129 more flops, 387 in the three stations. The clears are
  the same in every cycle: ``make clear-proof`` proves by k-induction
  (SymbiYosys, depth 3) that ``clear_mask`` equals ``in_clear(bucket,
  clear_q)`` for all 64 buckets in every cycle after reset, and
  ``make clear-proof-fails`` shows the proof failing on a copy in which the
  last bucket's compare is off by one. Both run in CI. The bench passed on
  the changed RTL (``signoff run signoff/jizera_sme.toml --only
  lock,design,bench``: 16 of 16 bench items).
- A first version of the change registered the 64 decoded clears whole
  (run P19). Its decode then sat behind the 13-bit crossing distance in the
  cycle before, and the clock tree read -0.972 ns and global route -1.333
  ns on that class; it was stopped and replaced by the compares above.
- The top's first repair round (``flow/eco.tcl``) uses no
  ``sg13g2_buf_1``: a level may name such cells in ``eco_dont_use``, and
  the top names that one.
- The top gets a second repair round (``flow/eco_wires.tcl``, as at the
  tile) that splits only the critical nets, those with a pin over 0.5 ns of
  slew and under 0.2 ns of setup slack, and every net with a pin over its
  slew or capacitance limit, from the timer's report of the violators. The
  tile's own rule, which also splits every net over 1.0 ns of slew, split
  466 nets of P18 whose route did not converge; the top leaves that rule
  out (``ECO_SPLIT_SLEW_NS`` set above every slew). The tile's round is
  unchanged.
- The top's outline: the 387 flops took the die to 1961.82 um of height
  (9,237,874 um2, over the outline goal of 9,180,000 um2) at the outline
  estimate's placement growth of 31%. Run P21 grew the counted cells by
  23% at placement, and the estimate now takes 26%: the die is 4708.80 x
  1942.92 um, 9,148,873 um2, and the leg's channel 70.11 um.
- The tile is synthesized from its own sources only, so that a change to
  the top's RTL no longer rebuilds the tile.

3. Results
==========

3.1 Tile, run T25
-----------------

The tile's sources did not change. Built again from an empty build folder
on this machine, its stage reports are those of run T24 to the last digit:
placement +0.075 ns, clock tree +0.054 ns, global route -0.397 ns (-3.48
ns in all), route -0.868 ns on its extraction, first repair round -1.129
ns, final +0.204 ns with hold +0.042 ns at the fast corner; 127 nets split
in the second round, no router marker, no antenna net. Stage times at
eight threads: placement 78 s, clock tree 74 s, global route 126 s, route
907 s, first repair round 301 s, second 560 s; the tile took 35 minutes
from synthesis to its views. Placement at six threads gave the same
placement, to the report's last digit.

3.2 Top, runs P20 and P21
-------------------------

P20 and P21 ran on the tile of T25 (its early views) with the outline of
P18's estimate (1961.82 um high). At the slow corner, with hold at the
fast corner:

==================================  =========  =========  =========
stage                               WNS ns     TNS ns     hold ns
==================================  =========  =========  =========
placement, placement estimates      -0.190     -1.93      -
clock tree, placement estimates     -0.643     -2.80      +0.011
global route, routed estimates      -0.311     -2.42      -0.077
route, extracted                    -0.984     -44.01     -0.161
repair round 1, extracted (P20)     -0.437     -2.76      +0.027
repair round 2, extracted (P21)     -0.227     -0.23      +0.013
==================================  =========  =========  =========

After the tree the worst paths are ``scan_en`` and ``scan_in`` into
``u_tile3``, whose view asks 3.0 ns of setup at ``scan_en`` (section 4);
the bucket stores' class is gone from the tree's worst paths. At global
route the worst path left in it is ``clear_q[19]`` to ``fill_q[235]`` in
station 2 (-0.311 ns), through six ``sg13g2_buf_1`` fanout buffers of the
placement's repair and the 0.8 ns of clock spread. Global route left no
overflow, and the route no marker and two antenna nets.

The first repair round (P20) added 107 cells and resized 61, and left one
antenna net. Its worst paths were the seed dispatch's ``start_swap`` to the
read sequencers' deadlines (-0.437 ns), through ``sg13g2_buf_1`` and
``sg13g2_or3_1`` drivers on 110 to 160 fF. The second round (P21) split 66
nets beside their drivers with an ``sg13g2_buf_8`` each, routed them
clean in its first passes and left no antenna net. A first version of the
round without the limit rule split 65 nets and left an SRAM's write enable
(``u_hbuf_s0_m1`` ``A_WEN`` and ``A_MEN``) at 0.65 ns of slew against the
macro's 0.60 ns, behind an ``sg13g2_buf_2`` on 351 fF of the station's hold
net; the limit rule splits that net too. On P21's final extraction every
functional path meets setup, the worst by +0.110 ns (``free_q[1]`` to
``start_swap``); the one path left at -0.227 ns is ``scan_en`` into
``u_tile3``, which sign-off times only in shift mode. The fanout limit is
broken only by antenna diodes (two pins), which sign-off's fanout check
leaves aside. Stage times at eight threads: route 1,981 s, first repair
round 952 s, second 795 s.

3.3 Sign-off preview of P21
---------------------------

A sign-off run of the slack, electrical, clocks and antenna checks on P21's
final database (``signoff run signoff/jizera_sme.toml -j 4 --only
slack,electrical,clocks,antenna``, commit 288167b, not recorded) passed the
antenna and electrical checks and found two misses that the flow had not
read: setup -0.136 ns at 4 of 9,606 endpoints, ``scan_in[23]`` to
``u_tile3``'s ``scan_in[5]``, and 280 ps of clock slew at the typical corner
on 2 clock pins. The flow had timed the path on the tile's early views,
whose setup at that pin is 0.09 ns lower than the routed view's, and the
early view asks 0.92 ns of setup at the tile's ``hold`` pin where the
routed one asks 1.48 ns. The two clock pins shared one buffer that the
flow's clock step had set at their centre, 950 um from each. So the top's
repair rounds and final stage now time the top on the routed tile's views
(the tile is routed long before the top reaches its first round), and the
clock step gives each register over the sink slew a buffer of its own.

3.4 One call of ``make signoff``, runs T25 and P22
--------------------------------------------------

``make signoff THREADS=6`` ran on a checkout of commit c3d317f with an
empty build folder, started at 06:19 UTC. It built the tile (T25, as in
section 3.1), ran the tile's sign-off beside the top's layout, built the
top (P22) on the tile's early views, with its repair rounds and final
stage on the routed views, and ran the top's sign-off and the project's own
checks. P22's die is 4708.80 x 1942.92 um, 9,148,873 um2, and its cells
fill 51.6% of the top's own area at placement. At the slow corner, with
hold at the fast corner:

==================================  =========  =========  =========
stage                               WNS ns     TNS ns     hold ns
==================================  =========  =========  =========
placement, placement estimates      -0.287     -0.33      -
clock tree, placement estimates     -0.772     -2.75      +0.020
global route, routed estimates      -0.723     -28.50     -0.190
route, extracted                    -0.947     -81.81     -0.167
final, extracted                    +0.080     0.000      +0.031
==================================  =========  =========  =========

After the tree the worst paths are again ``scan_en`` and ``scan_in`` into
``u_tile3``. At global route the worst class is station 2's count update,
``count_bcid_q[5]`` to the fill counts, through ``sg13g2_buf_1`` fanout
buffers of the placement's repair (one drove 249 fF at 1.28 ns of slew) and
1.0 ns of clock spread within the station's gated tree; after the route,
``entry_valid`` to ``start_swap`` in the seed dispatch (-0.947 ns) joined
it. The clock step gave 11 registers a buffer of their own, and each
tile's mean register arrival is within -0.045 to +0.036 ns of its partner
registers. Global route left no overflow and the route no marker and no
antenna net. The first repair round added 254 cells and resized 52; the
second split 137 nets; each left one antenna net and no marker. On the
final extraction every path meets setup, the worst by +0.080 ns
(``scan_in[23]`` into ``u_tile3``), and the worst register-to-register path
by +0.179 ns. Stage times at six threads, the route and repair rounds at
eight: placement 338 s, clock tree 125 s, global route 146 s, route 2,505
s, first repair round 726 s, second 869 s.

The tile's sign-off run (``signoff run signoff/jizera_tile.toml -j 6
--record``, 34 minutes beside the top's layout) ended as T24's did::

   SIGNOFF OPEN jizera_tile (not signed off): 27 passed; open: drc

with setup +0.233 ns and hold +0.032 ns, LVS 9 of 9, the same surviving
mutant (``u_select.close_valid`` without its reset), and DRC open only on
the two listed TopMetal density items.

The top's sign-off run (``signoff run signoff/jizera_sme.toml -j 6
--record``, 38 minutes) gave:

- setup open at -0.033 ns at 1 of 9,606 endpoints, ``scan_in[23]`` to
  ``u_tile3``'s ``scan_in[5]``, the head of the tile's chain 5, timed in
  the functional mode; every other endpoint met. The flow's final stage
  read +0.080 ns on the same path with the same views; the difference is
  the port reference, the mean clock arrival at the registers, which
  sign-off places later than the flow (0.16 ns in P21's preview). Hold
  passed in both modes at every corner, the worst +0.052 ns at the fast
  corner;
- clocks open on port skew, 0.523 ns against 0.5 ns at
  ``u_control.seed_seen_q`` (3.478 ns against a mean of 4.001 ns, 2 of 228
  port registers), and on clock slew at the typical corner, 181.5 ps
  against 150 ps at 4 of 4,216 clock pins, the worst
  ``u_result_merge.code_q[3]``;
- antenna open on one net, ``net8715`` at the input of the repeater
  ``wire3312``, cumulative ratio 294.94 against 200, which both repair
  rounds' antenna rounds left (P18 had one of the same kind, 294.11);
- electrical passed, with no capacitance or slew miss (P18 had two
  capacitance pins), and so did LVS (14 of 14, the tile's layout inside
  the top), the goals (7 of 7, the die area among them), equivalence,
  crossings, routing, power (17.12 mW on the workload at the typical
  corner), IR drop (0.56% on VDD and 0.22% on VSS, at the feed points
  written for P18's grid, which P22's grid keeps), coverage, the bench (16
  of 16), gate-level simulation (24 of 24) and the mutants, with the
  three survivors of P18;
- DRC open only on the three listed density items (Activ over the
  layout's extent, 10 windows of 800 um over the notch, and TopMetal2).

The run ended ``SIGNOFF FAIL jizera_sme: 25 passed; failed: antenna,
slack, clocks; open: drc``, since the three misses were new and not yet in
the pending list, and ``make signoff`` stopped there, after 7,472 s (2 h 5
min), without its own checks. With the three misses listed (commit
caec846), the slack, clocks and antenna checks were run again on the same
databases (``signoff run signoff/jizera_sme.toml -j 6 --only
slack,clocks,antenna``) and ended open with every miss listed. The
project's own checks were then run one by one on the same build folder
(section 3.5).

3.5 Own checks of P22
---------------------

Run one by one with ``make`` on the build folder of section 3.4, on commit
caec846: check-targets, flat-timing, scan-shift-tile, scan-shift-top,
clock-report and readout-probe passed; four-state failed, since the
configuration chain now ends at ``access_wdata[7]``, which loads
``reg_wdata`` in every ``cfg_clk`` cycle, and the check drives
``reg_wdata`` unknown, so ``scan_out[31]`` is unknown after both resets;
every functional output is known. It is listed under ``four_state``.
Flat timing, which reports and does not judge slack, reads functional
setup -0.314 ns at the slow corner from ``scan_in[23]`` to a scan data pin
inside ``u_tile3`` (the path of the sign-off miss, to the flop itself) and
+1.733 ns at the fast corner; in shift mode setup is met and hold is met at
both corners (worst +0.039 ns at the fast corner).

4. Open Items
=============

- Setup of ``scan_in[23]`` into ``u_tile3``'s chain head in the functional
  mode (-0.033 ns at sign-off, -0.314 ns flat), a scan input that crosses
  the die from the left edge; the flow's port reference and sign-off's
  differ by about 0.16 ns. A scripted repair round on the routed database
  for this net, the two early port registers' clocks, the four result
  merge clock pins and the one antenna net is the next step.
- Port skew (0.523 ns at ``u_control.seed_seen_q``) and clock slew (181.5
  ps at the typical corner on 4 result merge registers).
- One antenna net at a repeater's input (ratio 294.94), which the repair
  rounds' diodes do not clear.
- ``scan_out[31]`` unknown in the four-state check (section 3.5).
- ``make signoff`` stopped after the top's sign-off on the three misses
  that were not yet listed, so its own checks ran after it, one by one.
- ``make views`` was not run on P22.
