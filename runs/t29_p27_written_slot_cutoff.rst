.. ---------------------------------------------------------------------------
.. t29_p27_written_slot_cutoff.rst
.. Runs T29 and P27: written-slot cut-off, unreset table port
.. ---------------------------------------------------------------------------

========================================================================
Runs T29 and P27: Written-Slot Cut-off, Unreset Table Port and Fields
========================================================================

1. Causes
=========

Three faults of the top's RTL were mended in one pass, so that both levels
are laid out once.

- A seed accepted just before a hold of 256 cycles or more lost its words
  to the first hit after the hold. That hit is stale and clears every
  bucket of its station, and the readout discarded a slot whenever the
  seed's bucket had been cleared since the fill-count sample, whether or
  not a hit had been written into it (review finding 30). The same cost
  came with every clear that wrote nothing into the seed's slots.
- The cfg_clk side's access fields (``access_write``, ``access_addr``,
  ``access_wdata``) were cleared by ``cfg_rst_n`` while the clk side could
  still take them at the request's synchronized rise, so an interrupted
  write of one register could write another with other data.
- The table macros' address and data came from registers cleared by
  ``rst_n``, and their address select was the hold register, also cleared,
  so ``rst_n`` falling in a table-write cycle could move the address or
  data under the write strobe. The design review of the change (finding
  45) showed that the chip and write enables, which were decoded from
  reset registers too, fell inside the macro's setup window as well.

2. Changes
==========

- Cut-off (``jz_seed_dispatch``): each tile's seed keeps a flag per
  station, multilayer and slot (96 flops in place of 12 clear flags), set
  by every write of the buffer write stages into the seed's bucket from a
  cycle after acceptance; a slot is discarded when its flag is set, or
  when the write meets its read on the same edge. The bucket stores lose
  their query and track clears, and the intake passes its write stage's
  enables (``store_en``) to the dispatch. The model applies the same rule.
- Register port (``jz_register_port``): the access fields are loaded from
  the pins when the request is raised and have no reset.
- Table port (``jz_control``, ``jz_hit_intake``, ``jz_result_merge``): the
  command direction, address and data, a copy of the execute strobe
  (``table_execute_q``) and a copy of the hold register
  (``table_select``), which selects the table macros' addresses, have no
  reset. In a table-write cycle no macro input then changes between clock
  edges when ``rst_n`` falls, and the write is carried out whole.
- Tests: bench test ``test=holdstale`` (22 segments, a 300-cycle hold from
  each cycle of the seed's reads and a stale hit on station 1 or 2), the
  bench's readout test with its write into a seed's own slot 0, the sparse
  case and the model tests of the write window, and the reset cut
  simulation (``make reset-cut``, in CI) of both resets. Each new or
  changed test fails on the RTL before the mend.

3. Results
==========

3.1 Build
---------

The top's RTL at commit 893a625 and the tests merged after it (commit
3aa5938) were built stage by stage in the checkout's build folder at
fixed thread counts, on a machine whose build folder had been lost, so
both levels started empty: the tile with ``make tile-gds tile-abstract
tile-early THREADS=6`` (its sources are those of T28), the top with
``make top-route THREADS=10`` and ``make top THREADS=10``, then each
level's sign-off run with ``--record``. A first top build from commit
43aaf84 was stopped in its detailed route when the review's finding 45
changed the table strobe.

3.2 Tile, run T29
-----------------

The tile repeated the stage figures of T24 and T25, not those of T26 to
T28, from the same sources: placement +0.075 ns, clock tree +0.054 ns,
global route -0.397 ns, route extracted -0.868 ns, first repair round
-1.129 ns, 127 nets split, final +0.204 ns with 40,611 cells, 0 router
markers and 0 antenna nets at every stage. What made T26 to T28 differ
(final +0.123 ns, 40,655 cells) was not isolated; the machine is not the
one of those runs.

The tile's sign-off run (``signoff run signoff/jizera_tile.toml -j 4
--record``, 22:14 to 23:19 UTC) ended::

   SIGNOFF OPEN jizera_tile (not signed off): 27 passed; open: drc; not applicable: frozen, macros, rebuilt, levels, faults, record

with setup +0.233 ns, hold +0.032 ns, port skew 0.249 ns, clock slew
71.1 ps, 29 of 30 mutants caught (20 of 20 in control logic), 8.59 mW, IR
drop 0.043%, LVS 9 of 9, bench 15 of 15 with the hold-stale case, and DRC
open only on the two listed TopMetal density items. Its first start, at
21:22, failed the design check, because ``+test=holdstale`` made a
thirteenth bench run where the configuration allows twelve; the case now
runs with the sparse case, and that run was stopped.

3.3 Top, run P27
----------------

The top was laid out on T29's early views, with the flow's margin on the
tile scan inputs. Figures at the slow corner, hold the worse of both:

====================================  =================  ===================
stage                                 WNS / TNS ns       hold ns
====================================  =================  ===================
placement, placement estimates        -0.568 / -1.11     -
clock tree, placement estimates       -0.979 / -5.82     +0.020
global route, routed estimates        -0.733 / -8.17     -0.295
route, extracted                      -1.151 / -36.78    -0.361
first repair round, before its route  -0.372 / -1.02     +0.030
first repair round, extracted         -0.571 / -44.18    -0.056
sign-off repair stage, slow only      -0.472, sized to   +0.156 (slow)
                                      -0.381 / -1.17
final stage                           -0.641 / -1.75     +0.004
====================================  =================  ===================

- The route took 1,677 s at ten threads and left 0 markers and 11
  antenna nets; the first repair round (128 cells added, 82 resized)
  routed to 0 markers and 2 antenna nets, and the second round split 67
  nets, added 3 hold buffers and ended with 0 markers and 2 antenna
  nets. The sign-off repair stage put 3 clock slew buffers, split 7
  antenna nets and ended with 0 markers and 1 antenna net.
- Global route and placement read worse than P26 (-0.283 ns at
  placement): the write stage's address registers of each station now
  also feed the dispatch's compares of the four seeds' buckets, and
  their paths to the hit buffers' write ports were among the worst at
  global route (-0.188 ns at ``u_hbuf_s2_m0``); the repair rounds took
  them out.
- Every path left at the final stage is a tile scan input of ``u_tile3``
  (``scan_in[20]`` to ``scan_in[23]``, worst ``scan_in[21]`` at
  -0.641 ns with the 0.20 ns margin) or ``scan_en`` into it. On the final
  database with the functional SDC alone at the slow corner,
  ``scan_in[21]`` into ``u_tile3/scan_in[3]`` reads -0.441 ns and three
  others -0.059 to -0.065 ns. Its path crosses the block in repeater
  wires of 121, 1,385, 762, 21, 1,534 and 758 um; the wire of 1,534 um
  alone takes 0.6 ns.

A trial in a copy of the build folder added a step to the sign-off repair
stage that put a ``sg13g2_buf_16`` midway on every wire over 700 um of the
worst path into each failing tile pin (22 wires). It routed to 0 markers
and 0 antenna nets, but its final stage read -1.317 ns: ``scan_in[23]``,
whose 4,809 um wire had run at 1.03 ns on the upper layers, came back from
the incremental route as two wires of 0.92 and 0.49 pF, 1.5 ns after the
new buffer. The step was not kept, and P27 stands as built.

The top's sign-off run (``signoff run signoff/jizera_sme.toml -j 8
--record``, 22:43 to 23:47 UTC) ended::

   SIGNOFF FAIL jizera_sme (not signed off): 25 passed; failed: antenna, slack, clocks; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The three failed checks were::

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net8967 on Metal4 at wire3478/A (ratio 296.98, at most 200.00)
   FAIL  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.34094 ns (at least 0), scan_in[21] to u_tile3/scan_in[3]; 1 of 9700 endpoints miss, by 0.3409 ns in all
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 202.82 ps (at most 150), reg_rdata[15]$_DFFE_PN0P_/CLK; 3 of 4263 pins over

- Setup: the one endpoint is the path of section 3.3.
- Clock slew: the three pins (``reg_rdata[15]`` and both stages of the
  cfg_clk reset synchronizer, at y = 1,283 to 1,287 um) sit behind
  ``eco_clock_slew_0``, a ``sg13g2_buf_8`` that the sign-off repair stage
  put at the centroid of the six slow pins of one clock net. The other
  three (``access_wdata`` registers) lie at y = 1,699 to 1,718 um, 430 um
  away, and the buffer stands at y = 1,688 um beside them, so the first
  three hang on a wire of about 400 um. The stage groups pins by net, not
  by distance.
- Antenna: the net is the one that the sign-off repair stage's own check
  had left (1 antenna net in its report).

The three are listed in ``signoff/pending`` with these causes. Everything
else passed: LVS 14 of 14, bench 16 of 16, gate-level simulation 24 of 24,
equivalence, crossings, coverage, mutants 28 of 30 and 19 of 20 in control
logic (the three survivors of P23 and P26), hold +0.045 ns, port skew
0.332 ns (clk) and 0.394 ns (cfg_clk) at the slow corner, IR drop 0.40%,
17.31 mW, goals 7 of 7, and the rule check open on 10 of 13 items, each a
listed density item. A second sign-off run of the same databases with
the three rows listed (``-j 14 --record``, 23:48 to 00:34 UTC) gave the
same figures and ended::

   SIGNOFF OPEN jizera_sme (not signed off): 25 passed; open: antenna, drc, slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

3.4 Flat timing and the own checks
----------------------------------

The own checks of ``make signoff`` ran one after another at 23:09 UTC
while the top's sign-off run went on, on the same databases:

==================  ======  ==================================================
check               result  figure
==================  ======  ==================================================
check-targets       PASS
scan-shift-tile     PASS    every chain of the tile
scan-shift-top      PASS    every chain of the top
four-state          FAIL    ``scan_out[31]`` unknown after both resets; every
                            control output known
flat-timing         FAIL    functional setup -0.392 ns at the slow corner,
                            ``scan_in[21]`` into ``u_tile3``
clock-report        PASS
readout-probe       PASS    the bench's 12 runs with the probe
==================  ======  ==================================================

- Four-state: the cfg_clk chain ends at ``access_wdata[1]``, one of the
  register port's access fields, which now have no reset so that
  ``cfg_rst_n`` cannot change them while the clk side may take them. They
  load at the first raised request, so the chain's output is unknown
  from power-up until then.
- Flat timing: every hold and broadcast section into each tile is met,
  the broadcast by 0.243 ns and the hold by 1.149 ns at the fast corner;
  only the functional setup of all paths misses, on the path that the top's
  sign-off finds. The sections are kept in ``runs/t29_p27_flat_timing.txt``.

Both are listed in ``signoff/pending``.

4. Left open
============

- The density items: TopMetal1 at the tile, TopMetal2 at both levels,
  Activ, Metal2 and Metal3 over the top's extent, and the 800 um windows
  over the notch, each listed.
- Setup on ``scan_in[21]`` into ``u_tile3`` (-0.341 ns at sign-off,
  -0.392 ns flat), the antenna net and the three slow cfg_clk clock pins of
  section 3.3. Each needs a change on the routed database that keeps the
  long scan wires on their layers, and a clock slew buffer for each group
  of nearby pins.
- ``scan_out[31]`` unknown after reset in the four-state run (section
  3.4).
- Review findings 44 (a request held high through ``cfg_rst_n`` is taken
  again, even after its acknowledge) and 47 (a corrupt crossing up to 128
  ahead stops a station's clears) are stated in the documents and not
  mended in the RTL.
