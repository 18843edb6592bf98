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

![Routed fit tile of run T16, Metal2 to Metal5](runs/pictures/tile_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports,
registers and timing rules are in [doc/interface.rst](doc/interface.rst), and
the faults found in the plan are in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Targets and results

The following table compares the targets of the specification with the
measured figures. Each figure names its run in [runs/](runs/runs.rst). Tile
figures after routing come from run T16 and its sign-off run, top figures
from run P09 after placement and global route, on the tile abstract of run
P07.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| tile timing, slow corner with 5% OCV | setup and hold met | placed +0.006 ns (T09); after the tree -0.008 ns; sign-off on the routed tile: setup -2.091 ns at 220 of 9,314 endpoints (T16), -1.507 ns at 111 after the repair stage (T17), hold met | T09, T16, T17 |
| top placed timing | WNS no worse than -0.36 ns for the trial netlist | -0.035 ns; -0.600 ns on the global route's estimate | P09 |
| hold, both corners | met | tile +0.011 ns at sign-off; top -0.41 ns with ideal clocks, before any hold repair | T16, P09 |
| latency | at most 60 un-held cycles at 2 lanes | 60, fixed for every result | bench `test=workload` |
| seed interval | one seed per 6 cycles at 2 lanes, no drop | 6 cycles, 0 dropped | bench `test=workload` |
| lanes | 2 to 3 | 2 | *Choice of the Lane Count* |
| tile utilization | 58% | 57.2% of the rows after placement, core sized for 58% | T09, T16 |
| top utilization | 52% over the top's own area | 51.0% with the SRAMs counted over the core less the notch and the tiles (44.1% of the rows) | P07 |
| top global route | no overflow | 2 overflows, at the tiles' pin rows (6 in P07) | P09 |
| channels between tiles | at most 40 um | 20.16 um | P07 |
| scan chains | at most 1,000 flops, none shared between tiles | tile 6 chains of 771 to 772; top 7 clk chains of 455 to 547 and 1 cfg_clk chain of 96 | T16, P07 |
| tile routing | no marker, no antenna | 0 router markers, 0 antenna nets, 3,284 mm of wire | T16 |
| placed cells | about 82,000 for the block | tile 39,880 after routing, top 21,941 after placement, block about 181,000 | T16, P07 |
| static IR drop | at most 3% per rail, 1.5% a level | tile 0.029% fed at its Metal5 pins; top not run | T16 |
| flat setup and hold | met in both modes | estimate on placed databases: -1.194 ns setup and -0.466 ns hold at the top | `make flat-timing` |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 (90%), 19 of 20 in control logic | CI of commit f9b1a0b |
| coverage | 90% of lines and branches | 100% of lines, 99.74% of branches over the twelve bench runs | CI of commit f9b1a0b |
| sign-off | SIGNOFF PASS at every level | tile: 24 checks pass, DRC and LVS clean, 8.46 mW; slack, electrical, structure and record fail and are listed in `signoff/pending`; top not run past global route | T16 |

## Status

The design is not signed off. The tile has been taken from its RTL to GDS by
the committed scripts, and the sign-off command has judged it in both modes.
Its misses are listed in `signoff/pending`. The top is placed and globally
routed on the tile's abstract, but has no clock tree, detailed route or GDS
yet.

Closed so far:

- the specification, the interface and the review table, now with 22
  findings: the eleven of the first review, four cases of a second review of
  the plan and seven faults found in the specification as changed for them;
- the bit-exact model with 123 tests, and the twelve bench cases that it
  writes;
- the full RTL of both levels at 2 lanes, with every SRAM, clock gate and
  synchronizer behind a wrapper and the scan ports declared;
- the testbench, written from the interface: all twelve runs pass, and the
  workload prints `FIGURE lanes 2`, `FIGURE seed_interval_cycles 6`,
  `FIGURE dropped_seeds 0` and `FIGURE latency_cycles 60`;
- mutants and line and branch coverage in CI;
- the tile placed at +0.006 ns (T09), its own clock tree within the fanout
  limit of 8 with every gating check met (T15), and its routed database, GDS
  and abstract views (T16);
- the top's floorplan drawn from the data flow, with the SRAMs in columns
  and the leg sized for 52%, placed at 51.0% and -0.035 ns (runs P07, P09);
- the project's own checks: a scan shift simulation through every chain of
  both levels (`make scan-shift-tile`, `make scan-shift-top`), a four-state
  reset simulation (`make four-state`), a flat timing script across both
  levels with the hold and broadcast report into each tile instance
  (`make flat-timing`), and the floorplan and scan target check. Each was
  seen to fail on a bad input (the `-fails` targets).

Open:

- the tile misses setup after routing by 1.507 ns at the sign-off timing
  run, in the lanes' key stage (run T17). The repair stage on the routed
  database took it from -2.091 ns, but could not resize the gates on nets
  that it had changed, for want of wire estimates. The repaired layout's
  DRC and LVS have not been judged again;
- the top's global route has 2 overflows at the tiles' pin rows and reads
  -0.600 ns on its estimate (run P09, on the tile abstract of run P07); its
  clock trunk, detailed route, GDS, power grid on TopMetal1 and IR drop are
  not built yet, and `make top` now rebuilds the routed tile first;
- a seed that would wait more than three cycles is dropped even when a tile
  is free, a known departure from the requirements with a measured rate of
  2.8% at random arrivals of one per 6 cycles and none at one seed per bunch
  crossing (*Jizera-SME Block Specification*, section 2.4);
- the block is about twice the 82,000 cells of the specification, because the
  exact key needs about 8,000 cells a lane (*Choice of the Lane Count*);
- the four-state check finds `scan_out[26]` unknown in functional mode,
  listed in `signoff/pending`;
- the flat timing figures are estimates on placed databases with ideal
  clocks, since the top has no sign-off views yet;
- RTL freeze is not declared, and `gen_cases.py` writes the precision case
  for 2 lanes only.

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
line `N passed, N failed`. On a clean checkout of commit f9b1a0b with an empty home
folder it passed all eight steps in 21 minutes, most of them in the mutant
and coverage runs.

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
