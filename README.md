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

![Routed fit tile of run T18, Metal2 to Metal5](runs/pictures/tile_routed.png)

![Routed top of run P10 with its four tiles, Metal2 to Metal5](runs/pictures/top_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports,
registers and timing rules are in [doc/interface.rst](doc/interface.rst), and
the faults found in the plan are in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Targets and results

The following table compares the targets of the specification with the
measured figures. Each figure names its run in [runs/](runs/runs.rst). Run
T18 took the tile and run P10 the top from an empty build folder to GDS and
a sign-off run in both modes, both from the committed files of commit
5ac88a8 (the top's GDS merge from the fix that followed it).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| tile timing, slow corner with 5% OCV | setup and hold met | placed -0.052 ns, after the tree -0.087 ns; sign-off on the routed tile: setup -1.031 ns at 108 of 9,314 endpoints, hold met (+0.024 ns) | T18 |
| top timing | setup and hold met | placed -0.111 ns; sign-off: setup -0.875 ns at 217 of 8,422 endpoints, recovery -0.165 ns, scan output -0.319 ns, hold -0.493 ns at the slow corner and -0.237 ns at the fast one | P10 |
| latency | at most 60 un-held cycles at 2 lanes | 60, fixed for every result | bench `test=workload` |
| seed interval | one seed per 6 cycles at 2 lanes, no drop | 6 cycles, 0 dropped | bench `test=workload` |
| lanes | 2 to 3 | 2 | *Choice of the Lane Count* |
| tile utilization | 58% | 57.3% of the rows | T18 |
| top utilization | 52% over the top's own area | 51.0% with the SRAMs counted over the core less the notch and the tiles (44.2% of the rows) | P10 |
| global route | no overflow | 0 at both levels | T18, P10 |
| channels between tiles | at most 40 um | 20.16 um | P10 |
| scan chains | at most 1,000 flops, none shared between tiles | tile 6 chains of 771 to 772; top 7 clk chains of 483 to 532 and 1 cfg_clk chain of 96; every chain shifts at both levels | T18, P10 |
| clock trees | fanout at most 8; tiles balanced with their partners | tile insertion delay 1.64 to 2.34 ns at the slow corner; top 1,028 clock nets, widest fanout 8, each tile's mean register arrival +0.014 to +0.040 ns from that of its partner registers at the slow corner, and -0.116 to +0.042 ns at the fast one | T18, P10 |
| routing | no marker, no antenna | 0 markers and 0 antenna nets at both levels, 3,283 mm of signal wire in the tile and 3,324 mm in the top | T18, P10 |
| static IR drop | at most 1.5% a level | tile: 0.045%, fed at its Metal5 pins; top: 0.23% with each tile at its own run's 8.52 mW, 49.2 mW in all, fed at the assumed TopMetal2 crossings | T18, P10 |
| flat setup and hold | met in both modes | functional setup -1.193 ns (hit input), hold -0.493 ns, broadcast hold into u_tile0 -0.165 ns; hold into each tile's hold pin met | `make flat-timing` on T18 and P10 |
| mutants | 85% of 30, 70% of 20 in control logic | passed at both levels, with survivors listed in the run records | T18, P10 |
| coverage | 90% of lines and branches | passed at both levels, and in CI | T18, P10 |
| sign-off | SIGNOFF PASS at every level | tile: SIGNOFF OPEN, 25 checks passed, slack and electrical open and listed, 8.52 mW, IR drop 0.045%; top: no verdict yet, its DRC decks still running after 96 minutes; every other check reported, LVS passed, levels open on the tile, and its misses are listed | T18, P10 |

## Status

The design is not signed off. Both levels have been taken from their
sources to a routed database and GDS by the committed scripts. The sign-off
command has judged every check of the tile in both modes (SIGNOFF OPEN), and
every check of the top but its DRC and the checks that follow it, whose
decks were still running. Every miss found is listed with its figure in
`signoff/pending`. The RTL is frozen
(*Jizera-SME Block Specification*, section 9).

Closed so far:

- the specification, the interface and the review table, now with 22
  findings: the eleven of the first review, four cases of a second review of
  the plan and seven faults found in the specification as changed for them;
- the bit-exact model with 123 tests, and the twelve bench cases that it
  writes;
- the full RTL of both levels at 2 lanes, with every SRAM, clock gate and
  synchronizer behind a wrapper and the scan ports declared, frozen since
  commit 6cc2547;
- the testbench, written from the interface: all twelve runs pass, and the
  workload prints `FIGURE lanes 2`, `FIGURE seed_interval_cycles 6`,
  `FIGURE dropped_seeds 0` and `FIGURE latency_cycles 60`;
- mutants and line and branch coverage in CI;
- the tile from its sources to GDS with its own clock tree, a repair stage
  on its extracted wires and its abstract written one corner a session
  (run T18), and its sign-off run with DRC, LVS, routing, antennas, IR
  drop, power, gate-level simulation and equivalence passing;
- the top from its sources to GDS on the tile's early views: its floorplan
  drawn from the data flow, its own clock trunk with one tap per tile, its
  TopMetal1 grid, antenna diodes at the tile pins, its route, and its GDS
  merged with the tile's and the kit's SRAM layouts (run P10);
- the project's own checks: a scan shift simulation through every chain of
  both levels (`make scan-shift-tile`, `make scan-shift-top`), a four-state
  reset simulation (`make four-state`), a flat timing script across both
  levels with the hold and broadcast report into each tile instance
  (`make flat-timing`), the clock report (`make clock-report`), and the
  floorplan and scan target check. Each was seen to fail on a bad input
  (the `-fails` targets).

Open:

- the tile misses setup by 1.031 ns at sign-off, in the lanes' key stage;
  its repair stage estimated -0.211 ns, but the incremental route detoured
  the changed nets again (run T18);
- the top misses setup by 0.875 ns, hold by 0.493 ns and recovery by 0.165
  ns at sign-off, and clock slew and port skew (run P10). Its repair stage on
  the extracted wires stops in the incremental global route (GRT-0183), and
  a trial with the clock nets kept had its antenna round refused by the
  detailed router (DRT-0352), so the top's final views come from its route;
- flat timing adds a broadcast hold miss into `u_tile0` of 0.165 ns that
  the top's sign-off, timed on the tile's views, does not see;
- the top's antenna check sees nothing of the tile's inputs, whose LEF has
  no gate area; the top places diodes at them instead;
- a seed that would wait more than three cycles is dropped even when a tile
  is free, a known departure from the requirements with a measured rate of
  2.8% at random arrivals of one per 6 cycles and none at one seed per bunch
  crossing (*Jizera-SME Block Specification*, section 2.4);
- the block is about twice the 82,000 cells of the specification, because the
  exact key needs about 8,000 cells a lane (*Choice of the Lane Count*);
- the four-state check finds `scan_out[26]` unknown in functional mode,
  listed in `signoff/pending`;
- the top's IR-drop feed points assume a chip TopMetal2 pitch
  (*Jizera-SME Block Specification*, section 6.3);
- surviving mutants at both levels, listed in the run records, need bench
  cases that kill them;
- the top's sign-off run has no verdict: its DRC decks were still running
  after 96 minutes when this was written, so its DRC, levels, goals, faults
  and record checks are not known; its LVS passed in a run of its own;
- `make signoff` as one call has not been run: runs T18 and P10 made the
  same stages target by target from an empty build folder, with the two
  sign-off runs side by side.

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
line `N passed, N failed`. On a clean checkout of commit 456d682 with an
empty home folder it passed all eight steps in 20 minutes, most of them in
the mutant and coverage runs.

## Building

| Target | What it builds |
| --- | --- |
| `make tile` | the tile from synthesis through placement |
| `make tile-cts`, `tile-groute`, `tile-route` | the tile's clock tree, global route and detailed route, each from the stage before |
| `make tile-eco` | the tile's timing repair on the extracted wires of the routed database, with an incremental route |
| `make tile-final`, `tile-gds` | the tile's final database, DEF, netlist, SPEF and GDS, from the repaired database |
| `make tile-abstract` | the tile's LEF and its Liberty at the slow, typical and fast corners, from the routed database, one session a corner |
| `make tile-early` | the same views from the tile's clock tree, on which the top is laid out while the tile is routed |
| `make top-place`, `top-cts`, `top-groute`, `top-route` | the top through placement, clock tree, global route and detailed route, each from the stage before |
| `make top-eco`, `top-final` | the top's timing repair on the extracted wires of its routed database, with an incremental route, and its final views from it |
| `make top`, `top-gds` | the top's GDS, with the routed tile's layout in each tile instance and the kit's SRAM layouts |
| `make top-power-sources` | the feed points of the top's IR-drop run in `signoff/jizera_sme_power.toml`, from the top's grid |
| `make ci` | the landing checks |
| `make signoff` | every level from its sources, `signoff run --record` at each level (the tile's while the top is laid out), and the own checks; it fails on any miss that `signoff/pending` does not list |
| `make clock-report` | insertion delay and skew of the top's registers, SRAM clock pins and tiles against their partner registers |
| `make scan-shift-tile`, `scan-shift-top`, `four-state`, `flat-timing` | the project's own checks on the newest database of each level |
| `python3 model/gen_cases.py` | the testbench vectors in `tests/cases/` |

Build products go to `build/`, which may be a link to a cache folder. Each
stage reruns when the content of its inputs changes.
