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

![Placed fit tile of run T09, flops coloured by unit](runs/pictures/tile_placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports,
registers and timing rules are in [doc/interface.rst](doc/interface.rst), and
the faults found in the plan are in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Targets and results

The following table compares the targets of the specification with the
measured figures. Each figure names its run in [runs/](runs/runs.rst).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| compute clock | 137.5 MHz, slow corner with 5% OCV | tile placed at WNS +0.006 ns, TNS 0; top see below | T09 |
| top placed timing | WNS no worse than -0.36 ns for this pass | -3.417 ns, not met | P01 |
| hold, both corners | met | tile +0.099 ns after placement; top -0.138 ns before hold repair | T09, P01 |
| latency | at most 60 un-held cycles at 2 lanes | 60, fixed for every result | bench `test=workload` |
| seed interval | one seed per 6 cycles at 2 lanes, no drop | 6 cycles, 0 dropped | bench `test=workload` |
| lanes | 2 to 3 | 2 | *Choice of the Lane Count* |
| tile utilization | 58% | 57.2% of the tile's rows | T09 |
| top utilization | 52% | 51.3% of the top's rows; 58.9% with the SRAMs counted | P01 |
| channels between tiles | at most 40 um | 20.16 um | P01 |
| scan chains | at most 1,000 flops, none shared between tiles | tile 6 chains of 771 to 772; top 7 clk chains of 499 to 504 and 1 cfg_clk chain of 96 | T09, P01 |
| placed cells | about 82,000 for the block | tile 36,903, top 20,672, block about 168,000 | T09, P01 |
| static IR drop | at most 3% per rail, 1.5% a level | not measured yet | |
| flat setup and hold | met in both modes | not run yet | |
| mutants | 85% of 30, 70% of 20 in control logic | 25 of 30 (83.3%), control draw passed | CI, `signoff run --only mutants` |
| sign-off | SIGNOFF PASS at every level | lock, design and bench pass; the rest not run | CI |

## Status

The design is not signed off. This pass has the specification, the
bit-exact model, the full RTL of both levels at full size, the testbench and
both levels placed at 137.5 MHz. Routing, the clock trees, GDS and the sign-off
runs of every check are the next work. Open items stand in `tb/pending` and
`signoff/pending` with their figures.

Closed in this pass:

- the specification, the interface and the review table of the eleven
  findings, each with its covering test or run;
- the bit-exact model with 104 tests, and its twelve bench cases;
- the full RTL of both levels at 2 lanes, with every SRAM, clock gate and
  synchronizer behind a wrapper and the scan ports declared;
- the testbench, written from the interface: all twelve runs pass, and the
  workload prints `FIGURE lanes 2`, `FIGURE seed_interval_cycles 6`,
  `FIGURE dropped_seeds 0` and `FIGURE latency_cycles 60`;
- the tile placed at full size at 57.2% with six scan chains, at a slow
  corner slack of +0.006 ns (run T09) against the -0.36 ns of this pass, and
  the top placed on the L outline with its macros and eight scan chains.

Open:

- the top was placed (run P01) on the abstract of a tile placement from
  before run T02, and has not been placed on that of run T09;
- the top's placed slack is -3.417 ns (run P01), because its short leg is too
  small for its logic and the hit intake spreads along the spine. Its global
  route has not given an overflow figure;
- the block is about twice the 82,000 cells of the specification, because the
  exact key needs about 8,000 cells a lane (*Choice of the Lane Count*);
- the mutant score and the top's utilization with the SRAMs counted, listed
  in `signoff/pending`;
- clock trees, routing, GDS, power, IR drop, coverage, gate-level
  simulation, equivalence and flat timing have not been run.

## Tools

The project needs the following tools on the path, as installed on the
build machine: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator, KLayout's Python module (`$PYTHON_EXE`) and
Python 3 with `pytest`. The IHP SG13G2 kit is read from `$PDK_ROOT`, and the
stock OpenROAD flow's platform files from `$FLOW_HOME`.

## Test command

`make ci` is the test command, and `.ci/run` calls it after installing what
it needs. It runs the model's tests, the testbench under
`signoff run --only lock,design,bench`, the tile's flow through placement,
`signoff run --early` on the placed tile and on the synthesized top, and the
floorplan and scan target check, and ends with a line `N passed, N failed`.
On a clean checkout of commit 6472eaf it passed all eight steps in about 17
minutes, most of them in the mutant runs.

## Building

| Target | What it builds |
| --- | --- |
| `make tile` | the tile from synthesis through placement |
| `make tile-cts`, `tile-groute`, `tile-route` | the tile's clock tree, global route and detailed route, each from the stage before |
| `make tile-eco` | the tile's timing repair on the extracted wires of the routed database, with an incremental route |
| `make tile-final`, `tile-gds` | the tile's final database, DEF, netlist, SPEF and GDS, from the repaired database |
| `make tile-abstract` | the tile's LEF and its Liberty at the slow, typical and fast corners, from the routed database |
| `make top` | the top from synthesis through placement on the routed tile's abstract |
| `make ci` | the landing checks |
| `python3 model/gen_cases.py` | the testbench vectors in `tests/cases/` |

Build products go to `build/`, which may be a link to a cache folder. Each
stage reruns when the content of its inputs changes.
