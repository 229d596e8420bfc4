# ----------------------------------------------------------------------
# tools.mk
# Command lines of the four project tools
# ----------------------------------------------------------------------

# ======================================================================
# Tools
# ======================================================================

SYNTHESIS_TOOL   := gatesyn
LAYOUT_TOOL      := laypnr
SIMULATION_TOOL  := poppy
EQUIVALENCE_TOOL := eqcheck

TOOL_THREADS     := 4

# ======================================================================
# Command lines
# ======================================================================

# $(call synthesize,TOP,NETLIST,SDC,REPORT_DIR,RESET,SOURCES)
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) $(6)

# $(call synthesis_summary,LOG): the clock-relaxation warning, if any
synthesis_summary = grep -h "FLOW-040" $(1) || true

# $(call lint,TOP,SOURCES,MODELS)
lint = $(SYNTHESIS_TOOL) lint --top $(1) $(foreach model,$(3),-v $(model)) $(2)

# Hooks that replace plain steps of the flow with the layout tool's own
LAYOUT_HOOKS     := tools/hooks/routed.tcl

# $(call layout,SCRIPT,LOG)
layout = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -no_init -no_splash -threads $(TOOL_THREADS) -exit -log $(2) $(1) > /dev/null

# $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIMULATION_TOOL) sim -f $(1) --top $(2) --seed $(3)

# $(call prove,JOB)
prove = $(EQUIVALENCE_TOOL) --config $(1)

TOOL_VERSIONS = $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) --version; \
                $(SIMULATION_TOOL) --version; $(EQUIVALENCE_TOOL) --version
