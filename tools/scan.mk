# ----------------------------------------------------------------------
# scan.mk
# Scan shift simulation of the final netlists
# ----------------------------------------------------------------------

# ======================================================================
# Settings
# ======================================================================

SCAN_DIR     ?= build/scan
SCAN_LEVELS  := rxdl_slice rxdl_queue rxdl
SCAN_TIMEOUT := 900

# The simulator runs one worker beside its main thread, so a run takes
# two cores
SCAN_THREADS := 1

SCAN_CHAINS_rxdl_slice := 8
SCAN_CHAINS_rxdl_queue := 8
SCAN_CHAINS_rxdl       := 45

scan_layout  = $(BUILD)/$(1)/final/$(1).def
scan_netlist = $(BUILD)/$(1)/final/$(1).v

SCAN_LAYOUTS_rxdl_slice  := $(call scan_layout,rxdl_slice)
SCAN_LAYOUTS_rxdl_queue  := $(call scan_layout,rxdl_queue)
SCAN_LAYOUTS_rxdl        := $(call scan_layout,rxdl) $(SCAN_LAYOUTS_rxdl_slice) $(SCAN_LAYOUTS_rxdl_queue)
SCAN_NETLISTS_rxdl_slice := $(call scan_netlist,rxdl_slice)
SCAN_NETLISTS_rxdl_queue := $(call scan_netlist,rxdl_queue)
SCAN_NETLISTS_rxdl       := $(call scan_netlist,rxdl_slice) $(call scan_netlist,rxdl_queue) $(call scan_netlist,rxdl)

SCAN_PARTITIONS_rxdl := --partition rxdl_slice $(SCAN_LAYOUTS_rxdl_slice) $(SCAN_CHAINS_rxdl_slice) \
                        --partition rxdl_queue $(SCAN_LAYOUTS_rxdl_queue) $(SCAN_CHAINS_rxdl_queue)

SCAN_DEFINES_rxdl_slice := -D SCAN_DUT=rxdl_slice
SCAN_DEFINES_rxdl_queue := -D SCAN_DUT=rxdl_queue
SCAN_DEFINES_rxdl       := -D SCAN_TOP

SCAN_LEFS   := $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SCAN_KIT    := $(foreach group,AO INVBUF OA SIMPLE,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
               $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SCAN_MACROS := tb/macros/fakeregfile_64x64.v tb/macros/fakeregfile_128x64.v

# The broken copy skips one flop of a slice chain
SCAN_BAD_DIR      := $(SCAN_DIR)/broken
SCAN_BAD_CHAIN    := 3
SCAN_BAD_POSITION := 100

# ======================================================================
# Make functions
# ======================================================================

# $(call scan_inputs,FILES): a missing input stops the check
scan_inputs = for file in $(1); do \
  [ -s $$file ] || { echo "SCAN FAIL: no $$file"; exit 2; }; done

# $(call scan_trace,LEVEL,FOLDER)
scan_trace = $(PYTHON) scripts/scan_chains.py trace $(addprefix --lef ,$(SCAN_LEFS)) $(SCAN_PARTITIONS_$(1)) \
  --chains $(SCAN_CHAINS_$(1)) --out $(2) $(1) $(call scan_layout,$(1)) > $(2)/trace.log \
  || { tail -1 $(2)/trace.log; exit 2; }; tail -1 $(2)/trace.log

# $(call scan_models,FOLDER,NETLISTS)
scan_models = $(PYTHON) scripts/scan_chains.py models $(addprefix --kit ,$(SCAN_KIT)) --out $(1)/cells.v $(2) \
  > $(1)/models.log || { cat $(1)/models.log; exit 2; }

# $(call scan_simulate,FOLDER,DEFINES,NETLISTS)
scan_simulate = timeout $(SCAN_TIMEOUT) $(SIMULATION_TOOL) sim --top scan_tb --seed 1 \
  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) -nospecify +incdir+$(1) $(2) \
  $(1)/cells.v $(SCAN_MACROS) $(3) tb/scan/scan_tb.sv > $(1)/shift.log 2>&1

# $(call scan_verdict,FOLDER,EXIT)
scan_verdict = $(PYTHON) scripts/scan_chains.py verdict --chains $(1)/chains.json --exit-code $(2) $(1)/shift.log

# ======================================================================
# Targets
# ======================================================================

.PHONY: scan-shift scan-shift-bad ci-scan $(addprefix scan-shift-,$(SCAN_LEVELS))

# One level: chains traced from its final DEF, shifted through its final
# netlist, and the log judged against the trace
$(addprefix scan-shift-,$(SCAN_LEVELS)): scan-shift-%:
	@mkdir -p $(SCAN_DIR)/$*
	@rm -f $(SCAN_DIR)/$*/chains.json $(SCAN_DIR)/$*/shift.log $(SCAN_DIR)/$*/verdict.log
	@$(call scan_inputs,$(SCAN_LAYOUTS_$*) $(SCAN_NETLISTS_$*))
	@start=$$(date +%s.%N); $(call scan_trace,$*,$(SCAN_DIR)/$*); \
	middle=$$(date +%s.%N); $(call scan_models,$(SCAN_DIR)/$*,$(SCAN_NETLISTS_$*)); \
	code=0; $(call scan_simulate,$(SCAN_DIR)/$*,$(SCAN_DEFINES_$*),$(SCAN_NETLISTS_$*)) || code=$$?; \
	end=$$(date +%s.%N); \
	status=0; $(call scan_verdict,$(SCAN_DIR)/$*,$$code) > $(SCAN_DIR)/$*/verdict.log || status=$$?; \
	grep -v '^SCAN PASS [a-z_]* chain [0-9]' $(SCAN_DIR)/$*/verdict.log || true; \
	awk -v level=$* -v start=$$start -v middle=$$middle -v end=$$end 'BEGIN { \
	  printf "scan-shift %s: trace %.1f s, shift %.1f s\n", level, middle - start, end - middle }' \
	  | tee $(SCAN_DIR)/$*/time.txt; \
	exit $$status

# Every level runs, and the target fails if any of them failed
scan-shift:
	@status=0; for level in $(SCAN_LEVELS); do \
	  $(MAKE) --no-print-directory scan-shift-$$level || status=1; done; exit $$status

# The broken copy must fail on a chain's bits, not on a trace or build
# error or the time-out
scan-shift-bad:
	@mkdir -p $(SCAN_BAD_DIR)
	@rm -f $(SCAN_BAD_DIR)/*
	@$(call scan_inputs,$(SCAN_LAYOUTS_rxdl_slice) $(SCAN_NETLISTS_rxdl_slice))
	@$(call scan_trace,rxdl_slice,$(SCAN_BAD_DIR))
	@$(PYTHON) scripts/scan_chains.py break --chains $(SCAN_BAD_DIR)/chains.json --chain $(SCAN_BAD_CHAIN) \
	  --position $(SCAN_BAD_POSITION) --out $(SCAN_BAD_DIR)/rxdl_slice.v $(SCAN_NETLISTS_rxdl_slice)
	@$(call scan_models,$(SCAN_BAD_DIR),$(SCAN_BAD_DIR)/rxdl_slice.v)
	@$(call expect_failure,$(SCAN_BAD_DIR)/verdict.log,^SCAN FAIL rxdl_slice chain $(SCAN_BAD_CHAIN): [0-9]* of [0-9]* bits differ,\
	  code=0; $(call scan_simulate,$(SCAN_BAD_DIR),$(SCAN_DEFINES_rxdl_slice),$(SCAN_BAD_DIR)/rxdl_slice.v) || code=$$?; \
	  $(call scan_verdict,$(SCAN_BAD_DIR),$$code))

# CI runs both once every level has its final database
ci-scan: final-rxdl_slice final-rxdl_queue final-rxdl
	@$(MAKE) --no-print-directory scan-shift scan-shift-bad

CI_TARGETS += ci-scan
