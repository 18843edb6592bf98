.. ---------------------------------------------------------------------------
.. t12_t15_tile_gate_enables.rst
.. Tile runs T12 to T15, clock gate enables after the tree
.. ---------------------------------------------------------------------------

=====================================
Runs T12 to T15: Clock Gate Enables
=====================================

1. Run T12
==========

The RTL of T09 was placed again and taken through the tile's own clock tree.
Leaf clusters held at most 8 sinks within 40 um, and the tree was repeated
every 200 um from an ``sg13g2_buf_16`` root. The constraints were then read
again with the tree marked as built, and setup and hold were repaired at both
corners. The insertion delay at the slow corner was 1.647 to 2.206 ns.

The clock gates sit near the root, so a gate's clock pin was reached 0.5 to
0.9 ns before the registers that launch its enable. Four gating checks failed
before repair, all in the select unit, and 54 register endpoints failed by up
to 0.144 ns. The four gates are listed in the following table, with their
slack before and after repair.

=====================  ===========================  ==========  ==========
Gate                   Enable                       Before, ns  After, ns
=====================  ===========================  ==========  ==========
``u_minimum_gate``     ``!hold && load_minimum``    -0.968      -0.326
``g_best[2].u_gate``   ``!hold && load[2]``         -0.498      +0.124
``g_best[1].u_gate``   ``!hold && load[1]``         -0.319      +0.092
``g_best[0].u_gate``   ``!hold && load[0]``         -0.289      +0.123
=====================  ===========================  ==========  ==========

A lane wins when the compare stage is valid, its key is the lowest of its
station in the cycle, and either the station begins in the cycle or the key
is below the running key. ``load[s]`` is set by a win in station ``s``, and
``load_minimum`` by a win in the station of the cycle's last lane. Both
compares are 61 bits wide. The compare took 4.3 ns from the key register,
and its result then passed six buffers before the gate, because the lowest
key signal also drove the 108-bit selects of the winning terms::

    Startpoint: u_select.lane_best[156]$_DFF_PN0_
    Endpoint: u_select.u_minimum_gate.u_cell (rising clock gating-check end-point clocked by clk)
       1.979    1.979   clock network delay (propagated)
       0.912    5.562 ^ _28167_/Y (sg13g2_a221oi_1)
       0.276    6.602 ^ _28187_/Y (sg13g2_a21oi_2)
       0.233    6.835 ^ wire4969/X (sg13g2_buf_8)
       0.661    8.759 ^ _49350_/Y (sg13g2_a21oi_2)
       1.108    8.380   clock network delay (propagated)
      -0.343    7.880   library setup time
                         -0.968   slack (VIOLATED)

Repair closed every register endpoint and the three term gates, and left the
minimum gate at -0.326 ns. The select unit's close gate (``u_close_gate``)
also has a data enable, but it is decoded from the issue's cycle count and
had 0.90 ns of slack.

2. Runs T13 and T14
===================

In T13 the running key and the best terms were moved to the select unit's
own clock, which is gated by the hold alone, so the global hold still acts
through a clock gate. Each register now loads through a feedback multiplexer,
written as a one-hot AND-OR select: a station's registers take the winning
lane's values, or keep their own when no lane of that station wins. The
selects of the low and high lane groups were removed with the gates, and the
result of every register is unchanged in every cycle.

The gating checks were gone, but the compare now drove the selects directly.
Placement ended at -0.319 ns on the new load paths::

     slack  depth  startpoint                          endpoint
    -0.319     28  u_select.minimum_key[1]$_DFF_PN0_/Q  best_b[48]$_DFF_PN0_/D
    -0.272     25  u_select.minimum_key[1]$_DFF_PN0_/Q  best_sum_u[12]$_DFF_PN0_/D

After the tree and its repair the worst slack was -0.143 ns, and most of
that path was the compare itself, 13 gate levels with an ``sg13g2_a221oi_1``
of 1.0 ns on 50 fF.

In T14 every key compare of the select unit was written as a balanced tree of
less and equal pairs, six levels deep at 61 bits. Synthesis had mapped the
plain compare as a carry chain of about twelve levels. The tree function was
proven equal to the plain compare for 61 bits (Yosys miter and SAT). The
select unit left the list of worst paths, and T14 placed at +0.035 ns.

After the tree in T14, the worst gating checks before repair were the term
set gates, whose enable ``write`` is decoded from the setup unit's set
number. That register also selects the 140 bits of prior sums and feeds the
issue unit, so its net was buffered in a chain of 16 cells::

    Startpoint: issue_set[0]$_DFF_PN0_
    Endpoint: g_station[0].u_gate.u_cell (rising clock gating-check end-point clocked by clk)
       0.494    2.488 v issue_set[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
       0.361    6.281 v gain2440/X (sg13g2_buf_4)
       1.029    8.019 ^ _44238_/Y (sg13g2_nor3_1)
       0.909    8.182   clock network delay (propagated)
                         -0.483   slack (VIOLATED)

Repair met both set gates (+0.209 and +0.074 ns) and left one lane endpoint
at -0.003 ns.

3. Run T15
==========

The setup unit now decodes the set writes a stage early, into a register of
two bits beside the set number, so the set gates' enables come straight from
a register. The term sets are written in exactly the same cycles as before.

Every gating check of T15 was met before repair. The worst was the shared
divider's gate (+0.438 ns before repair, +0.451 ns after), whose enable
starts at the close station register and passes its buffer tree. The set
gates had +1.17 and +1.21 ns after repair. Setup repair reached zero, and
the legalization after it left two data endpoints just short::

    g_lane[0].u_lane.product_x[28]$_DFF_PN0_/D (sg13g2_sdfrbpq_2)  8.513  8.521  -0.008 (VIOLATED)
    g_station[0].u_station.spread_triple[33]$_DFF_PN0_/D (sg13g2_sdfrbpq_2)  8.518  8.524  -0.005 (VIOLATED)

Both are data paths that this pass did not change, the lane's product stage
and the setup unit's write into the term sets, and both were among the worst
paths of T09 as well. At placement, lane 1's product stage ended at -0.096 ns
in T15, on logic that T14 placed with positive slack.

T15 was also taken through the flow's global route, with repair on the routed
estimate. The route had no overflow. Setup ended at -0.377 ns (TNS -1.989 ns)
and hold at +0.031 ns at the fast corner. The ten worst endpoints are all in
the lanes' key and product stages::

     slack  endpoint
    -0.377  g_lane[0].u_lane.key_ax_carry[40]$_DFF_PN0_
    -0.217  g_lane[1].u_lane.product_x[28]$_DFF_PN0_
    -0.211  g_lane[1].u_lane.product_x[19]$_DFF_PN0_

The flow's report does not list the gating checks on their own. On a second
global route of the same database, read with its routed estimate, every
gating check was met, the worst again the divider's (+0.379 ns). That route
was not the flow's own, and its worst register slack differed by 0.1 ns
(-0.270 ns).

4. Figures
==========

The following table compares the four runs. The slack before repair is the
first line of the flow's timing repair at that stage. Gating checks are read
at the slow corner, with propagated clocks.

=========================================  =================  =================  =================  =================
Figure                                     T12                T13                T14                T15
=========================================  =================  =================  =================  =================
placed setup WNS / TNS, slow, ns           +0.006 / 0.000     -0.319 / -11.599   +0.035 / 0.000     -0.096 / -0.245
placed WNS before repair, ns               -0.963             -1.999             -1.019             -0.840
tree, WNS before repair, ns                -0.968             -0.464             -0.483             -0.242
tree, endpoints failing before repair      58                 159                15                 19
tree, setup WNS / TNS, slow, ns            -0.326 / -0.326    -0.143 / -3.403    -0.003 / -0.003    -0.008 / -0.014
tree, hold WNS slow / fast, ns             0.148 / 0.028      0.142 / 0.029      0.121 / 0.028      0.117 / 0.030
worst gating check, before / after, ns     -0.968 / -0.326    not read           -0.483 / +0.074    +0.438 / +0.451
clock gates                                65                 61                 61                 61
insertion delay, slow, ns                  1.647 to 2.206     1.781 to 2.305     1.668 to 2.219     1.708 to 2.222
insertion delay, fast, ns                  0.832 to 1.125     0.860 to 1.190     0.814 to 1.080     0.851 to 1.119
cells after the tree                       39,286             39,733             39,650             39,698
=========================================  =================  =================  =================  =================

T15 has 4,630 flops and a die of 1144.32 x 1145.34 um. The gating checks of
T13 were not listed on their own. Its register endpoints were worse than
T12's gates, and its database was replaced by T14's.

5. Checks
=========

Every RTL change was checked with ``signoff run --only lock,design,bench``,
and all twelve bench runs passed at 2 lanes, with a latency of 60 cycles and
one seed every 6 cycles. Each change was also benched on a copy of the tree
with ``LANES`` set to 3 and the cases written for 3 lanes. Eleven runs
passed, at a latency of 52. The precision case failed as in T07 to T09,
because its vectors can only be written for 2 lanes.

Coverage and the mutant runs were not run on this RTL, and the select unit
now has a different structure for them. Only T15 was routed globally.
Detailed routing and the top were not run, and the tile abstract was not
rebuilt. T15 misses setup by 0.008 ns after the tree and by 0.377 ns after
global routing, on data paths of the lanes and the setup unit, as listed in
section 3.
