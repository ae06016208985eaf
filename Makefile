# ============================================================================
# Makefile : synthesis, layout and checks of Maracaibo-TA
# ============================================================================

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# ============================================================================
# Content keys
# ============================================================================
# Stages are redone by file time, and every tracked file gets back the time
# on record while its content stays the same. A new checkout beside an
# existing build folder then redoes only the stages that its changes reach.

CONTENT_KEYS := python3 scripts/content_keys.py
content_keys := $(shell $(CONTENT_KEYS) sync 2>&1 || echo "content keys failed")
ifneq ($(content_keys),)
$(error $(content_keys))
endif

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

.PHONY: synth-tile floorplan-tile place-tile equiv-tile ci-tile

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
	DEF_IN=$(TILE_DIR)/placed.def IMAGE=$@ \
	    $(PICTURE_RUN) flow/common/picture.tcl 2>&1 | tee $(TILE_DIR)/logs/picture.log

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
# Release 1.2 ECO of the tile
# ============================================================================

include flow/eco/eco.mk

# ============================================================================
# Own checks
# ============================================================================

include scripts/checks.mk

.PHONY: checks

checks: check-floorplan-tile check-floorplan-top check-scan-tile check-scan-top check-reset \
        check-flat check-insertion check-liberty check-slvt check-hold-cells bad-inputs

# ============================================================================
# Hand-off
# ============================================================================

include scripts/handoff.mk

# ============================================================================
# Release build
# ============================================================================
# Release 1.3 rebuilds the block top on the tile of release 1.2. Release
# 1.1's tile is rebuilt from the frozen scripts and checked against its
# recorded DEF sum, the ECO changes the routed tile, and the top is built on
# the ECO's tile views and GDS, beside the tile, two layout runs at a time.
# The block's sign-off follows the tile's, whose verdict it reads. Both
# sign-off runs apply the release bars, so that an open item fails. A
# sign-off miss is recorded and passed over, and the checks run whatever the
# levels gave, so that one run shows every miss. The hand-off needs both
# levels, so a level that failed to build leaves it out and a stage that
# failed is not tried a second time. Releases 1.0 to 1.2 are built the same
# way from their own commits.

RELEASE_JOBS := 2
RELEASE_DIR  := build/release
RELEASE_LOGS := $(ECO_TILE_DIR)/logs/signoff.log $(TOP_DIR)/logs/signoff.log

ifdef RELEASE_RUN
signoff-top: | signoff-eco-tile
SIGNOFF_KEEP := -
SIGNOFF_RUN  += --release
endif

.PHONY: signoff release-verdict

signoff:
	rm -rf $(RELEASE_DIR) $(RELEASE_LOGS)
	mkdir -p $(RELEASE_DIR); \
	$(MAKE) -k -j $(RELEASE_JOBS) RELEASE_RUN=1 signoff-eco-tile signoff-top 2>&1 | tee $(RELEASE_DIR)/levels.log; \
	echo $$? > $(RELEASE_DIR)/levels.exit
	$(MAKE) -k eco-checks 2>&1 | tee $(RELEASE_DIR)/checks.log; echo $$? > $(RELEASE_DIR)/checks.exit
	if [ "$$(cat $(RELEASE_DIR)/levels.exit)" = 0 ]; then \
	    $(MAKE) eco-handoff 2>&1 | tee $(RELEASE_DIR)/handoff.log; echo $$? > $(RELEASE_DIR)/handoff.exit; \
	else \
	    echo "handoff: not written, since a level was not built" | tee $(RELEASE_DIR)/handoff.log; \
	fi
	$(MAKE) --no-print-directory release-verdict 2>&1 | tee $(RELEASE_DIR)/verdict.log

# One line for each part, and a failure for any miss
release-verdict:
	@missed=0; \
	for log in $(RELEASE_LOGS); do \
	    verdict=$$(grep '^SIGNOFF ' $$log 2>/dev/null | tail -n 1); \
	    printf '%-32s %s\n' $$log "$${verdict:-no sign-off ran}"; \
	    [[ $$verdict == "SIGNOFF PASS "* ]] || missed=1; \
	done; \
	for part in levels checks handoff; do \
	    status=$$(cat $(RELEASE_DIR)/$$part.exit 2>/dev/null || echo none); \
	    summary=$$(grep -E '^[a-z_]+( [a-z_]+)?: [0-9]+ passed, [0-9]+ failed$$' $(RELEASE_DIR)/$$part.log 2>/dev/null | tr '\n' ' '); \
	    printf '%-14s exit %s %s\n' $$part "$$status" "$$summary"; \
	    [ "$$status" = 0 ] || missed=1; \
	done; \
	[ $$missed -eq 0 ] && echo "release: every level signed off, every check passed" || echo "release: not signed off"; \
	exit $$missed
