# ============================================================================
# checks.mk : project checks beside the sign-off command
# ============================================================================

CHECK_DIR     ?= build/checks
CHECK_THREADS ?= 2
CHECK_SIM     := tools/check_sim.sh

# ============================================================================
# Inputs
# ============================================================================
# Scan and reset runs take the handed-over netlists. Timing takes the netlist
# and parasitics of a whole sign-off run of each level, which match.

CHECK_TILE          ?= ta_tile
CHECK_TOP           ?= maracaibo_ta
CHECK_TILE_NETLIST  ?= build/$(CHECK_TILE)/final/$(CHECK_TILE).v
CHECK_TOP_NETLIST   ?= build/$(CHECK_TOP)/final/$(CHECK_TOP).v
CHECK_TILE_DEF      ?= build/$(CHECK_TILE)/final/$(CHECK_TILE).def
CHECK_TOP_DEF       ?= build/$(CHECK_TOP)/final/$(CHECK_TOP).def
CHECK_TILE_SYNTH    ?= build/$(CHECK_TILE)/synth/$(CHECK_TILE).v
CHECK_TILE_SIGNOFF  ?= build/signoff/$(CHECK_TILE)
CHECK_TOP_SIGNOFF   ?= build/signoff/$(CHECK_TOP)
CHECK_TILE_TIMING   ?= $(CHECK_TILE_SIGNOFF)/layout/final.v
CHECK_TOP_TIMING    ?= $(CHECK_TOP_SIGNOFF)/layout/final.v
CHECK_VIEWS         ?= views
CHECK_TOP_DESIGN    ?= designs/$(CHECK_TOP).json
CHECK_TILE_LEF      ?= $(CHECK_VIEWS)/$(CHECK_TILE).lef
CHECK_TILE_LIB       = $(CHECK_VIEWS)/$(CHECK_TILE)_$(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1)))).lib

# Every threshold flavour is read, so that no cell of a netlist goes unknown
CHECK_VTS       := LVT RVT SLVT
CHECK_CELL_LEFS := $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CHECK_LIBS       = $(foreach vt,$(CHECK_VTS),$(foreach group,$(LIB_GROUPS), \
                     $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst _SS_,_$(1)_,$(subst @,$(vt),$(group)))))

# ============================================================================
# Cell models
# ============================================================================
# Behavioural models of the kit cells from their Liberty functions. Clock
# gates have no function there, so every size takes the project's model of
# the one gate, and fill, decap and tap cells get empty modules.

CHECK_MODELS := $(CHECK_DIR)/cells/liberty.v $(CHECK_DIR)/cells/extra.v tb/cells/icg_cell.sv

$(CHECK_DIR)/cells/liberty.v:
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log \
	    -p '$(foreach lib,$(call CHECK_LIBS,SS),read_liberty -ignore_miss_func $(lib); ) write_verilog -noattr $@'

$(CHECK_DIR)/cells/extra.v: tb/cells/icg_cell.sv
	mkdir -p $(@D)
	for cell in $$(zcat -f $(call CHECK_LIBS,SS) | sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/\1/p' | sort -u); do \
	    [ $$cell = ICGx1_ASAP7_75t_R ] && continue; \
	    printf 'module %s (output GCLK, input ENA, input SE, input CLK);\n' $$cell; \
	    printf '  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n'; \
	done > $@.tmp
	for cell in $$(sed -n 's/^MACRO \(\(DECAP\|FILLER\|TAPCELL\)[A-Za-z0-9_]*\).*/\1/p' $(CHECK_CELL_LEFS) | sort -u); do \
	    printf 'module %s;\nendmodule\n' $$cell; \
	done >> $@.tmp
	mv $@.tmp $@

# ============================================================================
# Scan shift
# ============================================================================

.PHONY: check-scan-tile check-scan-top

check-scan-tile: $(CHECK_MODELS)
	THREADS=$(CHECK_THREADS) CHECK_SIM=$(CHECK_SIM) python3 scripts/scan_shift.py \
	    --top $(CHECK_TILE) --netlist $(CHECK_TILE_NETLIST) --models $(CHECK_MODELS) \
	    --chains 8 --work $(CHECK_DIR)/scan_tile

check-scan-top: $(CHECK_MODELS)
	THREADS=$(CHECK_THREADS) CHECK_SIM=$(CHECK_SIM) python3 scripts/scan_shift.py \
	    --top $(CHECK_TOP) --netlist $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) \
	    --models $(CHECK_MODELS) --chains 16 --row-chains 8 --tiles 16 --work $(CHECK_DIR)/scan_top

# ============================================================================
# Four-state reset
# ============================================================================
# RESET_STAGES=rtl leaves out the final netlist, until the block has one.

RESET_STAGES ?= rtl netlist

.PHONY: check-reset

check-reset: $(CHECK_MODELS)
	THREADS=$(CHECK_THREADS) CHECK_SIM=$(CHECK_SIM) python3 scripts/reset_xcheck.py \
	    --design $(CHECK_TOP_DESIGN) --cells tb/cells/icg_cell.sv \
	    $(if $(filter netlist,$(RESET_STAGES)),--netlist $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) \
	        --models $(CHECK_MODELS)) \
	    --work $(CHECK_DIR)/reset

# ============================================================================
# Flat timing, insertion and tile models
# ============================================================================
# One layout tool run for each mode and corner, as sign-off times them.

CHECK_RUNS = THREADS=$(CHECK_THREADS) CHECK_PNR="$(PNR_RUN)" scripts/check_runs
CHECK_DESIGN   = TILE=$(CHECK_TILE) TOP=$(CHECK_TOP) SDC=constraints/$(CHECK_TOP).sdc \
                 TILE_NETLIST=$(CHECK_TILE_TIMING) TOP_NETLIST=$(CHECK_TOP_TIMING)
check_corner   = CORNER=$(1) CORNER_LIBS="$(call CHECK_LIBS,$(1))" \
                 TILE_SPEF=$(CHECK_TILE_SIGNOFF)/parasitics/$(1).spef \
                 TOP_SPEF=$(CHECK_TOP_SIGNOFF)/parasitics/$(1).spef

.PHONY: check-flat check-insertion check-liberty

check-flat check-insertion check-liberty check-slvt bad-insertion bad-liberty: THREADS = $(CHECK_THREADS)

check-flat:
	$(CHECK_RUNS) flat_timing scripts/flat_timing.tcl $(CHECK_DIR)/flat \
	    $(CHECK_DESIGN) REPORTS=$(CHECK_DIR)/flat \
	    -- MODE=func $(call check_corner,SS) -- MODE=func $(call check_corner,FF) \
	    -- MODE=shift $(call check_corner,SS) -- MODE=shift $(call check_corner,FF)

check-insertion:
	$(CHECK_RUNS) clock_insertion scripts/clock_insertion.tcl $(CHECK_DIR)/insertion \
	    $(CHECK_DESIGN) MODE=func $(call check_corner,SS)

# The links between tiles carry data only in scan shift, so both modes are
# compared.
check-liberty:
	$(CHECK_RUNS) liberty_vs_flat scripts/liberty_vs_flat.tcl $(CHECK_DIR)/liberty \
	    $(CHECK_DESIGN) \
	    $(foreach mode,func shift,$(foreach corner,SS TT FF, \
	        -- MODE=$(mode) VIEW=flat $(call check_corner,$(corner)) \
	           TABLE=$(CHECK_DIR)/liberty/$(mode).$(corner).tsv \
	        -- MODE=$(mode) VIEW=model $(call check_corner,$(corner)) \
	           TABLE=$(CHECK_DIR)/liberty/$(mode).$(corner).tsv TILE_LIB=$(call CHECK_TILE_LIB,$(corner))))

# ============================================================================
# SLVT share and outlines
# ============================================================================

.PHONY: check-slvt

check-slvt:
	$(CHECK_RUNS) slvt_share scripts/slvt_share.tcl $(CHECK_DIR)/slvt \
	    TILE=$(CHECK_TILE) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CHECK_CELL_LEFS)" \
	    -- LEVEL=$(CHECK_TILE) INPUT=$(CHECK_TILE_DEF) SYNTH=$(CHECK_TILE_SYNTH) \
	    -- LEVEL=$(CHECK_TOP) INPUT=$(CHECK_TOP_DEF) MACRO_LEFS=$(CHECK_TILE_LEF)

# ============================================================================
# Block floorplan
# ============================================================================
# The block half of the floorplan and scan rules, on the final DEF

.PHONY: check-floorplan-top

check-floorplan-top:
	mkdir -p $(CHECK_DIR)/floorplan
	LEVEL=$(CHECK_TOP) DEF=$(CHECK_TOP_DEF) CELL_LEFS="$(CHECK_CELL_LEFS)" MACRO_LEFS=$(CHECK_TILE_LEF) \
	    $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(CHECK_DIR)/floorplan/$(CHECK_TOP).log

# ============================================================================
# Hold cells
# ============================================================================
# Delay cells in the block's final DEF, by driver and load, against the
# count that the specification sets

CHECK_HOLD_LIMIT ?= 6000

.PHONY: check-hold-cells

check-hold-cells:
	$(CHECK_RUNS) hold_cells scripts/hold_cells.tcl $(CHECK_DIR)/hold \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CHECK_CELL_LEFS) $(CHECK_TILE_LEF)" LIMIT=$(CHECK_HOLD_LIMIT) \
	    -- DEF_IN=$(CHECK_TOP_DEF) TABLE=$(CHECK_DIR)/hold/$(CHECK_TOP).tsv

# ============================================================================
# Bad inputs
# ============================================================================
# Each exit-criteria check is run once on an input that it must reject, and
# the target passes only on the expected FAIL line. The bad tile has
# scan_out[3] one M4 track above scan_in[3]. The bad block run lacks its
# parasitics, which the insertion check must not pass over. The bad model
# run times the block at SS with the tile's FF view, against the flat table
# that check-liberty wrote.

BAD_DIR := $(CHECK_DIR)/bad

.PHONY: bad-inputs bad-floorplan-tile bad-floorplan-top bad-insertion bad-liberty bad-hold-cells

bad-inputs: bad-floorplan-tile bad-floorplan-top bad-insertion bad-liberty bad-hold-cells

# The block's final DEF with its BUFx6f lane repeaters made delay cells
bad-hold-cells:
	mkdir -p $(BAD_DIR)
	sed -E 's/^( *- lane_[0-9]+_[0-9]+ )BUFx6f_ASAP7_75t_(L|SL) /\1HB1xp67_ASAP7_75t_R /' \
	    $(CHECK_TOP_DEF) > $(BAD_DIR)/delay_repeaters.def
	! cmp -s $(CHECK_TOP_DEF) $(BAD_DIR)/delay_repeaters.def
	DEF_IN=$(BAD_DIR)/delay_repeaters.def TABLE=$(BAD_DIR)/hold.tsv LIMIT=$(CHECK_HOLD_LIMIT) \
	    CELL_LEFS="$(CHECK_CELL_LEFS) $(CHECK_TILE_LEF)" \
	    $(PNR_RUN) scripts/hold_cells.tcl > $(BAD_DIR)/hold.log 2>&1 || true
	grep '^FAIL  hold_cells' $(BAD_DIR)/hold.log

bad-floorplan-tile:
	mkdir -p $(BAD_DIR)
	awk '/^ *- scan_out\[3\] /{pin = 1} pin && /\+ (FIXED|PLACED)/{$$5 += 48; pin = 0} {print}' \
	    $(TILE_DIR)/placed.def > $(BAD_DIR)/moved_pin.def
	! cmp -s $(TILE_DIR)/placed.def $(BAD_DIR)/moved_pin.def
	LEVEL=$(TILE) DEF=$(BAD_DIR)/moved_pin.def \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(BAD_DIR)/floorplan.log 2>&1 || true
	grep '^FAIL  west_east_match' $(BAD_DIR)/floorplan.log

# The block's final DEF with rst_n on the south edge, clk on M8, lanes 0 and
# 2 of issue_data bit 0 swapped, and the first tile's keep-out dropped, one
# fault a file
BAD_TOP_FLOORPLAN = LEVEL=$(CHECK_TOP) DEF=$(BAD_DIR)/$(1).def CELL_LEFS="$(CHECK_CELL_LEFS)" \
                    MACRO_LEFS=$(CHECK_TILE_LEF) $(PNR_RUN) scripts/check_floorplan.tcl \
                    > $(BAD_DIR)/$(1).log 2>&1 || true; \
                    grep '^FAIL  $(2) ' $(BAD_DIR)/$(1).log

bad-floorplan-top:
	mkdir -p $(BAD_DIR)
	awk '/^PINS/{s = 1} /^END PINS/{s = 0} s && /^ *- /{pin = $$2} s && pin == "rst_n" && /\+ FIXED/{$$5 = 96} {print}' \
	    $(CHECK_TOP_DEF) > $(BAD_DIR)/south_reset.def
	awk '/^PINS/{s = 1} /^END PINS/{s = 0} s && /^ *- /{pin = $$2} s && pin == "clk" {sub(/LAYER M7/, "LAYER M8")} {print}' \
	    $(CHECK_TOP_DEF) > $(BAD_DIR)/high_clock.def
	awk -v a='issue_data[0]' -v b='issue_data[280]' \
	    '/^PINS/{s = 1} /^END PINS/{s = 0} s && /^ *- /{pin = $$2} \
	     NR == FNR {if (s && /\+ FIXED/ && (pin == a || pin == b)) at[pin] = $$4 " " $$5; next} \
	     s && /\+ FIXED/ && (pin == a || pin == b) {split(at[pin == a ? b : a], xy, " "); $$4 = xy[1]; $$5 = xy[2]} {print}' \
	    $(CHECK_TOP_DEF) $(CHECK_TOP_DEF) > $(BAD_DIR)/swapped_lanes.def
	awk '/^BLOCKAGES/{$$2 -= 1} !done && /^ *- PLACEMENT RECT/{done = 1; next} {print}' \
	    $(CHECK_TOP_DEF) > $(BAD_DIR)/open_tile.def
	for name in south_reset high_clock swapped_lanes open_tile; do \
	    ! cmp -s $(CHECK_TOP_DEF) $(BAD_DIR)/$$name.def || exit 1; \
	done
	$(call BAD_TOP_FLOORPLAN,south_reset,pin_sides)
	$(call BAD_TOP_FLOORPLAN,high_clock,pin_layers)
	$(call BAD_TOP_FLOORPLAN,swapped_lanes,south_pin_order)
	$(call BAD_TOP_FLOORPLAN,open_tile,tile_keepouts)

bad-insertion:
	mkdir -p $(BAD_DIR)
	$(CHECK_RUNS) clock_insertion scripts/clock_insertion.tcl $(BAD_DIR)/insertion \
	    $(CHECK_DESIGN) MODE=func $(call check_corner,SS) TOP_SPEF=$(BAD_DIR)/missing.spef \
	    > $(BAD_DIR)/insertion.log 2>&1 || true
	grep '^FAIL  block parasitics SS' $(BAD_DIR)/insertion.log

bad-liberty:
	mkdir -p $(BAD_DIR)
	cp $(CHECK_DIR)/liberty/func.SS.tsv $(BAD_DIR)/liberty.func.SS.tsv
	$(CHECK_RUNS) liberty_vs_flat scripts/liberty_vs_flat.tcl $(BAD_DIR)/liberty \
	    $(CHECK_DESIGN) MODE=func VIEW=model $(call check_corner,SS) \
	    TABLE=$(BAD_DIR)/liberty.func.SS.tsv TILE_LIB=$(call CHECK_TILE_LIB,FF) \
	    > $(BAD_DIR)/liberty.log 2>&1 || true
	grep '^FAIL  func SS setup  ' $(BAD_DIR)/liberty.log
