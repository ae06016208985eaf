# ============================================================================
# tools.mk : tool names, options and recipes of the flow
# ============================================================================

# Layout results repeat exactly only at one thread count, so it is fixed
THREADS := 6

SYNTH := gatesyn
PNR   := laypnr

# ============================================================================
# Synthesis
# ============================================================================
# The constraints source the port-budget procedures from the sign-off folder.

SDC_SOURCE_DIR := /opt/signoff
export SDC_SOURCE_DIR

SYNTH_RUN = $(SYNTH) --run-record $(@D)/run.json tools/synth.tcl

# ============================================================================
# Layout
# ============================================================================

PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# ============================================================================
# Equivalence
# ============================================================================
# $(call equiv_run,DESIGN,RTL files,netlist,stages,folder)

equiv_run = tools/equiv.sh $(1) "$(2)" $(3) $(4) $(5)

# $(call equiv_netlists_run,DESIGN,golden netlist,candidate netlist,folder)

equiv_netlists_run = tools/equiv_netlists.sh $(1) $(2) $(3) $(4)

# $(call equiv_disproved,log), $(call equiv_undecided,log): true when the
# equivalence log ends with a difference found, or with no decision
equiv_disproved = grep 'Verdict: NOT-EQUIVALENT' $(1)
equiv_undecided = grep 'Verdict: INCONCLUSIVE' $(1)
