# ----------------------------------------------------------------------------
# Makefile
# Jizera-SME implementation flow and checks
# ----------------------------------------------------------------------------

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export THREADS   ?= 4

PYTHON   ?= python3
YOSYS    ?= yosys
OPENROAD ?= openroad -no_init -exit

RTL := rtl/jz_pkg.sv $(filter-out rtl/jz_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The tile's own sources, so that a change to the top's RTL leaves the tile
# as it is
TILE_RTL := rtl/jz_pkg.sv rtl/jz_clock_gate.sv rtl/jizera_tile.sv $(sort $(wildcard rtl/jz_tile_*.sv))

TILE := build/jizera_tile
TOP  := build/jizera_sme

FLOW_COMMON := flow/platform.tcl flow/open.tcl flow/wire_rc.tcl
TILE_SDC    := flow/constraints/jizera_tile.sdc flow/constraints/jizera_tile_timing.sdc
TOP_SDC     := flow/constraints/jizera_sme.sdc flow/constraints/jizera_sme_timing.sdc flow/constraints/jizera_sme_flat_margin.sdc

# Runs a stage with its log, prints the log's end on failure and records
# the stage's run time: $(call run,LEVEL_DIR,STAGE,COMMAND)
define run
	@mkdir -p $(1)/logs
	@echo "== $(notdir $(1)) $(2)"
	@start=$$(date +%s); \
	if ! $(3) > $(1)/logs/$(2).log 2>&1; then \
	  tail -40 $(1)/logs/$(2).log; echo "== $(notdir $(1)) $(2) failed, see $(1)/logs/$(2).log"; exit 1; \
	fi; \
	echo "$(2) $$(( $$(date +%s) - start ))" >> $(1)/logs/times.txt
endef

stamp = @$(PYTHON) flow/stamp.py $@ $(filter-out FORCE,$^)

.PHONY: tile-clock-report
.PHONY: all tile top top-power-sources top-place top-cts top-groute top-route top-eco top-eco-wires top-eco-signoff top-eco-clock top-final top-gds clock-report clock-report-fails tile-early tile-global tile-abstract tile-cts tile-groute tile-route tile-eco tile-eco-wires tile-final tile-gds top-synth top-picture ci signoff check-targets check-targets-fails clean FORCE
all: tile top

# ----------------------------------------------------------------------------
# Fit tile
# ----------------------------------------------------------------------------

TILE_ENV = DESIGN=jizera_tile OUT=$(TILE)

$(TILE)/synth.hash: $(TILE_RTL) flow/synth.tcl flow/abc.script flow/platform.tcl flow/jizera_tile.tcl FORCE
	$(stamp)
$(TILE)/synth.v: $(TILE)/synth.hash
	$(call run,$(TILE),synth,$(TILE_ENV) RTL="$(TILE_RTL)" $(YOSYS) -c flow/synth.tcl)

$(TILE)/floorplan.hash: $(TILE)/synth.v flow/floorplan.tcl flow/tile_outline.tcl flow/scan_replace.tcl flow/jizera_tile.tcl \
                        $(TILE_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(TILE)/floorplan.odb: $(TILE)/floorplan.hash
	$(call run,$(TILE),floorplan,$(TILE_ENV) NETLIST=$(TILE)/synth.v $(OPENROAD) flow/floorplan.tcl)

$(TILE)/pdn.hash: $(TILE)/floorplan.odb flow/pdn.tcl flow/jizera_tile.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(TILE)/pdn.odb: $(TILE)/pdn.hash
	$(call run,$(TILE),pdn,$(TILE_ENV) $(OPENROAD) flow/pdn.tcl)

$(TILE)/global.hash: $(TILE)/pdn.odb flow/global_place.tcl flow/scan_stitch.tcl flow/jizera_tile.tcl \
                     $(TILE_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(TILE)/global.odb: $(TILE)/global.hash
	$(call run,$(TILE),global,$(TILE_ENV) $(OPENROAD) flow/global_place.tcl)

$(TILE)/place.hash: $(TILE)/global.odb flow/place.tcl flow/report.tcl flow/jizera_tile.tcl \
                    $(TILE_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(TILE)/place.odb: $(TILE)/place.hash
	$(call run,$(TILE),place,$(TILE_ENV) TARGETS=$(TILE)/targets.json PATHS=$(TILE)/reports/paths.txt \
	  $(OPENROAD) flow/place.tcl)

# One session a corner, so that each view keeps its own clock-to-output
TILE_VIEWS := $(TILE)/abstract/jizera_tile.lef $(foreach corner,slow typ fast,$(TILE)/abstract/jizera_tile_$(corner).lib)

$(TILE)/abstract.hash: $(TILE)/final.odb $(TILE)/final_slow.spef flow/abstract.tcl flow/view_derate.tcl flow/abstract_antenna.tcl flow/jizera_tile.tcl \
                       $(TILE_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(TILE_VIEWS) &: $(TILE)/abstract.hash
	$(call run,$(TILE),abstract_slow,$(TILE_ENV) SOURCE=final CORNERS=slow $(OPENROAD) flow/abstract.tcl)
	$(call run,$(TILE),abstract_typ,$(TILE_ENV) SOURCE=final CORNERS=typ $(OPENROAD) flow/abstract.tcl)
	$(call run,$(TILE),abstract_fast,$(TILE_ENV) SOURCE=final CORNERS=fast $(OPENROAD) flow/abstract.tcl)

# Early views from the tile's clock tree, on which the top is laid out while
# the tile is routed. Its outline and pins are fixed at the floorplan, and
# flow/abstract.tcl blocks every routing layer in both physical views.
TILE_EARLY := $(TILE)/abstract_cts/jizera_tile.lef $(foreach corner,slow typ fast,$(TILE)/abstract_cts/jizera_tile_$(corner).lib)

$(TILE)/abstract_cts.hash: $(TILE)/cts.odb flow/abstract.tcl flow/view_derate.tcl flow/abstract_antenna.tcl flow/jizera_tile.tcl \
                           $(TILE_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(TILE_EARLY) &: $(TILE)/abstract_cts.hash
	$(call run,$(TILE),abstract_cts_slow,$(TILE_ENV) SOURCE=cts CORNERS=slow $(OPENROAD) flow/abstract.tcl)
	$(call run,$(TILE),abstract_cts_typ,$(TILE_ENV) SOURCE=cts CORNERS=typ $(OPENROAD) flow/abstract.tcl)
	$(call run,$(TILE),abstract_cts_fast,$(TILE_ENV) SOURCE=cts CORNERS=fast $(OPENROAD) flow/abstract.tcl)

tile-early: $(TILE_EARLY)
tile-global: $(TILE)/global.odb
tile: $(TILE)/place.odb
tile-abstract: $(TILE_VIEWS)

# Back end of the tile, from the placed database
TILE_BACK := flow/stage_report.tcl flow/jizera_tile.tcl $(TILE_SDC) $(FLOW_COMMON)

$(TILE)/cts.hash: $(TILE)/place.odb flow/cts.tcl $(TILE_BACK) FORCE
	$(stamp)
$(TILE)/cts.odb: $(TILE)/cts.hash
	$(call run,$(TILE),cts,$(TILE_ENV) $(OPENROAD) flow/cts.tcl)

$(TILE)/groute.hash: $(TILE)/cts.odb flow/global_route.tcl flow/block_diodes.tcl $(TILE_BACK) FORCE
	$(stamp)
$(TILE)/groute.odb: $(TILE)/groute.hash
	$(call run,$(TILE),groute,$(TILE_ENV) $(OPENROAD) flow/global_route.tcl)

# Detailed routing is pinned at eight threads, so that its result repeats.
$(TILE)/route.hash: $(TILE)/groute.odb flow/route.tcl $(TILE_BACK) FORCE
	$(stamp)
$(TILE)/route.odb: $(TILE)/route.hash
	$(call run,$(TILE),route,$(TILE_ENV) THREADS=8 $(OPENROAD) flow/route.tcl)

# Timing repair on the routed tile's extracted wires. The extraction runs in
# a session of its own, and the repair's router is pinned like the route's.
$(TILE)/extract.hash: $(TILE)/route.odb flow/extract.tcl flow/extract_corners.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(TILE)/route_slow.spef $(TILE)/route_typ.spef $(TILE)/route_fast.spef &: $(TILE)/extract.hash
	$(call run,$(TILE),extract,$(TILE_ENV) $(OPENROAD) flow/extract.tcl)

$(TILE)/eco.hash: $(TILE)/route.odb $(TILE)/route_slow.spef flow/eco.tcl $(TILE_BACK) FORCE
	$(stamp)
$(TILE)/eco.odb: $(TILE)/eco.hash
	$(call run,$(TILE),eco,$(TILE_ENV) THREADS=8 $(OPENROAD) flow/eco.tcl)

# A second round on the repaired database's own extraction buffers the weak
# drivers that the first left on long wires.
ECO_WIRES := flow/eco_wires.tcl flow/block_diodes.tcl flow/extract_db.tcl flow/extract_corners.tcl

$(TILE)/eco_wires.hash: $(TILE)/eco.odb $(ECO_WIRES) $(TILE_BACK) FORCE
	$(stamp)
$(TILE)/eco_wires.odb: $(TILE)/eco_wires.hash
	$(call run,$(TILE),extract_eco,$(TILE_ENV) EXTRACT_DB=$(TILE)/eco.odb EXTRACT_PREFIX=$(TILE)/eco \
	  $(OPENROAD) flow/extract_db.tcl)
	$(call run,$(TILE),eco_wires,$(TILE_ENV) THREADS=8 $(OPENROAD) flow/eco_wires.tcl)

$(TILE)/final.hash: $(TILE)/eco_wires.odb flow/finish.tcl flow/extract_corners.tcl $(TILE_BACK) FORCE
	$(stamp)
$(TILE)/final.odb $(TILE)/final.def $(TILE)/final.cdl $(TILE)/final_slow.spef &: $(TILE)/final.hash
	$(call run,$(TILE),final,$(TILE_ENV) FINAL_INPUT=eco_wires $(OPENROAD) flow/finish.tcl)

KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

# The layout is streamed to unfilled.gds, and final.gds is that layout with
# the level's metal fill. The tile fills the layers that it routes, since the
# top's TopMetal1 grid passes over it.
TILE_FILL := Metal1 Metal2 Metal3 Metal4 Metal5

$(TILE)/gds.hash: $(TILE)/final.def flow/gds.py flow/fill.py FORCE
	$(stamp)
$(TILE)/final.gds: $(TILE)/gds.hash
	$(call run,$(TILE),gds,$(PYTHON) flow/gds.py --def $(TILE)/final.def --top jizera_tile \
	  --lef $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
	  --gds $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds --out $(TILE)/unfilled.gds)
	$(call run,$(TILE),fill,$(PYTHON) flow/fill.py --gds $(TILE)/unfilled.gds --def $(TILE)/final.def \
	  --top jizera_tile --layers $(TILE_FILL) --threads $(THREADS) --out $@)

tile-cts: $(TILE)/cts.odb
tile-groute: $(TILE)/groute.odb
tile-route: $(TILE)/route.odb
tile-eco: $(TILE)/eco.odb
tile-eco-wires: $(TILE)/eco_wires.odb
tile-final: $(TILE)/final.odb
tile-gds: $(TILE)/final.gds

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

TOP_ENV = DESIGN=jizera_sme OUT=$(TOP)

$(TOP)/synth.hash: $(RTL) flow/synth.tcl flow/abc.script flow/platform.tcl flow/jizera_sme.tcl FORCE
	$(stamp)
$(TOP)/synth.v: $(TOP)/synth.hash
	$(call run,$(TOP),synth,$(TOP_ENV) RTL="$(RTL)" $(YOSYS) -c flow/synth.tcl)

$(TOP)/floorplan.hash: $(TOP)/synth.v $(TILE)/abstract_cts/jizera_tile.lef flow/floorplan.tcl flow/macro_place.tcl flow/fixed_pins.tcl \
                       flow/scan_replace.tcl flow/jizera_sme.tcl $(TOP_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	$(call run,$(TOP),floorplan,$(TOP_ENV) NETLIST=$(TOP)/synth.v $(OPENROAD) flow/floorplan.tcl)

$(TOP)/pdn.hash: $(TOP)/floorplan.odb flow/pdn.tcl flow/jizera_sme.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/pdn.odb: $(TOP)/pdn.hash
	$(call run,$(TOP),pdn,$(TOP_ENV) $(OPENROAD) flow/pdn.tcl)

$(TOP)/global.hash: $(TOP)/pdn.odb $(TILE_EARLY) flow/global_place.tcl flow/sram_registers.tcl flow/port_registers.tcl flow/scan_stitch.tcl \
                    flow/jizera_sme.tcl $(TOP_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/global.odb: $(TOP)/global.hash
	$(call run,$(TOP),global,$(TOP_ENV) $(OPENROAD) flow/global_place.tcl)

$(TOP)/place.hash: $(TOP)/global.odb flow/place.tcl flow/report.tcl flow/jizera_sme.tcl \
                   $(TOP_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/place.odb: $(TOP)/place.hash
	$(call run,$(TOP),place,$(TOP_ENV) TARGETS=$(TOP)/targets.json PATHS=$(TOP)/reports/paths.txt \
	  $(OPENROAD) flow/place.tcl)

# Back end of the top, from the placed database
TOP_BACK := flow/stage_report.tcl flow/jizera_sme.tcl $(TOP_SDC) $(FLOW_COMMON)

$(TOP)/cts.hash: $(TOP)/place.odb flow/cts.tcl flow/top_clock.tcl $(TOP_BACK) FORCE
	$(stamp)
$(TOP)/cts.odb: $(TOP)/cts.hash
	$(call run,$(TOP),cts,$(TOP_ENV) $(OPENROAD) flow/cts.tcl)

$(TOP)/groute.hash: $(TOP)/cts.odb flow/global_route.tcl flow/block_diodes.tcl $(TOP_BACK) FORCE
	$(stamp)
$(TOP)/groute.odb: $(TOP)/groute.hash
	$(call run,$(TOP),groute,$(TOP_ENV) $(OPENROAD) flow/global_route.tcl)

$(TOP)/route.hash: $(TOP)/groute.odb flow/route.tcl $(TOP_BACK) FORCE
	$(stamp)
$(TOP)/route.odb: $(TOP)/route.hash
	$(call run,$(TOP),route,$(TOP_ENV) THREADS=8 $(OPENROAD) flow/route.tcl)

# Timing repair on the routed top's extracted wires, as at the tile
$(TOP)/extract.hash: $(TOP)/route.odb flow/extract.tcl flow/extract_corners.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/route_slow.spef $(TOP)/route_typ.spef $(TOP)/route_fast.spef &: $(TOP)/extract.hash
	$(call run,$(TOP),extract,$(TOP_ENV) $(OPENROAD) flow/extract.tcl)

# The repair rounds and the final stage time the top on the routed tile's
# views, as sign-off does.
TOP_ROUTED_ENV = $(TOP_ENV) TILE_VIEW_DIR=$(TILE)/abstract

$(TOP)/eco.hash: $(TOP)/route.odb $(TOP)/route_slow.spef $(TILE_VIEWS) flow/eco.tcl $(TOP_BACK) FORCE
	$(stamp)
$(TOP)/eco.odb: $(TOP)/eco.hash
	$(call run,$(TOP),eco,$(TOP_ROUTED_ENV) THREADS=8 $(OPENROAD) flow/eco.tcl)

# A second round at the top splits only the critical nets: with the tile's
# slew rule as well (run P18) its 467 buffers kept the detailed route from
# converging (319 violations after nine passes).
$(TOP)/eco_wires.hash: $(TOP)/eco.odb $(TILE_VIEWS) $(ECO_WIRES) $(TOP_BACK) FORCE
	$(stamp)
$(TOP)/eco_wires.odb: $(TOP)/eco_wires.hash
	$(call run,$(TOP),extract_eco,$(TOP_ENV) EXTRACT_DB=$(TOP)/eco.odb EXTRACT_PREFIX=$(TOP)/eco \
	  $(OPENROAD) flow/extract_db.tcl)
	$(call run,$(TOP),eco_wires,$(TOP_ROUTED_ENV) ECO_SPLIT_SLEW_NS=100 THREADS=8 $(OPENROAD) flow/eco_wires.tcl)

# The last round judges the top one corner a session, with the functional
# SDC read after the extracted wires, as sign-off does (run P22: the final
# stage read +0.080 ns on the scan input into u_tile3, sign-off -0.033 ns).
$(TOP)/eco_signoff.hash: $(TOP)/eco_wires.odb $(TILE_VIEWS) flow/eco_signoff.tcl flow/block_diodes.tcl flow/extract_db.tcl \
                         flow/extract_corners.tcl flow/constraints/jizera_sme_func.sdc $(TOP_BACK) FORCE
	$(stamp)
$(TOP)/eco_signoff.odb: $(TOP)/eco_signoff.hash
	$(call run,$(TOP),extract_eco_wires,$(TOP_ENV) EXTRACT_DB=$(TOP)/eco_wires.odb EXTRACT_PREFIX=$(TOP)/eco_wires \
	  $(OPENROAD) flow/extract_db.tcl)
	$(call run,$(TOP),eco_signoff_survey,$(TOP_ROUTED_ENV) CORNERS=typ ECO_SIGNOFF_STEP=survey $(OPENROAD) flow/eco_signoff.tcl)
	$(call run,$(TOP),eco_signoff,$(TOP_ROUTED_ENV) CORNERS=slow THREADS=8 $(OPENROAD) flow/eco_signoff.tcl)

# Its clock slew step runs once more on its own extraction, since its
# route can raise a clock net's coupling after the survey (run P30).
$(TOP)/eco_clock.hash: $(TOP)/eco_signoff.odb $(TILE_VIEWS) flow/eco_signoff.tcl flow/block_diodes.tcl flow/extract_db.tcl \
                       flow/extract_corners.tcl flow/constraints/jizera_sme_func.sdc $(TOP_BACK) FORCE
	$(stamp)
$(TOP)/eco_clock.odb: $(TOP)/eco_clock.hash
	$(call run,$(TOP),extract_eco_signoff,$(TOP_ENV) EXTRACT_DB=$(TOP)/eco_signoff.odb EXTRACT_PREFIX=$(TOP)/eco_signoff \
	  $(OPENROAD) flow/extract_db.tcl)
	$(call run,$(TOP),eco_clock_survey,$(TOP_ROUTED_ENV) ECO_STAGE=eco_clock CORNERS=typ ECO_SIGNOFF_STEP=survey \
	  $(OPENROAD) flow/eco_signoff.tcl)
	$(call run,$(TOP),eco_clock,$(TOP_ROUTED_ENV) ECO_STAGE=eco_clock CORNERS=slow THREADS=8 $(OPENROAD) flow/eco_signoff.tcl)

$(TOP)/final.hash: $(TOP)/eco_clock.odb $(TILE_VIEWS) flow/finish.tcl flow/extract_corners.tcl $(TOP_BACK) FORCE
	$(stamp)
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final_slow.spef &: $(TOP)/final.hash
	$(call run,$(TOP),final,$(TOP_ROUTED_ENV) FINAL_INPUT=eco_clock $(OPENROAD) flow/finish.tcl)

# The top's layout takes the SRAMs' layouts from the kit and the tile's from
# its own final stage.
SRAM_GDS = $(foreach sram,$(SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(sram).gds)
SRAM_LEF = $(foreach sram,$(SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)

# The top fills Metal1 to Metal5 around the tiles and SRAMs, and TopMetal1
# over its whole area but the notch.
TOP_FILL := $(TILE_FILL) TopMetal1

$(TOP)/gds.hash: $(TOP)/final.def $(TILE)/final.gds $(TILE)/abstract_cts/jizera_tile.lef flow/gds.py flow/fill.py FORCE
	$(stamp)
$(TOP)/final.gds: $(TOP)/gds.hash
	$(call run,$(TOP),gds,$(PYTHON) flow/gds.py --def $(TOP)/final.def --top jizera_sme \
	  --lef $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_LEF) \
	  $(TILE)/abstract_cts/jizera_tile.lef \
	  --gds $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_GDS) \
	  --block jizera_tile=$(TILE)/final.gds --out $(TOP)/unfilled.gds)
	$(call run,$(TOP),fill,$(PYTHON) flow/fill.py --gds $(TOP)/unfilled.gds --def $(TOP)/final.def \
	  --top jizera_sme --layers $(TOP_FILL) --macro jizera_tile $(SRAMS) --threads $(THREADS) --out $@)

# Feed points of the top's IR-drop run, where the chip's TopMetal2 straps
# cross the top's TopMetal1. The file is committed and rewritten only here.
top-power-sources: $(TOP)/pdn.odb
	DB=$(TOP)/pdn.odb OUTPUT=signoff/jizera_sme_power.toml $(OPENROAD) scripts/power_sources.tcl

# Insertion delay and skew of the top's registers, SRAMs and tiles
$(TOP)/clock.hash: $(TOP)/cts.odb scripts/clock_report.tcl flow/top_clock.tcl $(TOP_BACK) FORCE
	$(stamp)
$(TOP)/reports/clock.txt: $(TOP)/clock.hash
	$(call run,$(TOP),clock_report,$(TOP_ENV) DB=$(TOP)/cts.odb $(OPENROAD) scripts/clock_report.tcl)

clock-report: $(TOP)/reports/clock.txt
	@cat $<

# The clock report must fail on a copy of the database in which u_tile3's
# clock pin is left open, since that pin has no arrival.
clock-report-fails: $(TOP)/cts.odb
	@mkdir -p $(CHECKS)/clock_report_fails
	printf '%s\n' 'read_db $(TOP)/cts.odb' '[[[ord::get_db_block] findInst u_tile3] findITerm clk] disconnect' \
	  'write_db $(CHECKS)/clock_report_fails/cts.odb' | $(OPENROAD) /dev/stdin > $(CHECKS)/clock_report_fails/open.log
	! $(TOP_ENV) OUT=$(CHECKS)/clock_report_fails DB=$(CHECKS)/clock_report_fails/cts.odb \
	  $(OPENROAD) scripts/clock_report.tcl > $(CHECKS)/clock_report_fails/report.log 2>&1
	grep -q "^clock_report: FAIL, .*u_tile3/clk" $(CHECKS)/clock_report_fails/report.log
	@echo "clock-report-fails: the database with u_tile3's clock pin open was rejected"

# Insertion delay of the tile's registers by clock gate and tree level, on
# the final database and its extracted wires at the slow corner
$(TILE)/tile_clock.hash: $(TILE)/final.odb $(TILE)/final_slow.spef scripts/tile_clock.tcl $(TILE_BACK) FORCE
	$(stamp)
$(TILE)/reports/tile_clock.txt: $(TILE)/tile_clock.hash
	$(call run,$(TILE),tile_clock,$(TILE_ENV) CORNERS=slow DB=$(TILE)/final.odb SPEF=$(TILE)/final_slow.spef \
	  $(OPENROAD) scripts/tile_clock.tcl)

tile-clock-report: $(TILE)/reports/tile_clock.txt
	@cat $<

top-synth: $(TOP)/synth.v
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-groute: $(TOP)/groute.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-eco-wires: $(TOP)/eco_wires.odb
top-eco-signoff: $(TOP)/eco_signoff.odb
top-eco-clock: $(TOP)/eco_clock.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top: top-gds

# Placement picture for the run records
$(TOP)/top_placed.png: $(TOP)/place.odb scripts/dump_placement.tcl scripts/layout_picture.py
	ODB=$(TOP)/place.odb DUMP=$(TOP)/placement.txt $(OPENROAD) scripts/dump_placement.tcl > $(TOP)/logs/picture.log
	$(PYTHON_EXE) scripts/layout_picture.py --dump $(TOP)/placement.txt --png $@ --width 800

top-picture: $(TOP)/top_placed.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-targets: $(TILE)/place.odb
	$(PYTHON) scripts/check_targets.py $(TILE)/targets.json $(wildcard $(TOP)/targets.json)

# The target check must reject a record that misses its targets: here the
# tile's own, with one chain over the limit, another ending on a flop that
# loads an input port, and the cells shrunk by a fifth.
check-targets-fails: $(TILE)/place.odb
	@mkdir -p build/ci
	$(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); r["scan_chains"][0]["flops"] = 1001; r["scan_chains"][1]["ends_on_input"] = 1; \
	  r["cell_area_um2"] *= 0.8; json.dump(r, open(sys.argv[2], "w"))' $(TILE)/targets.json build/ci/targets_bad.json
	! $(PYTHON) scripts/check_targets.py build/ci/targets_bad.json > build/ci/targets_bad.txt
	grep -q "^FAIL .*chain scan_in" build/ci/targets_bad.txt
	grep -q "^FAIL .*utilization" build/ci/targets_bad.txt
	grep -q "^FAIL .*loads an input port" build/ci/targets_bad.txt

ci:
	@bash flow/ci.sh

# Every level from its sources, the sign-off command at each level, then the
# project's own checks. The tile's sign-off runs while the top is laid out;
# the top's waits for it, since the levels check reads the tile's verdict.
# signoff exits 0 when every miss is listed in signoff/pending, and an own
# check may fail only under its key there.
OWN_CHECKS := check-targets:top_utilization scan-shift-tile:scan_shift scan-shift-top:scan_shift \
              four-state:four_state flat-timing:flat_timing clock-report:clock_report \
              readout-probe:readout_probe antenna-strict:antenna_strict

.PHONY: signoff-tile signoff-top
signoff-tile: tile-gds tile-abstract
	signoff run signoff/jizera_tile.toml -j $(THREADS) --record

signoff-top: signoff-tile top
	signoff run signoff/jizera_sme.toml -j $(THREADS) --record

signoff:
	$(MAKE) -j3 signoff-top
	@unlisted=0; for entry in $(OWN_CHECKS); do \
	  target=$${entry%%:*}; key=$${entry#*:}; \
	  if $(MAKE) --no-print-directory $$target; then echo "PASS  $$target"; \
	  elif grep -q "^$$key " signoff/pending; then echo "OPEN  $$target, listed as $$key"; \
	  else echo "FAIL  $$target, not listed"; unlisted=1; fi; \
	done; exit $$unlisted

clean:
	rm -rf $(TILE) $(TOP) build/ci

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: views views-check views-check-fails

# Views of the block from the final databases of both levels. The tiles are
# timed on their routed abstract, as at sign-off.
VIEWS        := build/views
VIEW_CORNERS := slow typ fast
VIEWS_ENV     = DESIGN=jizera_sme OUT=$(TOP) VIEWS=$(VIEWS) TILE_VIEWS=$(TILE)/abstract

VIEW_LIBS     := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/jizera_sme_$(corner).lib)
VIEW_NETLISTS := $(foreach level,jizera_sme jizera_tile,$(VIEWS)/$(level).v $(VIEWS)/$(level)_physical.v)
VIEW_SDC      := $(VIEWS)/jizera_sme_func.sdc $(VIEWS)/jizera_sme_shift.sdc
VIEW_SPEF     := $(foreach level,jizera_sme jizera_tile,$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(level)_$(corner).spef))
VIEW_TILE     := $(VIEWS)/jizera_tile.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/jizera_tile_$(corner).lib)
VIEW_FILES    := $(VIEWS)/jizera_sme.gds $(VIEWS)/jizera_sme.lef $(VIEW_LIBS) $(VIEW_NETLISTS) $(VIEW_SDC) $(VIEW_SPEF) $(VIEW_TILE)

TOP_SPEF  := $(foreach corner,$(VIEW_CORNERS),$(TOP)/final_$(corner).spef)
TILE_SPEF := $(foreach corner,$(VIEW_CORNERS),$(TILE)/final_$(corner).spef)

# Liberty, one session a corner
$(VIEWS)/timing.hash: $(TOP)/final.odb $(TOP_SPEF) $(TILE_VIEWS) flow/views_timing.tcl flow/platform.tcl $(TOP_SDC) FORCE
	$(stamp)
$(VIEW_LIBS) &: $(VIEWS)/timing.hash
	$(call run,$(VIEWS),timing_slow,$(VIEWS_ENV) CORNER=slow $(OPENROAD) flow/views_timing.tcl)
	$(call run,$(VIEWS),timing_typ,$(VIEWS_ENV) CORNER=typ $(OPENROAD) flow/views_timing.tcl)
	$(call run,$(VIEWS),timing_fast,$(VIEWS_ENV) CORNER=fast $(OPENROAD) flow/views_timing.tcl)

$(VIEWS)/lef.hash: $(TOP)/final.odb $(TILE_VIEWS) flow/views_lef.tcl flow/abstract_antenna.tcl flow/platform.tcl FORCE
	$(stamp)
$(VIEWS)/jizera_sme.lef: $(VIEWS)/lef.hash
	$(call run,$(VIEWS),lef,$(VIEWS_ENV) $(OPENROAD) flow/views_lef.tcl)

$(VIEWS)/netlist.hash: $(TOP)/final.odb $(TILE)/final.odb flow/views_netlist.tcl FORCE
	$(stamp)
$(VIEW_NETLISTS) &: $(VIEWS)/netlist.hash
	$(call run,$(VIEWS),netlist_tile,DESIGN=jizera_tile OUT=$(TILE) VIEWS=$(VIEWS) $(OPENROAD) flow/views_netlist.tcl)
	$(call run,$(VIEWS),netlist_top,DESIGN=jizera_sme OUT=$(TOP) VIEWS=$(VIEWS) $(OPENROAD) flow/views_netlist.tcl)

# One SDC a mode, as sign-off reads it, with every name resolved
$(VIEWS)/sdc.hash: $(TOP)/final.odb $(TOP)/final_slow.spef $(TOP)/final_fast.spef $(TILE_VIEWS) flow/views_sdc.tcl \
                   flow/platform.tcl flow/constraints/jizera_sme_func.sdc flow/constraints/jizera_sme_shift.sdc $(TOP_SDC) FORCE
	$(stamp)
$(VIEW_SDC) &: $(VIEWS)/sdc.hash
	$(call run,$(VIEWS),sdc_func,$(VIEWS_ENV) MODE=func $(OPENROAD) flow/views_sdc.tcl)
	$(call run,$(VIEWS),sdc_shift,$(VIEWS_ENV) MODE=shift $(OPENROAD) flow/views_sdc.tcl)

# The GDS is taken as the top's layout stage leaves it.
$(VIEWS)/copies.hash: $(TOP)/final.gds $(TOP_SPEF) $(TILE_SPEF) $(TILE_VIEWS) FORCE
	$(stamp)
$(VIEWS)/jizera_sme.gds $(VIEW_SPEF) $(VIEW_TILE) &: $(VIEWS)/copies.hash
	cp $(TOP)/final.gds $(VIEWS)/jizera_sme.gds
	for level in jizera_sme jizera_tile; do for corner in $(VIEW_CORNERS); do \
	  cp build/$$level/final_$$corner.spef $(VIEWS)/$${level}_$$corner.spef; done; done
	cp $(TILE_VIEWS) $(VIEWS)/

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# Read-back of every view: the block's LEF and Liberty in a placed and timed
# wrapper at each corner, the netlists with their SPEF and SDC, and the GDS.
VIEWS_CHECK = $(PYTHON) scripts/views_check.py --views $(1) --work $(2)

views-check: $(VIEW_FILES)
	$(call VIEWS_CHECK,$(VIEWS),$(CHECKS)/views)

# The check must reject a copy of the views whose slow Liberty is cut short,
# one whose LEF has lost the pin reg_ack, and one whose functional SDC has
# no output delay on result_data[0].
views-check-fails: $(VIEW_FILES)
	@rm -rf $(CHECKS)/views_fails && mkdir -p $(CHECKS)/views_fails/library $(CHECKS)/views_fails/pin $(CHECKS)/views_fails/budget
	for damage in library pin budget; do \
	  for file in $(notdir $(VIEW_FILES)); do ln -s $(abspath $(VIEWS))/$$file $(CHECKS)/views_fails/$$damage/$$file; done; done
	rm $(CHECKS)/views_fails/library/jizera_sme_slow.lib
	head -c 120000 $(VIEWS)/jizera_sme_slow.lib > $(CHECKS)/views_fails/library/jizera_sme_slow.lib
	! $(call VIEWS_CHECK,$(CHECKS)/views_fails/library,$(CHECKS)/views_fails/library_work) > $(CHECKS)/views_fails/library.txt 2>&1
	grep -q "^FAIL .*jizera_sme_slow.lib" $(CHECKS)/views_fails/library.txt
	rm $(CHECKS)/views_fails/pin/jizera_sme.lef
	sed '/^  PIN reg_ack$$/,/^  END reg_ack$$/d' $(VIEWS)/jizera_sme.lef > $(CHECKS)/views_fails/pin/jizera_sme.lef
	! $(call VIEWS_CHECK,$(CHECKS)/views_fails/pin,$(CHECKS)/views_fails/pin_work) > $(CHECKS)/views_fails/pin.txt 2>&1
	grep -q "^FAIL .*reg_ack" $(CHECKS)/views_fails/pin.txt
	rm $(CHECKS)/views_fails/budget/jizera_sme_func.sdc
	grep -v "^set_output_delay .*get_ports {result_data\[0\]}" $(VIEWS)/jizera_sme_func.sdc > $(CHECKS)/views_fails/budget/jizera_sme_func.sdc
	! $(call VIEWS_CHECK,$(CHECKS)/views_fails/budget,$(CHECKS)/views_fails/budget_work) > $(CHECKS)/views_fails/budget.txt 2>&1
	grep -q "^FAIL .*unconstrained setup arc at result_data\[0\]" $(CHECKS)/views_fails/budget.txt
	@echo "views-check-fails: the cut Liberty, the LEF without reg_ack and the SDC without a budget on result_data[0] were rejected"

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# These checks read the newest database that the flow left in each level
# folder, final.odb or else place.odb, and never start the flow. They write
# under build/checks.
CHECKS      := build/checks
level_db     = $(firstword $(wildcard $(1)/final.odb $(1)/place.odb))

KIT_LIB     := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS       := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
SLOW_LIBS   := --liberty $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach sram,$(SRAMS),--liberty $(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
SRAM_MODELS := $(foreach model,$(SRAMS) RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist, \
                 --model $(SRAM_DIR)/verilog/$(model).v) --define FUNCTIONAL

.PHONY: scan-shift-tile scan-shift-top scan-shift-fails scan-bypass-fails four-state four-state-fails \
        flat-timing flat-timing-fails level-netlists level-parasitics

# Writes a level's netlist from its database, and its placement parasitics
# when a SPEF name is given: $(call level_views,LEVEL_DIR,DESIGN[,SPEF])
define level_views
	@mkdir -p $(CHECKS)/$(2)
	@test -n "$(call level_db,$(1))" || { echo "== $(2): no final.odb or place.odb in $(1)"; exit 1; }
	@echo "== $(2) views from $(call level_db,$(1))"
	@DESIGN=$(2) OUT=$(CHECKS)/$(2) DB=$(call level_db,$(1)) NETLIST=$(CHECKS)/$(2)/netlist.v $(if $(3),SPEF=$(3)) \
	  $(OPENROAD) scripts/level_views.tcl > $(CHECKS)/$(2)/views.log 2>&1 || { tail -20 $(CHECKS)/$(2)/views.log; exit 1; }
endef

level-netlists:
	$(call level_views,$(TILE),jizera_tile)
	$(call level_views,$(TOP),jizera_sme)

level-parasitics:
	$(call level_views,$(TILE),jizera_tile,$(CHECKS)/jizera_tile/placed.spef)
	$(call level_views,$(TOP),jizera_sme,$(CHECKS)/jizera_sme/placed.spef)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_SHIFT  := $(PYTHON) scripts/scan_shift.py $(SLOW_LIBS) --scan-enable scan_en
TILE_SHIFT  := --top jizera_tile --record $(TILE)/reports/scan_chains.json \
               --clock clk --hold rst_n=1 --hold scan_en=1 --hold test_mode=1
TOP_SHIFT   := --top jizera_sme --record $(TOP)/reports/scan_chains.json \
               --block jizera_tile=$(CHECKS)/jizera_tile/netlist.v --record jizera_tile=$(TILE)/reports/scan_chains.json \
               $(SRAM_MODELS) --clock clk --clock cfg_clk \
               --hold rst_n=1 --hold cfg_rst_n=1 --hold scan_en=1 --hold test_mode=1

scan-shift-tile:
	$(call level_views,$(TILE),jizera_tile)
	$(SCAN_SHIFT) $(TILE_SHIFT) --netlist $(CHECKS)/jizera_tile/netlist.v --work $(CHECKS)/scan_shift_tile

scan-shift-top: level-netlists
	$(SCAN_SHIFT) $(TOP_SHIFT) --netlist $(CHECKS)/jizera_sme/netlist.v --work $(CHECKS)/scan_shift_top

# The scan check must reject a tile netlist in which two chains swap their
# tails at the middle flops, so that each comes out at the other's port.
scan-shift-fails:
	$(call level_views,$(TILE),jizera_tile)
	@mkdir -p $(CHECKS)/scan_shift_fails
	$(PYTHON) scripts/break_netlist.py swap --netlist $(CHECKS)/jizera_tile/netlist.v --top jizera_tile $(SLOW_LIBS) \
	  --output $(CHECKS)/scan_shift_fails/netlist.v
	! $(SCAN_SHIFT) $(TILE_SHIFT) --netlist $(CHECKS)/scan_shift_fails/netlist.v --work $(CHECKS)/scan_shift_fails/work \
	  > $(CHECKS)/scan_shift_fails/result.txt
	grep -q "^FAIL .*comes out at scan_out" $(CHECKS)/scan_shift_fails/result.txt
	grep -q "^CHAIN .*mismatches [1-9]" $(CHECKS)/scan_shift_fails/result.txt
	@echo "scan-shift-fails: the broken netlist was rejected"

# It must also reject a top netlist without the reset synchronizers'
# test-mode bypass, where a shifted 0 resets each domain.
scan-bypass-fails: level-netlists
	@mkdir -p $(CHECKS)/scan_bypass_fails
	$(PYTHON) scripts/break_netlist.py bypass --netlist $(CHECKS)/jizera_sme/netlist.v --top jizera_sme $(SLOW_LIBS) \
	  --output $(CHECKS)/scan_bypass_fails/netlist.v
	! $(SCAN_SHIFT) $(TOP_SHIFT) --netlist $(CHECKS)/scan_bypass_fails/netlist.v --work $(CHECKS)/scan_bypass_fails/work \
	  > $(CHECKS)/scan_bypass_fails/result.txt
	grep -q "^RESET asserted" $(CHECKS)/scan_bypass_fails/result.txt
	@echo "scan-bypass-fails: the netlist without the bypass was rejected"

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

FOUR_STATE := $(PYTHON) scripts/four_state.py --netlist $(CHECKS)/jizera_tile/netlist.v

four-state: level-netlists
	$(FOUR_STATE) --netlist $(CHECKS)/jizera_sme/netlist.v --work $(CHECKS)/four_state

# The four-state check must reject a top netlist whose reg_ack flop has its
# reset pin open.
four-state-fails: level-netlists
	@mkdir -p $(CHECKS)/four_state_fails
	$(PYTHON) scripts/break_netlist.py reset --port reg_ack --netlist $(CHECKS)/jizera_sme/netlist.v --top jizera_sme \
	  $(SLOW_LIBS) --output $(CHECKS)/four_state_fails/netlist.v
	! $(FOUR_STATE) --netlist $(CHECKS)/four_state_fails/netlist.v --work $(CHECKS)/four_state_fails/work \
	  > $(CHECKS)/four_state_fails/result.txt
	grep -q "^UNKNOWN reg_ack" $(CHECKS)/four_state_fails/result.txt
	@echo "four-state-fails: the netlist with the open reset was rejected"

# ----------------------------------------------------------------------------
# Readout probe
# ----------------------------------------------------------------------------

# The sign-off bench's runs with the hit buffers' read ports and the tile
# broadcast checked in every un-held cycle. The probe reaches inside the
# design, which the sign-off bench may not, so it runs on a copy of the bench
# under build/checks.
READOUT_PROBE := $(PYTHON) scripts/readout_probe.py --work $(CHECKS)/readout_probe --jobs $(THREADS)

.PHONY: readout-probe readout-probe-fails
readout-probe:
	$(READOUT_PROBE)

# Each expectation of the probe, turned around, must stop a run.
readout-probe-fails:
	$(READOUT_PROBE) --breaks

# ----------------------------------------------------------------------------
# Reset cut
# ----------------------------------------------------------------------------

# cfg_rst_n during a register write and rst_n at the end of a table write.
# The bench watches the command registers and the table macros' pins inside
# the design, so it is built on its own. RESET_CUT_RTL takes the RTL files
# from another folder.
RESET_CUT_RTL ?= rtl

.PHONY: reset-cut
reset-cut:
	$(PYTHON) scripts/reset_cut.py --rtl $(RESET_CUT_RTL) --work $(CHECKS)/reset_cut --jobs $(THREADS)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# One sta session for each mode and corner. scripts/flat_timing.tcl takes
# the sign-off views of a level where they exist, and the placed netlist
# with placement parasitics otherwise.
FLAT_RUNS := func_slow func_fast shift_slow shift_fast

flat-timing: level-parasitics
	@mkdir -p $(CHECKS)/flat_timing
	@failed=0; for run in $(FLAT_RUNS); do \
	  echo "== flat timing $$run"; \
	  MODE=$${run%_*} CORNER=$${run#*_} sta -no_init -threads $(THREADS) -exit scripts/flat_timing.tcl \
	    > $(CHECKS)/flat_timing/$$run.log 2>&1 || failed=1; \
	  if grep -q "^flat_timing: worst slack" $(CHECKS)/flat_timing/$$run.log; then \
	    sed -n '/^flat_timing: worst slack/,$$p' $(CHECKS)/flat_timing/$$run.log | grep -v "clock gates in"; \
	  else \
	    tail -20 $(CHECKS)/flat_timing/$$run.log; failed=1; \
	  fi; \
	done; exit $$failed

# The flat timing run must fail when a section finds no path, here with
# u_tile3's hold pin left open in a copy of the top netlist, and when a
# section's worst slack is below zero, here with twelve delay cells in
# front of that pin.
flat-timing-fails: level-parasitics
	@mkdir -p $(CHECKS)/flat_timing_fails
	$(PYTHON) scripts/break_netlist.py open --pin u_tile3/hold --netlist $(CHECKS)/jizera_sme/netlist.v --top jizera_sme \
	  $(SLOW_LIBS) --output $(CHECKS)/flat_timing_fails/netlist.v
	! TOP_NETLIST=$(CHECKS)/flat_timing_fails/netlist.v MODE=func CORNER=slow \
	  sta -no_init -threads $(THREADS) -exit scripts/flat_timing.tcl > $(CHECKS)/flat_timing_fails/func_slow.log 2>&1
	grep -q "^hold into u_tile3 .* no path found" $(CHECKS)/flat_timing_fails/func_slow.log
	@echo "flat-timing-fails: the run without a path into u_tile3's hold pin failed"
	$(PYTHON) scripts/break_netlist.py delay --pin u_tile3/hold --netlist $(CHECKS)/jizera_sme/netlist.v --top jizera_sme \
	  $(SLOW_LIBS) --output $(CHECKS)/flat_timing_fails/netlist_delay.v
	! TOP_NETLIST=$(CHECKS)/flat_timing_fails/netlist_delay.v MODE=func CORNER=slow \
	  sta -no_init -threads $(THREADS) -exit scripts/flat_timing.tcl > $(CHECKS)/flat_timing_fails/func_slow_delay.log 2>&1
	grep -q "^hold into u_tile3 .* setup .* VIOLATED" $(CHECKS)/flat_timing_fails/func_slow_delay.log
	grep -q "^flat_timing: FAIL, .* below zero slack" $(CHECKS)/flat_timing_fails/func_slow_delay.log
	@echo "flat-timing-fails: the run with u_tile3's hold pin behind delay cells failed"

# ----------------------------------------------------------------------------
# Antenna check across block edges
# ----------------------------------------------------------------------------

# The sign-off antenna check sees a tile or an SRAM only through its LEF, so
# a net across a block edge can break the antenna rule on the layout while
# it passes. This check reads the top's GDS, the metal and gates inside the
# blocks included, and counts a diode or a driver only from the metal that
# joins it (scripts/antenna_strict.py). It takes about half an hour.
.PHONY: antenna-strict antenna-strict-cases
antenna-strict: $(TOP)/final.gds
	$(PYTHON) scripts/antenna_strict.py --gds $(TOP)/final.gds --top jizera_sme --out $(CHECKS)/antenna_strict \
	  --threads $(THREADS)

# The check must fail on a gate under 300 um2 of Metal1 with no diffusion,
# and on the same gate with a diffusion joined only through Metal2, and
# pass it with the diffusion joined on Metal1.
ANTENNA_CASES := $(CHECKS)/antenna_cases
antenna-strict-cases:
	@mkdir -p $(ANTENNA_CASES)
	$(PYTHON_EXE) scripts/antenna_test_layout.py $(ANTENNA_CASES)
	! $(PYTHON) scripts/antenna_strict.py --gds $(ANTENNA_CASES)/bad.gds --top antenna_case --out $(ANTENNA_CASES)/bad \
	  --threads 2 > $(ANTENNA_CASES)/bad.txt
	grep -q "^marker  Ant.b_Metal1 .* ratio 300.0," $(ANTENNA_CASES)/bad.txt
	! $(PYTHON) scripts/antenna_strict.py --gds $(ANTENNA_CASES)/high.gds --top antenna_case --out $(ANTENNA_CASES)/high \
	  --threads 2 > $(ANTENNA_CASES)/high.txt
	grep -q "^marker  Ant.b_Metal1 .* ratio 300.0," $(ANTENNA_CASES)/high.txt
	$(PYTHON) scripts/antenna_strict.py --gds $(ANTENNA_CASES)/good.gds --top antenna_case --out $(ANTENNA_CASES)/good \
	  --threads 2 > $(ANTENNA_CASES)/good.txt
	grep -q "^antenna_strict: PASS, 0 markers" $(ANTENNA_CASES)/good.txt
	@echo "antenna-strict-cases: the check failed both bad layouts and passed the protected one"

# ----------------------------------------------------------------------------
# Bucket clear proof
# ----------------------------------------------------------------------------

# The bucket store's count update takes its clears from range compares
# registered a cycle ahead; the proof shows them equal to the clears of
# clear_q in every cycle, and must fail on a copy with one compare damaged.
.PHONY: clear-proof clear-proof-fails
clear-proof:
	$(PYTHON) formal/bucket_clear.py --work $(CHECKS)/bucket_clear

clear-proof-fails:
	$(PYTHON) formal/bucket_clear.py --break --work $(CHECKS)/bucket_clear_fails

# ----------------------------------------------------------------------------
# Long model run
# ----------------------------------------------------------------------------

# 10^6 cycles of random seed arrivals through the model for each pattern,
# about a minute each, outside CI
.PHONY: model-long
model-long:
	@mkdir -p build/model_long
	@$(PYTHON) model/arrivals_long.py > build/model_long/run.log; status=$$?; \
	  cat build/model_long/run.log; exit $$status

# ----------------------------------------------------------------------------
# Long workload
# ----------------------------------------------------------------------------

# Over 20,000 seeds of the RTL against the model, with both resets, outside CI
LONG        := build/workload_long
LONG_MODELS := $(foreach model,$(SRAMS) RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal, \
                 $(SRAM_DIR)/verilog/$(model).v)
VERILATOR   := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL

.PHONY: workload-long
workload-long:
	@mkdir -p $(LONG)/cases
	$(PYTHON) model/gen_cases.py --long --output $(LONG)/cases
	@echo "== workload-long bench build"
	@$(VERILATOR) -j $(THREADS) --Mdir $(LONG)/obj --top-module jizera_sme_tb -o bench \
	  $(LONG_MODELS) tb/sg13g2_slgcp_1.sv $(RTL) tb/jizera_sme_tb.sv > $(LONG)/build.log 2>&1 \
	  || { tail -20 $(LONG)/build.log; exit 1; }
	@echo "== workload-long run"
	@start=$$(date +%s); \
	$(LONG)/obj/bench +test=workload_long +case_dir=$(LONG)/cases/ +watchdog_cycles=2000000 +period_ns=7.2727 \
	  > $(LONG)/run.log 2>&1; \
	echo "run time $$(( $$(date +%s) - start )) s"; \
	grep "^long_\|^FIGURE\|^BENCH\|MISMATCH" $(LONG)/run.log | head -60; \
	! grep -q "BENCH FAIL" $(LONG)/run.log && test "$$(grep -v '^- ' $(LONG)/run.log | tail -1)" = "BENCH PASS"
