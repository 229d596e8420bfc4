# ----------------------------------------------------------------------
# sim.mk
# Simulator command lines of the X check
# ----------------------------------------------------------------------

# ======================================================================
# Settings
# ======================================================================

XCHECK_DIR       := build/xcheck
XCHECK_THREADS   := 2
XCHECK_FAULT     := tests/xcheck/faults/no_gate_force.patch
XCHECK_FAULT_DIR := $(XCHECK_DIR)/no_gate_force

# $(call xcheck_run,TREE,LOG)
xcheck_run = $(SIMULATION_TOOL) sim -F $(1)/tests/xcheck/files.f --top xcheck_tb --seed 1 \
             --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) > $(2) 2>&1

# ======================================================================
# Targets
# ======================================================================

.PHONY: xcheck xcheck-fault

# A pass needs exit 0, the pass line and no failure line
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@status=0; $(call xcheck_run,.,$(XCHECK_DIR)/xcheck.log) || status=$$?; \
	grep '^XCHECK' $(XCHECK_DIR)/xcheck.log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log \
	   || grep -q 'XCHECK FAIL' $(XCHECK_DIR)/xcheck.log; then \
	  echo "xcheck: failed (exit $$status), see $(XCHECK_DIR)/xcheck.log"; exit 1; \
	fi

# The patched copy must fail on an unknown port, not on a build error or
# the time-out, so the failure line must name a port.
xcheck-fault:
	@rm -rf $(XCHECK_FAULT_DIR)
	@mkdir -p $(XCHECK_FAULT_DIR)
	@cp -r rtl tb tests $(XCHECK_FAULT_DIR)/
	@patch -s -d $(XCHECK_FAULT_DIR) -p1 < $(XCHECK_FAULT)
	@status=0; $(call xcheck_run,$(XCHECK_FAULT_DIR),$(XCHECK_FAULT_DIR)/xcheck.log) || status=$$?; \
	grep '^XCHECK' $(XCHECK_FAULT_DIR)/xcheck.log || true; \
	if [ $$status -ne 0 ] && grep -q '^XCHECK FAIL .* unknown at clk cycle' $(XCHECK_FAULT_DIR)/xcheck.log; then \
	  echo "xcheck-fault: the fault was found (exit $$status)"; \
	else \
	  echo "xcheck-fault: the fault was not found (exit $$status), see $(XCHECK_FAULT_DIR)/xcheck.log"; exit 1; \
	fi
