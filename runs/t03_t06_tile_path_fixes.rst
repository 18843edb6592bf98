.. ---------------------------------------------------------------------------
.. t03_t06_tile_path_fixes.rst
.. Tile runs T03 to T06, placed path fixes
.. ---------------------------------------------------------------------------

================================
Runs T03 to T06: Tile Path Fixes
================================

1. Run T03
==========

The lane's term set now follows its combination down the issue stages, and
the product operands are selected one stage ahead into registers. The setup
fetch's station and slot return to zero at the end of a run, so the fetch
needs no start select. The worst slack improved from -0.571 to -0.491 ns, and
two new paths led::

     slack  depth  startpoint                                        endpoint
    -0.491     27  u_capture.g_station[2].entry_first[10]$_DFF_PN0_/Q  sums_z[49]$_DFF_PN0_/D
    -0.426     41  compare_cycle[3]$_DFF_PN0_/Q                      u_select.g_minimum[0].running_key[60]$_DFF_PN0_/D

2. Run T04
==========

Timing repair was run again on the placement of T03 with a setup margin of
0.05 ns and the last-gasp pass allowed. The worst slack became -0.584 ns and
the total -60.4 ns, because the leading paths are logic depth, which sizing
and buffering cannot remove. The flow's repair settings were left as they
were.

3. Run T05
==========

The select unit now compares each lane's key with all three station minima
at once, and the station tag picks a result bit instead of a 61-bit
operand. Capture adds the z of both multilayers while the road is matched,
so one adder follows the keep decision. The worst paths after the change are
the divisor load of the slope divider and the select compare::

     slack  depth  startpoint                   endpoint
    -0.248     17  close_station[0]$_DFF_PN0_/Q  u_sagitta.g_shared.u_divider.divisor_triple[13]$_DFFE_PN0P_/D
    -0.230     31  g_lane[0].u_lane.key[1]$_DFF_PN0_/Q  u_select.g_minimum[0].running_key[60]$_DFF_PN0_/D

The following table compares the three runs.

=============================  =========  =========  =========
Figure                         T03        T04        T05
=============================  =========  =========  =========
setup WNS, slow, ns            -0.491     -0.584     -0.248
setup TNS, slow, ns            -43.92     -60.36     -22.34
hold WNS, fast, ns             0.094      0.094      0.092
placed cells                   -          -          35,537
die, um                        -          -          1070.88 x 1069.74
utilization of the rows        -          57.7%      57.7%
=============================  =========  =========  =========

T05 meets the target of this pass, a worst slack no worse than -0.36 ns (5%
of the period), with 0.11 ns to spare. Every RTL change was checked by the
tile's unit bench (2,400 seeds against the model at the exact latency, with
holds) and by the top-level bench. The slack is estimated from placement, so
it is not a sign-off figure.

4. Run T06
==========

A run of the same RTL as T05 on a tile sized 1138.56 um square showed the
lanes' sums stage as the worst path, with the term-set arithmetic of the
issue counter ahead of the Su square (-0.734 ns, depth 46). The sums-stage
set is now computed a cycle early from the counter's next value and
registered. The tile was then placed again on the same outline::

     slack  depth  startpoint                            endpoint
    -0.567     33  g_lane[0].u_lane.key[1]$_DFF_PN0_/Q   u_select.g_minimum[0].running_key[60]$_DFF_PN0_/D
    -0.480     27  g_lane[0].u_lane.key[1]$_DFF_PN0_/Q   best_b[31]$_DFF_PN0_/D
    -0.471     27  u_capture.g_word[2].first[1]$_DFF_PN0_/Q  sums_z[32]$_DFF_PN0_/D

=============================  =================
Figure                         T06
=============================  =================
setup WNS / TNS, slow, ns      -0.567 / -103.01
hold WNS slow / fast, ns       0.317 / 0.099
placed cells                   36,885
die, um                        1138.56 x 1137.78
utilization of the rows        57.5%
scan chains                    6, of 766 to 768 flops
=============================  =================

A clean checkout of commit 6472eaf gave the same figures in ``make ci``
(WNS -0.567 ns, TNS -103.0 ns, 36,885 cells), so T06 rebuilds from the
committed files. The outline is 6% wider than that of T05 (the synthesized area was 543,701
um2 without ABC buffers, with 4,603 flops), and the longer wires lengthen the
select unit's compare path, which is now the worst. T06 misses the target of this pass by
0.21 ns. The select compare of a 61-bit key against three minima and the
capture's z sum remain to be split for the next pass, and the tile's outline
should be held at the size of T05 while they are.
