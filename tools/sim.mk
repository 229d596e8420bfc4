# ----------------------------------------------------------------------
# sim.mk
# Simulator command lines of the X check
# ----------------------------------------------------------------------

# ======================================================================
# Settings
# ======================================================================

XCHECK_DIR       := build/xcheck
XCHECK_THREADS   := 2

XCHECK_NETLISTS  := $(BUILD)/rxdl_slice/final/rxdl_slice.v $(BUILD)/rxdl_queue/final/rxdl_queue.v \
                    $(BUILD)/rxdl/final/rxdl.v
XCHECK_MACROS    := tb/macros/fakeregfile_64x64.v tb/macros/fakeregfile_128x64.v

# The kit's models are of the RVT cells only. The netlists also use LVT
# and SLVT cells, whose copies are renamed at run time. dff.v is left
# out, because it redefines flops of the RVT file without their tables.
XCHECK_CELL_KINDS := AO INVBUF OA SEQ SIMPLE
XCHECK_CELL_DIR   := $(XCHECK_DIR)/cells
XCHECK_CELLS      := $(foreach flavor,R L SL,$(foreach kind,$(XCHECK_CELL_KINDS),$(XCHECK_CELL_DIR)/$(kind)_$(flavor).v))

xcheck_force   = $(PYTHON) tests/xcheck/remove_force.py
xcheck_options = --top xcheck_tb --seed 1 --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS)

# $(call xcheck_run,TREE,LOG)
xcheck_run = $(SIMULATION_TOOL) sim -F $(1)/tests/xcheck/files.f $(xcheck_options) > $(2) 2>&1

# $(call xcheck_netlist_run,SLICE,QUEUE,LOG)
xcheck_netlist_run = $(SIMULATION_TOOL) sim -nospecify +define+XCHECK_NETLIST $(XCHECK_CELLS) $(XCHECK_MACROS) \
                     $(1) $(2) $(word 3,$(XCHECK_NETLISTS)) tests/xcheck/xcheck_tb.sv $(xcheck_options) > $(3) 2>&1

# A missing netlist fails the check
define xcheck_netlists_present
for netlist in $(XCHECK_NETLISTS); do \
  if [ ! -s $$netlist ]; then echo "$(1): $$netlist is missing"; exit 1; fi; \
done
endef

# A pass needs exit 0, the pass line and no failure line
# $(call xcheck_passed,NAME,LOG)
define xcheck_passed
grep '^XCHECK' $(2) || true; \
if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(2) || grep -q 'XCHECK FAIL' $(2); then \
  echo "$(1): failed (exit $$status, $$seconds s), see $(2)"; exit 1; \
fi; \
echo "$(1): passed in $$seconds s"
endef

# A fault is caught only by exit 1 and the failure line of its own
# probe, not by a build error or the time-out.
# $(call xcheck_caught,NAME,GATE,LOG)
define xcheck_caught
expect="XCHECK FAIL $$($(xcheck_force) expect $(2)) at clk cycle"; \
if [ $$status -eq 1 ] && grep -qF -- "$$expect" $(3); then \
  grep -F -- "$$expect" $(3); echo "$(1): $(2) caught (exit $$status, $$seconds s)"; \
else \
  echo "$(1): $(2) not caught (exit $$status, $$seconds s), see $(3)"; missed="$$missed $(2)"; \
fi
endef

# ======================================================================
# Targets
# ======================================================================

.PHONY: xcheck xcheck-fault xcheck-netlist xcheck-netlist-fault xcheck-cells ci-xcheck

# RTL
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@status=0; SECONDS=0; $(call xcheck_run,.,$(XCHECK_DIR)/xcheck.log) || status=$$?; seconds=$$SECONDS; \
	$(call xcheck_passed,xcheck,$(XCHECK_DIR)/xcheck.log)

# Every gate in turn, each in its own copy of the RTL
xcheck-fault:
	@rm -rf $(XCHECK_DIR)/fault
	@gates=$$($(xcheck_force) list); [ -n "$$gates" ]; \
	missed=""; for gate in $$gates; do \
	  tree=$(XCHECK_DIR)/fault/$$gate; mkdir -p $$tree; cp -r rtl tb tests $$tree/; \
	  $(xcheck_force) rtl $$gate $$tree; \
	  status=0; SECONDS=0; $(call xcheck_run,$$tree,$$tree/xcheck.log) || status=$$?; seconds=$$SECONDS; \
	  $(call xcheck_caught,xcheck-fault,$$gate,$$tree/xcheck.log); \
	done; \
	if [ -n "$$missed" ]; then echo "xcheck-fault: not caught:$$missed"; exit 1; fi; \
	echo "xcheck-fault: every gate caught"

# Cell models of the netlists
xcheck-cells:
	@rm -rf $(XCHECK_CELL_DIR)
	@mkdir -p $(XCHECK_CELL_DIR)
	@for kind in $(XCHECK_CELL_KINDS); do \
	  source=$$(ls $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$${kind}_RVT_*.v); \
	  for flavor in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$source > $(XCHECK_CELL_DIR)/$${kind}_$$flavor.v; \
	  done; \
	done

# Final netlists of the top and both partitions
xcheck-netlist: xcheck-cells
	@$(call xcheck_netlists_present,xcheck-netlist)
	@status=0; SECONDS=0; \
	$(call xcheck_netlist_run,$(word 1,$(XCHECK_NETLISTS)),$(word 2,$(XCHECK_NETLISTS)),$(XCHECK_DIR)/netlist.log) \
	  || status=$$?; seconds=$$SECONDS; \
	$(call xcheck_passed,xcheck-netlist,$(XCHECK_DIR)/netlist.log)

# Every gate in turn, in a copy of its level's netlist. The copies are
# removed after their run.
xcheck-netlist-fault: xcheck-cells
	@$(call xcheck_netlists_present,xcheck-netlist-fault)
	@rm -rf $(XCHECK_DIR)/netlist-fault
	@gates=$$($(xcheck_force) list); [ -n "$$gates" ]; \
	missed=""; for gate in $$gates; do \
	  folder=$(XCHECK_DIR)/netlist-fault/$$gate; mkdir -p $$folder; \
	  slice=$(word 1,$(XCHECK_NETLISTS)); queue=$(word 2,$(XCHECK_NETLISTS)); \
	  level=$$($(xcheck_force) level $$gate); \
	  if [ $$level = rxdl_slice ]; then \
	    $(xcheck_force) netlist $$gate $$slice $$folder/$$level.v; slice=$$folder/$$level.v; \
	  else \
	    $(xcheck_force) netlist $$gate $$queue $$folder/$$level.v; queue=$$folder/$$level.v; \
	  fi; \
	  status=0; SECONDS=0; $(call xcheck_netlist_run,$$slice,$$queue,$$folder/xcheck.log) || status=$$?; \
	  seconds=$$SECONDS; rm -f $$folder/$$level.v; \
	  $(call xcheck_caught,xcheck-netlist-fault,$$gate,$$folder/xcheck.log); \
	done; \
	if [ -n "$$missed" ]; then echo "xcheck-netlist-fault: not caught:$$missed"; exit 1; fi; \
	echo "xcheck-netlist-fault: every gate caught"

# CI runs the netlist forms once every level has its final database
ci-xcheck: final-rxdl_slice final-rxdl_queue final-rxdl
	@$(MAKE) --no-print-directory xcheck-netlist xcheck-netlist-fault

CI_TARGETS += xcheck xcheck-fault ci-xcheck

# ======================================================================
# Bench latency and 1-flit rate at CLASS_ENTRIES 1
# ======================================================================

ENTRIES_DIR     := build/entries1
ENTRIES_TIMEOUT := 300
ENTRIES_MODELS  := tb/macros/fakeregfile_64x64.v tb/macros/fakeregfile_128x64.v tb/cells/ICGx1_ASAP7_75t_R.sv

# The spread and group latency runs and the 1-flit rate run of the top's
# bench, with the design built at CLASS_ENTRIES 1. A pass needs exit 0,
# the pass line, no failure line and the design's own report of its
# size, from each run.
ENTRIES_TESTS   := latency_spread latency_groups single1

.PHONY: latency-entries1
latency-entries1:
	@mkdir -p $(ENTRIES_DIR)
	@$(PYTHON) -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))" \
	  > $(ENTRIES_DIR)/files.f
	@for model in $(ENTRIES_MODELS); do echo $$model >> $(ENTRIES_DIR)/files.f; done
	@failed=0; for test in $(ENTRIES_TESTS); do \
	  log=$(ENTRIES_DIR)/$$test.log; status=0; SECONDS=0; \
	  timeout $(ENTRIES_TIMEOUT) $(SIMULATION_TOOL) sim -f $(ENTRIES_DIR)/files.f +define+RXDL_CLASS_ENTRIES=1 \
	    --top rxdl_tb --seed 1 --timescale 1ns/1ps --threads 2 --build-threads 2 +test=$$test \
	    > $$log 2>&1 || status=$$?; seconds=$$SECONDS; \
	  grep -E '^FIGURE (class_entries|.*first_word_latency_cycles|groups_.*|single1_flit_rate_pct)|^BENCH' $$log || true; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log || \
	     ! grep -q '^FIGURE class_entries 1$$' $$log; then \
	    echo "latency-entries1: $$test failed (exit $$status, $$seconds s), see $$log"; failed=1; \
	  else \
	    echo "latency-entries1: $$test passed in $$seconds s"; \
	  fi; \
	done; exit $$failed

CI_TARGETS += latency-entries1
