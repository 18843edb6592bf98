.. ---------------------------------------------------------------------------
.. runs.rst
.. Table of flow runs
.. ---------------------------------------------------------------------------

======================
Jizera-SME Run Records
======================

1. Runs
=======

Every run that decided something is listed in the following table, failed
ones too. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV, the
setup uncertainty of the specification, scan flops and clock gates. It rests
on estimated wire parasitics up to global route, and on the kit's nominal
extraction rules once a level is routed. A run that ends in a sign-off run
gives that run's figures. Hold is the worse of the slow and fast corners. A
dash means that the stage did not produce the figure.

=====  ========  ================================  =========  =======  ========  =========  ====  =========  ========
Run    Level     Change                            Stage      WNS ns   TNS ns    Hold ns    Ovfl  DRC        Area mm2
=====  ========  ================================  =========  =======  ========  =========  ====  =========  ========
T01    tile      first full RTL, delay ABC map     placement  -6.831   -         -          -     -          -
T02    tile      structure-preserving ABC map      placement  -0.571   -23.03    0.102      -     -          1.121
T03    tile      lane set and fetch select         placement  -0.491   -43.92    0.094      -     -          -
T04    tile      repair margin 0.05, no last gasp  placement  -0.584   -60.36    0.094      -     -          -
T05    tile      compare with every minimum        placement  -0.248   -22.34    0.092      -     -          1.146
T06    tile      sums set from a register          placement  -0.567   -103.01   0.099      -     -          1.295
T07    tile      key register in select            placement  +0.013   0.00      0.101      -     -          1.285
T08    tile      kept set copies, select by key    placement  -0.005   -0.005    0.099      -     -          1.286
T09    tile      lane combination copies, key add  placement  +0.006   0.00      0.099      -     -          1.304
P01    top       first L floorplan and placement   placement  -3.417   -40.00    -0.138     -     -          8.478
T10    tile      clock tree repeated every 100 um  tree       -1.480   -         -          -     -          1.295
T11    tile      tree every 200 um, routed         final      -1.563   -249.15   0.049      0     0          1.295
T12    tile      own clock tree on the T09 RTL     tree       -0.326   -0.326    0.028      -     -          1.304
T13    tile      select loads as register enables  tree       -0.143   -3.403    0.029      -     -          -
T14    tile      select key compares as a tree     tree       -0.003   -0.003    0.028      -     -          -
T15    tile      set writes decoded a stage early  groute     -0.377   -1.989    0.031      0     -          1.311
T16    tile      T15 RTL to GDS, sign-off run      sign-off   -2.091   -89.44    0.011      0     0          1.311
T17    tile      ECO repair on extracted wires     sign-off   -1.507   -20.2     0.033      -     0          1.311
T18    tile      corner wires, chains cut, to GDS  sign-off   -1.031   -24.69    0.024      0     0          1.311
P02    top       three station bays at the foot    groute     -1.030   -16.85    -0.587     2073  -          9.131
P03    top       SRAM registers held, density 0.7  groute     -1.261   -27.36    -0.498     2862  -          9.131
P04    top       buffer columns by station row     groute     -0.909   -8.80     -0.427     6267  -          9.131
P05    top       radius tables between columns     groute     -0.298   -2.00     -0.416     68    -          9.096
P06    top       rebuffer chains cut, spine 40     groute     -0.404   -4.25     -0.457     30    -          9.060
P07    top       chain cut dropped, spine 42       groute     -0.585   -5.62     -0.416     6     -          9.025
P08    top       repair without buffering move     groute     -2.357   -43.41    -0.416     7     -          9.025
P09    top       interpolation by select and CSA   groute     -0.035   -0.05     -0.408     2     -          9.025
P10    top       own trunk, routed, to GDS         sign-off   -0.875   -54.11    -0.493     0     -          9.025
T19    tile      repair of weak drivers, to GDS    sign-off   -0.295   -2.40     0.022      -     0          1.311
P11    top       repair round on extracted wires   sign-off   -0.545   -4.13     -0.010     -     0          9.025
P12    top       second repair round, rejected     final      -0.591   -4.16     -0.018     -     0          9.025
F01    tile      metal fill, density judged        sign-off   -        -         -          -     2          1.311
F02    top       metal fill, density judged        sign-off   -        -         -          -     -          9.025
T20    tile      lane fences, filled GDS           sign-off   -0.827   -98.45    0.042      0     2          1.311
P13    top       pin registers, trunks, own gates  sign-off   -0.571   -4.16     0.001      0     12         9.087
T21    tile      per-station readout RTL           final      -0.498   -6.59     0.049      0     -          1.311
P14    top       per-station readout RTL           groute     -0.501   -         0.015      1479  -          9.295
P15    top       P14 again, overflow by stage      tree       -0.501   -1.68     0.015      1452  -          9.295
P16    top       spine of 50 rows                  groute     -0.593   -6.49     0.016      26    -          9.153
P17    top       spine 51, 10% horizontal reserve  route      -1.035   -94.27    -0.244     0     -          9.135
T22    tile      repair margins before the route   sign-off   -0.184   -1.09     0.040      0     2          1.319
T23    tile      placement without -skip_io        groute     -0.744   -39.76    0.032      0     -          1.319
T24    tile      multiplicand copies, split rule   sign-off   +0.233   0.00      0.032      0     2          1.319
P18    top       P17 on T24's early views          sign-off   -1.439   -67.93    +0.010     0     12         9.131
T25    tile      T24 built again, same sources     sign-off   +0.233   0.00      0.032      0     2          1.319
P19    top       clear mask registered whole       groute     -1.333   -32.61    -0.294     0     -          9.238
P20    top       bucket compares registered        final      -0.437   -2.76     +0.027     0     0          9.238
P21    top       second round, critical nets       final      -0.227   -0.23     +0.013     0     0          9.238
P22    top       outline at 26%, routed views      sign-off   -0.033   -0.03     +0.052     0     12         9.149
P23    top       sign-off repair stage, chain end  sign-off   +0.102   0.00      +0.026     0     12         9.149
T26    tile      T25 again, one call               sign-off   +0.133   0.00      0.033      0     2          1.319
T27    tile      T26 again, one call               sign-off   +0.133   0.00      0.033      0     2          1.319
P25    top       0.15 ns slew limit at tile pins   eco        -0.265   -0.35     -0.188     0     -          9.149
T28    tile      T27 again, slew table views       sign-off   +0.133   0.00      0.033      0     2          1.319
P26    top       slew tables, flat port margin     sign-off   +0.178   0.00      +0.041     0     45         9.149
T29    tile      T28's sources, empty build        sign-off   +0.233   0.00      0.032      0     2          1.319
P27    top       written-slot cut-off, table port  sign-off   -0.341   -0.34     +0.045     0     44         9.149
T30    tile      chain ends off input ports        sign-off   +0.210   0.00      0.032      0     2          1.319
P28    top       chain ends, inverter chains       sign-off   +0.085   0.00      +0.023     0     44         9.149
P29    top       derated views, tile clock delay   sign-off   +0.126   0.00      +0.004     0     44         9.149
T31    tile      T30's sources, empty build        sign-off   +0.210   0.00      0.032      0     2          1.319
P30    top       block diodes, clock stage         sign-off   +0.128   0.00      +0.037     0     44         9.149
=====  ========  ================================  =========  =======  ========  =========  ====  =========  ========

The area is the die area. The die of T03, T04, T13 and T14 was not recorded
before the next run replaced it. The WNS of a tile run is the one at the
stage given, and that of a top run is the one after placement. The overflow
is that of global route on Metal2 to Metal5. The DRC count is given once a
level is routed, and counts the router's violations and the markers of the
kit's decks together. Run T17 repairs the routed tile of run T16. Its
figures are from a sign-off run of the timing checks alone, at maximum RC,
and its DRC count is the router's. Its final report with the nominal rules
read -0.953 ns.

Runs T18 and P10 are the first full pass of both levels from an empty build
folder. Their WNS, TNS and hold are those of their sign-off runs at maximum
RC, the hold of P10 at the slow corner, where it is worst; P10's TNS is
that of setup alone. P10's placed WNS was -0.111 ns. The file
``runs/signoff.csv`` is written by ``signoff run --record`` and holds the
main figures of the last recorded whole run of each level. P10's DRC
decks had not all ended when this record was written, so its DRC count is
not given.

Runs T19 and P11 repair the routed databases of runs T18 and P10 on their
extracted wires, and were judged by one call of ``make signoff``. Their
figures are those of its sign-off runs, and P11's hold is at the fast
corner, where it is worst. P12 was a second repair round at the top, judged
by the timing checks alone, and is not part of the flow; its DRC count is
the router's.

Runs F01 and F02 add metal fill to the final layouts of runs T19 and P11
and were judged by the rule checks alone, with the kit's density rules.
Their databases are those of T19 and P11, so they give no timing. F01's
DRC count is that of its rule check on the filled GDS, the two TopMetal
density items; F02's back-end deck had not ended when this was written.

Runs T20 and P13 build both levels again with the lane fences of the tile,
the top's RTL changes at its ports and result line, its port register
arrays, its test-input trunks and the fill. Their figures are those of each
level's sign-off run; the hold column gives the worst hold slack at the
fast corner, and T20's DRC count is its two TopMetal density items.

Runs T24 and P18 build both levels again with the lanes' multiplicand
copies and the second repair round's wider split rule. T24's figures are
those of its sign-off run, and so are P18's, whose hold is at the fast
corner; its DRC count is its 12 markers of the listed density items. The
top's second repair round was tried on P18 and taken back
(*Runs T24 and P18: Multiplicand Copies and Weak-Driver Splits*).

Runs T25 and P19 to P22 register the bucket stores' range compares a cycle
ahead and give the top a second repair round on its critical nets. T25 is
the tile of T24 built again on this machine, with the same figures; its
row gives its sign-off run. P19 was stopped after global route; P20 and
P21 give the flow's own figures on their final extraction, P21's worst
path being ``scan_en`` into ``u_tile3``, which sign-off times only in shift
mode. P22 was built from an empty build folder by one call of ``make
signoff``; its figures are those of its sign-off run, whose hold is at the
fast corner, and its DRC count is that of the listed density items
(*Runs T25 and P19 to P22: Registered Bucket Clears and Critical-Net
Splits*).

Run P23 gives the top a last repair stage judged one corner a session as
at sign-off, and keeps the configuration chain from ending on a register
that loads an input port. It ran on the tile of T25 in a build folder of
its own, from the top's synthesis; its figures are those of its sign-off
run, whose hold is at the fast corner, and its DRC count is that of the
listed density items. Run F03 is its layout filled again with the notch
kept free. Run T26 is the tile of one call of ``make signoff`` from an
empty build folder on commit 5f756a8, which left T25 at its clock tree's
legalization; its figures are those of its sign-off run, and P24 is that
call's top (*Run P23: Sign-off Repair Stage, Scan Chain Ends and the Empty
Notch*).

Runs T27 and P25 are one call of ``make signoff`` from an empty build folder
on commit dedde75, whose tile view limits the slew at each data input to
0.15 ns. T27 repeated T26, and its figures are those of its sign-off run.
P25 was stopped in the detailed route of its first repair round, which had
not converged; its WNS and TNS are those after placement, and its hold is
the worse of the two corners at global route. It gives no DRC count (*Runs
T27 and P25: Slew Limit at the Tile Inputs, Flat Timing Judged*).

Runs T28 and P26 are one call of ``make signoff`` from an empty build folder
on commit 627235b, whose tile views give each input's setup and hold values
as tables over the slew at the pin, and whose top flow times the tile scan
inputs with 0.20 ns more input delay than sign-off. T28 repeated T27; both
runs' figures are those of their sign-off runs, and the flat timing on their
views met every section in both modes at both corners (*Runs T28 and P26:
Input Slew Tables in the Tile View, Flat Port Margin*).

Runs T29 and P27 lay out both levels again for the mended readout cut-off,
table port and register port fields of the top's RTL. T29, from T28's
sources, repeats T24's figures. Both figures are those of the sign-off runs;
P27's setup misses on one tile scan input of ``u_tile3``; that miss, its
antenna net and three cfg_clk clock pins are listed, and its second
sign-off run ends SIGNOFF OPEN (*Runs T29 and P27:
Written-Slot Cut-off, Unreset Table Port and Fields*).

Runs T30 and P28 lay out both levels again with every scan chain ending on
a flop that no input port reaches through logic, the setup repair keeping
the repeaters of long wires, and the sign-off repair stage's clock slew
buffers by pin group, antenna splits in steps and inverter chains on the
failing tile scan inputs. Both figures are those of the sign-off runs;
the flat timing misses by 0.056 ns on a reset recovery path inside
``u_tile2``, listed (*Runs T30 and P28: Chain Ends, Kept Repeaters and
Inverter Chains*).

Run P29 repeats P28's repair stages from its routed database on the tile
views of T30 with the derates of the tile's constraints in their check
values, and the sign-off repair stage delays the clocks of ``u_tile3`` and
``u_tile2``. Its figures are those of the sign-off run, whose hold is
+0.0035 ns; the WNS column gives sign-off setup here, not placement
(*Run P29: Derated Tile Views and a Tile Clock Delay*).

Runs T31 and P30 build both levels again from an empty build folder. T31
repeats T30. P30 places an antenna diode beside each tile and SRAM input
pin and each gate that a block output drives, and repeats the clock slew
step on the sign-off repair stage's own extraction; its figures are those
of the sign-off run, the WNS column giving sign-off setup. The stricter
antenna check on its GDS finds one net inside the tile at 201.0 against
200, listed (*Runs T31 and P30: Antenna Diodes at the Hard Blocks and the
Clock Stage*).

Runs T22 and P15 to P17 build both levels again on the per-station
readout, after T21's databases were lost. P15 and P16 give the clock tree's
figures for setup and hold, and P16's overflow is that of its own global
route after its repair pass. T23 is T22's tile placed without ``-skip_io``,
to global route. T22's figures are those of its sign-off run. P17's are
those of its route's extraction before the repair round, which stopped.

Runs T21 and P14 build both levels on the per-station readout. T21's
figures are the flow's own on its final extraction, since its sign-off run
was cut off; P14 stopped in global route, whose overflow is that of a
five-round pass, and its setup and hold are those of the clock tree on
placement estimates.

The records of the runs are *Run T01: Tile Mapping with the Delay Script*,
*Run T02: First Tile Placement*, *Runs T03 to T06: Tile Path Fixes*, *Runs
T07 to T09: Select and Sums Retiming*, *Run T10: First Tile Clock Tree*,
*Run T11: First Routed Tile and Its Sign-off*, *Runs T12 to T15: Clock Gate
Enables*, *Run T16: Routed Tile to GDS*, *Run T17: Timing Repair on Routed
Tile*, *Run P01: First Top Placement*, *Runs P02 and P03: Station Bays at
the Foot*, *Runs P04 to P08: Buffer Columns by Row*, *Run P09: Radius
Interpolation of the Hit Intake*, *Run T18: Tile from Its Sources to
Sign-off*, *Run P10: Top from Its Sources to Sign-off*, *Runs T19, P11 and P12:
Repair on Extracted Wires*, *Runs F01 and F02: Metal Fill of Both Levels*,
*Runs T20 and P13: Lane Fences, Port Registers and Trunks*, *Runs T21 and
P14: The Per-Station Readout Laid Out*, *Runs T22, T23 and P15 to P17:
Repair Margins, the Spine and the Placer*, *Runs T24 and P18: Multiplicand
Copies and Weak-Driver Splits*, *Runs T25 and P19 to P22: Registered Bucket
Clears and Critical-Net Splits*, *Run P23: Sign-off Repair Stage, Scan
Chain Ends and the Empty Notch*, *Runs T27 and P25: Slew Limit at the Tile
Inputs, Flat Timing Judged*, *Runs T28 and P26: Input Slew Tables in the
Tile View, Flat Port Margin*, *Runs T29 and P27: Written-Slot Cut-off,
Unreset Table Port and Fields*, *Runs T30 and P28: Chain Ends, Kept
Repeaters and Inverter Chains*, *Run P29: Derated Tile Views and a Tile
Clock Delay*, *Runs T31 and P30: Antenna Diodes at the Hard Blocks and the
Clock Stage* and *Choice of the Lane Count*.
