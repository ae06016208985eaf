# ============================================================================
# Makefile : synthesis, layout and checks of Maracaibo-TA
# ============================================================================

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# ============================================================================
# Kit
# ============================================================================
# Slow corner only. The lowest threshold comes first and gives the flops.
# SLVT cells are loaded for layout, where a stage picks them by name.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VTS          := LVT RVT SLVT
VT_TAGS      := L R SL
LIB_GROUPS   := AO_@_SS_nldm_211120.lib.gz INVBUF_@_SS_nldm_220122.lib.gz \
                OA_@_SS_nldm_211120.lib.gz SIMPLE_@_SS_nldm_211120.lib.gz \
                SEQ_@_SS_nldm_220123.lib
LIB_FILES    := $(foreach vt,$(VTS),$(foreach group,$(LIB_GROUPS), \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst @,$(vt),$(group))))
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

export PLATFORM_DIR VT_TAGS LIB_FILES TECH_LEF CELL_LEFS THREADS

# Source lists come from the design descriptions that sign-off reads
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

# ============================================================================
# Tile
# ============================================================================

TILE     := ta_tile
TILE_DIR := build/$(TILE)
TILE_RTL := $(call design_files,$(TILE))
TILE_SDC := constraints/$(TILE).sdc

.PHONY: synth-tile floorplan-tile place-tile report-tile picture-tile equiv-tile ci-tile

synth-tile: $(TILE_DIR)/synth/$(TILE).v
floorplan-tile: $(TILE_DIR)/floorplan.odb
place-tile: $(TILE_DIR)/placed.odb $(TILE_DIR)/reports/placed.func.txt \
            $(TILE_DIR)/reports/placed.shift.txt $(TILE_DIR)/placed.png
equiv-tile: $(TILE_DIR)/equiv/passed
ci-tile: place-tile equiv-tile

$(TILE_DIR)/synth/$(TILE).v: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl
	mkdir -p $(@D) $(TILE_DIR)/logs
	rm -rf $(@D)/stages
	TOP=$(TILE) SYNTH_OUT=$(@D) RTL_FILES="$(TILE_RTL)" SDC=$(TILE_SDC) \
	    $(SYNTH_RUN) 2>&1 | tee $(TILE_DIR)/logs/synth.log

$(TILE_DIR)/floorplan.odb: $(TILE_DIR)/synth/$(TILE).v $(TILE_SDC) \
                           flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/power.tcl \
                           flow/common/scan.tcl flow/tile/settings.tcl flow/common/settings.tcl
	DESIGN=$(TILE) NETLIST=$< SDC=$(TILE_SDC) STAGE_OUT=$@ \
	    $(PNR_RUN) flow/tile/floorplan.tcl 2>&1 | tee $(TILE_DIR)/logs/floorplan.log

$(TILE_DIR)/placed.odb: $(TILE_DIR)/floorplan.odb flow/tile/place.tcl flow/common/scan.tcl
	MODE=func SDC=$(TILE_SDC) STAGE_IN=$< STAGE_OUT=$@ \
	    $(PNR_RUN) flow/tile/place.tcl 2>&1 | tee $(TILE_DIR)/logs/place.log

$(TILE_DIR)/reports/placed.%.txt: $(TILE_DIR)/placed.odb flow/common/report.tcl
	mkdir -p $(@D)
	MODE=$* SDC=$(TILE_SDC) STAGE_IN=$< REPORT=$@ \
	    $(PNR_RUN) flow/common/report.tcl 2>&1 | tee $(TILE_DIR)/logs/report.$*.log

$(TILE_DIR)/placed.png: $(TILE_DIR)/placed.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_IN=$(TILE_DIR)/placed.def IMAGE=$@ \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/picture.tcl \
	    2>&1 | tee $(TILE_DIR)/logs/picture.log

$(TILE_DIR)/equiv/passed: $(TILE_DIR)/placed.odb
	rm -f $@
	$(call equiv_run,$(TILE),$(TILE_RTL),$<,$(TILE_DIR)/synth/stages,$(TILE_DIR)/equiv) \
	    2>&1 | tee $(TILE_DIR)/logs/equiv.log
	touch $@

# Floorplan and scan targets of the placed tile
check-floorplan-tile: $(TILE_DIR)/placed.odb scripts/check_floorplan.tcl
	LEVEL=$(TILE) DEF=$(TILE_DIR)/placed.def \
	    $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(TILE_DIR)/logs/check_floorplan.log

# Constraints and taps of the placed tile against its limits
early-tile: $(TILE_DIR)/placed.odb
	signoff run signoff/$(TILE).toml -j $(THREADS) --early $(TILE_DIR)/placed.def \
	    --out build/signoff/$(TILE).early

.PHONY: check-floorplan-tile early-tile

include flow/tile/backend.mk

# ============================================================================
# Block
# ============================================================================

-include flow/top/top.mk

# ============================================================================
# Own checks
# ============================================================================

include scripts/checks.mk

.PHONY: checks

checks: check-floorplan-tile check-scan-tile check-scan-top check-reset check-flat \
        check-insertion check-liberty check-slvt

# ============================================================================
# Release build
# ============================================================================
# Every level from its sources to GDS, each level's sign-off one after the
# other, then the own checks on their outputs. A failing level does not stop
# the next one, so that one run shows every miss.

.PHONY: signoff

signoff:
	$(MAKE) -k signoff-tile signoff-top checks
