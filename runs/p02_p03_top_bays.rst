.. ---------------------------------------------------------------------------
.. p02_p03_top_bays.rst
.. Top runs P02 and P03, station bays in a wider leg
.. ---------------------------------------------------------------------------

==========================================
Runs P02 and P03: Station Bays at the Foot
==========================================

1. Starting Point
=================

The committed floorplan of commit 1679256 had a short leg of 1762.62 by
770.33 um over a spine of 147.42 um, with the hit buffers in two columns and
an 80 um logic column between them. Its placement and global route were the
starting point of these runs::

    Metal2          314439         98640           31.37%             1 /  3 / 1821
    Metal3          389830        202340           51.90%             5 /  1 / 2667
    Metal4          316400         46572           14.72%             1 /  3 / 2180
    Metal5          392290        139379           35.53%             3 /  1 / 642
    Total          1412959        486931           34.46%            10 /  8 / 7310

Of the 7,310 overflows, 6,020 lay in global-route cells of no capacity, where
nets crossed an SRAM or the notch. They gathered in three places. The left
pins beside the pT table, which stood against the left edge, had no track to
leave by. Nets from the channel between the station 1 and station 2 buffers
ran down the notch wall, because the 20 um beside the buffers was the only
way to the spine on that side. The radius tables at the top edge faced a
band that reached the rest of the leg only through one gap. The worst placed
path ran from the interpolation of station 0 to its write register, whose
two SRAM pins stood 780 um apart, because both buffers of a station stood
side by side::

     slack  depth  startpoint                                               endpoint
    -1.194     34  g_station[0].u_hit_intake.count_frac_q[1]$_DFF_PN0_/Q    buffer_wr_data[15]$_DFF_PN0_/D

The path held 11 rebuffer cells in series, and its last gate drove 0.118 pF
at a slew of 1.5 ns. The SRAMs counted, the top was filled to 55.8% of its
own area, the core less the notch and the tiles.

2. Run P02
==========

The leg was made as wide as the first two tiles (2354.88 um), so that the
notch corner stands over the channel between ``u_tile1`` and ``u_tile2``,
and as tall as the utilization target asks (680.40 um over a spine of 36
rows). Both buffers of a station faced each other across a bay channel of
117 um, m0 turned by MX under m1, so that their shared write bus runs bit
over bit. The three bays stood side by side at the foot, 60 um apart, with
soft blockages over the rows between their halos. The radius tables and the
pT table stood against the top edge with their pins down, and the left pins
were kept clear of every SRAM.

The overflow fell to 2,073 and the placed slack to -1.030 ns. The worst path
was the same interpolation, now with 27 rebuffer cells in two chains (2.7 ns)
between its gates. After global route the slack was -4.19 ns, on the bucket
store of station 0, whose nets of up to 0.195 pF detoured between the half of
its fill counts in the bay channel and the half in the spine. The bucket
store of station 2 had been spread past the notch corner (384 flops), and 82
of the 174 read data registers stood in the spine, under their SRAMs.

3. Run P03
==========

Three changes went into P03. Every read data register and every register
that drives only SRAM inputs was held at its pin through global placement.
The placement density rose from 0.60 to 0.70, because at 0.60 the cells
covered three quarters of the free rows. Chains of three or more rebuffer
cells were removed after repair, and the paths repaired again without new
buffering (72 cells).

No station logic stayed past the corner, and the slack after global route
improved to -3.34 ns. The placed slack worsened to -1.261 ns, because the held
write register of station 1 stood in the bay channel, 400 um from the end of
its interpolation, which sat at the radius table in the top band::

    1     0.076    1.000    0.817    7.709 ^ _20163_/Y (sg13g2_a22oi_1)
                   1.001    0.036    7.744 ^ buffer_wr_data[48]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)

The overflow rose to 2,862, and 2,306 of it lay over the foot row of m0
buffers. A count on the placement found 809 nets with pins both above that
row and in the spine or the tiles, against 246 um of open width between
three buffers of 703 um in a leg of 2355 um. A row of three buffers at the
foot walls the bays off from the spine, whatever the placement.

4. Figures
==========

The following table compares the runs with their starting point. Timing is
at the slow corner after placement repair, hold with ideal clocks.

=================================  ===============  ===============  ===============
Figure                             commit 1679256   P02              P03
=================================  ===============  ===============  ===============
die, um                            4672 x 2056      4672 x 1954      4672 x 1954
short leg, um                      1763 x 770       2355 x 680       2355 x 680
utilization, SRAMs counted         55.8%            51.0%            51.0%
utilization of the rows            50.4%            43.2%            43.3%
placed cells                       22,190           21,973           21,900
setup WNS / TNS, ns                -1.194 / -23.4   -1.030 / -16.9   -1.261 / -27.4
hold WNS slow / fast, ns           -0.466 / -0.183  -0.587 / -0.239  -0.498 / -0.205
overflow, Metal2 to Metal5         7,310            2,073            2,862
overflow by layer                  1821/2667/       1007/110/        1431/235/
                                   2180/642         883/73           1100/96
setup WNS after global route, ns   -4.35            -4.19            -3.34
=================================  ===============  ===============  ===============

The hold misses are the SRAMs' data-input hold times (0.9 ns at the slow
corner) against registers that stand next to them, with ideal clocks. They
are left to hold repair after the clock tree. The floorplan of P02 and P03
was replaced by the one of run P04, so these figures are kept here only as
the reason for it.
