.. ---------------------------------------------------------------------------
.. t24_p18_multiplicand_copies.rst
.. Runs T24 and P18: multiplicand copies and weak-driver splits
.. ---------------------------------------------------------------------------

============================================================
Runs T24 and P18: Multiplicand Copies and Weak-Driver Splits
============================================================

1. Cause
========

The tile of run T22 ended 0.184 ns short of setup at sign-off, on 13
endpoints, every one from a lane's multiplicand register (the station
constant ``spread``) into the key stage's carry-save registers. The path
spent 4.07 ns of the 7.27 ns cycle in a chain of seven buffers::

   g_lane[0].u_lane.spread[10]$_DFF_PN0_/Q  sg13g2_sdfrbpq_2   0.496  2.724
   gain3487/X ... gain3479/X  (7 buffers, fanout 5 to 8 each)         6.793
   _51844_/Y                               sg13g2_a22oi_1      0.205  6.997
   ...
   g_lane[0].u_lane.key_ax_carry[14]$_DFF_PN0_/D                      8.946
                                                            slack    -0.184

Synthesis had merged the two lanes' multiplicand registers, which are equal
by construction, into one register of 32 flops. Each bit drove the 26
selects of both lanes' Booth digit rows, spread over both lanes' area, and
the gain-based buffering of the placement stage built the chain.

2. Changes
==========

- RTL (``jz_tile_issue``, ``jz_tile_lane``, ``jz_tile_multiplier``): each
  lane registers the multiplicand three times, one copy for each group of
  digit rows (rows 0 to 3, 4 to 6 and 7 to 9), and each copy's register
  process is kept so that synthesis merges no copies. The tile holds 192
  multiplicand flops instead of 32. The bench passed on the changed RTL
  (``signoff run signoff/jizera_sme.toml --only lock,design,bench``: 16 of
  16 bench items).
- Tile outline: the 160 flops add 7,816 um2 of cells. At the outline
  estimate's 58% the tile would have been 1157.76 x 1156.68 um (1,339,158
  um2), over its outline goal of 1,324,000 um2, and the top's leg channel
  would have fallen to 58.77 um, under its minimum of 60 um (the first try
  of P18 stopped at the floorplan). The estimate now divides by 59%, which
  keeps the tile at 1147.68 x 1149.12 um; the placed cells fill 58.4% of
  the rows against the specification's 58%. The change was reviewed
  against the requirements (*Jizera-SME Design Review*, findings 36 to 43).
- Second repair round (``flow/eco_wires.tcl``): besides every net over 1.2
  ns of slew, it also splits nets whose slew is over 0.5 ns and whose setup
  slack is under a critical margin; the split slew was then lowered to 1.0
  ns and the margin raised from 0.05 to 0.2 ns (section 3.1).
- Second repair round, buffers of a split: a net with more loads than the
  fanout limit of 8 gets one buffer for each group of neighbouring loads.
  One split buffer of the round's first version drove 9 loads.

3. Results
==========

3.1 Tile, run T24
-----------------

The tile's stages ran on the files of commit 7665c36 through the first
repair round, and the second round and the final stage on those of commit
b7e23b3, whose tile files differ from the first only in
``flow/eco_wires.tcl``. At the slow corner, with hold at the fast corner:

==================================  =========  =========  =========
stage                               WNS ns     TNS ns     hold ns
==================================  =========  =========  =========
placement, placement estimates      +0.075     0.000      +0.098
clock tree, placement estimates     +0.054     0.000      +0.026
global route, routed estimates      -0.397     -3.48      +0.027
route, extracted                    -0.868     -9.67      +0.042
repair round 1, extracted           -1.129     -7.39      +0.042
final, extracted                    +0.204     0.000      +0.042
==================================  =========  =========  =========

The multiplicand class is gone from the worst paths at every stage. The
worst class after the tree is lane 1's square stage into the product
operand ``product_x`` (the class of run T21), and on the routed wires it
ended, as did the key stage's sums, in a single-size ``sg13g2_xor2_1``,
``sg13g2_xnor2_1`` or ``sg13g2_o21ai_1`` on 80 to 90 fF of wire to its
register::

   _32797_/X   sg13g2_xor2_1    cap 0.089 pF  slew 1.162 ns  delay 1.030 ns
   wire5083/X  sg13g2_buf_8     cap 0.085 pF                 delay 0.462 ns
   g_lane[1].u_lane.product_x[27]$_DFF_PN0_/D              slack -0.093 ns

The second round's first version split only nets over 1.2 ns of slew and
left these at -0.093 ns (4 endpoints, -0.261 ns in all). With nets over
0.5 ns and under 0.05 ns of slack added, it split 57 nets and left one
endpoint at -0.087 ns, on a net of the same kind that had more slack
before the round. With 1.0 ns and 0.2 ns it split 127 nets, each beside its
driver, and the final extraction met setup by 0.204 ns. The final tile
holds 40,611 cells. Global route and every route left no overflow, no
router marker and no antenna net. Stage times at eight threads: global
route 212 s, route 2,476 s, first repair round 791 s, second 1,552 s.

3.2 Tile sign-off
-----------------

The tile's sign-off run (``signoff run signoff/jizera_tile.toml -j 7
--record`` on commit 16c1f65, 65 minutes, beside the top's repair round)
ended::

   SIGNOFF OPEN jizera_tile (not signed off): 27 passed; open: drc

Setup passed at +0.233 ns (func mode, slow corner) and hold at +0.032 ns
(fast corner), in both modes at every corner. The electrical check passed
with no pin over the fanout limit: the tree's split gave each station's
capture store root two buffers, and the second round's split buffers keep
to the limit. DRC is open only on the two listed global density items,
TopMetal1 and TopMetal2, which the tile does not draw. LVS (9 of 9),
equivalence, gate-level simulation (24 of 24), the bench through the top
(15 of 15), coverage, IR drop, power (8.59 mW), clocks, routing and antenna
passed. One mutant survives, ``u_select.close_valid`` without its reset,
which no port can show (the README gives the reason); the sagitta unit's
inverted swap condition, a survivor of T22, is now caught by the bench's
orders case. The run's figures went to ``runs/signoff.csv``: 32,680 cells
synthesized, 847,025 um2 of cells, 1,318,824 um2 of die.

3.3 Top, run P18
----------------

Run P18 is the top of run P17's flow on the tile's early views of run T24.
Its tile is 0.48 um narrower, so the die is 4708.80 x 1939.14 um
(9,131,022 um2, under the outline goal of 9,180,000 um2), with the leg's
channel at 66.33 um. At the slow corner, with hold at the fast corner, and
with the tile's early views:

==================================  =========  =========  =========
stage                               WNS ns     TNS ns     hold ns
==================================  =========  =========  =========
clock tree, placement estimates     -0.789     -5.29      +0.012
global route, routed estimates      -0.626     -16.98     -0.117
route, extracted                    -1.288     -110.82    -0.109
final, extracted                    -1.447     -80.77     +0.006
==================================  =========  =========  =========

Global route left no overflow, and the route no marker and one antenna
net. The repair round added 101 cells and resized 148; its antenna rounds
left one net over the cumulative area ratio (294 against 200, the input of
a repeater, ``wire3272/A``). The worst class at every stage is the bucket
store of station 2, from ``clear_q`` to the fill counts ``fill_q``. On
the final extraction the repair round's own fanout buffer, an
``sg13g2_buf_1``, drives 336 fF of it::

   fanout8816/X   sg13g2_buf_1     cap 0.336 pF  slew 2.122 ns  delay 1.484 ns
   _20862_/Y      sg13g2_a221oi_1  cap 0.111 pF  slew 2.201 ns  delay 1.806 ns
   g_station[2].u_hit_intake.u_bucket_store.fill_q[214]$_DFF_PN0_/D   slack -1.447 ns

At the tree the worst path was ``scan_en`` into ``u_tile3``, whose early
view asks 3.09 ns of setup at that pin (2.03 ns in run T22's early view):
at the tile's tree the scan enable still runs through two ``sg13g2_buf_1``
with 1.6 ns of slew, and the final view still asks 3.01 ns. The flow
times ``scan_en`` as a functional input, while sign-off holds it at 0 in
the functional mode and times it only in the shift mode's slower clock. Stage times at eight threads: global route 387 s, route
5,545 s, repair round 4,261 s.

A second repair round on the repaired top, with the tile's rule, split 466
nets behind 467 ``sg13g2_buf_8`` beside their drivers, and its detailed
route did not converge: 27,950 violations after the first pass, then
5,373, 4,346, 2,032, 1,061, 452, 367, 349 and 319 after nine passes in 80
minutes. It was stopped, and the top's final views stay those of the first
round. The buffers crowd the bucket stores' rows, where the first round
had already added its own.

3.4 Top sign-off
----------------

The top's sign-off run (``signoff run signoff/jizera_sme.toml -j 7
--record`` on commit e031542, on P18's final database and T24's routed
tile views) gave:

- setup open at -1.439 ns, 165 of 8,841 endpoints, -67.93 ns in all, all
  in the bucket stores' clear logic; hold passed in both modes at both
  corners;
- capacitance open at two pins over 300 fF (``fanout8816/X`` 336.4 fF,
  ``wire8801/X`` 301.6 fF), and the antenna check failed on one net
  (``net8792``, ratio 294.11 against 200), both now listed;
- clock slew and port skew passed, so their rows of run P13 were taken out
  of the pending list;
- equivalence, crossings, routing, power, IR drop (0.27% on VDD, 0.21% on
  VSS, at the assumed TopMetal2 feed points written again for P18's
  grid), coverage, the bench (16 of 16), gate-level simulation (24 of 24)
  the macro check and the mutants (three survivors, as before the change:
  the configuration reset synchronizer's first stage stuck at 1, an
  inverted clock-gate input at one tile configuration register, and the
  result merge's valid register without its reset) passed.

DRC is open only on the listed density items (Activ over the layout's
extent with the empty notch, 10 windows of 800 um over the notch, and
TopMetal2, which is the chip's). With the pending list brought to these
figures, the slack, electrical, clocks and antenna checks were run again
(``signoff run signoff/jizera_sme.toml -j 4 --only
slack,electrical,clocks,antenna`` on commit 12b833e): clocks passed, and
slack, electrical and antenna ended open with every miss listed; hold
reads +0.010 ns at its worst corner.

The run ended after 90 minutes::

   PASS  lvs          14 of 14 items passed, 5425 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL jizera_sme (not signed off): 24 passed; failed: antenna,
   clocks; open: drc, slack, electrical

LVS passed every item, the tile's layout inside the top included, which
run P13 could not pass while the tile's DRC was open on its density items.
The two failures are those that the rerun above settles: clocks failed
only on the two stale rows, and the antenna net was not yet listed.

The project's own checks ran on the same databases (``make check-targets
four-state flat-timing scan-shift-tile scan-shift-top clock-report``) and
passed. The four-state check finds every control output known after reset
(437 checks), the miss of runs T20 and P13 being gone. Flat timing on both
levels' sign-off views reads -1.439 ns of functional setup at the slow
corner, the top's own path, and meets hold in both modes at both corners
(worst +0.002 ns at the fast corner); every hold and broadcast path into
the four tiles is met, the broadcast into ``u_tile3`` by 0.192 ns.

4. Open Items
=============

- The top's setup in the bucket stores' clear logic (-1.439 ns), its two
  capacitance pins and its antenna net, all from the first repair round's
  buffers on nets that it judges without wire. A second round split as at
  the tile did not route; a round that splits only the failing nets, or
  that sizes the first round's fanout buffers before routing, is the next
  attempt.
- Station 2's gated intake tree, whose launch clock arrives up to 0.79 ns
  after its capture clock (run P17).
- The tile's early view asks 3.01 ns of setup at ``scan_en``, through two
  ``sg13g2_buf_1`` that the tile's repairs leave, so the top's flow reads a
  miss there that sign-off, which times ``scan_en`` only in shift mode,
  does not.
- ``u_select.close_valid`` without its reset stays a surviving mutant that
  no port can show.
