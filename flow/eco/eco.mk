# ============================================================================
# eco.mk : release 1.2 edge clamp, an ECO on release 1.1
# ============================================================================

ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch)
ECO_SOURCES  := $(wildcard rtl/*.sv tb/*.sv tb/cells/* model/*.sv)
ECO_TILE_DIR := $(ECO_DIR)/$(TILE)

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

# ============================================================================
# Tile ECO on the routed tile of release 1.1
# ============================================================================

ECO_TILE_FINAL := $(ECO_TILE_DIR)/final/$(TILE)

.PHONY: eco-tile

eco-tile: $(ECO_TILE_FINAL).gds

# The layout ECO starts only once the trial change is proved on the
# synthesized tile.
$(ECO_TILE_FINAL).odb $(ECO_TILE_FINAL).def $(ECO_TILE_FINAL).v $(ECO_TILE_FINAL).spef &: \
        $(TILE_FINAL).odb $(TILE_FINAL).spef flow/eco/tile_eco.tcl flow/eco/edge_clamp.tcl $(TILE_STAGE) \
        | $(ECO_TRIAL)/equiv/passed
	mkdir -p $(@D) $(ECO_TILE_DIR)/logs
	MODE=func SDC=$(TILE_SDC) STAGE_IN=$(TILE_FINAL).odb SPEF_IN=$(TILE_FINAL).spef \
	    STAGE_OUT=$(ECO_TILE_FINAL).odb \
	    $(PNR_RUN) flow/eco/tile_eco.tcl 2>&1 | tee $(ECO_TILE_DIR)/logs/eco.log

$(ECO_TILE_FINAL).gds: $(ECO_TILE_FINAL).def flow/common/stream.py
	DEF_IN=$< GDS_OUT=$@ LAYER_TECH=$(LAYER_TECH) CELL_GDS="$(CELL_GDS)" \
	    $(STREAM_RUN) flow/common/stream.py 2>&1 | tee $(ECO_TILE_DIR)/logs/stream.log

$(ECO_TILE_DIR)/final.png: $(ECO_TILE_FINAL).def flow/common/picture.tcl
	DEF_IN=$< IMAGE=$@ $(PICTURE_RUN) flow/common/picture.tcl 2>&1 | tee $(ECO_TILE_DIR)/logs/final_picture.log

# ============================================================================
# Tile views of the ECO
# ============================================================================
# Written as release 1.1 writes its own, one view per tool run. They are kept
# under eco/views, which only the ECO's top, its configurations and the
# hand-off read.

ECO_TILE_VIEWS := $(ECO_TILE_DIR)/views

.PHONY: eco-views-tile update-eco-views-tile

eco-views-tile: $(ECO_TILE_VIEWS)/$(TILE).lef $(ECO_TILE_VIEWS)/$(TILE)_ss.lib \
                $(ECO_TILE_VIEWS)/$(TILE)_tt.lib $(ECO_TILE_VIEWS)/$(TILE)_ff.lib

$(ECO_TILE_VIEWS)/$(TILE).sdc: $(TILE_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(ECO_TILE_VIEWS)/$(TILE).lef: $(ECO_TILE_FINAL).odb flow/tile/views.tcl
	mkdir -p $(@D)
	VIEW=lef VIEW_OUT=$@ STAGE_IN=$< \
	    $(PNR_RUN) flow/tile/views.tcl 2>&1 | tee $(ECO_TILE_DIR)/logs/view_lef.log

$(ECO_TILE_VIEWS)/$(TILE).spef: $(ECO_TILE_FINAL).def flow/tile/views.tcl
	mkdir -p $(@D)
	VIEW=rc VIEW_OUT=$@ DEF_IN=$< \
	    $(EXTRACT_RUN) flow/tile/views.tcl 2>&1 | tee $(ECO_TILE_DIR)/logs/view_rc.log

$(ECO_TILE_VIEWS)/$(TILE)_%.lib: $(ECO_TILE_FINAL).odb $(ECO_TILE_VIEWS)/$(TILE).spef \
                                 $(ECO_TILE_VIEWS)/$(TILE).sdc flow/tile/views.tcl
	VIEW=$* VIEW_OUT=$@ STAGE_IN=$< SPEF=$(ECO_TILE_VIEWS)/$(TILE).spef SDC=$(ECO_TILE_VIEWS)/$(TILE).sdc \
	    LIB_FILES="$(LIBS_$*)" \
	    $(PNR_RUN) flow/tile/views.tcl 2>&1 | tee $(ECO_TILE_DIR)/logs/view_$*.log

update-eco-views-tile: eco-views-tile
	mkdir -p eco/views
	cp $(ECO_TILE_VIEWS)/$(TILE).lef $(ECO_TILE_VIEWS)/$(TILE)_*.lib eco/views/
	$(CONTENT_KEYS) record eco/views/$(TILE).lef eco/views/$(TILE)_*.lib

.SECONDARY: $(ECO_TILE_VIEWS)/$(TILE).lef $(ECO_TILE_VIEWS)/$(TILE)_ss.lib $(ECO_TILE_VIEWS)/$(TILE)_tt.lib \
            $(ECO_TILE_VIEWS)/$(TILE)_ff.lib $(ECO_TILE_VIEWS)/$(TILE).spef

# ============================================================================
# Start of the ECO
# ============================================================================
# The frozen start must be the released tile: the final DEF of release 1.1
# as its run record gives its sum. The block's scripts have changed since
# release 1.2, whose block was release 1.1's layout, so release 1.2 builds
# from its own commit.

ECO_START_SUMS := $(TILE_FINAL).def=6a477b87694f06184b1e5aae099019bf74e040c767652e43c277a733878781aa

.PHONY: check-eco-starts bad-eco-starts

check-eco-starts: $(TILE_FINAL).def
	python3 scripts/check_sums.py $(ECO_START_SUMS)

# A start with one line more must fail
bad-eco-starts: $(TILE_FINAL).def
	mkdir -p $(ECO_DIR)/bad
	{ cat $<; echo "# one line more"; } > $(ECO_DIR)/bad/$(TILE).def
	! python3 scripts/check_sums.py $(ECO_DIR)/bad/$(TILE).def=$(word 2,$(subst =, ,$(word 1,$(ECO_START_SUMS)))) \
	    > $(ECO_DIR)/bad/sums.log
	grep '^FAIL  $(ECO_DIR)/bad/$(TILE).def' $(ECO_DIR)/bad/sums.log

# ============================================================================
# Sign-off of the ECO's tile
# ============================================================================
# The tile keeps its sign-off folder under the ECO's build folder, where the
# block's configuration, the hand-off and the project checks read it. The
# block's sign-off (flow/top/top.mk) writes its folder beside it.

ECO_SIGNOFF := $(ECO_DIR)/signoff

.PHONY: eco-build signoff-eco-tile

eco-build: check-eco-starts eco-trial eco-trial-off eco-tile $(ECO_TILE_DIR)/final.png $(ECO_TILE_DIR)/eco.png \
           eco-views-tile

signoff-eco-tile: eco-build
	$(SIGNOFF_KEEP)$(SIGNOFF_RUN) signoff/$(TILE)-eco.toml -j $(THREADS) --out $(ECO_SIGNOFF)/$(TILE) \
	    2>&1 | tee $(ECO_TILE_DIR)/logs/signoff.log

# ============================================================================
# Project checks and hand-off
# ============================================================================
# The checks and hand-off of release 1.1, run on the ECO's tile inside the
# block of release 1.3

ECO_CHECKS := CHECK_DIR=$(ECO_DIR)/checks CHECK_VIEWS=eco/views \
              CHECK_TOP_DESIGN=designs/$(TOP)_eco.json \
              CHECK_TILE_NETLIST=$(ECO_TILE_FINAL).v CHECK_TOP_NETLIST=$(TOP_FINAL).v \
              CHECK_TILE_DEF=$(ECO_TILE_FINAL).def CHECK_TOP_DEF=$(TOP_FINAL).def \
              CHECK_TILE_SYNTH=$(ECO_TILE_DIR)/synth/$(TILE).v \
              CHECK_TILE_SIGNOFF=$(ECO_SIGNOFF)/$(TILE) CHECK_TOP_SIGNOFF=$(ECO_SIGNOFF)/$(TOP)

ECO_HANDOFF := HANDOFF=$(ECO_DIR)/handoff SIGNOFF_OUT=$(ECO_SIGNOFF) \
               HANDOFF_TILE_FINAL=$(ECO_TILE_FINAL) HANDOFF_TILE_VIEWS=$(ECO_TILE_VIEWS) \
               HANDOFF_TOP_FINAL=$(TOP_FINAL) HANDOFF_TILE_LIB=eco/views/$(TILE)_ss.lib

.PHONY: eco-checks eco-handoff

eco-checks: eco-sources
	$(MAKE) -k $(ECO_CHECKS) checks check-eco-starts bad-eco-starts \
	    bad-eco-trial bad-eco-function

eco-handoff:
	$(MAKE) $(ECO_HANDOFF) handoff

# With edge_clamp held at 0 the changed netlist equals release 1.1's
.PHONY: eco-trial-off

eco-trial-off: $(ECO_TRIAL)/off/equiv/passed

$(ECO_TRIAL)/off/$(TILE).v: $(TILE_DIR)/synth/$(TILE).v flow/eco/trial.tcl flow/eco/edge_clamp.tcl \
                            flow/eco/clamp_off.tcl $(TILE_SDC)
	mkdir -p $(@D)
	CLAMP_OFF=1 NETLIST=$< NETLIST_OUT=$@ SDC=$(TILE_SDC) \
	    $(PNR_RUN) flow/eco/trial.tcl 2>&1 | tee $(ECO_TRIAL)/off/trial.log

$(ECO_TRIAL)/off/equiv/passed: $(ECO_TRIAL)/off/$(TILE).v $(TILE_DIR)/synth/$(TILE).v
	rm -f $@
	$(call equiv_netlists_run,$(TILE),$(TILE_DIR)/synth/$(TILE).v,$<,$(ECO_TRIAL)/off/equiv) \
	    2>&1 | tee $(ECO_TRIAL)/off/equiv.log
	touch $@

# The changed netlist with the clamp live must not pass against release
# 1.1's, whose registers lack the two store flops. The proof cannot pair
# those two flops, so this bad input ends undecided, not disproved.
.PHONY: bad-eco-trial bad-eco-function

bad-eco-trial: $(ECO_TRIAL)/$(TILE).v $(TILE_DIR)/synth/$(TILE).v
	mkdir -p $(ECO_DIR)/bad
	! $(call equiv_netlists_run,$(TILE),$(TILE_DIR)/synth/$(TILE).v,$<,$(ECO_DIR)/bad/equiv) \
	    > $(ECO_DIR)/bad/equiv.log 2>&1
	$(call equiv_disproved,$(ECO_DIR)/bad/equiv.log) || $(call equiv_undecided,$(ECO_DIR)/bad/equiv.log)

# Every register paired and one function changed: the trial netlist with
# tap 3's keep condition inverted (its NOR2 made an OR2) against the patched
# RTL's synthesis, which the unchanged trial netlist equals. This one must
# be disproved.
BAD_KEEP_CELL := eco_clamp.keep_3

bad-eco-function: $(ECO_TRIAL)/$(TILE).v $(ECO_TILE_DIR)/synth/$(TILE).v scripts/swap_cell.py
	mkdir -p $(ECO_DIR)/bad
	python3 scripts/swap_cell.py $< $(ECO_DIR)/bad/keep_inverted.v \
	    '$(BAD_KEEP_CELL)' NOR2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R
	! $(call equiv_netlists_run,$(TILE),$(ECO_TILE_DIR)/synth/$(TILE).v,$(ECO_DIR)/bad/keep_inverted.v,$(ECO_DIR)/bad/equiv_function) \
	    > $(ECO_DIR)/bad/equiv_function.log 2>&1
	$(call equiv_disproved,$(ECO_DIR)/bad/equiv_function.log)

# The ECO's cells beside the stage 15 and stage 16 registers
$(ECO_TILE_DIR)/eco.png: $(ECO_TILE_FINAL).def flow/eco/eco_picture.tcl
	DEF_IN=$< IMAGE=$@ $(PICTURE_RUN) flow/eco/eco_picture.tcl 2>&1 | tee $(ECO_TILE_DIR)/logs/eco_picture.log
