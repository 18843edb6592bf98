.. ---------------------------------------------------------------------------
.. integration.rst
.. Placement and connection of the block in the chip
.. ---------------------------------------------------------------------------

============================
Jizera-SME Integration Notes
============================

1. Block
========

1.1 Outline
-----------

Jizera-SME is the sagitta momentum estimator of the Level-0 muon trigger
processor, a hard block on IHP SG13G2 that runs at 137.5 MHz. Its top level
``jizera_sme`` contains four fit tiles ``u_tile0`` to ``u_tile3``, which are
hard blocks of the master ``jizera_tile``, ten SRAMs and the top's own logic.
The chip places it as one hard block. The outline is an L, and the link
receiver fills the notch at its upper right.

The outline follows from the top's flow settings. The tiles stand in a row
along the bottom edge, behind a left strip of 57.60 um, with plain channels
of 20.16 um between them, so the die is 57.60 + 4 x 1147.68 + 3 x 20.16 =
4708.80 um wide. The spine of 51 rows (192.78 um) runs above the tile row.
The short leg rises over ``u_tile0`` and ``u_tile1`` and ends at the right
edge of ``u_tile1``. Its height is derived at every floorplan from the
synthesized cells and SRAMs at the top's target utilization of 52%, and was
601.02 um in run P22, so the die was 1149.12 + 192.78 + 601.02 = 1942.92 um
high, 9,148,873 um2. The core starts two rows (7.56 um) above the bottom edge, clear of the
result pins, and the left strip takes cells only at its foot, up to
y = 98.28 um.

The following table gives the outline of run P22 in um, with the origin at
the lower left corner of the die.

===================================  =========================================
Part                                 Lower left to upper right
===================================  =========================================
die, bounding box                    (0, 0) to (4708.80, 1942.92)
long leg, tile row and spine         (0, 0) to (4708.80, 1341.90)
short leg                            (0, 1341.90) to (2373.12, 1942.92)
notch for the link receiver          (2373.12, 1341.90) to (4708.80, 1942.92)
spine                                (0, 1149.12) to (4708.80, 1341.90)
``u_tile0`` to ``u_tile3``, R0       x = 57.60, 1225.44, 2393.28, 3561.12, y = 0
===================================  =========================================

Each tile is 1147.68 x 1149.12 um. The notch is 2335.68 x 601.02 um.

1.2 Pins
--------

Hits enter on the two edges of the notch near its inner corner. Results leave
on the bottom edge at the foot of the left strip. All other signal pins are on
the left edge, above the tile row and below the pT table. The following table
gives each group with its layer and its span in run P22.

.. list-table::
   :header-rows: 1
   :widths: 34 22 10 22 12

   * - Pins
     - Edge
     - Layer
     - Span in run P22, um
     - Pitch, um
   * - ``hit0_*``, ``hit1_*`` (66)
     - notch floor, y = 1341.90
     - Metal2
     - x = 2383.20 to 2508.00
     - 1.92
   * - ``hit2_*`` (33)
     - notch wall, x = 2373.12
     - Metal3
     - y = 1685.88 to 1739.64
     - 1.68
   * - ``result_*`` (33)
     - bottom, y = 0
     - Metal2
     - x = 2.88 to 48.96
     - 1.44
   * - ``seed_*``, ``run_hold``, ``reg_*``, ``clk``, ``cfg_clk``, ``rst_n``,
       ``cfg_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
       (219)
     - left, x = 0
     - Metal3
     - y = 1149.96 to 1783.32
     - 0.84 or more

The hit and result pins are placed by the flow at fixed positions, counted
from the notch's inner corner and from the left edge. The left-edge pins are
placed by the pin placer in the span from the top of the tile row
(y = 1149.12 um) to 40 um below the pT table (y = 1784.14 um), and their order
can change from one floorplan to the next. The chip must therefore take pin
positions from the block's LEF of the same run. The tiles' own pins face the
spine on their top edges, on Metal4, and are not seen by the chip.

2. Supply
=========

2.1 Grid and Supply Pins
------------------------

One supply pair, ``VDD`` and ``VSS``, serves the top's cells, the tiles and
the SRAMs, whose array supply is tied to ``VDD``. The top's grid consists of
Metal1 rails along the rows and upright TopMetal1 straps over the whole L.
The straps are 2.20 um wide, with one ``VDD`` and one ``VSS`` strap every
75.60 um. The first ``VSS`` strap is centered at x = 13.60 um and the first
``VDD`` strap 37.80 um to its right. Over the long leg's right part the straps
end at the notch floor. TopMetal1 joins the Metal1 rails, the tiles' Metal5
straps (2.20 um every 50.40 um) and a Metal5 grid over each SRAM. The
TopMetal1 straps are the block's supply pins, 62 straps of each rail in run
P11.

2.2 Connection to the Chip
--------------------------

The chip joins the block from its TopMetal2 straps, which run across the
TopMetal1 straps and must drop vias onto every strap of the same rail that
they cross. Until the chip's grid is known, the block's IR-drop run assumes
one ``VDD`` and ``VSS`` pair every 150 um, ``VDD`` 75 um above the bottom edge
and ``VSS`` 75 um above ``VDD`` (*Jizera-SME Block Specification*, section
6.3). Chip integration must confirm this pitch or give its own.

The feed points are every crossing of a TopMetal1 strap with an assumed
TopMetal2 strap of the same rail, at least 5 um inside the strap's ends.
There were 684 for ``VDD`` and 624 for ``VSS`` on the grid of run P11. They are written
into ``signoff/jizera_sme_power.toml`` by ``scripts/power_sources.tcl`` from
the top's grid (``make top-power-sources``), and the file says that it is
generated. A different chip pitch or offset is set in that script, after
which the file is written again and the IR-drop check run again.

2.3 IR Drop and Power
---------------------

The static IR-drop limit is 3% per rail. Because the drops of the two levels
add, it is shared out as 1.5% in each tile and 1.5% in the top. The tile's
run feeds the tile at its Metal5 pins. The top's run feeds the block at the
assumed crossings, with each tile drawing the power of its own run. Both are
static, with ideal supplies at the feed points, so the drop of the chip's own
grid up to those points is not part of them. The following table gives the
figures of the last sign-off runs.

=================  =====  ==================  ==================  =========
Level              Run    VDD                 VSS                 Power
=================  =====  ==================  ==================  =========
``jizera_tile``    T19    0.033% (0.39 mV)    0.045% (0.53 mV)    8.52 mW
``jizera_sme``     P11    0.212% (2.54 mV)    0.228% (2.74 mV)    49.2 mW
=================  =====  ==================  ==================  =========

The worse rail of both levels together is ``VSS`` at 0.27%. The power is that
of the sustained bench workload at the typical corner, and the block's
49.2 mW include the four tiles and the SRAMs, which draw 34.8 mW of it.

3. Clocks
=========

3.1 Clock Pins and Trees
------------------------

The block has two clocks, asynchronous to each other, given in the following
table. Both pins are on the left edge. The uncertainties are those of the
*Jizera-SME Block Specification*, section 5.1.

=============  ======================  ================  =============================
Clock          Pin in run P11          Functional        Scan shift
=============  ======================  ================  =============================
``clk``        y = 1775.76 um          7.2727 ns         40 ns, top and all tiles
``cfg_clk``    y = 1170.96 um          25 ns             40 ns, top's register port
=============  ======================  ================  =============================

``clk`` drives the top's own tree and a trunk of ``sg13g2_buf_16`` buffers
every 600 um along the spine, with one ``sg13g2_buf_8`` tap for each tile.
Each tap is advanced by the tile's own insertion delay, so that the tile's
registers arrive with the top registers that exchange data with them. SRAM
clock pins are balanced with the registers that capture their read data.
Every clock net has a fanout of at most 8.

3.2 Insertion Delay
-------------------

The following table gives the mean clock arrival at the registers, counted
from the clock pin and taken midway between early and late arrival, on the
extracted wires of the last sign-off runs. Sign-off holds every port
register within 0.5 ns of the ``clk`` mean and within 0.75 ns of the
``cfg_clk`` mean, and the last row gives the largest distance of a ``clk`` port
register from that mean.

==============================================  ========  ========  ========  =====
Figure, ns                                      slow      typical   fast      Run
==============================================  ========  ========  ========  =====
``clk`` at the top's registers                  3.268     2.121     1.468     P11
``cfg_clk`` at the top's registers              0.956     0.598     0.397     P11
``clk`` at a tile's registers, from its pin     1.965     1.254     0.853     T19
``clk`` port registers, largest distance        0.555     0.349     0.272     P11
==============================================  ========  ========  ========  =====

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The slow-corner distance of 0.555 ns is over its limit and
is an open item (section 8).

The clock report (``make clock-report``) in the build folder was last made
on the clock tree database of run P10, with placement estimates. It places
the top's 3,553 ``clk`` registers between 3.547 and 4.803 ns at the slow
corner (mean 4.079 ns) and between 1.693 and 2.402 ns at the fast one, and
each tile's mean register arrival +0.014 to +0.040 ns from that of its
partner registers at the slow corner and -0.116 to +0.042 ns at the fast
one. Its slow-corner mean is about 0.9 ns later than the mean that sign-off
found on the routed tree of the same run (3.183 ns in run P10). The cause of
that difference has not been found, so the chip should use the sign-off
figures of the table.

3.3 Reference of the Port Budgets
---------------------------------

The port budgets of the *Jizera-SME Interface*, section 2, count from a
reference inside the block. It is the clock pin of the register whose arrival
is nearest the mean arrival of that clock over the level's own registers.
The tiles and SRAMs are left out of the top's mean, because the top times
them by their Liberty views. At the slow corner the reference thus lies about
3.27 ns after the ``clk`` edge at the block's pin. Every input was signed
off with an ``sg13g2_buf_4`` driving it and every output with a load of
20 fF.

The flat timing script (``make flat-timing``) reads the top's netlist with a
netlist of the tile in each instance and the same constraints, so its
reference is the mean arrival over the registers of both levels. The tiles'
registers arrive later than the top's mean, so the flat reference is later
too, and every path at a port is moved by the difference. The script does not
print its reference. The following table gives the move as it shows on the
same paths, in the top's sign-off of run P11 and in ``make flat-timing`` on
the sign-off views of runs T19 and P11.

.. list-table::
   :header-rows: 1
   :widths: 46 10 14 14 16

   * - Path
     - Corner
     - Top level
     - Flat
     - Difference
   * - ``hit1_data[23]`` to ``g_station[1].u_hit_intake.gap_q[4]``, setup
     - slow
     - -0.545 ns
     - -1.106 ns
     - 0.561 ns
   * - ``result_data[26]`` register to ``scan_out[27]``, hold
     - slow
     - +0.344 ns
     - -0.164 ns
     - 0.508 ns
   * - ``result_data[26]`` register to ``scan_out[27]``, hold
     - fast
     - +0.142 ns
     - -0.082 ns
     - 0.224 ns

The chip should use the block's own reference. It times the block from the
block's Liberty view, whose arcs count from the block's ``clk`` pin and were
written with the top's own constraints, in which the budgets count from that
reference. The chip's registers at the block's ports must therefore be
clocked as if they were registers of the block's own tree, which means that
the chip's tree reaches the block's ``clk`` pin earlier than those registers
by the insertion delay of section 3.2, as the top does for its tiles. The
budgets of the Interface then hold as stated. The flat figures are the check
that the two levels agree inside the block, on the hold and broadcast paths
into each tile, and are no budget for the chip. Of their misses at the
ports, the move of the reference accounts for 0.561 ns of the setup miss
and for the whole hold miss, since the same paths read -0.545 ns and
+0.344 ns against the block's own reference. Each Liberty view of section 7 states in its library
comment the mean register arrival of ``clk`` and ``cfg_clk`` at its corner.

4. Resets
=========

Each clock domain has its own active-low reset, ``rst_n`` for ``clk`` and
``cfg_rst_n`` for ``cfg_clk``. Each is asserted asynchronously and released
through a two-flop reset synchronizer on its own clock, so a domain leaves
reset only while its clock runs. The synchronized ``clk`` reset
also resets the tiles. A domain takes inputs again from the cycle that ends
at the third rising edge of its clock with its reset high. The constraints
bound every path from a reset pin by one ``clk`` period and give it no hold
check, so the chip needs no timing relation between a reset
pin and either clock.

The Interface sets no order of release. While one reset is still asserted the
block is in the state of that reset alone, which the *Jizera-SME Interface*,
section 6, specifies. The testbench asserts both at power-up, for at least
four ``clk`` and two ``cfg_clk`` edges, and releases them together. The
following table gives what each reset alone does.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect of this reset alone
   * - ``rst_n``
     - Every seed and hit in flight is lost, and no result is given for it.
       Fill counts are cleared, and the first in-orbit hit of every station
       is stale. Configuration registers and counters return to their reset
       values. The SRAM contents are kept, so the tables stay loaded.
       ``result_valid`` is low until the first new result. A register access
       that was not completed is carried out after the reset, perhaps a
       second time, and acknowledged once (Interface, section 6.1).
   * - ``cfg_rst_n``
     - ``reg_ack`` is low and the register-port inputs are ignored. An access
       interrupted by the reset is carried out or not and is never
       acknowledged, so the host must treat its outcome as unknown. Traffic
       on ``clk`` is not affected (Interface, section 6.2).

``test_mode`` must be low in functional operation. While it is high, each
reset synchronizer passes its reset pin instead of its synchronized output,
so that shifting never resets a domain. Both reset pins must be held
inactive (high) in shift mode.

5. Scan
=======

Every flop of the block is a scan flop. The 32 chains never mix the two
clocks and never leave a tile instance, and their ports are on the left edge.
The following table gives the chains.

=====================================================  ===========  ======  ===========  =====
Bits of ``scan_in`` and ``scan_out``                   Clock        Chains  Flops each   Run
=====================================================  ===========  ======  ===========  =====
6k to 6k + 5, tile k (``u_tile0`` to ``u_tile3``)      ``clk``      24      771 to 772   T18
24 to 30, top                                          ``clk``      7       483 to 532   P10
31, top                                                ``cfg_clk``  1       96           P10
=====================================================  ===========  ======  ===========  =====

In shift mode ``scan_en`` and ``test_mode`` are high, both reset pins are
high and both clocks run at 25 MHz (40 ns). Every port then has a tester
budget of 10 ns in and out, a quarter of the shift period, counted from the
mean arrival of the chain's clock. The scan shift simulation shifted through
every chain of both levels on the databases of runs T19 and P11
(``make scan-shift-tile``, ``make scan-shift-top``). Capture is not a
separate sign-off mode. In functional mode ``scan_en`` and ``test_mode`` are
tied low.

``scan_en`` and ``test_mode`` are static and reach all four tiles along the
spine. Each has a repeater trunk (``flow/port_registers.tcl``). An
``sg13g2_buf_8`` 10 um inside its port drives the top's own loads and the
trunk, and an ``sg13g2_buf_8`` 12 um above each tile's pin drives that tile
and the next trunk buffer, from ``u_tile0`` to ``u_tile3``. The trunk was
added after run P11, in which ``test_mode`` was one 3.5 mm net and broke the
slew limit (section 8). Its figures come from the next sign-off run.

6. Layers, Fill and Antennas
============================

6.1 Layers
----------

The block uses Metal1 to Metal5 for its cells and signals and TopMetal1 for
its grid, and draws nothing on TopMetal2, which belongs to the chip. The
block's LEF blocks every layer that the block uses over the L alone, with
the L also on the OVERLAP layer. TopMetal2 is free over the whole block, and the notch is
free on every layer for the link receiver. The chip's TopMetal2 straps and
any TopMetal2 fill over the block are left to the chip.

6.2 Metal Fill
--------------

Metal fill is inserted into each level's GDS by ``flow/fill.py``, with the
fill and density rules read from the kit at run time. The layout is streamed
without fill first, and the filled layout becomes the level's GDS. The tile is
filled on Metal1 to Metal5. The top is filled on Metal1 to Metal5 around the
tiles and SRAMs, and on TopMetal1 over its area except the notch. Active and
poly fill are not inserted, and the script only reports their density against
the kit's global rules. Runs T19 and P11 had no fill, and their rule checks
did not check density, so the density figures of the filled block come from
the next sign-off run.

6.3 Antennas
------------

The tile's LEF gives each input pin the summed ``ANTENNAGATEAREA`` of the
gates that its net reaches, and each output pin the ``ANTENNADIFFAREA`` of
its driver, both read from the kit's cell LEF (``flow/abstract_antenna.tcl``).
The top's antenna repair therefore sees the tile inputs and places diodes
only on nets that break the rule. Runs P10 and P11 still placed a diode at
every tile pin (932 in run P10), and the antenna check of run P11 passed
without seeing the tile inputs. The first figures with the tile's antenna areas come from
the next sign-off run. The block's own LEF carries the same areas for its
pins, so the chip's antenna check can see the block's inputs.

7. Hand-off Views
=================

``make views`` writes the hand-off views of the block into ``build/views``
from the final databases of both levels. The following table lists them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``jizera_sme.gds``
     - layout of the block, with the routed tiles, the kit's SRAM layouts
       and the metal fill, as the top's layout stage leaves it
   * - ``jizera_sme.lef``
     - L outline on the OVERLAP layer, obstructions over the L, every
       signal pin, the TopMetal1 supply pins and the pins' antenna areas
   * - ``jizera_sme_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model at each corner, one session a corner, with the mean
       register clock arrival of section 3.3 in its comment
   * - ``jizera_sme.v``, ``jizera_tile.v``
     - netlists of both levels without fill, decap and diode cells
   * - ``jizera_sme_physical.v``, ``jizera_tile_physical.v``
     - netlists of both levels with those cells
   * - ``jizera_sme_CORNER.spef``, ``jizera_tile_CORNER.spef``
     - parasitics of both levels at each corner
   * - ``jizera_sme_func.sdc``, ``jizera_sme_shift.sdc``
     - constraints of each mode, with every name resolved
   * - ``jizera_tile.lef``, ``jizera_tile_CORNER.lib``
     - the tile's abstract from its routed database, as the top's sign-off
       reads it

``make views-check`` reads every view back: the block's LEF and Liberty in a
placed and timed wrapper at each corner, the netlists with their SPEF and
SDC, and the GDS against the LEF outline.

The views are rebuilt from a clean checkout, with Yosys, OpenROAD,
Verilator, KLayout's Python module and the ``signoff`` command on the path
and the kit under ``$PDK_ROOT``. ``make views`` runs every stage of both levels that is not current,
from synthesis through the tile's repair rounds, the top's layout and the
merged GDS, and then writes the views. ``make signoff`` rebuilds the same
stages and judges both levels. Each stage reruns when the content of its
inputs changes, and ``THREADS`` sets the thread count of most stages (4 by
default). From an empty build folder the stages take about four hours, by the
stage times of runs T18, T19, P10 and P11. The run records hold no run of
``make views`` yet, so the views of the next sign-off run will be the first
hand-off set.

8. Open Items
=============

The latest runs are T25 and P22, built by one call of ``make signoff`` on
commit c3d317f (*Runs T25 and P19 to P22*). The tile is as below. At the
top, P22 leaves setup open at -0.033 ns on one scan input path into
``u_tile3``, port skew of 0.523 ns and clock slew of 181.5 ps at a few
registers and one antenna net, all in the sign-off pending list; its
capacitance and the bucket store class of P18 are closed. The table below
still gives P18's figures and has not been brought to P22.

The block is not signed off. The per-station readout changed the RTL of
both levels after runs T20 and P13, and both levels were built again on it
with the lanes' multiplicand copies (runs T24 and P18) and judged by the
sign-off command. The tile ended SIGNOFF OPEN with only its two listed
density items open. The top's run, on the tile's routed views, found the
misses below, and its LVS passed with the tile's layout inside. Every
miss stands with its figure in the sign-off pending list. The following
table restates its rows.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Item
     - Figure
     - Run
   * - top setup
     - -1.439 ns at 165 of 8,841 endpoints, -67.93 ns in all, at the slow
       corner, in the bucket stores' clear logic, behind the repair round's
       own fanout buffers; hold is met in both modes at both corners.
     - P18
   * - top capacitance
     - 2 pins over 300 fF, worst 336.4 fF, at the repair round's fanout
       buffer in station 2's bucket store.
     - P18
   * - top antenna
     - 1 net, cumulative ratio 294 against 200, at a repeater input.
     - P18
   * - density
     - TopMetal1 at the tile, TopMetal2 at both levels, and the top's Activ
       over the layout's extent, which includes the empty notch.
     - F01, F02
   * - flat timing
     - Setup -1.439 ns, the top's own bucket store path; hold is met in both
       modes at both corners (+0.002 ns at the fast corner), and every
       hold and broadcast path into the tiles is met, the broadcast into
       ``u_tile3`` by 0.192 ns at the slow corner.
     - T24 and P18

The outline and pins of section 1 are those of run P18. The figures in
sections 2 to 7 come from runs T19 and P11 where they name them, and have
not been brought to the later runs.

Beyond the list, the top's rule check leaves out the kit's extra rules,
which run for the tile, and the clock report, on placement estimates, and
sign-off, on extracted wires, disagree on the insertion delay (section 3.2).
