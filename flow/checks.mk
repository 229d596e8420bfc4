# ----------------------------------------------------------------------
# checks.mk
# Own checks of the targets and the flat timing
# ----------------------------------------------------------------------

# ======================================================================
# Inputs
# ======================================================================

PYTHON       ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS_DIR   := build/checks

CHECK_CELL_LEFS    := $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CHECK_MACRO_LEFS   := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CHECK_PARTITION_LEFS ?= build/rxdl_slice/views/rxdl_slice.lef build/rxdl_queue/views/rxdl_queue.lef

# Layouts, the final ones unless given on make's command line
CHECK_SLICE_FLOORPLAN ?= build/rxdl_slice/floorplan/rxdl_slice.def
CHECK_QUEUE_FLOORPLAN ?= build/rxdl_queue/floorplan/rxdl_queue.def
CHECK_SLICE_DEF       ?= build/rxdl_slice/final/rxdl_slice.def
CHECK_QUEUE_DEF       ?= build/rxdl_queue/final/rxdl_queue.def
CHECK_TOP_DEF         ?= build/rxdl/final/rxdl.def

# Sign-off reports, and the netlists and parasitics that sign-off extracts
CHECK_SLICE_REPORT ?= build/signoff/rxdl_slice/report.json
CHECK_QUEUE_REPORT ?= build/signoff/rxdl_queue/report.json
CHECK_TOP_REPORT   ?= build/signoff/rxdl/report.json

FLAT_TOP_NETLIST   ?= build/signoff/rxdl/layout/final.v
FLAT_SLICE_NETLIST ?= build/signoff/rxdl_slice/layout/final.v
FLAT_QUEUE_NETLIST ?= build/signoff/rxdl_queue/layout/final.v
FLAT_TOP_SPEF_DIR   ?= build/signoff/rxdl/parasitics
FLAT_SLICE_SPEF_DIR ?= build/signoff/rxdl_slice/parasitics
FLAT_QUEUE_SPEF_DIR ?= build/signoff/rxdl_queue/parasitics

FLAT_CORNERS := slow fast
FLAT_MODES   := func shift

# ======================================================================
# Make functions
# ======================================================================

# $(call flat_env,TOP_SPEF_DIR,SLICE_SPEF_DIR,QUEUE_SPEF_DIR,CORNER,SPEF_NAME)
# Sign-off's parasitics folders hold SS.spef for the slow corner and
# FF.spef for the fast one
flat_env = FLAT_CORNER=$(4) FLAT_TOP_SPEF=$(1)/$(5).spef \
  FLAT_SLICE_SPEF=$(2)/$(5).spef FLAT_QUEUE_SPEF=$(3)/$(5).spef

FLAT_NETLISTS = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  FLAT_QUEUE_NETLIST=$(FLAT_QUEUE_NETLIST)

# $(call expect_failure,LOG,PATTERN,COMMAND)
# A failing case passes only when its check exits 1 on a missed target
# and prints the expected line. Exit 2 is a check that could not run.
expect_failure = status=0; ( $(3) ) > $(1) 2>&1 || status=$$?; cat $(1); \
  if [ $$status -ne 1 ]; then echo "$(1): exit $$status, expected 1"; exit 1; fi; \
  grep -q -e "$(2)" $(1) || { echo "$(1): no line '$(2)'"; exit 1; }; \
  echo "$(notdir $(1)): failed as expected"

# ======================================================================
# Layout figures
# ======================================================================

.PHONY: check-utilization check-channels check-slvt check-hold-share check-ir-budget

check-utilization:
	$(PYTHON) scripts/check_utilization.py $(addprefix --lef ,$(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS)) \
	  --partition $(CHECK_SLICE_FLOORPLAN) $(CHECK_SLICE_DEF) \
	  --partition $(CHECK_QUEUE_FLOORPLAN) $(CHECK_QUEUE_DEF)

check-channels:
	$(PYTHON) scripts/check_channels.py $(addprefix --lef ,$(CHECK_PARTITION_LEFS)) $(CHECK_TOP_DEF)

check-slvt:
	$(PYTHON) scripts/check_slvt.py --partition rxdl_slice $(CHECK_SLICE_DEF) \
	  --partition rxdl_queue $(CHECK_QUEUE_DEF) $(CHECK_TOP_DEF)

check-hold-share:
	$(PYTHON) scripts/check_hold_share.py $(addprefix --lef ,$(CHECK_CELL_LEFS)) \
	  --partition rxdl_slice $(CHECK_SLICE_DEF) --partition rxdl_queue $(CHECK_QUEUE_DEF) $(CHECK_TOP_DEF)

check-ir-budget:
	$(PYTHON) scripts/check_ir_budget.py --partition $(CHECK_SLICE_REPORT) \
	  --partition $(CHECK_QUEUE_REPORT) $(CHECK_TOP_REPORT)

# ======================================================================
# Flat clock figures and timing
# ======================================================================

.PHONY: check-clock flat-timing

# The clock budgets hold at the slow corner in functional mode
check-clock:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/clock.rpt; $(FLAT_NETLISTS) FLAT_SDC=constraints/rxdl.func.sdc FLAT_REPORT=$(CHECKS_DIR)/clock.rpt \
	  $(call flat_env,$(FLAT_TOP_SPEF_DIR),$(FLAT_SLICE_SPEF_DIR),$(FLAT_QUEUE_SPEF_DIR),slow,SS) \
	  $(call layout,scripts/clock_figures.tcl,$(CHECKS_DIR)/clock.log) || status=$$?; \
	  grep -h "^clock:" $(CHECKS_DIR)/clock.log || tail -20 $(CHECKS_DIR)/clock.log; \
	  cat $(CHECKS_DIR)/clock.rpt 2>/dev/null; exit $${status:-0}

# One session for each corner and mode. Every session runs, and the
# target fails if any of them failed.
flat-timing:
	@mkdir -p $(CHECKS_DIR)
	@status=0; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  run=$(CHECKS_DIR)/flat.$$mode.$$corner; rm -f $$run.rpt; \
	  spef=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	  $(FLAT_NETLISTS) FLAT_MODE=$$mode FLAT_SDC=constraints/rxdl.$$mode.sdc FLAT_REPORT=$$run.rpt \
	    $(call flat_env,$(FLAT_TOP_SPEF_DIR),$(FLAT_SLICE_SPEF_DIR),$(FLAT_QUEUE_SPEF_DIR),$$corner,$$spef) \
	    $(call layout,scripts/flat_timing.tcl,$$run.log) || status=1; \
	  grep -h "^flat:" $$run.log || tail -20 $$run.log; \
	done; done; \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  report=$(CHECKS_DIR)/flat.$$mode.$$corner.rpt; \
	  [ -s $$report ] && sed -n 2,3p $$report || echo "$$mode $$corner: no report, FAIL"; \
	done; done > $(CHECKS_DIR)/flat_timing.rows; \
	{ head -qn1 $(CHECKS_DIR)/flat.*.rpt 2>/dev/null | head -1; cat $(CHECKS_DIR)/flat_timing.rows; } \
	  > $(CHECKS_DIR)/flat_timing.rpt; \
	cat $(CHECKS_DIR)/flat_timing.rpt; exit $$status

# Worst flat slack through each partition boundary, setup at the slow
# corner and hold at the fast one, for the as-built budgets
.PHONY: boundary-slack
boundary-slack:
	@mkdir -p $(CHECKS_DIR)
	@status=0; for corner in $(FLAT_CORNERS); do \
	  run=$(CHECKS_DIR)/boundary.$$corner; rm -f $$run.rpt; \
	  spef=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	  $(FLAT_NETLISTS) FLAT_SDC=constraints/rxdl.func.sdc FLAT_REPORT=$$run.rpt \
	    $(call flat_env,$(FLAT_TOP_SPEF_DIR),$(FLAT_SLICE_SPEF_DIR),$(FLAT_QUEUE_SPEF_DIR),$$corner,$$spef) \
	    $(call layout,scripts/boundary_slack.tcl,$$run.log) || status=1; \
	  grep -h "^boundary:" $$run.log || true; cat $$run.rpt 2>/dev/null || tail -20 $$run.log; \
	done; exit $$status

# Router violations and slack of every level's final database, against
# the open items in signoff/pending (keys route_LEVEL)
.PHONY: check-route
check-route: $(BUILD)/rxdl_slice/final/rxdl_slice.odb $(BUILD)/rxdl_queue/final/rxdl_queue.odb \
             $(BUILD)/rxdl/final/rxdl.odb
	$(PYTHON) scripts/check_route.py --pending signoff/pending \
	  --level rxdl_slice $(BUILD)/rxdl_slice/final/figures.txt \
	  --level rxdl_queue $(BUILD)/rxdl_queue/final/figures.txt \
	  --level rxdl $(BUILD)/rxdl/final/figures.txt

# Every check runs to its end whatever the others gave, and the target
# fails if any of them failed. The scan shift and four-state checks of
# the final netlists are among them.
SIGNOFF_CHECKS := check-route check-utilization check-channels check-slvt check-hold-share check-ir-budget \
                  check-clock flat-timing handoff-ports scan-shift xcheck xcheck-netlist

.PHONY: checks
checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=""; for check in $(SIGNOFF_CHECKS); do \
	  echo "==== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then echo "==== $$check PASS"; \
	  else echo "==== $$check FAIL"; failed="$$failed $$check"; fi; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  case " $$failed " in *" $$check "*) echo "FAIL $$check";; *) echo "PASS $$check";; esac; \
	done > $(CHECKS_DIR)/checks.rpt; \
	cat $(CHECKS_DIR)/checks.rpt; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

# ======================================================================
# Failing cases
# ======================================================================

CHECK_CASES := tests/cases

.PHONY: checks-bad check-route-bad check-utilization-bad check-channels-bad check-slvt-bad check-hold-share-bad \
        check-ir-budget-bad check-clock-bad flat-timing-bad

check-utilization-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_failure,$(CHECKS_DIR)/utilization_bad.log,^FAIL rxdl_slice utilization,\
	  $(PYTHON) scripts/check_utilization.py $(addprefix --lef ,$(CHECK_CELL_LEFS) $(CHECK_CASES)/layout_bad.lef) \
	  --partition $(CHECK_CASES)/layout_bad_slice_floorplan.def $(CHECK_CASES)/layout_bad_slice.def)

check-channels-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_failure,$(CHECKS_DIR)/channels_bad.log,^FAIL  14.000 um u_slice1 to u_slice2,\
	  $(PYTHON) scripts/check_channels.py --lef $(CHECK_CASES)/layout_bad.lef $(CHECK_CASES)/layout_bad_top.def)

check-slvt-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_failure,$(CHECKS_DIR)/slvt_bad.log,^FAIL design,\
	  $(PYTHON) scripts/check_slvt.py --partition rxdl_slice $(CHECK_CASES)/layout_bad_slice.def \
	  --partition rxdl_queue $(CHECK_CASES)/layout_bad_queue.def $(CHECK_CASES)/layout_bad_top.def)

check-hold-share-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_failure,$(CHECKS_DIR)/hold_share_bad.log,^FAIL hold buffers,\
	  $(PYTHON) scripts/check_hold_share.py $(addprefix --lef ,$(CHECK_CELL_LEFS) $(CHECK_CASES)/layout_bad.lef) \
	  --partition rxdl_slice $(CHECK_CASES)/layout_bad_slice.def \
	  --partition rxdl_queue $(CHECK_CASES)/layout_bad_queue.def $(CHECK_CASES)/layout_bad_top.def)

# A report without the figure must stop the check as well
check-ir-budget-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_failure,$(CHECKS_DIR)/ir_budget_bad.log,^FAIL static drop,\
	  $(PYTHON) scripts/check_ir_budget.py --partition $(CHECK_CASES)/ir_bad_rxdl_slice.json \
	  --partition $(CHECK_CASES)/ir_bad_rxdl_queue.json $(CHECK_CASES)/ir_bad_rxdl.json)
	@status=0; $(PYTHON) scripts/check_ir_budget.py --partition $(CHECK_CASES)/ir_bad_rxdl_slice.json \
	  --partition $(CHECK_CASES)/ir_bad_rxdl_queue.json $(CHECK_CASES)/ir_bad_rxdl_no_figure.json || status=$$?; \
	  if [ $$status -ne 2 ]; then echo "check-ir-budget-bad: exit $$status without a figure, expected 2"; exit 1; fi

check-clock-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_failure,$(CHECKS_DIR)/clock_bad.log,^FAIL skew in u_queue.*tap window.*insertion delay,\
	  FLAT_TOP_NETLIST=$(CHECK_CASES)/flat_bad_top.v FLAT_SLICE_NETLIST=$(CHECK_CASES)/flat_bad_slice.v \
	  FLAT_QUEUE_NETLIST=$(CHECK_CASES)/flat_bad_queue.v FLAT_CORNER=slow FLAT_SDC=$(CHECK_CASES)/flat_bad.func.sdc \
	  FLAT_TOP_SPEF=$(CHECK_CASES)/flat_bad_top_late_tap.spef FLAT_SLICE_SPEF=$(CHECK_CASES)/flat_bad_slice.spef \
	  FLAT_QUEUE_SPEF=$(CHECK_CASES)/flat_bad_queue.spef FLAT_REPORT=$(CHECKS_DIR)/clock_bad.rpt \
	  $(call layout,scripts/clock_figures.tcl,$(CHECKS_DIR)/clock_bad.run.log) || code=$$?; \
	  cat $(CHECKS_DIR)/clock_bad.rpt; exit $${code:-0})

flat-timing-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_failure,$(CHECKS_DIR)/flat_timing_bad.log,^FAIL negative setup slack.*1 partly annotated,\
	  FLAT_TOP_NETLIST=$(CHECK_CASES)/flat_bad_top.v FLAT_SLICE_NETLIST=$(CHECK_CASES)/flat_bad_slice.v \
	  FLAT_QUEUE_NETLIST=$(CHECK_CASES)/flat_bad_queue.v FLAT_CORNER=slow FLAT_MODE=func \
	  FLAT_SDC=$(CHECK_CASES)/flat_bad.func.sdc FLAT_TOP_SPEF=$(CHECK_CASES)/flat_bad_top_missing_net.spef \
	  FLAT_SLICE_SPEF=$(CHECK_CASES)/flat_bad_slice.spef FLAT_QUEUE_SPEF=$(CHECK_CASES)/flat_bad_queue.spef \
	  FLAT_REPORT=$(CHECKS_DIR)/flat_timing_bad.rpt \
	  $(call layout,scripts/flat_timing.tcl,$(CHECKS_DIR)/flat_timing_bad.run.log) || code=$$?; \
	  head -3 $(CHECKS_DIR)/flat_timing_bad.rpt; exit $${code:-0})

# A listed level fails as well when it misses beyond the figures that
# its item names, and when nothing fails under its item any more
check-route-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_failure,$(CHECKS_DIR)/route_bad.log,^FAIL rxdl_queue: 12 router violations.*not listed,\
	  $(PYTHON) scripts/check_route.py --pending $(CHECK_CASES)/route_bad_pending \
	  --level rxdl_queue $(CHECK_CASES)/route_bad_figures.txt --level rxdl_slice $(CHECK_CASES)/route_clean_figures.txt)
	@$(call expect_failure,$(CHECKS_DIR)/route_worse.log,^FAIL rxdl_slice: 250 router violations.*beyond route_rxdl_slice,\
	  $(PYTHON) scripts/check_route.py --pending $(CHECK_CASES)/route_listed_pending \
	  --level rxdl_slice $(CHECK_CASES)/route_worse_figures.txt)
	@$(call expect_failure,$(CHECKS_DIR)/route_stale.log,^FAIL rxdl_slice: clean and met.*must be removed,\
	  $(PYTHON) scripts/check_route.py --pending $(CHECK_CASES)/route_listed_pending \
	  --level rxdl_slice $(CHECK_CASES)/route_clean_figures.txt)

checks-bad: check-route-bad check-utilization-bad check-channels-bad check-slvt-bad check-hold-share-bad \
            check-ir-budget-bad check-clock-bad flat-timing-bad

CI_TARGETS += checks-bad
