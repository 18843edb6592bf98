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

![Routed top of run P30 with its four tiles, Metal2 to Metal5](runs/pictures/top_routed_p30.png)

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
T30 (tile) and P28 (top) built both levels on the RTL of commit 893a625
with the flow of commit 25b90f2, stage by stage at fixed thread counts
(*Runs T30 and P28: Chain Ends, Kept Repeaters and Inverter Chains*). Run
P29 repeated the top's repair stages from P28's routed database on T30's
views with the tile's derates in their check values, with the flow of
commit 7188503 (*Run P29: Derated Tile Views and a Tile Clock Delay*).
Runs T31 and P30 built both levels again from an empty build folder with
the flow of commit 04763aa: T31 repeats T30, and P30 places an antenna
diode beside each tile and SRAM input pin and each gate that a block
output drives, and repeats the clock slew step on the last repair stage's
own extraction (*Runs T31 and P30: Antenna Diodes at the Hard Blocks and
the Clock Stage*). Each level's sign-off run judged every check in both
modes.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| tile timing, slow corner with 5% OCV | setup and hold met | sign-off: met, setup +0.210 ns at the slow corner and hold +0.032 ns at the fast corner, in both modes at every corner | T31 (as T30) |
| top timing | setup and hold met | sign-off: met, setup +0.128 ns at the slow corner and hold +0.037 ns at the fast corner, in both modes at every corner, on tile views with the tile's derates | P30 |
| latency | at most 60 un-held cycles at 2 lanes | 60, fixed for every result | bench `test=workload` |
| seed interval | one seed per 6 cycles at 2 lanes, no drop | 6 cycles, 0 dropped | bench `test=workload` |
| sustained workload with random holds | every result as the model's, at exactly the fixed latency | 21,763 results of 21,770 seeds matched at 60 cycles, under 32,400 held cycles with a table reload, `cfg_rst_n` and `rst_n` in mid-traffic, on the RTL and model of commit 5e46ed5 (the written-slot cut-off, as laid out in T30 and P28) | `make workload-long` (*Long Workload: RTL against the Model*) |
| seeds dropped with a tile free | none | 0: the bench's 238 drops of 739 random and burst arrivals and the long workload's 6,721 of 21,770 each found every tile busy; none in 3 x 10^6 cycles of the model; no read late in any of the 10,903 reachable states of the readout schedule | bench `test=spacing,orders,arrivals,readout`, `make workload-long`, `make model-long` (*Model of the Per-Station Readout*) |
| lanes | 2 to 3 | 2, fixed, since the per-station readout is built for 2 | *Choice of the Lane Count* |
| tile utilization | 58% | 58.4% of the rows | T30 |
| top utilization | 52% over the top's own area | 51.7% with the SRAMs counted over the core less the notch and the tiles | P28 |
| global route | no overflow | 0 at both levels (the top with a spine of 51 rows and 10% track reserve on its horizontal layers) | T31, P30 |
| outline | tile at most 1,324,000 um2, top at most 9,180,000 um2 | tile 1147.68 x 1149.12 um, 1,318,824 um2; top 4708.80 x 1942.92 um, 9,148,873 um2 | T31, P30 |
| channels between tiles | at most 40 um | 20.16 um | P28 (floorplan as P23) |
| scan chains | at most 1,000 flops, none shared between tiles | tile 6 chains of 803 to 806; top 7 clk chains of 545 to 646 and 1 cfg_clk chain of 96; every chain shifts at both levels, and none ends on a flop that an input port of its level reaches through logic | T31, P30 (chains as P28) |
| clock trees | fanout at most 8; tiles balanced with their partners; port registers within 0.5 ns | top: clock checks passed at sign-off (port skew and clock slew), with one clock slew buffer for each group of slow pins within 100 um; each tile's mean register arrival -0.045 to +0.036 ns from its partner registers on the tree's estimates (P22), after which the last repair stage clocks `u_tile3` 0.334 ns and `u_tile2` 0.288 ns later (P30) to meet setup at their inputs, a departure from the balance (review findings 49 to 53); clock slew 141.98 ps at the typical corner after the clock stage; tile: clock checks passed at sign-off | P30, T31 |
| routing | no marker, no antenna | 0 markers and 0 antenna nets at both levels by `check_antennas`; on the top's GDS, by the kit's antenna rules counting a diode or driver only from the metal that joins it (`make antenna-strict`), every net across a tile or SRAM edge passes and one net inside the tile stands at 201.0 against 200, listed | T31, P30 |
| static IR drop | at most 1.5% a level | tile 0.04%, fed at its Metal5 pins, 8.60 mW; top 0.38%, fed at the assumed TopMetal2 crossings, 17.42 mW | T31, P30 |
| metal density | the kit's rules | tile: Metal1 to Metal5 filled, TopMetal1 and TopMetal2 at 0% listed; top, with the notch kept empty: Metal1, Metal4, Metal5 and TopMetal1 at 36.3 to 39.3% over the layout's extent, Metal2 31.3% and Metal3 32.4% (36.9% and 38.2% over the block's L), Activ 30.3% and TopMetal2 0%, the last four listed, and 5 to 8 windows of 800 um over the notch under 25% on Activ and each of Metal1 to Metal5, listed | F01, F03 |
| flat setup and hold | met in both modes | met in both modes at both corners: setup +0.128 ns at the slow corner, hold +0.016 ns at the fast corner; every hold and broadcast path into each tile met | `make flat-timing` on the sign-off views of T31 and P30 |
| mutants | 85% of 30, 70% of 20 in control logic | top: 28 of 30, 19 of 20 in control logic, none surviving in the readout; tile: 29 of 30, 20 of 20 (`u_select.close_valid` without its reset, not visible at the ports) | T31, P30 (the same survivors as T25 and P23) |
| coverage | 90% of lines and branches | passed at both levels | T31, P30 |
| sign-off | SIGNOFF PASS at every level | tile: SIGNOFF OPEN, 27 checks passed, only the two listed TopMetal density items open; top: SIGNOFF OPEN, 28 checks passed (slack, clocks, antenna, LVS 14 of 14, bench, gate-level simulation, equivalence, crossings, electrical, IR drop, goals), only the listed density items open; the own antenna check `make antenna-strict` open on one listed net inside the tile | T31, P30 |

## Status

The design is not signed off. The last layout of the tile is T31, a
repeat of T30, and that of the top P30 (*Runs T31 and P30: Antenna Diodes
at the Hard Blocks and the Clock Stage*), on the RTL of the written-slot
cut-off and the unreset table and register port fields. Every scan chain of both levels ends on a flop that no input
port of its level reaches through logic, so every output is known after
both resets. The tile's Liberty views carry the derates of the tile's own
constraints in every setup and hold value, which the timing model left
out; the top's last repair stage rebuilds the tile scan input chains of
`u_tile3` and `u_tile2` from inverters and clocks those two tiles later,
so the top meets setup and hold in both modes at every corner, at
sign-off and in the flat timing. Its antenna rounds leave no net, and each
of its clock slew buffers serves one group of nearby pins; a clock stage
repeats that step on the last repair stage's own extraction. An antenna
diode stands beside each tile and SRAM input pin and each gate that a
block output drives, since the sign-off antenna check sees a block only
through its LEF; the own check of the GDS (`make antenna-strict`) stands
in for nets across block edges, all of which pass, and leaves one net
inside the tile at 201.0 against 200, listed. The tile T31 ends SIGNOFF
OPEN with only the two listed TopMetal density items open, and the top
P30 ends SIGNOFF OPEN with 28 checks passed and only its listed density
items open. The metal fill keeps the notch empty, which
leaves Metal2 and Metal3 under the kit's global density over the layout's
extent and the 800 um windows over the notch under the window rules of
Activ and Metal1 to Metal5, listed with TopMetal2 and the tile's
TopMetal1. Every miss stands with its figure in `signoff/pending`.

Closed so far:

- the specification, the interface and the review table, now with 53
  findings, of which 44 to 48 come from a review of the written-slot
  cut-off and the reset rules of the table and register ports against the
  requirements, and 49 to 53 from a review of the tile clock delay;
- the long workload on the RTL and model of the written-slot cut-off
  (commit 5e46ed5): 21,763 results of 21,770 seeds matched at 60 cycles,
  with no word discarded by the cut-off in any segment, which the bench's
  hold-stale and sparse cases cover;
- a seed accepted before a long hold keeps its words (bench test
  `test=holdstale`), and neither reset can change a register port field
  or a table macro input between clock edges (`make reset-cut`), each test
  seen to fail on the RTL of commit 3e95749;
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
- the hand-off views and their read-back check (`make views`,
  `make views-check`), built on P23 and its refilled layout and read back
  11 of 11 (run V02 in *Run P23*; the first read found the fill inside the
  notch, now kept out);
- the top's timing, clocks, antenna and electrical checks at sign-off
  (P30): setup and hold met in both modes at every corner, port skew and
  clock slew within their goals, no antenna net, LVS 14 of 14, goals 7 of 7;
- the antenna rule on nets across the edges of the tiles and SRAMs: a
  diode beside each block input pin and each gate that a block output
  drives (1,677 at the top's global route, put back by the later stages
  where a repair buffer took one onto another net), and the own check of
  the top's GDS with the kit's antenna rules counting a diode or driver
  only from the metal that joins it, seen to fail on two one-gate layouts
  (`make antenna-strict-cases`, in CI);
  the flat timing met in both modes at both corners; the four-state check
  finds every output known after both resets, and no chain of either level
  ends on a flop that an input port of its level reaches through logic
  (the target check, seen to fail on a record with one such chain);
- the project's own checks: scan shift through every chain of both levels,
  flat timing with the hold and broadcast report into each tile instance,
  the clock report with the port registers' arrival, the tile's clock
  report by gate and tree level, the readout probe, and the floorplan and
  scan target check, each seen to fail once on a bad input where it judges.

Open:

- one net inside the tile, `net5167` into `_31218_/A2`, stands at 201.0
  against 200 by `make antenna-strict` on P30's GDS, with its metal
  summed from Metal1 to Metal4; the tile's own antenna check reads it at
  199.62 and repairs only nets over the limit (listed as
  `antenna_strict`). The sign-off command's antenna check reads a tile or
  SRAM only through its LEF and so cannot judge nets across block edges;
  the own check stands in for them. The block's own input ports carry no
  diode;
- hold at the top's fast corner is +0.037 ns at sign-off and +0.016 ns
  in the flat timing (P30); the last repair stages do not time the fast
  corner, and pad only the register pins that their own clock buffers
  move;
- the last repair stage clocks `u_tile3` 0.334 ns and `u_tile2` 0.288 ns
  later than the balance of the specification's clock section (P30), to
  meet the half-period functional budget of the scan inputs, whose chains
  cross the block at about 0.32 ns/mm; review findings 49 to 53 state what
  that departure costs, and the clock report reads the tree before it;
- the block's hand-off Liberty views leave the derates of the block's own
  constraints out of their setup and hold values, as the tile's did until
  P29, and are still those of P23;
- the tile scan inputs keep the flow's 0.20 ns margin for the flat timing,
  set on the views of T28 and P26;
- global placement has run with `-skip_io`, which in this OpenROAD leaves
  out its timing-driven and routability-driven passes at both levels; the
  tile without it (run T23) placed with more slack but read worse at global
  route (-0.744 ns) and was not routed;
- a register request held high through `cfg_rst_n` is taken as a new
  access when the reset ends, even after its acknowledge, so the host must
  lower `reg_req` during the reset (review finding 44, no RTL change);
- a corrupt crossing from 1 to 128 ahead of the newest stops a station's
  clears until the stream reaches it (review finding 47, no RTL change);
- the top's rule check leaves out the kit's extra rules, as a release run
  does above 10,000 cells; TopMetal1 at the tile, TopMetal2 at both levels
  and the top's Activ, Metal2 and Metal3 over a layout extent that includes
  the empty notch, and its 800 um windows over the notch on Activ and
  Metal1 to Metal5, stay under the kit's density minimums and are listed;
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
- the flow's stages did not repeat exactly at six threads: one call of
  `make signoff` on commit 5f756a8 from an empty build folder built a tile
  (T26) that left T25 at its clock tree's legalization (one cell mirrored
  otherwise) and ended at +0.123 ns in the flow against +0.204 ns, and
  SIGNOFF OPEN at sign-off (+0.133 ns) on the listed density items; its top
  (P24) repeated P23's stages to its last repair stage (*Run P23*,
  section 6). Three later one-call builds gave T26's tile again (T27 and
  T28 are two), so T25, built in stages, is the one that differs. T29,
  built in stages on another machine, repeats T24 and T25 again, and T30,
  with the changed chain ends, reaches T29's final slack (+0.204 ns). T31,
  from an empty build folder on another machine, repeats T30.

## Tools

The project needs the following tools on the path, as installed on the
build machine: `signoff` (the project's sign-off command), Yosys with
`read_slang`, SymbiYosys (`sby`) with Yices, OpenROAD, Verilator, KLayout
(`klayout`, for `make antenna-strict`) and its Python module
(`$PYTHON_EXE`) and Python 3 with `pytest`. The IHP SG13G2 kit is read from `$PDK_ROOT`, and the
stock OpenROAD flow's platform files from `$FLOW_HOME`. The `signoff` command
runs under the Python of `$PYTHON_EXE` and needs NumPy there, which
`.ci/run` installs when it is missing. Its antenna check reads a tile or an SRAM only
through its LEF, without the block's own metal on a net across its edge,
so it cannot judge those nets; `make antenna-strict` stands in for them,
and `make signoff` runs it among the own checks.

## Test command

`make ci` is the test command, and `.ci/run` calls it after installing what
it needs. It runs the model's tests, the testbench, mutants and coverage under
`signoff run --only lock,design,bench,mutants,coverage`, the tile's flow
through placement, `signoff run --early` on the placed tile and on the
synthesized top, and the floorplan and scan target check, and ends with a
line `N passed, N failed`. It also builds the bench with the readout probe
and runs it, with its failing counterpart, the proof of the bucket
store's registered clears (`make clear-proof`) with its failing copy, and
the reset cut simulation (`make reset-cut`), which asserts `cfg_rst_n` at
swept times around the clk side's capture of a register write and `rst_n`
at swept times inside a table-write cycle, and checks the captured fields,
every table macro input and the table contents, and the stricter antenna
check on its three one-gate layouts (`make antenna-strict-cases`). On a
clean clone of commit 04763aa with an empty home folder it passed all
fourteen steps in 38 minutes at the lowest priority, beside the top's
sign-off run, most of it in the bench's mutant and coverage runs
(2,076 s); the later commits change only documents, run records, a
picture and `signoff/pending`.

## Building

| Target | What it builds |
| --- | --- |
| `make tile` | the tile from synthesis through placement |
| `make tile-cts`, `tile-groute`, `tile-route` | the tile's clock tree, global route and detailed route, each from the stage before |
| `make tile-eco`, `tile-eco-wires` | the tile's timing repair on the extracted wires of the routed database, with an incremental route, and its second round on the first round's own extraction, which buffers weak drivers of long wires |
| `make tile-final`, `tile-gds` | the tile's final database, DEF, netlist, SPEF and GDS, from the second repair round; the GDS holds the tile's metal fill on Metal1 to Metal5 |
| `make tile-abstract` | the tile's LEF, with the antenna areas of its pins, and its Liberty at the slow, typical and fast corners, from the routed database, one session a corner, whose setup and hold values are tables over the slew at each input pin, from six more sessions a corner; each value carries the derates of the tile's constraints (`flow/view_derate.tcl`) |
| `make tile-early` | the same views from the tile's clock tree, on which the top is laid out while the tile is routed |
| `make top-place`, `top-cts`, `top-groute`, `top-route` | the top through placement, clock tree, global route and detailed route, each from the stage before |
| `make top-eco`, `top-eco-wires`, `top-eco-signoff`, `top-eco-clock`, `top-final` | the top's timing repair on the extracted wires of its routed database, with an incremental route, timed on the routed tile's views; its second round, which splits only the critical nets and those over a slew or capacitance limit; its last round, judged one corner a session with the functional SDC as at sign-off (setup by sizing, clock slew buffers by pin group with delay cells at the pins they move out of hold, port skew, inverter chains on failing tile inputs, antennas); its clock stage, which repeats the clock slew buffers on the last round's own extraction; and its final views from it. The global route stage and the routed rounds place an antenna diode beside each tile and SRAM input pin and each gate that a block output drives |
| `make top`, `top-gds` | the top's GDS, with the routed and filled tile's layout in each tile instance, the kit's SRAM layouts, and the top's own metal fill on Metal1 to Metal5 around them and on TopMetal1 |
| `make top-power-sources` | the feed points of the top's IR-drop run in `signoff/jizera_sme_power.toml`, from the top's grid |
| `make ci` | the landing checks |
| `make signoff` | every level from its sources, `signoff run --record` at each level (the tile's while the top is laid out), and the own checks; it fails on any miss that `signoff/pending` does not list |
| `make clock-report` | insertion delay and skew of the top's registers, SRAM clock pins and tiles against their partner registers |
| `make scan-shift-tile`, `scan-shift-top`, `four-state`, `flat-timing` | the project's own checks on the newest database of each level; `flat-timing` fails on any section below zero slack, and `flat-timing-fails` shows it failing on a netlist copy with `u_tile3`'s hold pin left open and one with twelve delay cells in front of it |
| `make readout-probe`, `readout-probe-fails` | the bench's 12 runs on a copy of the testbench that also checks the hit buffers' read ports and the tile broadcast against the bench's schedule reference in every un-held cycle, and each of the probe's expectations shown to stop a run when turned around; in CI |
| `make reset-cut` | the reset cut simulation of the RTL in Verilator: `cfg_rst_n` at 43 points around the clk side's capture of a `SAGITTA_RATIO` write and `rst_n` at 11 points inside a table-write cycle of each of the four table macros; `RESET_CUT_RTL` takes another RTL folder, and on the RTL of commit 3e95749 both runs fail; in CI |
| `make antenna-strict`, `antenna-strict-cases` | the kit's antenna rules on the top's GDS, from a run-time copy of the kit's deck that counts a diode or a driver only from the metal that joins it and holds every net to the ratio without a protection diode; it fails on any marker and takes about 25 minutes at four threads; the cases show it failing on two one-gate layouts and passing a third; the cases in CI |
| `make clear-proof`, `clear-proof-fails` | the k-induction proof that the bucket store's per-bucket range compares, registered a cycle ahead, clear the same buckets as `clear_q` in every cycle, and the same proof shown to fail on a copy with one compare damaged; in CI |
| `make views` | the hand-off views in `build/views/` from the final databases of both levels: the block's GDS, LEF with its L outline and antenna areas, Liberty at each corner, netlists with and without physical cells, SPEF at each corner and SDC of each mode, and the tile's abstract |
| `make views-check`, `views-check-fails` | every hand-off view read back in OpenROAD, OpenSTA and KLayout, with the block placed and timed from its LEF and Liberty in a wrapper, and the same check shown to reject damaged copies (run record *Run V01: Hand-off Views and Tile Antenna Data*) |
| `python3 model/gen_cases.py` | the testbench vectors in `tests/cases/` |
| `make workload-long` | the long workload of the RTL against the model, over 20,000 seeds, outside CI |

Build products go to `build/`, which may be a link to a cache folder. Each
stage reruns when the content of its inputs changes.
