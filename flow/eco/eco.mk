# ============================================================================
# eco.mk : release 1.2 edge clamp, an ECO on release 1.1
# ============================================================================

ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch)
ECO_SOURCES  := $(wildcard rtl/*.sv tb/*.sv tb/cells/* model/*.sv)
ECO_TILE_DIR := $(ECO_DIR)/$(TILE)
ECO_TOP_DIR  := $(ECO_DIR)/$(TOP)

eco_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1)_eco.json'))['files']))")

# ============================================================================
# Patched sources
# ============================================================================
# The released sources stay as they are. The patches apply to a copy, which
# the ECO's synthesis and sign-off configurations read.

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# ============================================================================
# Reference synthesis
# ============================================================================
# The patched RTL with the synthesis settings of release 1.1, as the
# equivalence reference of the ECO's tile

ECO_TILE_RTL = $(call eco_files,$(TILE))

.PHONY: eco-synth-tile

eco-synth-tile: $(ECO_TILE_DIR)/synth/$(TILE).v

$(ECO_TILE_DIR)/synth/$(TILE).v: $(ECO_SRC)/applied $(TILE_SDC) tools/synth.tcl
	mkdir -p $(@D) $(ECO_TILE_DIR)/logs
	rm -rf $(@D)/stages
	TOP=$(TILE) SYNTH_OUT=$(@D) RTL_FILES="$(ECO_TILE_RTL)" SDC=$(TILE_SDC) \
	    $(SYNTH_RUN) 2>&1 | tee $(ECO_TILE_DIR)/logs/synth.log

# ============================================================================
# Trial on the synthesized tile of release 1.1
# ============================================================================

ECO_TRIAL := $(ECO_DIR)/trial

.PHONY: eco-trial

eco-trial: $(ECO_TRIAL)/equiv/passed

$(ECO_TRIAL)/$(TILE).v: $(TILE_DIR)/synth/$(TILE).v flow/eco/trial.tcl flow/eco/edge_clamp.tcl $(TILE_SDC)
	mkdir -p $(@D)
	NETLIST=$< NETLIST_OUT=$@ SDC=$(TILE_SDC) \
	    $(PNR_RUN) flow/eco/trial.tcl 2>&1 | tee $(ECO_TRIAL)/trial.log

$(ECO_TRIAL)/equiv/passed: $(ECO_TRIAL)/$(TILE).v $(ECO_TILE_DIR)/synth/$(TILE).v
	rm -f $@
	$(call equiv_netlists_run,$(TILE),$(ECO_TILE_DIR)/synth/$(TILE).v,$<,$(ECO_TRIAL)/equiv) \
	    2>&1 | tee $(ECO_TRIAL)/equiv.log
	touch $@
