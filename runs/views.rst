.. ---------------------------------------------------------------------------
.. views.rst
.. Run V01, hand-off views and their read-back
.. ---------------------------------------------------------------------------

=============================================
Run V01: Hand-off Views and Tile Antenna Data
=============================================

1. Build
========

Run V01 built the hand-off views of Jizera-SME with ``make views`` from the
final databases of runs T19 (tile) and P11 (top), and read every view back
with ``make views-check``. The databases were copied from the build folder
of those runs, and the committed files of commit dffb4ed were used. The top
itself was not laid out again. Its stage stamps were held with ``make -o``,
because the tile's early LEF changed in this run and would otherwise have
restarted the top from its floorplan (see section 7). The slow Liberty view
was later written again with the driving cells left out by the view script
itself instead of by the top's timing SDC, and came out identical apart
from its date.

The views in ``build/views/`` are listed in the following table. The
Liberty, LEF, netlist and SDC views are written by OpenROAD scripts in
``flow/``, and the rest are copies of the final stage's files.

=================  ====================================  ==============================================  ===============
View               Files                                 Made by                                         Size
=================  ====================================  ==============================================  ===============
block layout       ``jizera_sme.gds``                    copy of the top's layout stage, without fill    87.3 MB
block LEF          ``jizera_sme.lef``                    ``flow/views_lef.tcl``                          76 kB
block Liberty      ``jizera_sme_CORNER.lib``             ``flow/views_timing.tcl``, one session each     242 kB each
netlists           ``jizera_sme.v``, ``jizera_tile.v``   ``flow/views_netlist.tcl``                      3.7, 5.0 MB
physical netlists  ``LEVEL_physical.v``                  ``flow/views_netlist.tcl``, with supplies       7.2, 9.2 MB
parasitics         ``LEVEL_CORNER.spef``                 copies of each level's final extraction         33, 48 MB
mode constraints   ``jizera_sme_MODE.sdc``               ``flow/views_sdc.tcl``, one session each        166 kB each
tile abstract      ``jizera_tile.lef``, ``_CORNER.lib``  copies of the tile's final abstract             50 kB, 141 kB
=================  ====================================  ==============================================  ===============

CORNER stands for ``slow``, ``typ`` and ``fast``, MODE for ``func`` and
``shift``, and LEVEL for ``jizera_sme`` and ``jizera_tile``. Where two sizes
are given for the netlists and parasitics, the first is the top's.

The logical netlists leave out the fill, decap and antenna diode cells
(every master of class spacer, antenna cell, well tap or end cap). The kit
has no tap cells. The physical netlists keep every cell and its supply
pins.

2. Physical View
================

The LEF gives the block's bounding box of 4,695.36 x 1,935.36 um as its
size. ``write_abstract_lef`` blocks each occupied layer over that whole
box, so ``flow/views_lef.tcl`` replaces its obstructions with the L. Each
of Metal1 to Metal5 and TopMetal1 is blocked over the two rectangles of
the following table, and the OVERLAP layer carries the same two for
placers.

===========  ===================  ===================
Rectangle    Lower left, um       Upper right, um
===========  ===================  ===================
long leg     0.000, 0.000         4,695.360, 1,304.100
short leg    0.000, 1,304.100     2,366.400, 1,935.360
===========  ===================  ===================

The notch above the long leg and right of the short leg is left free on
every layer, and TopMetal2 is free over the whole block. The notch comes
from the database's own obstructions, which the script checks to be one
box at the upper right corner of the die. All 351 signal pins keep their
layer and place. The supply pins keep only their TopMetal1 shapes (68
rectangles for VDD, 63 for VSS). The grid's Metal1 and Metal5 pins at the
die edge are dropped, since the chip joins the block from TopMetal2.

3. Antenna Areas
================

``flow/abstract_antenna.tcl`` writes antenna areas into the tile's early
and final LEF, and into the block's LEF. It reads every ``ANTENNAGATEAREA``
and ``ANTENNADIFFAREA`` from the LEF files of the cells at run time (the
kit's cell LEF, and for the block the SRAM LEFs and the tile's annotated
LEF). For each input pin it follows the pin's net in the database and sums
the gate area of every cell input on it. For each output pin it takes the
diffusion area of the driving cell. The value is written on the pin's own
layer. An input that reaches no gate gets no entry, and a cell input
without a gate area in its LEF stops the script. Antenna diodes inside a
level are not counted on its input pins, because their routing to the pin
is not traced.

Three pins of the final tile LEF show how the values arise:

=================  ===========================  =================================  ============
Pin                Cells on its net             LEF value of the cell pin          Written
=================  ===========================  =================================  ============
``hold``           one ``sg13g2_buf_8`` (A)     ANTENNAGATEAREA 0.7254 on Metal1   0.7254 Metal4
``clk``            one ``sg13g2_buf_16`` (A)    ANTENNAGATEAREA 1.4508 on Metal1   1.4508 Metal4
``fit_valid``      driver ``sg13g2_buf_2`` (X)  ANTENNADIFFAREA 0.7068 on Metal1   0.7068 Metal4
=================  ===========================  =================================  ============

The tile's final LEF carries 169 gate and 40 diffusion entries on its 234
signal pins. The 25 inputs without one are the 24 upper road bits and
``test_mode``, which reach no gate in the tile. The early and the final LEF
differ on three inputs (``bcast_hit[69]``, ``scan_in[0]``, ``scan_in[2]``),
whose input buffer the repair rounds resized, and each now reads 0.1092.
The block's LEF carries 249 gate and 98 diffusion entries on its 351
signal pins, the four ignored seed bits having none. The tile's Liberty
files are unchanged by this run.

4. Timing View
==============

Each Liberty view is written by ``write_timing_model`` in a session that
loads one corner, the kit's and SRAMs' Liberty of that corner, the tile's
final abstract and the top's extracted SPEF of that corner. The constraints
are those of the flow (``jizera_sme.sdc``), with scan enable free and test
mode low. The model session leaves the driving cells of the constraints
out (``flow/views_timing.tcl``), as the tile's SDC already does for its
clock in an abstract session. The effect of the
driver on the slow view was measured by writing the view once with it, and
is given in the following table.

=========================  ===========  ====================  ====================
Arc                        Arcs         With minus without    Mean
=========================  ===========  ====================  ====================
setup                      246          -0.231 to +0.006 ns   -0.062 ns
hold                       244          -0.006 to +0.231 ns   +0.062 ns
clock to output            97           +0.053 to +0.257 ns   +0.125 ns
=========================  ===========  ====================  ====================

The driver on ``clk`` and ``cfg_clk`` delays the whole tree, so it moves
the setup and clock-to-output arcs of every pin and not only those of the
inputs. The port budgets count from the mean clock arrival at the block's
registers, so each view gives that arrival in its ``comment`` attribute.
It was 3.2524 ns for ``clk`` and 0.7054 ns for ``cfg_clk`` at the slow
corner, 2.0891 and 0.4553 ns at the typical one, and 1.3501 and 0.2984 ns
at the fast one.

The model has arcs on 343 of the 351 signal pins. Those without an arc are
``test_mode``, which the flow's constraints tie low, ``result_data[16]``,
which is constant, and ``seed_data[63:60]``, which the block does not read.

5. Read-Back
============

``scripts/views_check.py`` runs eleven sessions, four at a time with one
thread each, and fails on a missing view, a session that ends in an error
or a time-out, or any of its ``FAIL`` lines. The following table gives
their results in run V01.

====================  ===========  ===============================================================  ======
Session               Tool         Result                                                           Time
====================  ===========  ===============================================================  ======
``wrapper_slow``      OpenROAD     351 pins alike in netlist, LEF and Liberty, 0 unconstrained      4 s
``wrapper_typ``       OpenROAD     as at slow                                                       4 s
``wrapper_fast``      OpenROAD     as at slow                                                       4 s
``spef_tile``         OpenSTA      3 corners, no unread line, 0 loaded drivers unannotated          67 s
``spef_top``          OpenSTA      3 corners, no unread line, 0 loaded drivers unannotated          49 s
``sdc_func``          OpenSTA      every name matched, every endpoint timed                         11 s
``sdc_shift``         OpenSTA      every name matched, every endpoint timed                         10 s
``netlist_tile``      OpenSTA      39,892 cells linked                                              2 s
``physical_*``        OpenROAD     both levels linked on the LEF views, every supply pin joined     15, 10 s
``gds``               KLayout      4 tiles placed, nothing more than 1 um inside the notch          10 s
====================  ===========  ===============================================================  ======

The wrapper instantiates the block from its LEF and the Liberty of one
corner, places it with a margin of 40 rows, places the wrapper's pins and
times it with propagated clocks. The functional SDC view gives the budgets,
each moved by the view's mean clock arrival, since the model's arcs count
from the clock pin. Its four constraints on inner cells are left out, as
are its derates, which the arcs already contain. The two reset inputs have only
a bound from their port in the SDC, so the wrapper gives each an input
delay of 0 ns against the clock of its arc. The wrapper's wires are ideal.
The worst slacks were as follows.

=======  ============  ============  ============  ============
Corner   Input setup   Input hold    Output setup  Output hold
=======  ============  ============  ============  ============
slow     -0.004 ns     +0.156 ns     +0.140 ns     +0.398 ns
typ      +1.702 ns     +0.087 ns     +1.318 ns     +0.242 ns
fast     +2.380 ns     +0.045 ns     +2.139 ns     +0.146 ns
=======  ============  ============  ============  ============

The worst input setup is at ``hit1_data[23]``, where the model's setup arc
of 1.202 ns and the hit budget of 2.6 ns after the mean arrival use up the
period. The slacks are reported and not judged by the check, and sign-off
remains the judge of the block's timing.

``make views-check-fails`` damaged copies of the views three ways, and
each copy was rejected::

   FAIL wrapper_slow: exit 1, last read .../library/jizera_sme_slow.lib: Error: views_wrapper.tcl, 33 STA-0164
   FAIL wrapper_slow: pin reg_ack of the netlist is missing from the LEF .../pin/jizera_sme.lef
   FAIL wrapper_slow: unconstrained setup arc at result_data[0]
   FAIL sdc_func: .../budget/jizera_sme_func.sdc: unconstrained endpoints or unclocked registers in func mode

The SPEF read-back was also seen to fail once, on the tile's SPEF read
against its logical netlist, which lacks the antenna diodes that the
extraction names (449 unread lines and 6 partially annotated drivers at
each corner).

6. Run Times
============

The following table gives the run times at four threads.

================================  ==========
Step                              Time
================================  ==========
``make views``, all of it         5 min 31 s
tile abstract, three sessions     48, 43, 43 s
block Liberty, three sessions     38, 34, 34 s
block LEF                         8 s
netlists of both levels           3 s
mode SDCs                         27, 35 s
``make views-check``              1 min 31 s
``make views-check-fails``        4 min 12 s
================================  ==========

7. Open Points
==============

- The top was not laid out again. Its final databases, and so its views,
  still rest on the tile's early LEF of run P10, which had no antenna
  areas, and on diodes that ``flow/block_diodes.tcl`` placed at the tile
  pins instead. Because the early LEF changed, the next ``make top``
  starts the top again from its floorplan.
- The tile's Liberty still counts a ``sg13g2_buf_4`` driver on its data
  inputs, because ``jizera_tile_timing.sdc`` leaves only the clock's driver
  out of the abstract. On the slow view this adds 0.021 to 0.071 ns
  (0.048 ns mean) to each of its 168 setup arcs and takes as much from its
  hold arcs. Changing it would restart the tile from its floorplan, so it
  was left as it is.
- ``write_timing_model`` gives ``clk`` a minimum clock tree path (2.696 ns
  rise at the slow corner) above its maximum (2.282 ns), and both below the
  mean register arrival of 3.252 ns. OpenSTA uses these values with ideal
  clocks, so the wrapper times with propagated clocks.
- Each output has one clock-to-output arc in the model, so hold at the
  outputs is judged on the same delay as setup.
- The Liberty views are functional only. Shift mode is covered by its SDC
  view and by sign-off, not by a timing model.
- The LEF carries no ``ANTENNAPARTIALMETALAREA``, so an antenna check
  above the block sees the gate area behind each pin but not the metal
  inside.
- The layout reaches 0.63 um beyond the LEF outline at the top edge, where
  the TopMetal1 supply straps end at 1,935.99 um, and the LEF's TopMetal1
  supply pins reach as far. Rails and wells of the row below the notch
  cross its edge by less than 0.5 um, and the GDS boundary layer (189/4)
  is the whole die rectangle, notch included.
- The SDC views fix the reference register of each budget with the slow
  and fast corners loaded together, while sign-off picks it with one
  corner loaded.
- The views were not judged by ``signoff``, and the GDS holds no fill yet.
