# Jizera-SME

Jizera-SME is the sagitta momentum estimator of a Level-0 muon trigger
processor, built as a hard block on IHP SG13G2 at 137.5 MHz. Three hit streams
are converted from drift time to radius and stored by bunch crossing. Each
seed is given to one of four fit tiles, which fits every station by exact
integer least squares over all left-right combinations and forms the sagitta
and the inner-to-middle deflection. The top maps them to a pT code and returns
one result per seed at a fixed latency of 60 un-held cycles. The block has two
levels: the fit tile `jizera_tile`, placed four times as `u_tile0` to
`u_tile3`, and the top `jizera_sme` with ten SRAMs.

![Routed fit tile of run T24, Metal2 to Metal5](runs/pictures/tile_routed_t24.png)

![Routed top of run P13 with its four tiles, Metal2 to Metal5](runs/pictures/top_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports,
registers and timing rules are in [doc/interface.rst](doc/interface.rst), and
the faults found in the plan are in
[doc/design_review.rst](doc/design_review.rst). The notes for placing and
connecting the block in the chip are in
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Targets and results

The following table compares the targets of the specification with the
measured figures. Each figure names its run in [runs/](runs/runs.rst). Runs
T20 and P13 built both levels again with the committed flow, the tile from
its floorplan and the top from its synthesis, on the RTL of commit
ee1072e, and each level's sign-off run judged every check in both modes;
the project's own checks ran on their final databases.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| tile timing, slow corner with 5% OCV | setup and hold met | sign-off: met, setup +0.233 ns at the slow corner and hold +0.032 ns at the fast corner, in both modes at every corner (T22 before the multiplicand copies: -0.184 ns at 13 endpoints) | T24 |
| top timing | setup and hold met | sign-off: setup -1.439 ns at 165 of 8,841 endpoints, in the bucket stores' clear logic; hold met in both modes at both corners | P18 |
| latency | at most 60 un-held cycles at 2 lanes | 60, fixed for every result | bench `test=workload` |
| seed interval | one seed per 6 cycles at 2 lanes, no drop | 6 cycles, 0 dropped | bench `test=workload` |
| sustained workload with random holds | every result as the model's, at exactly the fixed latency | 21,763 results of 21,770 seeds matched at 60 cycles, under 32,400 held cycles with a table reload, `cfg_rst_n` and `rst_n` in mid-traffic | `make workload-long` (*Long Workload: RTL against the Model*) |
| seeds dropped with a tile free | none | 0: the bench's 238 drops of 739 random and burst arrivals and the long workload's 6,721 of 21,770 each found every tile busy; none in 3 x 10^6 cycles of the model; no read late in any of the 10,903 reachable states of the readout schedule | bench `test=spacing,orders,arrivals,readout`, `make workload-long`, `make model-long` (*Model of the Per-Station Readout*) |
| lanes | 2 to 3 | 2, fixed, since the per-station readout is built for 2 | *Choice of the Lane Count* |
| tile utilization | 58% | 58.4% of the rows | T24 |
| top utilization | 52% over the top's own area | 50.9% with the SRAMs counted over the core less the notch and the tiles | P18 |
| global route | no overflow | 0 at both levels (the top with a spine of 51 rows and 10% track reserve on its horizontal layers; 1,479 edges with 42 rows in run P14) | T24, P18 |
| outline | tile at most 1,324,000 um2, top at most 9,180,000 um2 | tile 1147.68 x 1149.12 um, 1,318,824 um2; top 4708.80 x 1939.14 um, 9,131,022 um2 | T24, P18 |
| channels between tiles | at most 40 um | 20.16 um | P18 |
| scan chains | at most 1,000 flops, none shared between tiles | tile 6 chains of 803 to 806; top 7 clk chains of 487 to 581 and 1 cfg_clk chain of 96; every chain shifts at both levels | T24, P18 |
| clock trees | fanout at most 8; tiles balanced with their partners; port registers within 0.5 ns | top: each tile's mean register arrival -0.028 to +0.061 ns from its partner registers at the slow corner on the tree's estimates, the 32 result output registers within 95 ps, clock slew and port skew passed at sign-off; tile: no clock pin over the fanout limit, clock checks passed at sign-off | P18 (`make clock-report`), T24 |
| routing | no marker, no antenna | tile 0 markers and 0 antenna nets; top 0 markers and 1 antenna net after its repair round (ratio 294 against 200), listed | T24, P18 |
| static IR drop | at most 1.5% a level | tile 0.04%, fed at its Metal5 pins, 8.59 mW; top 0.27%, fed at the assumed TopMetal2 crossings | T24, P18 |
| metal density | the kit's rules | Metal1 to Metal5 and the top's TopMetal1 filled to 35.7 to 46.6%; TopMetal1 at the tile, TopMetal2 and the top's Activ over the notch listed | F01, F02 |
| flat setup and hold | met in both modes | setup -1.439 ns (the top's own bucket store path); hold met in both modes at both corners (+0.002 ns at the fast corner); every hold and broadcast path into the tiles met, the broadcast into `u_tile3` by 0.192 ns | `make flat-timing` on the sign-off views of T24 and P18 |
| mutants | 85% of 30, 70% of 20 in control logic | top: passed, three survivors, none in the readout; tile: passed, one survivor (`u_select.close_valid` without its reset, not visible at the ports) | T24, P18 |
| coverage | 90% of lines and branches | passed at both levels | T24, P18 |
| sign-off | SIGNOFF PASS at every level | tile: SIGNOFF OPEN, 27 checks passed, only the two listed TopMetal density items open; top: 22 checks passed in the full run and clocks in the rerun with the corrected list (equivalence, crossings, routing, power, IR drop, bench, gate-level simulation, coverage and mutants among them); setup, capacitance and one antenna net open and listed; DRC open only on the listed density items; LVS 14 of 14; SIGNOFF FAIL as run, since two rows of run P13 had not yet been taken out and the antenna net was not yet listed, and OPEN on the checks run again with the corrected list | T24, P18 |

## Status

The design is not signed off. The per-station readout (*Jizera-SME Block
Specification*, section 2.4) changed the RTL of both levels after the
freeze, and both levels were built again on it with each lane's
multiplicand register in three kept copies (runs T24 and P18). The tile's
sign-off run ended SIGNOFF OPEN with 27 checks passed: setup (+0.233 ns)
and hold (+0.032 ns) are met in both modes at every corner, and only the
two listed TopMetal density items are open. The top routes with no overflow
and no marker, and its sign-off run finds setup open at -1.439 ns in the
bucket stores' clear logic, two pins over the capacitance limit and one
antenna net, all after its repair round and all listed; clock slew and
port skew now pass. Its LVS passed 14 of 14 items, the tile's layout inside the top included. Every miss stands with its figure in
`signoff/pending`.

Closed so far:

- the specification, the interface and the review table, now with 35
  findings, of which 30 to 35 come from a review of the per-station readout
  against the requirements;
- a seed is dropped only with every tile busy: an exhaustive search of the
  readout schedule over every arrival sequence (10,903 states) finds no
  read late, the bench counts no seed dropped with a tile free, and
  neither do the long workload and the model's long runs;
- the bit-exact model and the bench cases that it writes, the testbench
  with its own reference of the acceptance and read schedule, the probe of
  the read ports and the tile pins (`make readout-probe`), and the long
  workload run of the RTL against the model;
- the full RTL of both levels at 2 lanes, with every input of the hit, seed
  and run-control ports going straight into a register at its pin, one
  exception stated (*Jizera-SME Block Specification*, section 6.2);
- both levels from their sources to filled GDS on the RTL before the
  readout change (runs T20 and P13), and the tile on the changed RTL (run
  T21), with the tile's abstract carrying the antenna areas of its pins;
- the top's LVS compares each tile's layout inside the top with the tile's
  own netlist, and passed 14 of 14 items on the layouts of runs T20 and P13;
- the hand-off views and their read-back check (`make views`, run V01);
- the project's own checks: scan shift through every chain of both levels,
  flat timing with the hold and broadcast report into each tile instance,
  the clock report with the port registers' arrival, the tile's clock
  report by gate and tree level, the readout probe, and the floorplan and
  scan target check, each seen to fail once on a bad input where it judges.

Open:

- the top's setup, -1.439 ns at 165 of 8,841 endpoints in its sign-off run
  (P18), all in the bucket stores' clear logic, where the repair round's
  own fanout buffer (an `sg13g2_buf_1`) drives 336 fF and an `a221oi_1`
  111 fF; the same buffers give the two capacitance pins (336.4 and 301.6
  fF) and the round left one antenna net (ratio 294 against 200); the
  tile's second repair round, tried on the top, did not route (319
  violations after nine passes) and was taken back; within station 2's
  gated intake tree the launch clock arrives up to 0.79 ns after the
  capture clock (*Runs T24 and P18*);
- flat timing on both levels' sign-off views reads the same -1.439 ns of
  functional setup; hold is met in both modes at both corners and every
  hold and broadcast path into the tiles is met;
- global placement has run with `-skip_io`, which in this OpenROAD leaves
  out its timing-driven and routability-driven passes at both levels; the
  tile without it (run T23) placed with more slack but read worse at global
  route (-0.744 ns) and was not routed;
- a hit clear discards a station's words of a seed up to that station's
  own read, up to 22 cycles after acceptance, so a stale hit after a long
  hold can cost a seed accepted just before it its words (review finding
  30, with a proposed write-based discard that is not built);
- the top's rule check leaves out the kit's extra rules, as a release run
  does above 10,000 cells; TopMetal1 at the tile, TopMetal2 at both levels
  and the top's Activ over the empty notch stay under the kit's density
  minimums and are listed;
- the block is about twice the 82,000 cells of the specification, because the
  exact key needs about 8,000 cells a lane (*Choice of the Lane Count*);
- the top's IR-drop feed points assume a chip TopMetal2 pitch
  (*Jizera-SME Block Specification*, section 6.3);
- three mutants survive in the top's bench run, none in the readout: the
  configuration reset synchronizer's first stage stuck at 1, an inverted
  clock-gate input at one tile configuration register, and the result
  merge's valid register without its reset, which reloads 0 at the first
  clock edge in reset, so that only a reset shorter than one clock cycle
  could show it; the mutant score passes its bars (28 of 30, 19 of 20 in
  control logic);
- one mutant survives the tile's sign-off run of T24, and one of T22 is
  now caught. The sagitta unit's swap condition
  `close_valid && close_station == 2'd0` inverted lets a seed's deflection,
  which is formed 50 cycles after its start strobe, take the order of the
  tile's next seed, whose issue starts 17 cycles after its own strobe. It
  shows when the tile's next strobe comes 24 to 31 cycles later with the
  other order, and then only as the sign of the deflection. The pT map
  reads its magnitude, which differs only at saturation (32768 against
  32767). The bench's orders case, in the spacing run of each level, is
  built on that and caught the mutation in T24's sign-off run. The
  select unit's `close_valid` without its reset cannot be seen at the
  block's pins. `rst_n` clears the hold register together with the tiles,
  so the select unit's clock gate is open at the first clock edge after
  `rst_n` falls, while the synchronized reset stays low through that edge
  and the next. `close_valid` loads 0 there, because the issue pipeline
  that drives it is in reset, before any register that reads it leaves
  reset. It stays a survivor, and the mutant score passes its bars;
- no run has built both levels from an empty build folder in one call of
  `make signoff`.

## Tools

The project needs the following tools on the path, as installed on the
build machine: `signoff` (the project's sign-off command), Yosys with
`read_slang`, SymbiYosys (`sby`) with Yices, OpenROAD, Verilator, KLayout's Python module (`$PYTHON_EXE`) and
Python 3 with `pytest`. The IHP SG13G2 kit is read from `$PDK_ROOT`, and the
stock OpenROAD flow's platform files from `$FLOW_HOME`.

## Test command

`make ci` is the test command, and `.ci/run` calls it after installing what
it needs. It runs the model's tests, the testbench, mutants and coverage under
`signoff run --only lock,design,bench,mutants,coverage`, the tile's flow
through placement, `signoff run --early` on the placed tile and on the
synthesized top, and the floorplan and scan target check, and ends with a
line `N passed, N failed`. It also builds the bench with the readout probe
and runs it, with its failing counterpart, and the proof of the bucket
store's registered clears (`make clear-proof`) with its failing copy. On a
clean checkout of commit
dc2b010 with an empty home folder it passed all ten steps in 54 minutes on
a machine shared with a tile run, most of them in the mutant and coverage
runs.

## Building

| Target | What it builds |
| --- | --- |
| `make tile` | the tile from synthesis through placement |
| `make tile-cts`, `tile-groute`, `tile-route` | the tile's clock tree, global route and detailed route, each from the stage before |
| `make tile-eco`, `tile-eco-wires` | the tile's timing repair on the extracted wires of the routed database, with an incremental route, and its second round on the first round's own extraction, which buffers weak drivers of long wires |
| `make tile-final`, `tile-gds` | the tile's final database, DEF, netlist, SPEF and GDS, from the second repair round; the GDS holds the tile's metal fill on Metal1 to Metal5 |
| `make tile-abstract` | the tile's LEF, with the antenna areas of its pins, and its Liberty at the slow, typical and fast corners, from the routed database, one session a corner |
| `make tile-early` | the same views from the tile's clock tree, on which the top is laid out while the tile is routed |
| `make top-place`, `top-cts`, `top-groute`, `top-route` | the top through placement, clock tree, global route and detailed route, each from the stage before |
| `make top-eco`, `top-final` | the top's timing repair on the extracted wires of its routed database, with an incremental route, and its final views from it |
| `make top`, `top-gds` | the top's GDS, with the routed and filled tile's layout in each tile instance, the kit's SRAM layouts, and the top's own metal fill on Metal1 to Metal5 around them and on TopMetal1 |
| `make top-power-sources` | the feed points of the top's IR-drop run in `signoff/jizera_sme_power.toml`, from the top's grid |
| `make ci` | the landing checks |
| `make signoff` | every level from its sources, `signoff run --record` at each level (the tile's while the top is laid out), and the own checks; it fails on any miss that `signoff/pending` does not list |
| `make clock-report` | insertion delay and skew of the top's registers, SRAM clock pins and tiles against their partner registers |
| `make scan-shift-tile`, `scan-shift-top`, `four-state`, `flat-timing` | the project's own checks on the newest database of each level |
| `make readout-probe`, `readout-probe-fails` | the bench's 12 runs on a copy of the testbench that also checks the hit buffers' read ports and the tile broadcast against the bench's schedule reference in every un-held cycle, and each of the probe's expectations shown to stop a run when turned around; in CI |
| `make clear-proof`, `clear-proof-fails` | the k-induction proof that the bucket store's per-bucket range compares, registered a cycle ahead, clear the same buckets as `clear_q` in every cycle, and the same proof shown to fail on a copy with one compare damaged; in CI |
| `make views` | the hand-off views in `build/views/` from the final databases of both levels: the block's GDS, LEF with its L outline and antenna areas, Liberty at each corner, netlists with and without physical cells, SPEF at each corner and SDC of each mode, and the tile's abstract |
| `make views-check`, `views-check-fails` | every hand-off view read back in OpenROAD, OpenSTA and KLayout, with the block placed and timed from its LEF and Liberty in a wrapper, and the same check shown to reject damaged copies (run record *Run V01: Hand-off Views and Tile Antenna Data*) |
| `python3 model/gen_cases.py` | the testbench vectors in `tests/cases/` |
| `make workload-long` | the long workload of the RTL against the model, over 20,000 seeds, outside CI |

Build products go to `build/`, which may be a link to a cache folder. Each
stage reruns when the content of its inputs changes.
