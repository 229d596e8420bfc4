# ----------------------------------------------------------------------
# equivalence.mk
# Layout netlist against RTL proofs with eqcheck
# ----------------------------------------------------------------------

# ======================================================================
# Settings
# ======================================================================

EQUIV_LEVELS  := rxdl_slice rxdl_queue rxdl
EQUIV_BUDGET  := 300
EQUIV_THREADS := $(TOOL_THREADS)

# Latest stage that CI lays out at each level
EQUIV_STAGE_rxdl_slice ?= final
EQUIV_STAGE_rxdl_queue ?= final
EQUIV_STAGE_rxdl       ?= final

EQUIV_RTL_rxdl_slice    = $(rxdl_slice_RTL)
EQUIV_RTL_rxdl_queue    = $(rxdl_queue_RTL)
EQUIV_RTL_rxdl          = $(RXDL_RTL)

EQUIV_CLOCKS_rxdl_slice := clk
EQUIV_CLOCKS_rxdl_queue := clk
EQUIV_CLOCKS_rxdl       := clk ring_clk

# The top sees the hardened partitions as boxes, compared at their pins.
# They are given by the same slow views that synthesis reads, because the
# synthesis stages that guide the proof name them as library cells.
EQUIV_BOX_LIBERTY_rxdl  = $(RXDL_SLICE_LIB) $(RXDL_QUEUE_LIB)

# Scan flops are held in functional mode, and the chains' outputs are
# taken off both sides because the RTL ties them low
EQUIV_CONSTANTS         := scan_en=0
EQUIV_REMOVED_PORTS     := scan_out

# Slow corner of all three flavors and the register files, as synthesis
# reads them
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY := $(foreach flavor,RVT LVT SLVT, \
                   $(foreach group,AO INVBUF OA SIMPLE, \
                     $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib.gz)) \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib) \
                 $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib

# Gate inverted in the failing case
EQUIV_BAD_LEVEL  := rxdl_queue
EQUIV_BAD_MASTER := XOR2x2_ASAP7_75t_R
EQUIV_BAD_INTO   := XNOR2x2_ASAP7_75t_R

# ======================================================================
# Steps
# ======================================================================

# $(call reference,TOP,REFERENCE,OPTIONS,SOURCES)
# Kept here and not in tools.mk, whose content is in every synthesis
# stamp, so that a change to it redoes no synthesis
reference = $(SYNTHESIS_TOOL) ref --top $(1) -o $(2) $(3) $(4)

# $(call equivalence_inputs,LEVEL,DIR)
# Reference and findings, the stage netlist and its copy without the
# removed ports, the synthesis stages as hints and the box views, all
# under DIR/in
define equivalence_inputs
rm -rf $(2) && mkdir -p $(2)/in
$(call reference,$(1),$(2)/in/ref.v, \
  $(addprefix --lib ,$(EQUIV_LIBERTY) $(EQUIV_BOX_LIBERTY_$(1))) \
  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $(2)/in/ref.findings, \
  $(EQUIV_RTL_$(1))) > $(2)/reference.log 2>&1 || { cat $(2)/reference.log; exit 1; }
INPUT=$(BUILD)/$(1)/$(EQUIV_STAGE_$(1))/$(1).odb NETLIST=$(2)/$(1).v PROOF_NETLIST=$(2)/in/net.v \
  REMOVE_PORTS="$(EQUIV_REMOVED_PORTS)" $(call layout,$(FLOW_DIR)/common/netlist.tcl,$(2)/netlist.log) \
  || { tail -20 $(2)/netlist.log; exit 1; }
cp -r $(BUILD)/$(1)/synth/stages $(2)/in/stages
$(if $(EQUIV_BOX_LIBERTY_$(1)),cp $(EQUIV_BOX_LIBERTY_$(1)) $(2)/in/)
endef

# $(call equivalence_job,LEVEL,DIR,NETLIST)
equivalence_job = $(PYTHON) tools/equivalence_job.py --top $(1) --reference in/ref.v --netlist $(3) \
  --findings $(2)/in/ref.findings --hints in/stages --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS) \
  $(addprefix --liberty ,$(EQUIV_LIBERTY) $(addprefix in/,$(notdir $(EQUIV_BOX_LIBERTY_$(1))))) \
  $(addprefix --clock ,$(EQUIV_CLOCKS_$(1))) \
  $(addprefix --constant ,$(EQUIV_CONSTANTS)) $(2)/job.yaml

# $(call equivalence_proof,DIR), which leaves the exit code in status.
# The checker refuses a path through a symbolic link, and build is one,
# so it runs in the physical folder. The outer time-out only guards
# against a hang past the checker's own budget.
equivalence_proof = status=0; start=$$SECONDS; \
  ( cd -P $(1) && timeout $$(( $(EQUIV_BUDGET) + 120 )) $(call prove,job.yaml) ) \
    > $(1)/eqcheck.out 2>&1 || status=$$?; \
  seconds=$$(( SECONDS - start )); \
  grep -ho 'Verdict: [A-Z -]*(exit [0-9]*)' $(1)/eqcheck.out || echo "no verdict line in $(1)/eqcheck.out"

# ======================================================================
# Targets
# ======================================================================

# A pass needs exit 0 and the verdict line of an equivalent design. A
# refusal, a crash, the budget or an undecided proof fails.
define equivalence_level
.PHONY: equiv-$(1)
equiv-$(1): $(BUILD)/$(1)/$(EQUIV_STAGE_$(1))/$(1).odb $(BUILD)/$(1)/synth/$(1).v
	@echo "equivalence: $(1), $(EQUIV_STAGE_$(1)) stage"
	@$$(call equivalence_inputs,$(1),$(BUILD)/$(1)/equiv)
	@$$(call equivalence_job,$(1),$(BUILD)/$(1)/equiv,in/net.v)
	@$$(call equivalence_proof,$(BUILD)/$(1)/equiv); \
	if [ $$$$status -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' $(BUILD)/$(1)/equiv/eqcheck.out; then \
	  echo "equiv-$(1): equivalent in $$$$seconds s"; \
	else \
	  echo "equiv-$(1): failed (exit $$$$status) in $$$$seconds s, see $(BUILD)/$(1)/equiv"; exit 1; \
	fi
endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equivalence_level,$(level))))

# The flipped copy must end as not equivalent, exit 1. No answer, a
# refusal or a pass fails the target.
.PHONY: equiv-bad-$(EQUIV_BAD_LEVEL)
equiv-bad-$(EQUIV_BAD_LEVEL): $(BUILD)/$(EQUIV_BAD_LEVEL)/$(EQUIV_STAGE_$(EQUIV_BAD_LEVEL))/$(EQUIV_BAD_LEVEL).odb \
                              $(BUILD)/$(EQUIV_BAD_LEVEL)/synth/$(EQUIV_BAD_LEVEL).v
	@echo "equivalence: $(EQUIV_BAD_LEVEL) with one gate inverted"
	@$(call equivalence_inputs,$(EQUIV_BAD_LEVEL),$(BUILD)/$(EQUIV_BAD_LEVEL)/equiv-bad)
	@$(PYTHON) tests/equivalence/flip_gate.py --master $(EQUIV_BAD_MASTER) --into $(EQUIV_BAD_INTO) \
	  $(BUILD)/$(EQUIV_BAD_LEVEL)/equiv-bad/in/net.v $(BUILD)/$(EQUIV_BAD_LEVEL)/equiv-bad/in/flipped.v
	@$(call equivalence_job,$(EQUIV_BAD_LEVEL),$(BUILD)/$(EQUIV_BAD_LEVEL)/equiv-bad,in/flipped.v)
	@$(call equivalence_proof,$(BUILD)/$(EQUIV_BAD_LEVEL)/equiv-bad); \
	if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(BUILD)/$(EQUIV_BAD_LEVEL)/equiv-bad/eqcheck.out; then \
	  echo "equiv-bad-$(EQUIV_BAD_LEVEL): the inverted gate was found in $$seconds s"; \
	else \
	  echo "equiv-bad-$(EQUIV_BAD_LEVEL): the inverted gate was not found (exit $$status), see $(BUILD)/$(EQUIV_BAD_LEVEL)/equiv-bad"; exit 1; \
	fi

.PHONY: equiv
equiv: $(addprefix equiv-,$(EQUIV_LEVELS)) equiv-bad-$(EQUIV_BAD_LEVEL)

CI_TARGETS += equiv
