.. ---------------------------------------------------------------------------
.. t30_p28_chain_ends_inverters.rst
.. Runs T30 and P28: chain ends, kept repeaters, inverter chains
.. ---------------------------------------------------------------------------

==========================================================================
Runs T30 and P28: Chain Ends, Kept Repeaters and Inverter Chains
==========================================================================

1. Causes
=========

The layout of runs T29 and P27 left four misses at the top that the
layouts before it had met, each from a step of the flow rather than from
the RTL.

- ``scan_out[31]`` was unknown after both resets. The stitch step keeps a
  chain from ending on a flop that loads an input port, but its test
  followed the data pin back through buffers only. The register port's
  access fields, which have had no reset since P27, load ``reg_wdata``
  through their enable multiplexer, so the test missed them and the
  cfg_clk chain ended on ``access_wdata[1]``. The test found the same
  fault at the tile, whose chains 0 and 1 ended in the capture's entry
  registers behind the broadcast pins.
- Setup on ``scan_in[21]`` into ``u_tile3``. The global route stage's
  setup repair removed buffers, and took out two of the five repeaters
  that the placement's electrical repair had put on that scan input every
  700 to 800 um, which left wires of 1,385 and 1,534 um.
- One antenna net. The sign-off repair stage put one buffer midway on a
  far pin, which left a wire over the rule again, and its four rounds
  ended on a net that the previous round's route had disturbed.
- Clock slew on three cfg_clk pins. The same stage put one clock buffer
  at the centre of all slow pins of a clock net, which lay in two groups
  430 um apart.

2. Changes
==========

- Stitch (``flow/scan_stitch.tcl``, test in ``flow/open.tcl``): a flop
  loads an input port when its data pin reaches one through any
  combinational logic, the search stopping at storage cells and macros.
  Both levels apply the rule. The placement record gives each chain's
  ``ends_on_input``, and the target check fails a chain that has it; the
  check's failing counterpart now sets it on one chain of a copy of the
  record. On P27's database the new test marks the old chain end
  ``access_wdata[1]`` and 50 of the 96 cfg_clk chain flops.
- Setup repair at placement, clock tree and global route runs with
  ``-skip_buffer_removal`` (``flow/open.tcl``, ``flow/global_route.tcl``).
- Sign-off repair stage (``flow/eco_signoff.tcl``):

  - slow clock pins are grouped by distance (within 100 um of a member),
    with one buffer at each group's centre;
  - a register behind such a buffer gets a delay cell at its data pin when
    that pin is reached from an input port, and at its scan input when
    the register driving it is outside the group;
  - far antenna pins get a chain of buffers at steps of at most 300 um
    towards their driver, pins of one cell sharing it, over up to eight
    rounds;
  - the repeater chain of each tile input pin that still misses the
    stage's margin is rebuilt from ``sg13g2_inv_16``, an even number of
    its buffers each turned into an inverter.

- The second repair round (``flow/eco_wires.tcl``) leaves nets held as
  built: with ``scan_en`` free in the flow's constraints, P28's first
  build tried to split the ``scan_en`` trunk into ``u_tile1`` and stopped
  (ODB-0372).

3. Results
==========

3.1 Build
---------

Both levels were built stage by stage in the checkout's build folder,
which still held T29 and P27, at fixed thread counts: the tile with
``make tile-early THREADS=8`` and ``make tile-gds tile-abstract
THREADS=4``, the top with ``make top-route THREADS=6`` and ``make top``
at eight and then ten threads, each stage from the first whose inputs had
changed (at both levels from synthesis, since the level settings changed).
The tile's second repair round was not run again when its script gained
the test for held nets, which the tile does not have; its database was
marked current by hand. The top's sign-off repair stage was built four
times, as section 3.3 gives.

3.2 Tile, run T30
-----------------

The stitch moved the ends of chains 0 and 1 from
``u_capture.g_station[1].entry_second[9]`` and ``[14]`` to the capture
outputs ``entries[42]`` and ``entries[96]``; the other chains kept theirs.
Stage figures at the slow corner, hold at the fast corner:

====================================  =================  ===========
stage                                 WNS / TNS ns       hold ns
====================================  =================  ===========
placement                             +0.037 / 0.00      +0.098
clock tree                            +0.097 / 0.00      +0.026
global route                          -0.350 / -3.60     +0.024
route, extracted                      -0.941 / -16.03    -
first repair round, before its route  -0.205 / -0.72     +0.039
final stage                           +0.204 / 0.00      +0.038
====================================  =================  ===========

The route and both repair rounds ended with 0 markers and 0 antenna nets;
the second round split 161 nets, and the final tile has 40,660 cells.
The tile's sign-off run (``signoff run signoff/jizera_tile.toml -j 4
--record``, 03:06 to 04:12 UTC) ended::

   SIGNOFF OPEN jizera_tile (not signed off): 27 passed; open: drc; not applicable: frozen, macros, rebuilt, levels, faults, record

with setup +0.210 ns, hold +0.032 ns, 8.60 mW, and the rule check open
only on the two listed TopMetal density items.

3.3 Top, run P28
----------------

The stitch moved the cfg_clk chain's end from ``access_wdata[1]`` to the
second stage of the cfg_clk reset synchronizer. Figures at the slow
corner in the flow's constraints, whose ``scan_en`` is free and whose
tile scan inputs carry the 0.20 ns margin, hold the worse of both
corners:

====================================  =================  ===========
stage                                 WNS / TNS ns       hold ns
====================================  =================  ===========
placement                             -0.987 / -2.64     -0.556
clock tree                            -1.579 / -5.45     +0.020
global route                          -1.479 / -11.50    -0.126
route, extracted                      -1.132 / -36.42    -0.486
first repair round, before its route  -0.996 / -2.84     +0.032
second repair round, extracted        -1.150 / -123.38   -0.086
final stage                           -0.981 / -1.86     +0.032
====================================  =================  ===========

Up to the second round the worst paths are ``scan_en`` into the tiles,
which the functional sign-off mode holds at 0: the ``scan_en`` port
buffer reaches the trunk through ten levels of the placement's fanout
buffers, which buffer removal had partly taken out in P27. The worst
path that sign-off times was ``scan_in[21]`` into ``u_tile3`` at
-0.706 ns at global route. The route took 1,613 s at eight threads and
left 0 markers and 4 antenna nets; the first repair round added 111 cells
and resized 60, the second split 59 nets, each ending with 0 markers and
1 antenna net.

The sign-off repair stage, with the functional SDC and the margin at the
slow corner, read -0.363 ns on ``scan_in[23]`` into ``u_tile3``, whose
chain now kept all its repeaters (``sg13g2_buf_16`` at 530 to 940 um of
wire, mostly on Metal5) and still took 1.73 ns. Sizing changed nothing.
The stage was built four times in the build folder. The first build
stopped at its report because its script was edited while it ran, and the
second, which routed the long wires of the failing tile pins' paths at
twice the width and spacing, was stopped when a trial of the same step
read worse. The versions compare as follows, each with distance groups
for the clock slew buffers:

=======================================  ===================================
stage version                            result
=======================================  ===================================
delay cells at data pins fed from ports  sign-off: setup -0.101 ns
                                         (``scan_in[23]``, 3 endpoints),
                                         flat -0.091 ns on the same path;
                                         hold -0.024 ns at
                                         ``access_wdata[13]``'s scan input
trial: 31 wires of the failing tile      final stage -0.391 to -0.532 ns on
pins' paths at twice the width and       ``scan_in[19]`` to ``[23]``; not
spacing                                  kept
trial: chain buffers turned into         final stage -0.223 ns
inverters                                (``scan_in[23]``)
trial: inverters, and one more           final stage -0.270 ns, hold
inverter midway on every wire over       -0.079 ns in the result merge;
600 um                                   not kept
P28 as built: inverters, delay cells at  final stage -0.203 ns
data pins fed from ports and at scan     (``scan_in[23]``), hold +0.032 ns;
inputs fed from outside the group        sign-off in section 3.4
=======================================  ===================================

The first version's sign-off run passed the clock slew (every pin under
150 ps), the antenna check (no net) and the four-state check, and failed
slack on the setup above and on a hold miss that its own clock buffers
made at a scan input whose source register is not behind the new buffer.
It was stopped in its rule check once both were known. In P28 as built
the stage put 6 clock slew buffers and 13 delay cells, turned 30 chain
buffers of ``scan_in[19]`` to ``scan_in[23]`` into inverters (six a chain),
split 4 antenna pins and ended with 0 markers and 0 antenna nets. The
inverters take about 0.07 ns less than a buffer at each of the first
stages, whose wires are short; on the wires of 900 um the stage delay
stays about 0.3 ns.

3.4 Sign-off of P28
-------------------

The top's sign-off run of P28 as built (``signoff run
signoff/jizera_sme.toml -j 10 --record``, 05:29 to 06:28 UTC), with
the rows of P27's slack, antenna and clock misses and of the four-state
check taken out of ``signoff/pending``, ended::

   SIGNOFF OPEN jizera_sme (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Its figures were::

   figures: bench_lanes=2 bench_seed_interval_cycles=6
   bench_dropped_seeds=0 bench_latency_cycles=60 bench_cycles=17907
   bench_free_tile_drops=0 synth_cells=16633 die_area_um2=9.1488e+06
   core_area_um2=9.1132e+06 cell_area_um2=5.9761e+05
   wire_length_um=3.6801e+06 power_mw=17.371 period_ns=7.2727
   setup_slack_ns=0.085377 hold_slack_ns=0.022555 timed_endpoints=23751
   exceptions=16 excepted_endpoints=348 max_delays_ns=7.2727
   seed_interval_margin_cycles=0 latency_margin_cycles=0

Slack passed 36 of 36 items, with setup +0.085 ns at the slow corner and
hold +0.023 ns at the fast corner, the worst of both modes. The clock
checks passed 16 of 16 (no pin over the slew goal), the antenna check found
no net, the IR drop was 0.38% and the rule check was open only on the ten
listed density items. LVS passed 14 of 14 items, each tile compared with
its own netlist. The bench, gate-level simulation, equivalence, crossings,
coverage and mutants passed, with the three survivors of P23 to P27.

3.5 Own checks
--------------

The own checks ran on the final databases of T30 and P28 while the top's
sign-off went on, the flat timing on its extracted views:

==================  ======  ==================================================
check               result  figure
==================  ======  ==================================================
check-targets       PASS    every chain ends off the input ports at both
                            levels
scan-shift-tile     PASS    every chain of the tile
scan-shift-top      PASS    all 32 chains, through the inverter chains
four-state          PASS    every output known after both resets,
                            ``scan_out`` included
flat-timing         FAIL    functional recovery -0.056 ns at the slow
                            corner into ``u_tile2``; the tile scan inputs of
                            ``u_tile3`` +0.093 ns; every hold and broadcast
                            section met
clock-report        PASS
readout-probe       PASS    the bench's 12 runs with the probe
==================  ======  ==================================================

The flat miss runs from ``u_reset_sync.stage2_q``, which also drives the
end of chain 27, through the top's reset fanout buffers, among them an
``sg13g2_buf_1`` and two ``sg13g2_buf_2`` at up to 0.4 ns of slew, to
``u_tile2``'s reset pin, and through thirteen buffers of the tile's own
reset tree to ``u_setup.product_valid``. The top's sign-off meets the path
through the recovery value that the tile's view gives at the pin. A trial
that sized the 13 buffers weaker than ``sg13g2_buf_8`` on the tiles' reset
paths to that cell, in a copy of the sign-off repair stage, rerouted 75
nets and read ``scan_in[23]`` at -0.282 ns in the flow against P28's
-0.203 ns; it was not judged on sign-off extraction and was not kept. The
miss is listed. The flat sections are kept in
``runs/t30_p28_flat_timing.txt``.

The long workload (``make workload-long``) ran on commit 5e46ed5, whose
RTL and model are those laid out here (*Long Workload: RTL against the
Model*): 21,763 results of 21,770 seeds matched at 60 cycles.

4. Left open
============

- The flat recovery miss into ``u_tile2`` (section 3.5), listed.
- The density items: TopMetal1 at the tile, TopMetal2 at both levels,
  Activ, Metal2 and Metal3 over the top's extent, and the 800 um windows
  over the notch, each listed.
- The sign-off repair stage does not time the fast corner; it pads only
  the register pins that its own clock buffers move.
- The flow's constraints leave ``scan_en`` free, so its paths into the
  tiles (-0.98 ns in the flow, held at 0 by the functional sign-off mode)
  stay the worst of every stage and take repair effort; the ``scan_en``
  port buffer reaches the trunk through ten levels of fanout buffers.
- Review findings 44 and 47 are stated in the documents and not mended in
  the RTL.
