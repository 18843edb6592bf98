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

TILE := build/jizera_tile
TOP  := build/jizera_sme

FLOW_COMMON := flow/platform.tcl flow/open.tcl
TILE_SDC    := flow/constraints/jizera_tile.sdc flow/constraints/jizera_tile_timing.sdc
TOP_SDC     := flow/constraints/jizera_sme.sdc flow/constraints/jizera_sme_timing.sdc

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

.PHONY: all tile top tile-global tile-abstract top-synth top-picture ci check-targets check-targets-fails clean FORCE
all: tile top

# ----------------------------------------------------------------------------
# Fit tile
# ----------------------------------------------------------------------------

TILE_ENV = DESIGN=jizera_tile OUT=$(TILE)

$(TILE)/synth.hash: $(RTL) flow/synth.tcl flow/abc.script flow/platform.tcl flow/jizera_tile.tcl FORCE
	$(stamp)
$(TILE)/synth.v: $(TILE)/synth.hash
	$(call run,$(TILE),synth,$(TILE_ENV) RTL="$(RTL)" $(YOSYS) -c flow/synth.tcl)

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

$(TILE)/abstract.hash: $(TILE)/place.odb flow/abstract.tcl flow/jizera_tile.tcl \
                       $(TILE_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(TILE_VIEWS) &: $(TILE)/abstract.hash
	$(call run,$(TILE),abstract_slow,$(TILE_ENV) CORNERS=slow $(OPENROAD) flow/abstract.tcl)
	$(call run,$(TILE),abstract_typ,$(TILE_ENV) CORNERS=typ $(OPENROAD) flow/abstract.tcl)
	$(call run,$(TILE),abstract_fast,$(TILE_ENV) CORNERS=fast $(OPENROAD) flow/abstract.tcl)

tile-global: $(TILE)/global.odb
tile: $(TILE)/place.odb
tile-abstract: $(TILE_VIEWS)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

TOP_ENV = DESIGN=jizera_sme OUT=$(TOP)

$(TOP)/synth.hash: $(RTL) flow/synth.tcl flow/abc.script flow/platform.tcl flow/jizera_sme.tcl FORCE
	$(stamp)
$(TOP)/synth.v: $(TOP)/synth.hash
	$(call run,$(TOP),synth,$(TOP_ENV) RTL="$(RTL)" $(YOSYS) -c flow/synth.tcl)

$(TOP)/floorplan.hash: $(TOP)/synth.v $(TILE)/abstract/jizera_tile.lef flow/floorplan.tcl flow/macro_place.tcl flow/fixed_pins.tcl \
                       flow/scan_replace.tcl flow/jizera_sme.tcl $(TOP_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	$(call run,$(TOP),floorplan,$(TOP_ENV) NETLIST=$(TOP)/synth.v $(OPENROAD) flow/floorplan.tcl)

$(TOP)/pdn.hash: $(TOP)/floorplan.odb flow/pdn.tcl flow/jizera_sme.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/pdn.odb: $(TOP)/pdn.hash
	$(call run,$(TOP),pdn,$(TOP_ENV) $(OPENROAD) flow/pdn.tcl)

$(TOP)/global.hash: $(TOP)/pdn.odb $(TILE_VIEWS) flow/global_place.tcl flow/sram_registers.tcl flow/scan_stitch.tcl \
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

$(TOP)/groute.hash: $(TOP)/place.odb flow/global_route.tcl flow/jizera_sme.tcl $(TOP_SDC) $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/groute.odb: $(TOP)/groute.hash
	$(call run,$(TOP),groute,$(TOP_ENV) $(OPENROAD) flow/global_route.tcl)

top-synth: $(TOP)/synth.v
top: $(TOP)/groute.odb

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
# tile's own, with one chain over the limit and the cells shrunk by a fifth.
check-targets-fails: $(TILE)/place.odb
	@mkdir -p build/ci
	$(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); r["scan_chains"][0]["flops"] = 1001; \
	  r["cell_area_um2"] *= 0.8; json.dump(r, open(sys.argv[2], "w"))' $(TILE)/targets.json build/ci/targets_bad.json
	! $(PYTHON) scripts/check_targets.py build/ci/targets_bad.json > build/ci/targets_bad.txt
	grep -q "^FAIL .*chain scan_in" build/ci/targets_bad.txt
	grep -q "^FAIL .*utilization" build/ci/targets_bad.txt

ci:
	@bash flow/ci.sh

clean:
	rm -rf $(TILE) $(TOP) build/ci
