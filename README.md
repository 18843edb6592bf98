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

![Routed fit tile of run T19, Metal2 to Metal5](runs/pictures/tile_routed.png)

![Routed top of run P11 with its four tiles, Metal2 to Metal5](runs/pictures/top_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports,
registers and timing rules are in [doc/interface.rst](doc/interface.rst), and
the faults found in the plan are in
[doc/design_review.rst](doc/design_review.rst). The notes for placing and
connecting the block in the chip are in
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Targets and results

The following table compares the targets of the specification with the
measured figures. Each figure names its run in [runs/](runs/runs.rst). Run
T18 took the tile and run P10 the top from an empty build folder to GDS and
a sign-off run in both modes. Runs T19 and P11 repaired those routed
databases on their extracted wires, and one call of `make signoff` judged
both levels in both modes and ran the project's own checks on them.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| tile timing, slow corner with 5% OCV | setup and hold met | placed -0.052 ns, after the tree -0.087 ns (T18); sign-off on the routed tile: setup -0.295 ns at 22 of 9,314 endpoints, hold met (+0.022 ns) | T19 |
| top timing | setup and hold met | placed -0.111 ns (P10); sign-off: setup -0.545 ns at 14 of 8,422 endpoints behind the hit inputs, hold -0.010 ns at 3 endpoints at the fast corner, recovery and scan outputs met | P11 |
| latency | at most 60 un-held cycles at 2 lanes | 60, fixed for every result | bench `test=workload` |
| seed interval | one seed per 6 cycles at 2 lanes, no drop | 6 cycles, 0 dropped | bench `test=workload` |
| sustained workload with random holds | every result as the model's, at exactly the fixed latency | 21,763 results of 21,770 seeds matched at 60 cycles, under 32,400 held cycles with a table reload, `cfg_rst_n` and `rst_n` in mid-traffic | `make workload-long` (*Long Workload: RTL against the Model*) |
| seeds dropped with a tile free | none | 111 of 739 seeds in the bench's random and burst arrivals, 3,097 of 21,770 in the long workload | bench `test=spacing,arrivals`, `make workload-long` |
| lanes | 2 to 3 | 2 | *Choice of the Lane Count* |
| tile utilization | 58% | 57.3% of the rows | T18 |
| top utilization | 52% over the top's own area | 51.0% with the SRAMs counted over the core less the notch and the tiles (44.2% of the rows) | P10 |
| global route | no overflow | 0 at both levels | T18, P10 |
| channels between tiles | at most 40 um | 20.16 um | P10 |
| scan chains | at most 1,000 flops, none shared between tiles | tile 6 chains of 771 to 772; top 7 clk chains of 483 to 532 and 1 cfg_clk chain of 96; every chain shifts at both levels | T18, P10 |
| clock trees | fanout at most 8; tiles balanced with their partners | tile insertion delay 1.64 to 2.34 ns at the slow corner; top 1,028 clock nets, widest fanout 8, each tile's mean register arrival +0.014 to +0.040 ns from that of its partner registers at the slow corner, and -0.116 to +0.042 ns at the fast one | T18, P10 |
| routing | no marker, no antenna | 0 markers and 0 antenna nets at both levels, 3,274 mm of signal wire in the tile and 3,342 mm in the top | T19, P11 |
| static IR drop | at most 1.5% a level | tile: 0.045%, fed at its Metal5 pins; top: 0.23% with each tile at its own run's 8.52 mW, 49.2 mW in all, fed at the assumed TopMetal2 crossings | T19, P11 |
| flat setup and hold | met in both modes | functional setup -1.106 ns (hit input), hold -0.164 ns from a result register to the `scan_out[27]` port; hold and broadcast paths into every tile met (+0.059 ns at least) | `make flat-timing` on T19 and P11 |
| mutants | 85% of 30, 70% of 20 in control logic | passed at both levels; one survivor at the tile and three at the top, listed in the run record | T19, P11 |
| coverage | 90% of lines and branches | passed at both levels, and in CI | T19, P11 |
| sign-off | SIGNOFF PASS at every level | tile: SIGNOFF OPEN, 26 checks passed, setup open and listed; top: SIGNOFF OPEN, 26 checks passed with DRC and LVS, setup, hold, slew, clock slew and port skew open and listed, and levels open on the tile; `make signoff` ended with every miss listed | T19, P11 |

## Status

The design is not signed off. Both levels have been taken from their
sources to a routed database and GDS by the committed scripts, and one call
of `make signoff` has judged every check of both levels in both modes: the
tile and the top are each SIGNOFF OPEN, with every miss listed with its
figure in `signoff/pending`, and the project's own checks ran after them
(runs T19 and P11). The RTL is frozen
(*Jizera-SME Block Specification*, section 9).

Closed so far:

- the specification, the interface and the review table, now with 22
  findings: the eleven of the first review, four cases of a second review of
  the plan and seven faults found in the specification as changed for them;
- the bit-exact model with 123 tests, and the bench cases that it writes;
- the full RTL of both levels at 2 lanes, with every SRAM, clock gate and
  synchronizer behind a wrapper and the scan ports declared, frozen since
  commit 6cc2547;
- the testbench, written from the interface: all twelve runs pass, and the
  workload prints `FIGURE lanes 2`, `FIGURE seed_interval_cycles 6`,
  `FIGURE dropped_seeds 0` and `FIGURE latency_cycles 60`; a run may name
  several tests, each from its own power-up;
- mutants and line and branch coverage in CI;
- the tile from its sources to GDS with its own clock tree, two repair
  rounds on its extracted wires and its abstract written one corner a
  session (runs T18 and T19), and its sign-off run with DRC (the kit's
  extra rules included), LVS, routing, antennas, IR drop, power, gate-level
  simulation and equivalence passing;
- the top from its sources to GDS on the tile's early views: its floorplan
  drawn from the data flow, its own clock trunk with one tap per tile, its
  TopMetal1 grid, antenna diodes at the tile pins, its route, a repair
  round on its extracted wires, and its GDS merged with the tile's and the
  kit's SRAM layouts (runs P10 and P11); its sign-off run with DRC, LVS,
  routing, IR drop, power, crossings and equivalence passing;
- the project's own checks: a scan shift simulation through every chain of
  both levels (`make scan-shift-tile`, `make scan-shift-top`), a four-state
  reset simulation (`make four-state`), a flat timing script across both
  levels with the hold and broadcast report into each tile instance
  (`make flat-timing`), the clock report (`make clock-report`), and the
  floorplan and scan target check. Each was seen to fail on a bad input
  (the `-fails` targets).

Open:

- the tile misses setup by 0.295 ns at sign-off, at 22 endpoints in the
  lanes' key stage (run T19);
- the top misses setup by 0.545 ns behind the hit inputs, and hold by
  0.010 ns at three hit input registers at the fast corner (run P11);
- the top's `test_mode` net, 3.5 mm from its port to the four tiles, breaks
  the slew limit at three antenna diodes (3.325 ns) and needs repeaters;
  a register on an upper net of one gated clock tree breaks the clock slew
  limit (287 ps at the typical corner), and `result_data[29]`'s register
  the port skew limit (0.555 ns);
- flat timing finds a hold miss of 0.164 ns from a result register to the
  `scan_out[27]` port that the top's sign-off does not report;
- the top's rule check leaves out the kit's extra rules, as a release run
  does above 10,000 cells, since they ran for over 96 minutes on the merged
  top of run P10; the tile's run keeps them;
- both levels carry metal fill and are judged by the kit's density rules
  (run F01); TopMetal1 at the tile, TopMetal2 at both levels and
  the top's Activ, which counts the empty notch inside the layout's extent,
  stay under their minimums and are listed in `signoff/pending`;
- the tile's LEF now carries the antenna areas of its pins (run V01), but
  the top's layout of run P11 was made on the early LEF without them, with
  diodes placed at the tile pins instead, and has not been redone;
- a seed that would wait more than three cycles is dropped even when a tile
  is free, a known departure from the requirements with a measured rate of
  2.8% at random arrivals of one per 6 cycles and none at one seed per bunch
  crossing (*Jizera-SME Block Specification*, section 2.4); the bench counts
  111 such drops in its run `test=spacing,arrivals`, against the sign-off
  goal of none;
- the block is about twice the 82,000 cells of the specification, because the
  exact key needs about 8,000 cells a lane (*Choice of the Lane Count*);
- the four-state check finds `scan_out[26]` unknown in functional mode,
  listed in `signoff/pending`;
- the top's IR-drop feed points assume a chip TopMetal2 pitch
  (*Jizera-SME Block Specification*, section 6.3);
- four mutants survive, one at the tile and three at the top, which a probe
  of the bench found not to differ from the specified behaviour at the pins
  (run record of T19 and P11);
- the recorded `make signoff` found every stage current and rebuilt none;
  a run from an empty build folder has been made stage by stage (runs T18
  and P10), not as one call.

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
line `N passed, N failed`. On a clean checkout of commit 746cf85 with an
empty home folder it passed all eight steps in 19 minutes, most of them in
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
| `make views` | the hand-off views in `build/views/` from the final databases of both levels: the block's GDS, LEF with its L outline and antenna areas, Liberty at each corner, netlists with and without physical cells, SPEF at each corner and SDC of each mode, and the tile's abstract |
| `make views-check`, `views-check-fails` | every hand-off view read back in OpenROAD, OpenSTA and KLayout, with the block placed and timed from its LEF and Liberty in a wrapper, and the same check shown to reject damaged copies (run record *Run V01: Hand-off Views and Tile Antenna Data*) |
| `python3 model/gen_cases.py` | the testbench vectors in `tests/cases/` |
| `make workload-long` | the long workload of the RTL against the model, over 20,000 seeds, outside CI |

Build products go to `build/`, which may be a link to a cache folder. Each
stage reruns when the content of its inputs changes.
