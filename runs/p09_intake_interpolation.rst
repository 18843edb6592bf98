.. ---------------------------------------------------------------------------
.. p09_intake_interpolation.rst
.. Top run P09, radius interpolation of the hit intake
.. ---------------------------------------------------------------------------

===============================================
Run P09: Radius Interpolation of the Hit Intake
===============================================

1. Cause
========

Every worst path of P07 ran through the count stage of the station 2 hit
intake, from the fraction register into the radius bits of the hit buffers'
write register (``write_radius_q``, named ``buffer_wr_data[72]`` to
``[80]`` in the netlist)::

       slack  depth  startpoint                                               endpoint
      -0.585     39  g_station[2].u_hit_intake.count_frac_q[1]$_DFF_PN0_/Q    buffer_wr_data[72]$_DFF_PN0_/D
      -0.577     39  g_station[2].u_hit_intake.count_frac_q[1]$_DFF_PN0_/Q    buffer_wr_data[73]$_DFF_PN0_/D
      -0.564     36  g_station[2].u_hit_intake.count_frac_q[1]$_DFF_PN0_/Q    buffer_wr_data[80]$_DFF_PN0_/D

Synthesis mapped the product of the 10-bit step and the 3-bit fraction to a
signed Booth multiplier, followed by the add of 7 for truncation toward zero,
which waited on the product's sign, then the radius add and the clamp, all in
series. That is about 22 logic levels, and repair added two rebuffer chains
of 10 and 7 cells (1.8 ns) to the worst path. The step and the base are the
radius table's read data registers, loaded straight from the SRAM, so no part
of the product can start before the count stage.

2. Fix
======

The fraction is known two stages before the step. The lookup stage now
decodes it into five select registers of the count stage. The product is
formed as a coarse term (0, 4 or 8 steps) plus a fine term (0, 1 or 2
steps, added or subtracted), which covers every fraction from 0 to 7 with
two terms. A product is negative exactly when the step is negative and the
fraction is not zero, so the rounding 7 is known from the step's sign bit
without waiting on any sum, and it fills the three empty low bits of the
base scaled to eighths. The scaled base and the two terms meet in one
carry-save level, the +1 of a subtracted fine term enters at the free low
bit of the carry vector, and a single 14-bit add follows. Its two top bits
select the clamp to 0 or 511.

The write register still loads at the end of the count stage, so the table
read, the count and the buffer write keep the cycles of the interface
specification's hit timing, and the seed-to-result latency is unchanged.
The new expression was proven equal to the former one for every step, base
and fraction (Yosys miter and SAT), and the bench passed all twelve runs.
A first build named the radius base registers after an alias wire, because
the synthesis flow names a flop after the lowest-sorting wire it drives.
The alias was renamed, and the registers keep their RTL names.

3. Results
==========

The top was built from synthesis through global route on the P07 floorplan
and the P07 tile abstract. The tile was not rebuilt: its synthesis stamp
covers every RTL file, so the top stages were run with the tile's abstract
views marked old (``make top -o`` on the four views). The netlist of P09
also carries the stale-crossing rule of the bucket store, which landed after
P07 built its netlist and adds 33 flops, so the flop counts below differ by
more than the nine of the new selects.

The interpolation left the list of worst paths. Its worst endpoint is now
16 cells deep and has 2.08 ns of slack at placement and 1.65 ns after global
route. The worst placed paths are the readout query into the bucket store
and the gap counter from the hit pins, both just short::

       slack  depth  startpoint                     endpoint
      -0.035     25  entry_wait[0]$_DFFE_PN0P_/Q    g_station[2].u_hit_intake.u_bucket_store.query_bucket_q[0]$_DFF_PN0_/D
      -0.010     25  entry_wait[0]$_DFFE_PN0P_/Q    g_station[1].u_hit_intake.u_bucket_store.query_bucket_q[0]$_DFF_PN0_/D
       0.010      9  hit1_data[29]                  g_station[1].u_hit_intake.gap_q[0]$_DFFE_PN0P_/D

After global route the worst paths are the fill counts of the bucket store,
from the count stage's crossing register through the clear decode, followed
by the query register and the error address of the control unit::

    g_station[1].u_hit_intake.u_bucket_store.fill_q[250]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.69    7.29   -0.60 (VIOLATED)
    g_station[2].u_hit_intake.u_bucket_store.query_bucket_q[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.66    7.13   -0.47 (VIOLATED)
    u_control.error_addr_q[9]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    6.71    7.17   -0.45 (VIOLATED)
    buffer_wr_data[78]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.67    5.02    1.65 (MET)

A first build of this RTL, which differed only in the names of the radius
base registers, placed at +0.009 ns and ended at -0.634 ns after global
route, on the same kinds of paths. The two builds bound the run-to-run
spread of the placement at about 0.04 ns.

The following table compares P07 with P09. Timing is at the slow corner,
after placement repair and after global route.

=====================================  =====================  =====================
Figure                                 P07                    P09
=====================================  =====================  =====================
setup WNS / TNS, ns                    -0.585 / -5.62         -0.035 / -0.05
worst placed path                      interpolation, 39      query register, 25
                                       cells                  cells
interpolation slack, placed, ns        -0.585                 +2.08
setup WNS / TNS after global route,    -1.36 / -42.40         -0.600 / -22.77
ns
interpolation slack after global       -1.36                  +1.65
route, ns
hold WNS slow / fast, ns               -0.416 / -0.178        -0.408 / -0.177
overflow                               6                      2
placed cells                           21,941                 21,714
flops                                  3,607                  3,649
=====================================  =====================  =====================

4. Placement of the Write Register
==================================

The radius bits of the buffer write data enter ``u_hbuf_s2_m0`` at x 408
to 685 um and ``u_hbuf_s2_m1`` at x 1709 to 1986 um, so each write register
drives a net that spans about 1,300 um, while its inputs come from the radius
table's read data registers at x 1052 to 1380 um. In P07 the placer put the
station 2 write registers in the leg channel under ``u_hbuf_s2_m0`` (x 855
to 962 um), which put part of that span into the interpolation's cycle. In
P09 they stand in the gap between ``u_hbuf_s2_m0`` and the radius table (x
980 to 1006 um), next to the interpolation, so the long wire falls in the
buffer write cycle, which has most of the period to spare.

Holding the write registers at the radius table's read data row, the way
the flow already holds the SRAM read data registers, would keep this split
in every run. It was not tried, because the placement scripts are outside
this change, and P09 reached the same placement without it.

5. Not Checked
==============

The clock tree, detailed route, ``signoff run --early``, equivalence of the
netlist, coverage and mutants were not run on P09. The tile was not rebuilt
from this RTL, since its RTL did not change. The placed slack of -0.035 ns meets the pass's
target of -0.36 ns. After global route the top still misses by 0.600 ns, in
the bucket store's fill counts and query register and the control unit's
error address, which this run does not change. The hold misses are those of
P07, left to hold repair after the clock tree.
