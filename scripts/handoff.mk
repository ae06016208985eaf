# ============================================================================
# handoff.mk : views, netlists and parasitics for chip integration
# ============================================================================

HANDOFF     ?= build/handoff
SIGNOFF_OUT ?= build/signoff

# The layouts, views and libraries that are handed over, those of the
# level flows unless a release names others
HANDOFF_TILE_FINAL ?= $(TILE_FINAL)
HANDOFF_TILE_VIEWS ?= $(TILE_VIEWS)
HANDOFF_TOP_FINAL  ?= $(TOP_FINAL)
HANDOFF_TILE_LIB   ?= $(TILE_LIB)
HANDOFF_TOP_LIBS   ?= $(LIB_FILES) $(HANDOFF_TILE_LIB)

# ============================================================================
# Copies
# ============================================================================
# Views and layouts as the flow wrote them, and the parasitics that sign-off
# extracted for each corner.

HANDOFF_COPIES := $(HANDOFF)/$(TILE).lef $(HANDOFF)/$(TILE).gds \
                  $(HANDOFF)/$(TILE)_ss.lib $(HANDOFF)/$(TILE)_tt.lib $(HANDOFF)/$(TILE)_ff.lib \
                  $(HANDOFF)/$(TILE)_ss.spef $(HANDOFF)/$(TILE)_tt.spef $(HANDOFF)/$(TILE)_ff.spef \
                  $(HANDOFF)/$(TOP).gds \
                  $(HANDOFF)/$(TOP)_ss.spef $(HANDOFF)/$(TOP)_tt.spef $(HANDOFF)/$(TOP)_ff.spef

$(HANDOFF)/$(TILE).lef:     $(HANDOFF_TILE_VIEWS)/$(TILE).lef
$(HANDOFF)/$(TILE).gds:     $(HANDOFF_TILE_FINAL).gds
$(HANDOFF)/$(TILE)_ss.lib:  $(HANDOFF_TILE_VIEWS)/$(TILE)_ss.lib
$(HANDOFF)/$(TILE)_tt.lib:  $(HANDOFF_TILE_VIEWS)/$(TILE)_tt.lib
$(HANDOFF)/$(TILE)_ff.lib:  $(HANDOFF_TILE_VIEWS)/$(TILE)_ff.lib
$(HANDOFF)/$(TILE)_ss.spef: $(SIGNOFF_OUT)/$(TILE)/parasitics/SS.spef
$(HANDOFF)/$(TILE)_tt.spef: $(SIGNOFF_OUT)/$(TILE)/parasitics/TT.spef
$(HANDOFF)/$(TILE)_ff.spef: $(SIGNOFF_OUT)/$(TILE)/parasitics/FF.spef
$(HANDOFF)/$(TOP).gds:      $(HANDOFF_TOP_FINAL).gds
$(HANDOFF)/$(TOP)_ss.spef:  $(SIGNOFF_OUT)/$(TOP)/parasitics/SS.spef
$(HANDOFF)/$(TOP)_tt.spef:  $(SIGNOFF_OUT)/$(TOP)/parasitics/TT.spef
$(HANDOFF)/$(TOP)_ff.spef:  $(SIGNOFF_OUT)/$(TOP)/parasitics/FF.spef

$(HANDOFF_COPIES):
	mkdir -p $(@D)
	cp $< $@

# Sign-off empties its folder and extracts afresh at every run, so its
# parasitics are stale, or gone, once the layout is newer. Nothing here
# runs the sign-off itself.
$(SIGNOFF_OUT)/$(TILE)/parasitics/%.spef: $(HANDOFF_TILE_FINAL).def
	@echo "handoff: $@ is missing or older than $<, the tile's sign-off must run first" >&2
	@exit 1

$(SIGNOFF_OUT)/$(TOP)/parasitics/%.spef: $(HANDOFF_TOP_FINAL).def
	@echo "handoff: $@ is missing or older than $<, the block's sign-off must run first" >&2
	@exit 1

# ============================================================================
# Netlists and constraints
# ============================================================================
# Written from the final databases, one tool run for each mode. The block's
# netlist comes with and without its physical-only cells.

HANDOFF_WRITTEN := $(HANDOFF)/$(TILE).v $(HANDOFF)/$(TILE)_func.sdc $(HANDOFF)/$(TILE)_shift.sdc \
                   $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_physical.v \
                   $(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP)_shift.sdc

HANDOFF_TILE_RUN = STAGE_IN=$(HANDOFF_TILE_FINAL).odb SPEF=$(HANDOFF_TILE_FINAL).spef SDC=$(TILE_SDC) $(PNR_RUN)
HANDOFF_TOP_RUN  = STAGE_IN=$(HANDOFF_TOP_FINAL).odb SPEF=$(HANDOFF_TOP_FINAL).spef SDC=$(TOP_SDC) \
                   LIB_FILES="$(HANDOFF_TOP_LIBS)" $(PNR_RUN)

$(HANDOFF)/$(TILE).v $(HANDOFF)/$(TILE)_func.sdc &: $(HANDOFF_TILE_FINAL).odb $(HANDOFF_TILE_FINAL).spef $(TILE_SDC) \
                                                     scripts/handoff.tcl
	mkdir -p $(@D)
	MODE=func SDC_OUT=$(HANDOFF)/$(TILE)_func.sdc NETLIST_OUT=$(HANDOFF)/$(TILE).v \
	    $(HANDOFF_TILE_RUN) scripts/handoff.tcl 2>&1 | tee $(TILE_DIR)/logs/handoff_func.log

$(HANDOFF)/$(TILE)_shift.sdc: $(HANDOFF_TILE_FINAL).odb $(HANDOFF_TILE_FINAL).spef $(TILE_SDC) scripts/handoff.tcl
	mkdir -p $(@D)
	MODE=shift SDC_OUT=$@ \
	    $(HANDOFF_TILE_RUN) scripts/handoff.tcl 2>&1 | tee $(TILE_DIR)/logs/handoff_shift.log

$(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_physical.v $(HANDOFF)/$(TOP)_func.sdc &: \
        $(HANDOFF_TOP_FINAL).odb $(HANDOFF_TOP_FINAL).spef $(TOP_SDC) $(HANDOFF_TILE_LIB) scripts/handoff.tcl
	mkdir -p $(@D)
	MODE=func SDC_OUT=$(HANDOFF)/$(TOP)_func.sdc NETLIST_OUT=$(HANDOFF)/$(TOP).v \
	    PHYSICAL_OUT=$(HANDOFF)/$(TOP)_physical.v \
	    $(HANDOFF_TOP_RUN) scripts/handoff.tcl 2>&1 | tee $(TOP_DIR)/logs/handoff_func.log

$(HANDOFF)/$(TOP)_shift.sdc: $(HANDOFF_TOP_FINAL).odb $(HANDOFF_TOP_FINAL).spef $(TOP_SDC) $(HANDOFF_TILE_LIB) scripts/handoff.tcl
	mkdir -p $(@D)
	MODE=shift SDC_OUT=$@ \
	    $(HANDOFF_TOP_RUN) scripts/handoff.tcl 2>&1 | tee $(TOP_DIR)/logs/handoff_shift.log

# ============================================================================
# Manifest
# ============================================================================
# Written at every call, with the commit of the checkout. A file that the
# list no longer names is removed, so that the folder holds one build only.
# Changes under runs/ are not counted as uncommitted, because every sign-off
# run adds its figures to the run table there.

HANDOFF_FILES := $(HANDOFF_COPIES) $(HANDOFF_WRITTEN)

.PHONY: handoff

handoff: $(HANDOFF_FILES)
	for file in $(HANDOFF)/*; do \
	    case " $(HANDOFF_FILES) $(HANDOFF)/manifest.txt " in \
	        *" $$file "*) ;; \
	        *) echo "handoff: removing $$file, which this build does not write"; rm -f "$$file" ;; \
	    esac; \
	done
	commit=$$(git rev-parse HEAD 2>/dev/null || echo unknown); \
	git diff --quiet HEAD -- . ':!runs' 2>/dev/null || commit="$$commit with uncommitted changes"; \
	{ echo "# Maracaibo-TA hand-off, commit $$commit"; \
	  printf '# %-26s %12s  %s\n' file bytes sha256; \
	  for file in $(sort $(notdir $(HANDOFF_FILES))); do \
	      printf '%-28s %12d  %s\n' $$file $$(stat -c %s $(HANDOFF)/$$file) \
	          $$(sha256sum $(HANDOFF)/$$file | cut -d ' ' -f 1); \
	  done; } > $(HANDOFF)/manifest.txt
	cat $(HANDOFF)/manifest.txt
