# ============================================================================
# top.mk : synthesis, floorplan and placement of the block top
# ============================================================================

TOP     := maracaibo_ta
TOP_DIR := build/$(TOP)
TOP_SDC := constraints/$(TOP).sdc

TOP_UNITS := ta_reset_ctrl ta_credit_ctrl ta_issue_port ta_packet_decoder ta_quad_stage
TOP_RTL   := rtl/ta_pkg.sv rtl/ta_clock_gate.sv $(TOP_UNITS:%=rtl/%.sv) rtl/$(TOP).sv

# ============================================================================
# Tile views
# ============================================================================
# The top of release 1.3 is built on the tile of release 1.2, the ECO's,
# whose views stand in eco/views. Without them the abstract is written from
# the tile's own floorplan, which carries its final pins and straps, and the
# tile has no timing arcs.

TILE_VIEW_LEF := eco/views/$(TILE).lef
TILE_VIEW_LIB := eco/views/$(TILE)_ss.lib
TILE_LEF      := $(if $(wildcard $(TILE_VIEW_LEF)),$(TILE_VIEW_LEF),$(TOP_DIR)/tile/$(TILE).lef)
TILE_LIB      := $(wildcard $(TILE_VIEW_LIB))
TOP_LIB_FILES := $(LIB_FILES) $(TILE_LIB)
TOP_LEFS      := $(CELL_LEFS) $(TILE_LEF)

# The tile floorplan is named by its full path, so that this rule takes it
# as it stands and never starts a tile build.
TILE_FLOORPLAN := $(abspath $(TILE_DIR)/floorplan.odb)

$(TOP_DIR)/tile/$(TILE).lef: $(TILE_FLOORPLAN) flow/top/tile_abstract.tcl
	mkdir -p $(@D) $(TOP_DIR)/logs
	STAGE_IN=$< LEF_OUT=$@ \
	    $(PNR_RUN) flow/top/tile_abstract.tcl 2>&1 | tee $(TOP_DIR)/logs/tile_abstract.log

# ============================================================================
# Synthesis
# ============================================================================
# The tile enters as a port-only black box, or as its Liberty cell. The
# setup margin (ps) covers the scan swap only, since port and tile paths are
# budgeted in the constraints.

TOP_SYNTH_MARGIN := 20
TOP_SYNTH_EFFORT := high

.PHONY: synth-top floorplan-top place-top

synth-top: $(TOP_DIR)/synth/$(TOP).v

$(TOP_DIR)/synth/$(TILE)_box.sv: rtl/$(TILE).sv flow/top/tile_stub.py
	mkdir -p $(@D)
	python3 flow/top/tile_stub.py $< $@

$(TOP_DIR)/synth/$(TOP).v: $(TOP_RTL) $(TOP_DIR)/synth/$(TILE)_box.sv $(TOP_SDC) tools/synth.tcl $(TILE_LIB)
	mkdir -p $(@D) $(TOP_DIR)/logs
	rm -rf $(@D)/stages
	TOP=$(TOP) SYNTH_OUT=$(@D) SDC=$(TOP_SDC) LIB_FILES="$(TOP_LIB_FILES)" \
	    SYNTH_MARGIN=$(TOP_SYNTH_MARGIN) SYNTH_EFFORT=$(TOP_SYNTH_EFFORT) \
	    RTL_FILES="$(TOP_RTL) $(TOP_DIR)/synth/$(TILE)_box.sv" \
	    $(SYNTH_RUN) 2>&1 | tee $(TOP_DIR)/logs/synth.log

# ============================================================================
# Floorplan
# ============================================================================

floorplan-top: $(TOP_DIR)/floorplan.odb

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth/$(TOP).v $(TILE_LEF) $(TOP_SDC) \
                          flow/top/floorplan.tcl flow/top/pins.tcl flow/top/power.tcl \
                          flow/top/ports.tcl flow/top/settings.tcl flow/common/scan.tcl \
                          flow/common/settings.tcl
	mkdir -p $(TOP_DIR)/logs
	DESIGN=$(TOP) NETLIST=$< SDC=$(TOP_SDC) STAGE_OUT=$@ \
	    LIB_FILES="$(TOP_LIB_FILES)" TILE_LEF=$(TILE_LEF) \
	    $(PNR_RUN) flow/top/floorplan.tcl 2>&1 | tee $(TOP_DIR)/logs/floorplan.log

# ============================================================================
# Lane nets
# ============================================================================
# The lane nets get their planned repeater chains ahead of placement,
# because the placer's timing mode buffers long nets with cells of its own
# that it keeps.

.PHONY: lanes-top

lanes-top: $(TOP_DIR)/lanes.odb

$(TOP_DIR)/lanes.odb: $(TOP_DIR)/floorplan.odb flow/top/lanes.tcl flow/top/lane_nets.tcl \
                      flow/top/lane_report.tcl flow/top/row.tcl flow/top/settings.tcl \
                      flow/common/open.tcl tools/hooks.tcl
	MODE=func SDC=$(TOP_SDC) STAGE_IN=$< STAGE_OUT=$@ LIB_FILES="$(TOP_LIB_FILES)" \
	    $(PNR_RUN) flow/top/lanes.tcl 2>&1 | tee $(TOP_DIR)/logs/lanes.log

# ============================================================================
# Placement
# ============================================================================

place-top: $(TOP_DIR)/placed.odb $(TOP_DIR)/reports/placed.func.txt \
           $(TOP_DIR)/reports/placed.shift.txt $(TOP_DIR)/reports/regions.txt \
           $(TOP_DIR)/placed.png

$(TOP_DIR)/placed.odb: $(TOP_DIR)/lanes.odb flow/top/place.tcl flow/top/scan.tcl \
                       flow/top/lane_report.tcl flow/top/row.tcl flow/top/settings.tcl \
                       flow/common/scan.tcl flow/common/open.tcl tools/hooks.tcl
	MODE=func SDC=$(TOP_SDC) STAGE_IN=$< STAGE_OUT=$@ LIB_FILES="$(TOP_LIB_FILES)" \
	    $(PNR_RUN) flow/top/place.tcl 2>&1 | tee $(TOP_DIR)/logs/place.log

$(TOP_DIR)/reports/placed.%.txt: $(TOP_DIR)/placed.odb flow/common/report.tcl
	mkdir -p $(@D)
	MODE=$* SDC=$(TOP_SDC) STAGE_IN=$< REPORT=$@ LIB_FILES="$(TOP_LIB_FILES)" \
	    $(PNR_RUN) flow/common/report.tcl 2>&1 | tee $(TOP_DIR)/logs/report.$*.log

$(TOP_DIR)/reports/regions.txt: $(TOP_DIR)/placed.odb flow/top/regions.tcl
	mkdir -p $(@D)
	STAGE_IN=$< REPORT=$@ \
	    $(PNR_RUN) flow/top/regions.tcl 2>&1 | tee $(TOP_DIR)/logs/regions.log

$(TOP_DIR)/placed.png: $(TOP_DIR)/placed.odb flow/top/overview_picture.tcl
	DEF_IN=$(TOP_DIR)/placed.def IMAGE=$@ CELL_LEFS="$(TOP_LEFS)" \
	    $(PICTURE_RUN) flow/top/overview_picture.tcl 2>&1 | tee $(TOP_DIR)/logs/picture.log

# ============================================================================
# Trial global route
# ============================================================================

.PHONY: congestion-top

congestion-top: $(TOP_DIR)/reports/congestion.txt

$(TOP_DIR)/reports/congestion.txt: $(TOP_DIR)/placed.odb flow/top/congestion.tcl flow/top/lane_report.tcl
	mkdir -p $(@D)
	MODE=func SDC=$(TOP_SDC) STAGE_IN=$< REPORT=$@ LIB_FILES="$(TOP_LIB_FILES)" \
	    $(PNR_RUN) flow/top/congestion.tcl 2>&1 | tee $(TOP_DIR)/logs/congestion.log

# ============================================================================
# Corners
# ============================================================================
# The fast libraries follow the slow ones by name, the tile's view last.

TILE_VIEW_LIB_FF   := eco/views/$(TILE)_ff.lib
TOP_FAST_LIB_FILES := $(subst _SS_,_FF_,$(LIB_FILES)) $(wildcard $(TILE_VIEW_LIB_FF))
TOP_STAGE          := flow/top/settings.tcl flow/common/scenes.tcl flow/common/settings.tcl \
                      tools/hooks.tcl $(TOP_SDC) $(TILE_LIB) $(wildcard $(TILE_VIEW_LIB_FF))
TOP_STAGE_RUN       = MODE=func SDC=$(TOP_SDC) LIB_FILES="$(TOP_LIB_FILES)" \
                      FAST_LIB_FILES="$(TOP_FAST_LIB_FILES)" $(PNR_RUN)

# ============================================================================
# Clock tree
# ============================================================================

.PHONY: cts-top

cts-top: $(TOP_DIR)/cts.odb

$(TOP_DIR)/cts.odb: $(TOP_DIR)/placed.odb flow/top/cts.tcl flow/common/clock.tcl flow/top/row.tcl \
                    $(TOP_STAGE)
	STAGE_IN=$< STAGE_OUT=$@ $(TOP_STAGE_RUN) flow/top/cts.tcl 2>&1 | tee $(TOP_DIR)/logs/cts.log

# Cells and clock tree over the tile row, drawn before routing hides them
$(TOP_DIR)/overview.png: $(TOP_DIR)/cts.odb flow/top/overview_picture.tcl
	DEF_IN=$(TOP_DIR)/cts.def IMAGE=$@ CELL_LEFS="$(TOP_LEFS)" \
	    $(PICTURE_RUN) flow/top/overview_picture.tcl 2>&1 | tee $(TOP_DIR)/logs/overview_picture.log

# ============================================================================
# Routing
# ============================================================================

.PHONY: route-top

route-top: $(TOP_DIR)/routed.odb

$(TOP_DIR)/routed.odb: $(TOP_DIR)/cts.odb flow/top/route.tcl flow/top/lane_report.tcl \
                       $(TOP_STAGE)
	STAGE_IN=$< STAGE_OUT=$@ $(TOP_STAGE_RUN) flow/top/route.tcl 2>&1 | tee $(TOP_DIR)/logs/route.log

# ============================================================================
# Final layout
# ============================================================================
# The GDS takes the kit's cell layouts and the GDS of the ECO's tile.

include tools/backend.mk

TOP_FINAL     := $(TOP_DIR)/final/$(TOP)
TOP_CELL_GDS  := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
TOP_BLOCK_GDS := build/eco/$(TILE)/final/$(TILE).gds

.PHONY: final-top

final-top: $(TOP_FINAL).gds $(TOP_DIR)/final.png $(TOP_DIR)/lanes.png $(TOP_DIR)/overview.png

$(TOP_FINAL).odb $(TOP_FINAL).def $(TOP_FINAL).v $(TOP_FINAL).spef $(TOP_FINAL).bumps.toml &: \
        $(TOP_DIR)/routed.odb flow/top/finish.tcl flow/common/summary.tcl $(TOP_STAGE)
	mkdir -p $(@D)
	STAGE_IN=$< STAGE_OUT=$(TOP_FINAL).odb $(TOP_STAGE_RUN) flow/top/finish.tcl \
	    2>&1 | tee $(TOP_DIR)/logs/finish.log

$(TOP_FINAL).gds: $(TOP_FINAL).def $(TOP_BLOCK_GDS) $(TILE_LEF) flow/common/stream.py
	DEF_IN=$< GDS_OUT=$@ LAYER_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    CELL_LEFS="$(TOP_LEFS)" CELL_GDS="$(TOP_CELL_GDS)" \
	    BLOCK_GDS="$(TOP_BLOCK_GDS)" BLOCK_NAMES=$(TILE) \
	    $(STREAM_RUN) flow/common/stream.py 2>&1 | tee $(TOP_DIR)/logs/stream.log

$(TOP_DIR)/final.png: $(TOP_FINAL).def flow/common/picture.tcl
	DEF_IN=$< IMAGE=$@ CELL_LEFS="$(TOP_LEFS)" \
	    $(PICTURE_RUN) flow/common/picture.tcl 2>&1 | tee $(TOP_DIR)/logs/final_picture.log

# The routed lane-net band over four tiles at the middle of the row
$(TOP_DIR)/lanes.png: $(TOP_FINAL).def flow/top/lane_picture.tcl flow/top/row.tcl
	DEF_IN=$< IMAGE=$@ CELL_LEFS="$(TOP_LEFS)" \
	    $(PICTURE_RUN) flow/top/lane_picture.tcl 2>&1 | tee $(TOP_DIR)/logs/lane_picture.log

# ============================================================================
# Sign-off
# ============================================================================

# The block's configuration reads the sign-off report of the ECO's tile, so
# its folder stands beside the tile's.

.PHONY: signoff-top

signoff-top: final-top
	$(SIGNOFF_KEEP)$(SIGNOFF_RUN) signoff/$(TOP).toml -j $(THREADS) --out $(ECO_SIGNOFF)/$(TOP) \
	    2>&1 | tee $(TOP_DIR)/logs/signoff.log
