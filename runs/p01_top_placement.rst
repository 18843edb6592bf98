.. ---------------------------------------------------------------------------
.. p01_top_placement.rst
.. Top run P01, first placement on the tile's abstract
.. ---------------------------------------------------------------------------

============================
Run P01: First Top Placement
============================

The top was synthesized with the tile as a black box, floorplanned as an L
of 4370.88 by 1939.61 um around a notch of 2688 by 730 um at the upper right,
with the four tiles in a row along the bottom (channels of 20.16 um), the
spine of 136 um above them, the short leg at the left and a left strip of
57.6 um. The macros were placed by script from the data flow: the pT table
and two rows of hit buffers at the foot of the short leg, a third row of hit
buffers turned to share a channel with the second, and the radius tables at
the top of the short leg, next to the hit pins. The tiles were the abstract
of a tile placement from before run T02 (1063 um wide). P01 ran on the flow
scripts as they stood shortly before commit e811cdd, so a rebuild from the
committed files will differ from it. That rebuild has not been run.

=============================  ==================================
Figure                         P01
=============================  ==================================
logic cells at synthesis       14,497
flops                          3,607 (3,511 clk, 96 cfg_clk)
placed cells                   20,672
utilization of the rows        51.3%
with the SRAMs counted         58.9% of the top's own area
scan chains                    7 clk chains of 499 to 504, 1 cfg_clk chain of 96
setup WNS / TNS, slow, ns      -3.417 / -40.00
hold WNS slow / fast, ns       -0.138 / -0.067
global route                   not finished, see below
=============================  ==================================

The worst path runs from the interpolation's fraction register of station 0
to the hit-buffer write data. Its cells were spread along the spine, far to
the right of the short leg::

    Startpoint: g_station[0].u_hit_intake.count_frac_q[1]$_DFF_PN0_
    Endpoint: buffer_wr_data[14]$_DFF_PN0_
         4    0.100    0.123    0.418    5.357 ^ wire2324/X (sg13g2_buf_8)
         1    0.004    0.036    0.103    9.143 v rebuffer6108/X (sg13g2_buf_1)
                                        -3.417   slack (VIOLATED)

The layout picture shows the cause. The SRAMs and their keep-outs fill the
short leg, so the placer spreads the hit intake and bucket store (1,637
flops of fill counts and station pipelines, orange) along the spine toward
``u_tile3``. The interpolation, the fill counts and the write registers of
one station then lie up to 2 mm apart, and repair strings wire buffers and
rebuffer chains on the path. Counted with the SRAMs, the top is filled to
59%, above the 52% of the specification, which confirms that the short leg
is too small for its logic.

.. image:: pictures/top_placed.png

Global route of this placement ran for over 25 minutes with congestion
allowed and was stopped, so no overflow figure exists. The next runs widen
the short leg into the notch until the top meets 52% with the SRAMs
counted, keep the hit intake and bucket store in the short leg by a region,
and remove rebuffer chains before timing repair.
