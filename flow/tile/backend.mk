# ============================================================================
# backend.mk : tile clock tree, routing, final layout and views
# ============================================================================

include tools/backend.mk

# ============================================================================
# Corners
# ============================================================================
# The slow libraries give the fast and typical ones by name.

LIBS_ss := $(LIB_FILES)
LIBS_tt := $(subst _SS_,_TT_,$(LIB_FILES))
LIBS_ff := $(subst _SS_,_FF_,$(LIB_FILES))

FAST_LIB_FILES := $(LIBS_ff)
export FAST_LIB_FILES

LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS   := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

TILE_FINAL := $(TILE_DIR)/final/$(TILE)
TILE_VIEWS := $(TILE_DIR)/views
TILE_STAGE := flow/tile/settings.tcl flow/common/scenes.tcl flow/common/settings.tcl $(TILE_SDC)

.PHONY: cts-tile route-tile final-tile views-tile signoff-tile

cts-tile: $(TILE_DIR)/cts.odb
route-tile: $(TILE_DIR)/routed.odb $(TILE_DIR)/eco.odb
final-tile: $(TILE_FINAL).gds $(TILE_DIR)/final.png
views-tile: $(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE)_ss.lib $(TILE_VIEWS)/$(TILE)_tt.lib \
            $(TILE_VIEWS)/$(TILE)_ff.lib

# ============================================================================
# Clock tree and routing
# ============================================================================

$(TILE_DIR)/cts.odb: $(TILE_DIR)/placed.odb flow/tile/cts.tcl flow/common/clock.tcl $(TILE_STAGE)
	MODE=func SDC=$(TILE_SDC) STAGE_IN=$< STAGE_OUT=$@ \
	    $(PNR_RUN) flow/tile/cts.tcl 2>&1 | tee $(TILE_DIR)/logs/cts.log

$(TILE_DIR)/routed.odb: $(TILE_DIR)/cts.odb flow/tile/route.tcl $(TILE_STAGE)
	MODE=func SDC=$(TILE_SDC) STAGE_IN=$< STAGE_OUT=$@ \
	    $(PNR_RUN) flow/tile/route.tcl 2>&1 | tee $(TILE_DIR)/logs/route.log

# The last misses are repaired on extracted wires
$(TILE_DIR)/eco.odb: $(TILE_DIR)/routed.odb flow/tile/eco.tcl $(TILE_STAGE)
	MODE=func SDC=$(TILE_SDC) STAGE_IN=$< STAGE_OUT=$@ \
	    $(PNR_RUN) flow/tile/eco.tcl 2>&1 | tee $(TILE_DIR)/logs/eco.log

# ============================================================================
# Final layout
# ============================================================================

$(TILE_FINAL).odb $(TILE_FINAL).def $(TILE_FINAL).v $(TILE_FINAL).spef &: \
        $(TILE_DIR)/eco.odb flow/tile/finish.tcl flow/common/summary.tcl $(TILE_STAGE)
	mkdir -p $(@D)
	MODE=func SDC=$(TILE_SDC) STAGE_IN=$< STAGE_OUT=$(TILE_FINAL).odb \
	    $(PNR_RUN) flow/tile/finish.tcl 2>&1 | tee $(TILE_DIR)/logs/finish.log

$(TILE_FINAL).gds: $(TILE_FINAL).def flow/common/stream.py
	DEF_IN=$< GDS_OUT=$@ LAYER_TECH=$(LAYER_TECH) CELL_GDS="$(CELL_GDS)" \
	    $(STREAM_RUN) flow/common/stream.py 2>&1 | tee $(TILE_DIR)/logs/stream.log

$(TILE_DIR)/final.png: $(TILE_FINAL).def flow/common/picture.tcl
	DEF_IN=$< IMAGE=$@ $(PICTURE_RUN) flow/common/picture.tcl 2>&1 | tee $(TILE_DIR)/logs/final_picture.log

# ============================================================================
# Views
# ============================================================================
# Each view is written in a tool run of its own. The timing views read the
# constraints without the inputs' driving cell, and each reads only the
# libraries of its corner. Their parasitics are extracted again from the
# DEF as sign-off extracts them, so that the block's timing on the views
# matches flat timing.

$(TILE_VIEWS)/$(TILE).sdc: $(TILE_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(TILE_VIEWS)/$(TILE).lef: $(TILE_FINAL).odb flow/tile/views.tcl
	mkdir -p $(@D)
	VIEW=lef VIEW_OUT=$@ STAGE_IN=$< \
	    $(PNR_RUN) flow/tile/views.tcl 2>&1 | tee $(TILE_DIR)/logs/view_lef.log

$(TILE_VIEWS)/$(TILE).spef: $(TILE_FINAL).def flow/tile/views.tcl
	mkdir -p $(@D)
	VIEW=rc VIEW_OUT=$@ DEF_IN=$< \
	    $(EXTRACT_RUN) flow/tile/views.tcl 2>&1 | tee $(TILE_DIR)/logs/view_rc.log

$(TILE_VIEWS)/$(TILE)_%.lib: $(TILE_FINAL).odb $(TILE_VIEWS)/$(TILE).spef $(TILE_VIEWS)/$(TILE).sdc flow/tile/views.tcl
	VIEW=$* VIEW_OUT=$@ STAGE_IN=$< SPEF=$(TILE_VIEWS)/$(TILE).spef SDC=$(TILE_VIEWS)/$(TILE).sdc \
	    LIB_FILES="$(LIBS_$*)" \
	    $(PNR_RUN) flow/tile/views.tcl 2>&1 | tee $(TILE_DIR)/logs/view_$*.log

# The committed views are replaced only on request. Sign-off compares them
# with the rebuilt ones, and the block is built from them.
.PHONY: update-views-tile

update-views-tile: views-tile
	cp $(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE)_*.lib views/
	$(CONTENT_KEYS) record views/$(TILE).lef views/$(TILE)_*.lib

# Sign-off compares the committed views with these, so they must stay
.SECONDARY: $(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE)_ss.lib $(TILE_VIEWS)/$(TILE)_tt.lib \
            $(TILE_VIEWS)/$(TILE)_ff.lib $(TILE_VIEWS)/$(TILE).spef

# ============================================================================
# Sign-off
# ============================================================================

signoff-tile: final-tile views-tile
	$(SIGNOFF_KEEP)$(SIGNOFF_RUN) signoff/$(TILE).toml -j $(THREADS) --out build/signoff/$(TILE) \
	    2>&1 | tee $(TILE_DIR)/logs/signoff.log
