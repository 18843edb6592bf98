.. ---------------------------------------------------------------------------
.. fill.rst
.. Runs F01 and F02, metal fill of both levels
.. ---------------------------------------------------------------------------

============================================
Runs F01 and F02: Metal Fill of Both Levels
============================================

1. Cause
========

The GDS of both levels was streamed without fill, and sign-off left the
kit's density rules out. Judged by the kit's density deck (a sign-off rule
check of run T19's GDS, stopped once that deck had ended), the tile held
30.72% Metal1, 10.90% Metal2, 15.61% Metal3, 23.90% Metal4 and 18.63%
Metal5, against a global minimum of 35% on each, and three of its 800 um
windows each had less than 25% on Metal2, Metal3 and Metal5. Runs F01 and
F02 add fill to the final layouts of runs T19 and P11 and judge it with
those rules.

2. Fill
=======

``flow/fill.py`` runs in each level's gds stage, after ``flow/gds.py`` has
streamed the routed DEF to ``unfilled.gds``, and writes ``final.gds``. It
reads the fill and density rules from the kit's rule tables and the layer
numbers from the kit's layer properties at every run, and puts the fill on
the filler datatype of each layer in the level's top cell.

- The free area of a layer is the die, kept its metal spacing inside the
  edge, less every drawn and pin shape of that layer grown by the fill's
  spacing to metal (0.42 um on Metal1 to Metal5, 3 um on TopMetal1), the
  DEF's layer blockages, and the layer's nofill and slit shapes.
- A grid of cells as wide as the widest fill (5 um, or 10 um on
  TopMetal1), apart by the fill spacing (0.42 um, or 3 um), cuts the free
  area, and the parts narrower than the narrowest fill (1 um, or 5 um) are
  dropped.
- Each remaining piece is cut into rectangles across and along, and each
  grid cell keeps the largest rectangles that stay the fill spacing apart,
  in up to three rounds on what the kept ones leave. Every fill shape is
  thus a rectangle within the kit's width and spacing rules.
- Rectangles are taken in each 100 um tile, in an order spread over the
  tile, until the layer reaches the midpoint of its global density range
  (47.5% on every metal and on TopMetal1). Tiles with dense wiring take
  all the rectangles that fit.
- Macros keep their own layout: the outline of a tile or an SRAM instance
  is kept clear on every layer that the macro draws. The tiles draw no
  TopMetal1, so the top's TopMetal1 fill covers them.

The tile fills Metal1 to Metal5, since the top's TopMetal1 grid passes over
it. The top fills Metal1 to Metal5 around its tiles and SRAMs and TopMetal1
over its whole area but the notch, whose layer blockages keep it empty.
TopMetal2 belongs to the chip and stays empty at both levels. Activ and
GatPoly get no fill. The tile holds 38.65% Activ and 22.85% GatPoly, within
the kit's global ranges (35% to 55% and at least 15%). The top's Activ
misses its minimum only because the notch counts as empty, and fill in the
top's own free area could not close it (section 4).

3. Results
==========

Both levels were streamed and filled by their gds stages (``make
build/jizera_sme/final.gds``, with the final DEFs of runs T19 and P11 held
as current), and judged by ``signoff run --only drc`` with ``[decks]
density = true``. The fill took 60 s at the tile and 116 s at the top, at
four processes, after 7 s and 15 s of streaming.

The first fill drew each piece of the free area as it came out of the
cut (commit bdb2945). The tile's extra decks found 2,280 markers on it, all
of them between fill shapes, while the main deck and the density deck
found none on Metal1 to Metal5::

   fail rule/M2Fil.a1: 978 of 'Min. Metal2:filler width = 1.00'
   fail rule/M2Fil.b: 614 of 'Min. Metal2:filler space = 0.42'
   fail rule/M3Fil.a1: 416 of 'Min. Metal3:filler width = 1.00'
   fail rule/M3Fil.b: 234 of 'Min. Metal3:filler space = 0.42'

Metal4 and Metal5 had 38 more. A piece that follows the keep-out round a
via or a wire end has jogs, and the width check measures from corner to
corner across them. The cut that drops narrow parts also leaves two parts
of one piece closer than 0.42 um where it removes a short neck. The fill
has been drawn as rectangles since commit daf61c8, which cost Metal2 4.1
points and Metal3 2.1 points of density at the tile.

The following table gives the global density of each layer over the
layout, as printed by the kit's density deck in the sign-off runs. The
tile's figures before fill are the deck's on run T19's GDS. The top's
figures before fill are the fill script's own on the top's streamed layout,
whose tile instances already hold the tile's fill. The script counts a
macro's shapes and the top's shapes over it apart, so it can read up to 0.7
points above the deck (Metal4 at the top).

==========  ==========  ==========  ==========  ==========  ==========
Layer       Range %     T19         F01         P11+F01     F02
==========  ==========  ==========  ==========  ==========  ==========
Activ       35 to 55    38.65       38.65       29.82       29.81
GatPoly     15 or more  22.85       22.85       17.72       17.71
Metal1      35 to 60    30.72       46.33       33.03       46.03
Metal2      35 to 60    10.90       35.68       25.55       38.85
Metal3      35 to 60    15.61       36.23       27.60       39.58
Metal4      35 to 60    23.90       40.10       28.35       42.98
Metal5      35 to 60    18.63       45.56       31.52       45.85
TopMetal1   25 to 70    0.00        0.00        4.86        46.64
TopMetal2   25 to 70    0.00        0.00        0.00        0.00
==========  ==========  ==========  ==========  ==========  ==========

On the rectangle fill the tile's rule check (run F01) found nothing in the
main deck or the extra rules, and only the two TopMetal layers in the
density deck, both listed::

   OPEN  drc          3 of 5 items passed, 2970 s
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The check took 50 minutes at three cores, of which the density deck took
9 minutes on one. The first fill's check had taken 51 minutes at four.

The top's rule check (run F02, at two cores) runs the main and density
decks, without the extra rules. Its front-end and well decks found nothing
on the filled layout, and its density deck found only the items of section
4 (AFil.g, 11 windows of AFil.g2 and TM2.c), after 42 minutes on one core.
Its own figures read::

   Activ      Density % = 29.81%  [Min = 35.00%,  Max = 55.00%]
   Metal2     Density % = 38.85%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 46.64%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

Its back-end deck, which holds the metal rules and the fill's spacing to
metal and maximum width, had reached rule M1.f after 21 minutes when this
record was written, and its result is not given here.

4. Open Items
=============

The following items of the density deck stay open. Each is listed in
``signoff/pending`` with its figure.

====================  =====  ==================================================
Item                  Level  Cause
====================  =====  ==================================================
TM1.c, 0%             tile   the tile draws no TopMetal1, which the top's
                             grid and fill cover (46.64% at the top)
TM2.c, 0%             both   TopMetal2 belongs to the chip
AFil.g, 29.81%        top    the layout's extent includes the empty notch,
                             16% of it; over the block's own L the Activ is
                             35.6%
AFil.g2, 11 windows   top    every window is partly over the notch (6.0% to
                             24.2% Activ)
====================  =====  ==================================================

The density run takes the layout's extent as the chip area at the top, a
rectangle from -0.24 to 4,695.60 um across, so the notch counts as empty.
Activ fill would not close AFil.g. The top's rows are full of filler cells,
and the SRAM halos and the channels, the only free front-end area, hold
0.50 mm2 (the DEF's placement blockages less the SRAMs). The extent lacks
0.47 mm2 of Activ, which fill kept at its spacing rules could not draw
there.

Metal2 in the tile stands 0.68 points above its minimum. A change of the
tile's routing that frees less Metal2 can take it below. LVS was not run
on the filled layouts, and the top's fill is judged by the main deck only,
since the top's rule check leaves out the kit's extra rules.
