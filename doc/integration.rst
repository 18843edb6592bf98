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
``jizera_tile``    T25    0.043% (0.51 mV)    0.034% (0.41 mV)    8.59 mW
``jizera_sme``     P23    0.558% (6.69 mV)    0.243% (2.92 mV)    17.12 mW
=================  =====  ==================  ==================  =========

The worse rail of both levels together is ``VDD`` at 0.60%. The power is that
of the sustained bench workload at the typical corner. The top's run counts
each tile only by what the tile's Liberty view states, which is no power, so
its 17.12 mW are the top's own cells and SRAMs, and the four tiles add
4 x 8.59 mW by the tile's own run; sign-off notes the top's power and drop
as estimates for that reason.

3. Clocks
=========

3.1 Clock Pins and Trees
------------------------

The block has two clocks, asynchronous to each other, given in the following
table. Both pins are on the left edge. The uncertainties are those of the
*Jizera-SME Block Specification*, section 5.1.

=============  ======================  ================  =============================
Clock          Pin in run P23          Functional        Scan shift
=============  ======================  ================  =============================
``clk``        y = 1783.32 um          7.2727 ns         40 ns, top and all tiles
``cfg_clk``    y = 1186.08 um          25 ns             40 ns, top's register port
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
``clk`` at the top's registers                  3.956     2.562     1.778     P23
``cfg_clk`` at the top's registers              0.853     0.536     0.359     P23
``clk`` at a tile's registers, from its pin     2.151     1.361     0.918     T25
``clk`` port registers, largest distance        0.347     0.208     0.134     P23
==============================================  ========  ========  ========  =====

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). Every distance is within its limit; the top's last repair
stage brings a port register further than 0.40 ns from the mean back to
within 0.30 ns before the final stage (run P23: three buffers at one
early register's clock pin, three clock buffers sized up ahead of four late
ones).

The clock report (``make clock-report``) was last made on the clock tree
database of run P23, with placement estimates. It places the top's 4,120
``clk`` registers between 3.825 and 5.083 ns at the slow corner (mean
4.361 ns) and between 1.799 and 2.514 ns at the fast one, the 32 result
output registers within 89 ps of each other, and each tile's mean register
arrival -0.041 to +0.059 ns from that of its partner registers at the slow
corner. Its slow-corner mean is about 0.4 ns later than the mean that
sign-off found on the routed tree of the same run, since the routed tree
and its repairs differ from the tree's estimates, so the chip should use
the sign-off figures of the table.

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
reference is the mean arrival over the registers of both levels, and each
tile is timed through its own cells and wires rather than its Liberty view.
The script does not print its reference. The following table gives the
flat run's worst setup path at the slow corner in the functional mode, as
the top's sign-off and ``make flat-timing`` read it on the sign-off views
of each pair of runs.

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 12

   * - Runs
     - Flat run's worst setup path
     - Top level
     - Flat
   * - T25 and P23, scalar tile view
     - ``scan_in[21]`` to ``u_tile3``'s chain 3
     - +0.102 ns
     - -0.346 ns
   * - T28 and P26, view with input slew tables
     - ``scan_in[17]`` to ``u_tile2``'s chain 5
     - at least +0.178 ns
     - +0.116 ns
   * - T30 and P28, inverter chains on the scan inputs of ``u_tile3``
     - reset synchronizer to a register of ``u_tile2`` (recovery)
     - met
     - -0.056 ns
   * - T30 and P29, views with the tile's derates, tile clock delay
     - a configuration register to ``u_control``'s error address
     - +0.126 ns
     - +0.144 ns

The top level's figure of P26 is the worst slack of the whole level; the
path itself is not in its report. In P28 the flat miss was on the reset recovery
into ``u_tile2``: the tile's view left the 5% derates of the tile's own
constraints out of its setup value at ``rst_n``, 1.137 ns against 1.340 ns
in the flat run. Since run P29 every setup and hold value of the tile's
view carries them, 0.10 to 0.22 ns more at the slow corner. In P29 the
top's worst path was ``scan_in[23]`` into ``u_tile3``; in P30 the
sign-off repair stage delays that tile's clock by 0.334 ns, and the
top's worst path at sign-off (+0.128 ns) lies inside the top, from the
seed dispatch to ``bcast_swap``. The block's own hand-off view does not
yet carry the derates. In P23 the two differed mostly inside
``u_tile3``: the chain's first cell there is the shift mode's hold gate
(``sg13g2_dlygate4sd3_1``), which takes 0.695 ns in the tile's own run at
0.035 ns of input slew and 1.145 ns in the flat run behind the top's
0.51 ns at the pin, and the view then gave each input one setup value,
whatever the slew at its pin. Since run T28 the tile's view gives each
input's setup and hold values as tables over the slew at the pin, written
at six slews from 0.02 to 1.2 ns, so the top's timing and sign-off read
the tile's cost of the edge that the top gives it. On the routed top of
run P25 with T27's tile, the flat slack at the 24 tile scan inputs lay
0.162 to 0.242 ns under the top's own with the scalar view and 0.149 to
0.157 ns under it with the tables, whatever the slew. That rest was taken
apart on one pin: the flat reference lies in ``u_tile1`` and is reached
0.059 ns later than the top's own, the tile's ``clk`` pin is reached
0.038 ns earlier in the flat run, and 0.058 ns lies between the tile's
pins and its registers (*Runs T28 and P26: Input Slew Tables in the Tile
View, Flat Port Margin*, section 1). The top's flow therefore times the 24
tile scan inputs with 0.20 ns more input delay than the Interface states;
sign-off and the flat run keep the stated budgets. In run P11 the move of
the reference itself was 0.561 ns on a hit input and 0.508 ns on an
output; the hit inputs now go straight into registers at their pins.

The chip should use the block's own reference. It times the block from the
block's Liberty view, whose arcs count from the block's ``clk`` pin and were
written with the top's own constraints, in which the budgets count from that
reference. The chip's registers at the block's ports must therefore be
clocked as if they were registers of the block's own tree, which means that
the chip's tree reaches the block's ``clk`` pin earlier than those registers
by the insertion delay of section 3.2, as the top does for its tiles. The
budgets of the Interface then hold as stated. The flat figures are the check
that the two levels agree inside the block, on the hold and broadcast paths
into each tile, and are no budget for the chip. Each Liberty view of section
7 states in its library comment the mean register arrival of ``clk`` and
``cfg_clk`` at its corner.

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
       is stale. Configuration registers, ``ERROR`` and the counters return
       to their reset values. The SRAM contents are kept, so the tables stay
       loaded, and a table write cut by the reset is carried out or not.
       ``result_valid`` is low until the first new result. A register access
       that was not completed is carried out after the reset, perhaps a
       second time, and acknowledged once (Interface, section 6.1).
   * - ``cfg_rst_n``
     - ``reg_ack`` is low and the register-port inputs are ignored. An access
       interrupted by the reset is carried out or not and is never
       acknowledged, so the host must treat its outcome as unknown. No other
       register changes. Traffic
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
6k to 6k + 5, tile k (``u_tile0`` to ``u_tile3``)      ``clk``      24      803 to 806   T30
24 to 30, top                                          ``clk``      7       545 to 646   P28
31, top                                                ``cfg_clk``  1       96           P28
=====================================================  ===========  ======  ===========  =====

In shift mode ``scan_en`` and ``test_mode`` are high, both reset pins are
high and both clocks run at 25 MHz (40 ns). Every port then has a tester
budget of 10 ns in and out, a quarter of the shift period, counted from the
mean arrival of the chain's clock. The scan shift simulation shifted through
every chain of both levels on the databases of runs T30 and P28
(``make scan-shift-tile``, ``make scan-shift-top``). No chain of either
level ends on a register whose data input is reached from an input port of
its level through combinational logic, so that no ``scan_out`` bit follows
an input in functional operation. The configuration chain ends on the
second stage of the cfg_clk reset synchronizer, which is low in reset and
high from the second ``cfg_clk`` edge after ``cfg_rst_n`` is released, the
top's clk chains end on result, merge,
broadcast and reset synchronizer registers, and the tile's on the
capture's hit entries (the selected hits passed to station setup) and on
lane and select registers. Capture is not a separate
sign-off mode. In functional mode ``scan_en`` and ``test_mode`` are
tied low.

``scan_en`` and ``test_mode`` are static and reach all four tiles along the
spine. Each has a repeater trunk (``flow/port_registers.tcl``). An
``sg13g2_buf_8`` 10 um inside its port drives the top's own loads and the
trunk, and an ``sg13g2_buf_8`` 12 um above each tile's pin drives that tile
and the next trunk buffer, from ``u_tile0`` to ``u_tile3``. The trunk was
added after run P11, in which ``test_mode`` was one 3.5 mm net and broke the
slew limit; the electrical checks of run P23 pass on it.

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
the kit's global rules. The notch is kept empty on every layer: up to run
P23 the fill script read none of the DEF's layer blockages and filled it,
which the views check found (run F03 in *Run P23*). Over the layout's
extent, which includes the notch (15.3% of it), the top then reads Metal1
38.7%, Metal2 31.3%, Metal3 32.4%, Metal4 36.3%, Metal5 39.3% and TopMetal1
39.2% by the fill script's own count, and Activ 30.3%. Metal2, Metal3 and
Activ are under the kit's global minimum of 35%; over the block's L they are
36.9%, 38.2% and 35.8%, and the chip's link receiver in the notch adds to
them. The kit's window rules (at least 25% in any 800 um window) fail on
the windows over the notch, 5 to 10 a layer on Activ and Metal1 to Metal5.
All of these are listed, with TopMetal2 at both levels and TopMetal1 at the
tile.

6.3 Antennas
------------

The tile's LEF gives each input pin the summed ``ANTENNAGATEAREA`` of the
gates that its net reaches, and each output pin the ``ANTENNADIFFAREA`` of
its driver, both read from the kit's cell LEF (``flow/abstract_antenna.tcl``).
The top's antenna check and repair therefore see the tile inputs. They do
not see the tile's or an SRAM's own metal on a net across the block's edge,
nor the layer on which a gate or a driver inside the block joins that net,
so such a net can break the antenna rule on the layout while the check
passes. Before its first global route the top therefore places an
``sg13g2_antennanp`` beside each input pin of a tile or an SRAM and beside
each of its own gates that a tile or an SRAM output drives
(``flow/block_diodes.tcl``). Placed before the route, the diode is
joined on a low metal and protects the net on every layer from there up.
A pin that a tie cell drives has a tie cell of its own, whose diffusion
does the same. The two routed repair rounds and the clock stage put back a
diode where a repair buffer has taken the old one onto another net.
``make antenna-strict`` checks the top's GDS with the kit's antenna rules,
counting a diode or a driver only from the metal that joins it; its
figures are in *Runs T31 and P30: Antenna Diodes at the Hard Blocks and
the Clock Stage*.

Where a diode does not mend a long Metal2 run to a gate far from its
driver, the top's last repair stage buffers the net midway (one net in run
P23). The block's own LEF carries the gate and diffusion areas of its
pins, so the chip's antenna check can see the block's inputs, but not the
block's own metal on them: the block places no diode at its own input
ports.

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
default). From an empty build folder ``make signoff`` took 2 h 5 min at six
threads on this machine (runs T25 and P22). ``make views`` on the final
databases of runs T25 and P23 took 79 s, and ``make views-check`` read all
11 views back (run V02 in *Run P23*).

8. Open Items
=============

The latest runs are T28 and P26, one call of ``make signoff`` from an empty
build folder on commit 627235b (*Runs T28 and P26: Input Slew Tables in the
Tile View, Flat Port Margin*). Both levels' sign-off runs judged the
listed density items open, as for T25 and P23 before them. The flat timing,
which missed functional setup by 0.346 ns up to P23, is met in both modes at
both corners on the views of T28 and P26 (section 3.3). The block is not
signed off. The following table gives what is open.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Item
     - Figure
     - Run
   * - density
     - TopMetal1 at the tile and TopMetal2 at both levels at 0%; the top's
       Activ, Metal2 and Metal3 under 35% over a layout extent that
       includes the empty notch, and the 800 um windows over the notch
       under 25% on Activ and Metal1 to Metal5 (section 6.2). Listed.
     - T25, P23, F03
   * - hold margin
     - +0.041 ns at the fast corner at the top (``u_result_merge`` line 39
       to line 40), against +0.026 ns in run P23; met, and the last repair
       stage judges no hold.
     - P26

Beyond the list, the top's rule check leaves out the kit's extra rules,
which run for the tile, and the clock report, on placement estimates, and
sign-off, on extracted wires, disagree on the insertion delay by about
0.4 ns (section 3.2). The outline and pins of section 1 are those of run
P22, which P23 keeps. The figures in sections 2.1 and 2.2 come from run P11
where they name it, and have not been brought to the later runs.
