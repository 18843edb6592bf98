.. ---------------------------------------------------------------------------
.. p10_top_full_pass.rst
.. Top run P10, first full pass from the sources to sign-off
.. ---------------------------------------------------------------------------

=========================================
Run P10: Top from Its Sources to Sign-off
=========================================

1. Cause
========

Run P09 left the top placed and globally routed on the tile's abstract,
with no clock tree, detailed route or GDS. This run takes it from a clean
build folder through every stage, on the early views of the tile from run
T18's tree, merges the layouts of run T18's tile and the kit's SRAMs into
its GDS, and judges it with ``signoff run`` in both modes.

2. Changes
==========

- The top's own clock tree (``flow/top_clock.tcl``): the SRAM and tile clock
  pins come off the stock tree, which then clocks the top's registers; each
  SRAM clock pin hangs on that tree at the depth of the registers that
  capture its read data; a trunk of nine ``sg13g2_buf_16`` at a 600 um pitch
  runs along the spine, with one ``sg13g2_buf_8`` tap for each tile,
  balanced to the tile's partner registers less the midpoint of the tile
  view's minimum and maximum clock tree path.
- Antenna diodes (``flow/block_diodes.tcl``) at every tile input pin and at
  each gate that a tile output drives, 932 in all, since the tile's view
  states no antenna figures for its pins.
- The rebuffer chains of setup repair are kept at the top, since they carry
  the spine's long nets.
- Global route, detailed route and final views like the tile's, and the
  GDS merged from the top's DEF, the tile's layout in each instance and the
  kit's SRAM layouts.
- IR-drop feed points where the chip's TopMetal2 straps are assumed to
  cross the top's TopMetal1 (*Jizera-SME Block Specification*, section
  6.3), generated from the top's grid.

3. Results
==========

Every stage ran from the committed files of commit 5ac88a8 into an empty
build folder, and the GDS merge from its fix in the commit after it: the
router names its generated vias by rule and size alone, and one via of the
tile differed from the top's of the same name. The figures are each
stage's own report at the slow corner, with estimates up to global route
and the extracted wires of the route at the final stage.

==============================  ==========  ==========  ==========  ==========
Figure                          placement   tree        groute      final
==============================  ==========  ==========  ==========  ==========
setup WNS, ns                   -0.111      -0.664      -0.754      -0.887
setup TNS, ns                   -0.184      -2.997      -10.518     -58.894
hold WNS (slow), ns             -0.381      +0.023      -0.146      -0.482
hold WNS (fast), ns             -0.616      +0.019      -0.073      -0.273
hold TNS (fast), ns             -           0.000       -0.254      -14.750
cells                           -           23,663      -           24,849
==============================  ==========  ==========  ==========  ==========

The top's own area is 51.0% used after placement (44.2% of its rows). The
tree inserted 563 hold buffers. Global route ended with no overflow, and
the detailed route with no router marker and no antenna net on 3,324 mm of
signal wire, in 75 minutes at eight threads, beside the tile's route.

The clock report (``make clock-report``, on the tree's database with
placement estimates) gives, at the slow corner, the top's 3,553 registers
between 3.37 and 5.04 ns of insertion delay, and each tile's mean
register arrival +0.014 to +0.040 ns from its partner registers' (-0.116
to +0.042 ns at the fast corner)::

   u_tile0    2.521    4.222   4.440   4.657    303 3.903 4.422 4.803    +0.017   +0.754   -0.580
   u_tile3    2.543    4.244   4.461   4.679    303 3.903 4.422 4.803    +0.040   +0.775   -0.559
   1028 clock nets, widest fanout 8, 0 nets over a Liberty limit
   worst slew at an SRAM or tile clock pin 0.175 ns

4. Repair Stage
===============

A repair stage on the extracted routed top, like the tile's, estimated
-0.421 ns setup and +0.030 ns hold at the fast corner with 199 hold
buffers, many at the tiles' input pins, but did not finish:

- The incremental global route stopped on a new net::

     [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk2_7519
     [ERROR GRT-0183] Net net6785: heap underflow during 3D maze routing.

- A trial with every clock net kept from repair and the incremental route
  let through congestion routed the changed nets to no marker, but its
  check found 28 antenna nets, and after their diodes the detailed router
  refused the guides::

     [INFO ANT-0002] Found 28 net violations.
     [ERROR DRT-0352] Input route guides are congested.

So the top's final views come from its route, and the extracted hold
misses of the table above stand.

5. Sign-off
===========

``signoff run signoff/jizera_sme.toml --record`` was started on the final
database and GDS beside the tile's run, with three times the tools'
time-outs. Every check but those after the DRC had reported when the
record was written; the DRC decks were still running after an hour, so
the run's verdict, its ``levels``, ``goals``, ``faults`` and ``record``
checks and its row in ``runs/signoff.csv`` are not known here. Of the DRC decks, the back-end deck and three of the
six extra decks had ended with no marker after up to 92 minutes; the kit's
main deck, its tiled run and two extra decks were still running, one of
them for 96 minutes, and one extra deck had not started.

Passed: lock, size, placement, grid, antenna, equivalence, parasitics,
corners, design, constrained, exceptions, sdc, bench, routing, coverage,
RTL comparison, power, macros, gate-level simulation, IR drop (0.22% on VDD
and 0.23% on VSS at the assumed TopMetal2 crossings, before the tiles' own
power was known) and mutants. The failures::

   FAIL  structure    4 of 6 items passed, 43 s
           fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": result_data[16]
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": seed_data[60], seed_data[61], seed_data[62], seed_data[63]
   FAIL  crossings    7 of 8 items passed, 109 s
           fail other/rst_n: rst_n, cfg_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  electrical   17 of 19 items passed, 138 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst block_diode_931/A 3.003 ns (at most 2.507), block_diode_698/A 2.926 ns (at most 2.507)
   FAIL  slack        27 of 36 items passed, 141 s
           fail recovery/func/slow_1p08V_125C: -0.16493 ns (at least 0), u_reset_sync.stage2_q$_DFF_PN0_/Q to u_broadcast.data_bcid_q[43]$_DFF_PN0_/RESET_B; 2 of 3649 endpoints miss, by 0.3298 ns in all
           fail setup/func/slow_1p08V_125C: -0.87544 ns (at least 0), g_station[0].u_hit_intake.count_bcid_q[1]$_DFF_PN0_/Q to g_station[0].u_hit_intake.write_en_q[0]$_DFF_PN0_/D; 217 of 8422 endpoints miss, by 54.11 ns in all
           fail output_setup/func/slow_1p08V_125C: -0.3189 ns (at least 0), u_tile2/scan_out[5] to scan_out[17]; 4 of 97 endpoints miss, by 0.7839 ns in all
           fail hold/func/slow_1p08V_125C: -0.49321 ns (at least 0), buffer_wr_data[58]$_DFF_PN0_/Q to u_hbuf_s1_m1.u_mem/A_DIN[26]; 43 of 8417 endpoints miss, by 4.975 ns in all
           fail hold/func/typ_1p20V_25C: -0.20572 ns (at least 0), ... 37 of 8417 endpoints miss, by 2.264 ns in all
           fail hold/func/fast_1p32V_m40C: -0.23675 ns (at least 0), ... 64 of 8417 endpoints miss, by 3.056 ns in all
   FAIL  clocks       13 of 16 items passed, 288 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.55747 ns (at most 0.5), result_data[29]$_DFFE_PN0P_/CLK at 2.626, mean 3.183; 3 of 254 port registers over
           fail slew/func/typ_1p20V_25C: 287.14 ps (at most 150), u_result_merge.index_charge_q$_DFF_PN0_/CLK; 8 of 3649 pins over
   ERROR lvs          13 of 14 items passed, 997 s
           error inside/jizera_tile: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The hold items of shift mode repeat those of functional mode. The
structure and crossings failures were the configuration's: the seed word's
bits 63:60 are ignored and the result word's bit 16 is reserved (*Jizera-SME
Interface*, sections 3.2 and 3.3), and the crossing check searches
functional mode only, so an entry for shift mode matched nothing. The
configuration now allows the bits with those reasons and drops the entry,
and a run of those two checks alone (``--only structure,crossings``)
passed both. The LVS error comes from the order of the runs: the tile's
run had not ended when the top's LVS looked for its verdict. Once the tile's second run had ended open, the
top's LVS, levels, power and IR-drop checks were run again alone
(``--only lvs,levels,power,ir``)::

   PASS  power        4 of 4 items passed, 286 s
           note: each jizera_tile counts with the 8.517 mW of its own run
   PASS  ir           2 of 2 items passed, 431 s
   PASS  lvs          13 of 13 items passed, 482 s
           note: black boxes, not checked inside: jizera_tile (passed in build/signoff/jizera_tile/report.json)
   OPEN  levels       0 of 1 items passed, 0 s
           fail jizera_tile: build/signoff/jizera_tile/report.json says OPEN [open: listed at the block's level]
   figures: power_mw=49.2

With the tiles' own power the top draws 49.2 mW, 34.8 mW of it in the
tiles and SRAMs, and its static IR drop is 0.23% (2.76 mV).

The slack, slew and clock misses are listed in ``signoff/pending``.

6. Flat Timing
==============

``make flat-timing`` read both levels' sign-off netlists and SPEF, each
tile's with its instance path, in one sta session for each mode and corner,
and reported every section. Its worst figures in functional mode::

   all paths                          setup   -1.193 ns  hit0_data[27] -> g_station[0].u_hit_intake.gap_q[0]$_DFFE_PN0P_/D
   all paths                          hold    -0.493 ns  buffer_wr_data[58]$_DFF_PN0_/Q -> u_hbuf_s1_m1.u_mem/A_DIN[26]
   hold into u_tile3                  hold     2.105 ns  g_station[0].u_hit_intake.hold$_DFF_PN0_/Q -> u_tile3/u_sagitta.g_shared.u_divider.u_gate.u_cell/GATE
   broadcast into u_tile0             hold    -0.165 ns  bcast_road[38]$_DFFE_PN0P_/Q -> u_tile0/u_capture.g_word[4].span[0]$_DFF_PN0_/D

The first two are the top's own misses. The broadcast hold miss into
``u_tile0`` (-0.147 ns at the fast corner) is one that the top's run, timed
on the tile's views, does not show. Hold into every tile's ``hold`` pin is
met, by 0.898 ns at the least (``u_tile3``, fast corner, both modes).

7. What Failed
==============

- Setup, -0.875 ns at 217 endpoints, in the hit intakes; the hit input
  paths read -1.193 ns flat.
- Hold, -0.493 ns at the slow corner into the hit buffers' SRAM data pins,
  and recovery, -0.165 ns from the reset synchronizer. The top has no
  repair stage on its extracted wires: its incremental global route stops
  (GRT-0183), and with the clock nets kept the detailed router refused the
  antenna round's guides (DRT-0352).
- A tile's scan output into the top's ``scan_out``, -0.319 ns against half
  the period in functional mode.
- Slew at three antenna diodes on long broadcast nets, 3.003 ns at the
  worst.
- Port skew at ``result_data[29]``'s register, 0.557 ns against 0.5 ns, and
  clock slew of 287 ps at eight clock pins at the typical corner.
- The four-state check finds ``scan_out[26]`` unknown in 410 of 437 checks,
  from the pT table's never-written entry (listed).
- The mutant run passed its bars, and these mutants survived; each needs a
  bench case that kills it::

     survivor 2 (all): rtl/jz_tile_select.sv:124: 'equal[index+span] && equal[index]' inverted in 'equal[index+span] && equal[index]', in the logic of u_tile2.u_select.g_compare[1].beats
     survivor 23 (all): rtl/jz_reset_sync.sv:16: u_cfg_reset_sync.stage1_q stuck at 1
     survivor 24 (all): rtl/jz_clock_gate.sv:13: u_tile0.u_sagitta.g_shared.u_divider.u_gate.clk inverted at pin CLK of u_tile0.u_config.g_register[25].u_gate.u_cell
     survivor 106 (control): rtl/jz_result_merge.sv:84: u_result_merge.merge_valid_q is never reset

8. Not Checked Here
===================

The top's antenna check sees nothing of the tiles' inputs, since the
tile's LEF states no gate area ("not checked, for want of ANTENNAGATEAREA
in the LEF: the inputs of jizera_tile"); the diodes at those pins stand in
for it. The SRAMs are black boxes in LVS, as the kit gives them. The top is
timed on the tile's Liberty views, so paths inside a tile are judged only by
the tile's run and by ``make flat-timing``. The run was made stage by stage
with the make targets, from an empty build folder, and not by one call of
``make signoff``.
