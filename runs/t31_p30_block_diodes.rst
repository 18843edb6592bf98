.. ---------------------------------------------------------------------------
.. t31_p30_block_diodes.rst
.. Runs T31 and P30: antenna diodes at the hard blocks, the clock stage
.. ---------------------------------------------------------------------------

==========================================================================
Runs T31 and P30: Antenna Diodes at the Hard Blocks and the Clock Stage
==========================================================================

1. Cause
========

The top's antenna check (``check_antennas``, in the flow and at sign-off)
sees a tile or an SRAM only through its LEF. The block's own metal on a net
across its edge is not there, nor the layer on which a gate or a driver
inside the block joins that net. A check of the filled GDS built from
commit 74283dc, with the kit's antenna deck changed to count a diode or a
driver only from the metal that joins it, found two nets over the
technology LEF's ratio of 200, the metal summed over the layers:
``u_tile1/scan_in[3]`` (244 on Metal4) and
``u_hbuf_s1_m0.u_mem/A_ADDR[6]`` (223 on Metal3). The kit's own deck passes
most such nets, since it takes a net as protected on every layer once any
diffusion joins it on any layer.

2. Changes
==========

- ``flow/block_diodes.tcl``: an ``sg13g2_antennanp`` beside each input pin
  of a hard block and beside each of the level's gates that a hard block's
  output drives, legalized with every other cell held in place. A pin
  whose net a tie cell drives is left out, since the floorplan gives each
  tied pin a tie cell of its own whose diffusion joins the net on Metal1
  (on the placed top, each of the 1,934 tied block pins has its own tie
  cell, 20 to 110 um away, as far as a diode stands). A diode counts as
  beside its pin within 100 um, Manhattan, centre to centre.
- The global route stage places them before its first route, so that the
  router joins each diode on the lowest metal. The tile has no hard block
  and gets none.
- The second repair round (``eco_wires``) and the sign-off repair stage put
  a diode back where a repair buffer has taken the old one onto another
  net (a buffer between the pin and it), before their legalization and
  route.
- A clock stage (``eco_clock``): the sign-off repair stage's script, run
  again with ``ECO_STAGE=eco_clock`` on that stage's own database and
  extraction, surveys the register clock pins at the typical corner and
  repeats step 1 (clock buffers by pin group with their hold cells), the
  diodes, legalization, route and antenna rounds. The final stage reads
  its database (section 3 gives the cause).
- ``make antenna-strict``: the stricter deck as an own check of the top's
  GDS (``scripts/antenna_strict.py``), which fails on any marker, and
  ``make antenna-strict-cases``, in CI, which shows it failing on a gate
  under 300 um2 of Metal1 without diffusion and with a diffusion joined
  only through Metal2, and passing with the diffusion joined on Metal1.

3. Builds
=========

The build folder was empty at the start. ``make -j3 top THREADS=6`` built
the tile from its sources and the top through its GDS; the top's repair
stages were then built again twice, as follows.

Tile, run T31. The tile's stages repeat T30: final stage +0.204 ns with
40,660 cells, and a sign-off run (``signoff run signoff/jizera_tile.toml
-j 4 --record``) with every figure of T30's: SIGNOFF OPEN, 27 checks
passed, open only on the two listed TopMetal density items, setup
+0.210 ns, hold +0.032 ns, 8.60 mW, LVS 9 of 9. The tile's global route
stage ran with the first version of ``flow/block_diodes.tcl`` and its
second repair round before the diode step was added to it; at a level
without hard blocks both add nothing, so the tile's stages were not run
again for the later versions, and their outputs were marked current by
date.

Top, first build (P30a, not kept):

- global route: 1,677 diodes, at most 116.7 um from their pins, no
  overflow; setup -1.367 / -11.48 ns with the flow's margin on the tile
  scan inputs (P28: -1.479 / -11.50); the clock tree stage repeated P28's
  figures exactly (-1.579 / -5.45 ns);
- route: 1,547 s at eight threads, 0 markers, 3 antenna nets;
- first repair round: 124 cells added, 85 resized, 0 markers, 0 antenna
  nets; second round: 34 nets split, 0 markers, 0 antenna nets;
- sign-off repair stage: 29 diodes put back; ``u_tile3``'s clock 0.334 ns
  later (4 buffers) and ``u_tile2``'s 0.288 ns (3), 18 repeaters turned
  into inverters; 70 cells changed, 0 markers, 0 antenna nets;
- ``signoff run --only slack,clocks,electrical,antenna``: setup
  +0.128 ns, hold +0.035 ns, antenna and electrical passed; clocks failed
  on the clock slew at the typical corner, 154.06 ps against 150 at
  ``u_result_merge.code_q[4]`` (4 of 4,263 pins);
- the stricter antenna deck (``make antenna-strict``, 4 threads, 28 min):
  both nets of section 1 and every other net across a block edge pass.
  One tile-internal net remains: ``net5167`` into ``_31218_/A2``
  (``sg13g2_a22oi_1``, gate area 0.2418 um2) at 201.0 from Metal4 up,
  reported once in the tile cell (8 markers, one for each layer from
  Metal4 to TopMetal2 and each of the gate's two polygons). The tile's
  own antenna check passes that net.

The four pins' leaf net runs 1.2 mm from its buffer. At the sign-off
repair stage's survey (on the second round's extraction) its pins read
120 ps; after the stage 154 ps. The net's extracted capacitance rose
from 157 to 194 fF, with 62 fF of new coupling to ``net2214``, a repeater
net of a ``u_tile3`` scan input chain that the stage's inverter step had
turned into inverters and so rerouted beside it for 770 um. A second build that put the diodes back
in the second round as well (28 there, 9 in the sign-off repair stage)
read the same 154 ps, which ruled out the diodes' routes. The clock stage
of section 2 follows from this.

Top, run P30: the first build's database from the second round on, with
the diodes put back in the second round and the clock stage. The clock
stage put one buffer ahead of the four pins, 4 hold cells at their scan
inputs and 6 diodes, changed 11 cells and rerouted 11 nets, with 0
markers and 0 antenna nets; the worst register clock slew at the typical
corner on the final extraction is then 142 ps.

4. Results of P30
=================

Sign-off of the top (``signoff run signoff/jizera_sme.toml -j 10
--record``, 15:20 to about 16:25 UTC, beside the stricter
antenna check and a CI run):

- SIGNOFF OPEN jizera_sme, 28 checks passed; only drc is open, on the
  listed density items (10 of its 13 items; Metal2 windows 7).
- Setup +0.128 ns at the slow corner, from ``u_seed_dispatch.free_q[2]``
  to ``bcast_swap``; the tile scan inputs ``scan_in[23]`` into
  ``u_tile3/scan_in[5]`` read +1.487 ns at the typical corner.
- Hold +0.037 ns at the fast corner, from ``buffer_wr_data[91]`` to
  ``u_hbuf_s2_m1.u_mem/A_DIN[27]`` (P29: +0.0035 ns).
- Clocks 16 of 16: clock slew 141.98 ps at ``u_result_merge.index_q[0]``,
  port skew 0.349 ns (clk) and 0.414 ns (cfg_clk) at the slow corner.
- Antenna (``check_antennas``) 1 of 1, electrical 19 of 19, LVS 14 of 14,
  IR drop 0.378% (VDD) and 0.145% (VSS), 17.42 mW, goals 7 of 7.
- Mutants 28 of 30 and 19 of 20 in control logic, the same three
  survivors as P29.

``make antenna-strict`` on P30's GDS (15:20 to 15:44 UTC, 4 threads):
FAIL on one net, the same as on P30a: ``net5167`` into ``_31218_/A2``
inside the tile at 201.0 from Metal4 up (8 markers). The tile's own
``check_antennas -net net5167`` reads a cumulative ratio of 199.62 on
Metal4 against 200, which passes. Every net across a tile or SRAM edge
passes, ``u_tile1/scan_in[3]`` and ``u_hbuf_s1_m0.u_mem/A_ADDR[6]``
among them.

``make flat-timing`` on the sign-off views of T31 and P30 passed in both
modes at both corners: setup +0.128 ns at the slow corner, hold +0.016 ns
at the fast corner, every hold and broadcast path into each tile met
(``t31_p30_flat_timing.txt``). The other own checks passed on T31 and
P30: check-targets, scan-shift-tile, scan-shift-top, four-state,
clock-report and readout-probe.

5. Open
=======

- ``net5167`` inside the tile stands at 201.0 against 200 by the stricter
  deck, and is listed. The tile's antenna rounds repair only the nets that
  its check finds over the limit, and that check reads the net at 199.62;
  a round that also protects nets near the limit would add a diode there.
  It was not built, since it reroutes the tile and so every later stage of
  both levels.
- The top's last repair stages time the slow corner only. Hold at the
  fast corner is +0.037 ns at sign-off, into an SRAM data pin.
- A diode counts as beside its pin within 100 um, but legalization placed
  some of the global route stage's diodes up to 116.7 um away in the
  crowded rows outside the SRAM halos; the later stages then add a second
  diode beside those pins (part of the 28, 9 and 6 above). The stage's log
  line gives the distance only where it legalizes the diodes itself, and
  reads 0.0 um in the later stages.
- Tied block pins rely on their own tie cells, checked by distance on the
  placed top and by the stricter deck on the GDS.
- The block's own input ports carry no diode, and the hand-off LEF gives
  only the gate areas behind them (*Jizera-SME Integration Notes*, section
  6.3).
- The tile clock delay grew to 0.334 ns at ``u_tile3`` (4 buffers) and
  0.288 ns at ``u_tile2`` (3), within the stage's 0.35 ns; findings 49 to
  53 of the review table stand as before.
