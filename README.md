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

![Routed fit tile of run T20, Metal2 to Metal5](runs/pictures/tile_routed.png)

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
| tile timing, slow corner with 5% OCV | setup and hold met | sign-off: setup -0.827 ns at 240 of 9,314 endpoints (T19 without the lane fences: -0.295 ns at 22), hold met | T20 |
| top timing | setup and hold met | sign-off: setup -0.571 ns at 40 of 8,446 endpoints, hold met at both corners | P13 |
| latency | at most 60 un-held cycles at 2 lanes | 60, fixed for every result | bench `test=workload` |
| seed interval | one seed per 6 cycles at 2 lanes, no drop | 6 cycles, 0 dropped | bench `test=workload` |
| sustained workload with random holds | every result as the model's, at exactly the fixed latency | 21,763 results of 21,770 seeds matched at 60 cycles, under 32,400 held cycles with a table reload, `cfg_rst_n` and `rst_n` in mid-traffic | `make workload-long` (*Long Workload: RTL against the Model*) |
| seeds dropped with a tile free | none | 111 of 739 seeds in the bench's random and burst arrivals, 3,097 of 21,770 in the long workload | bench `test=spacing,arrivals`, `make workload-long` |
| lanes | 2 to 3 | 2 | *Choice of the Lane Count* |
| tile utilization | 58% | 56.7% of the rows | T20 |
| top utilization | 52% over the top's own area | 51.0% with the SRAMs counted over the core less the notch and the tiles | P13 |
| global route | no overflow | 0 at both levels | T20, P13 |
| channels between tiles | at most 40 um | 20.16 um | P13 |
| scan chains | at most 1,000 flops, none shared between tiles | tile 6 chains of 771 to 772; top 7 clk chains of 494 to 535 and 1 cfg_clk chain of 96; every chain shifts at both levels | T20, P13 |
| clock trees | fanout at most 8; tiles balanced with their partners; port registers within 0.5 ns | top 1,224 clock nets, widest fanout 8, each tile's mean register arrival -0.035 to +0.067 ns from its partner registers at the slow corner; the 32 result output registers within 46 ps; tile registers 1.70 to 2.05 ns at the slow corner behind 61 clock gates; port skew 0.519 ns at one register, clock slew 359 ps at 17 pins | T20, P13 |
| routing | no marker, no antenna | 0 markers and 0 antenna nets at both levels | T20, P13 |
| static IR drop | at most 1.5% a level | tile 0.034%, fed at its Metal5 pins, 8.32 mW; top 0.216%, fed at the assumed TopMetal2 crossings | T20, P13 |
| metal density | the kit's rules | Metal1 to Metal5 and the top's TopMetal1 filled to 35.7 to 46.6%; TopMetal1 at the tile, TopMetal2 and the top's Activ over the notch listed | F01, F02 |
| flat setup and hold | met in both modes | setup -0.827 ns (the tile's own path), hold -0.186 ns from the pT code register to the `scan_out[30]` port; the hit inputs meet their budget; the broadcast into `u_tile3` misses setup by 0.042 ns, every other hold and broadcast path into the tiles is met | `make flat-timing` on T20 and P13 |
| mutants | 85% of 30, 70% of 20 in control logic | passed at both levels; one survivor at the tile and three at the top | T20, P13 |
| coverage | 90% of lines and branches | passed at both levels, and in CI | T20, P13 |
| sign-off | SIGNOFF PASS at every level | tile: SIGNOFF OPEN, 26 checks passed, setup and two TopMetal density items open and listed; top: 23 checks passed with DRC (its 12 markers are the listed density items), IR drop, gate-level simulation and equivalence; setup, capacitance, clock slew, port skew, levels (the tile is open) and the free-tile goal open; its LVS passes 13 of 14 items and cannot take the tile as clean while the tile's DRC is open on TopMetal density, a fault of the command's rule listed under 'tool:' with the tile's own LVS standing in | T20, P13 |

## Status

The design is not signed off. Both levels were built again by the
committed scripts and judged by the sign-off command in both modes (runs
T20 and P13); every miss stands with its figure in `signoff/pending`. The
RTL of the top was changed after the freeze for the hit pin registers, the
pT code register and the gating of the result line and its output
registers, each with its reason in its commit.

Closed so far:

- the specification, the interface and the review table, now with 29
  findings, of which 23 to 29 come from a review of a per-station readout
  that is not built yet;
- the bit-exact model and the bench cases that it writes, the testbench
  with the test `arrivals` and its figure of seeds dropped with a tile free,
  and the long workload run of the RTL against the model;
- the full RTL of both levels at 2 lanes, with every input of the hit, seed
  and run-control ports going straight into a register at its pin, one
  exception stated (*Jizera-SME Block Specification*, section 6.2);
- both levels from their sources to filled GDS, with the tile's abstract
  carrying the antenna areas of its pins, the top's test inputs on a
  repeater trunk, its port registers at their pins and the result output
  registers behind their own clock gates;
- the hand-off views and their read-back check (`make views`, run V01);
- the project's own checks: scan shift through every chain of both levels,
  flat timing with the hold and broadcast report into each tile instance,
  the clock report with the port registers' arrival, the tile's clock
  report by gate and tree level, and the floorplan and scan target check,
  each seen to fail once on a bad input where it judges.

Open:

- the tile misses setup by 0.827 ns (run T20). The lane fences of this run
  placed better but lost 0.6 ns at the clock tree and routed worse than run
  T19 (-0.295 ns); the tile's gated trees arrive 0.35 ns apart, and the 20
  worst paths pay up to 0.26 ns of it. The fences are to be taken out and
  the tree balanced across its gates;
- the top misses setup by 0.571 ns (run P13); its register clock arrival
  spreads over 1.5 ns at the slow corner, which its worst paths pay, and
  five pins break the capacitance limit;
- the top's clock slew (359 ps at 17 configuration registers) and port skew
  (0.519 ns at one register) limits;
- flat timing finds a hold miss of 0.186 ns from the pT code register to
  the `scan_out[30]` port, which the top's sign-off does not report, and a
  setup miss of 0.042 ns on the broadcast into `u_tile3`;
- a seed that would wait more than three cycles is dropped even when a tile
  is free, a known departure from the requirements: the bench counts 111
  such drops in its run `test=spacing,arrivals`, against the sign-off goal
  of none. A per-station readout that removes it within the fixed latency
  needs a station order per seed and a faster slope divide for a station
  fitted last (review findings 23 to 29);
- four-state finds each tile's chain 3 unknown after reset, because the top's
  broadcast registers load the hit buffers' read data whether a seed is read
  or not;
- the sign-off command takes the tile as clean inside the top's LVS only
  after a tile run whose DRC passed, and the tile's DRC stays open on the
  kit's global TopMetal1 and TopMetal2 density minimums, layers that the
  tile never draws; the item is listed with a reason that starts with
  'tool:', and the tile's own LVS (9 of 9) and rule checks on the same GDS
  stand in for it;
- the top's rule check leaves out the kit's extra rules, as a release run
  does above 10,000 cells; TopMetal1 at the tile, TopMetal2 at both levels
  and the top's Activ over the empty notch stay under the kit's density
  minimums and are listed;
- the block is about twice the 82,000 cells of the specification, because the
  exact key needs about 8,000 cells a lane (*Choice of the Lane Count*);
- the top's IR-drop feed points assume a chip TopMetal2 pitch
  (*Jizera-SME Block Specification*, section 6.3);
- four mutants survive, one at the tile and three at the top, which a probe
  of the bench found not to differ from the specified behaviour at the pins;
- no run has built both levels from an empty build folder in one call of
  `make signoff`; runs T20 and P13 were built stage by stage.

## Tools

The project needs the following tools on the path, as installed on the
build machine: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator, KLayout's Python module (`$PYTHON_EXE`) and
Python 3 with `pytest`. The IHP SG13G2 kit is read from `$PDK_ROOT`, and the
stock OpenROAD flow's platform files from `$FLOW_HOME`.

## Test command

`make ci` is the test command, and `.ci/run` calls it after installing what
it needs. It runs the model's tests, the testbench, mutants and coverage under
`signoff run --only lock,design,bench,mutants,coverage`, the tile's flow
through placement, `signoff run --early` on the placed tile and on the
synthesized top, and the floorplan and scan target check, and ends with a
line `N passed, N failed`. On a clean checkout of commit da13533 with an
empty home folder it passed all eight steps in 21 minutes, most of them in
the mutant and coverage runs.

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
| `make views` | the hand-off views in `build/views/` from the final databases of both levels: the block's GDS, LEF with its L outline and antenna areas, Liberty at each corner, netlists with and without physical cells, SPEF at each corner and SDC of each mode, and the tile's abstract |
| `make views-check`, `views-check-fails` | every hand-off view read back in OpenROAD, OpenSTA and KLayout, with the block placed and timed from its LEF and Liberty in a wrapper, and the same check shown to reject damaged copies (run record *Run V01: Hand-off Views and Tile Antenna Data*) |
| `python3 model/gen_cases.py` | the testbench vectors in `tests/cases/` |
| `make workload-long` | the long workload of the RTL against the model, over 20,000 seeds, outside CI |

Build products go to `build/`, which may be a link to a cache folder. Each
stage reruns when the content of its inputs changes.
