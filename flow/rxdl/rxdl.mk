# ----------------------------------------------------------------------
# rxdl.mk
# Top-level floorplan, grid and placement targets
# ----------------------------------------------------------------------

# ======================================================================
# Inputs
# ======================================================================

PYTHON              ?= python3
PLATFORM_DIR        ?= $(FLOW_HOME)/platforms/asap7
RXDL_OUT            ?= build/rxdl
RXDL_THREADS        ?= 4

RXDL_NETLIST        ?= build/rxdl/synth.v
RXDL_SDC            ?= constraints/rxdl.func.sdc
RXDL_SLICE_LEF      ?= build/rxdl_slice/rxdl_slice.lef
RXDL_QUEUE_LEF      ?= build/rxdl_queue/rxdl_queue.lef
RXDL_SLICE_LIB      ?= build/rxdl_slice/rxdl_slice.slow.lib
RXDL_QUEUE_LIB      ?= build/rxdl_queue/rxdl_queue.slow.lib

# Placed partitions and their settings, for the floorplan check
RXDL_SLICE_DEF      ?= build/rxdl_slice/place.def
RXDL_QUEUE_DEF      ?= build/rxdl_queue/place.def
RXDL_SLICE_SETTINGS ?= flow/rxdl_slice/setup.tcl
RXDL_QUEUE_SETTINGS ?= flow/rxdl_queue/setup.tcl

RXDL_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RXDL_OUT=$(abspath $(RXDL_OUT)) \
  RXDL_THREADS=$(RXDL_THREADS) RXDL_NETLIST=$(abspath $(RXDL_NETLIST)) \
  RXDL_SDC=$(abspath $(RXDL_SDC)) \
  RXDL_SLICE_LEF=$(abspath $(RXDL_SLICE_LEF)) RXDL_QUEUE_LEF=$(abspath $(RXDL_QUEUE_LEF)) \
  RXDL_SLICE_LIB=$(abspath $(RXDL_SLICE_LIB)) RXDL_QUEUE_LIB=$(abspath $(RXDL_QUEUE_LIB))

# A stage writes its log beside its outputs and shows the end of it on
# failure; the layout command comes from the tools include
define rxdl_stage
	@mkdir -p $(RXDL_OUT)
	@echo "rxdl: $(1)"
	@$(RXDL_ENV) $(call layout,flow/rxdl/$(1).tcl,$(RXDL_OUT)/$(1).log) \
	  || { tail -40 $(RXDL_OUT)/$(1).log; exit 1; }
endef

# ======================================================================
# Stages
# ======================================================================

$(RXDL_OUT)/floorplan.odb: flow/rxdl/setup.tcl flow/rxdl/floorplan.tcl \
    $(RXDL_NETLIST) $(RXDL_SDC) $(RXDL_SLICE_LEF) $(RXDL_QUEUE_LEF)
	$(call rxdl_stage,floorplan)

$(RXDL_OUT)/pdn.odb: $(RXDL_OUT)/floorplan.odb flow/rxdl/pdn.tcl
	$(call rxdl_stage,pdn)

$(RXDL_OUT)/placed.def: $(RXDL_OUT)/pdn.odb flow/rxdl/place.tcl
	$(call rxdl_stage,place)

$(RXDL_OUT)/clock.odb: $(RXDL_OUT)/placed.def flow/rxdl/clock.tcl
	$(call rxdl_stage,clock)

.PHONY: floorplan-rxdl place-rxdl clock-rxdl check-floorplan-rxdl check-floorplan-bad ci-rxdl

floorplan-rxdl: $(RXDL_OUT)/pdn.odb

place-rxdl: $(RXDL_OUT)/placed.def

clock-rxdl: $(RXDL_OUT)/clock.odb

# ======================================================================
# Floorplan check
# ======================================================================

RXDL_CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(RXDL_SLICE_LEF) $(RXDL_QUEUE_LEF)

check-floorplan-rxdl: $(RXDL_OUT)/placed.def
	$(PYTHON) scripts/check_floorplan.py $(addprefix --lef ,$(RXDL_CHECK_LEFS)) \
	  --level rxdl $(RXDL_OUT)/placed.def flow/rxdl/setup.tcl \
	  --level rxdl_slice $(RXDL_SLICE_DEF) $(RXDL_SLICE_SETTINGS) \
	  --level rxdl_queue $(RXDL_QUEUE_DEF) $(RXDL_QUEUE_SETTINGS)

# The failing case must fail with exit code 1 on each broken rule, not
# on a parse error
RXDL_BAD_RULES = rxdl:keep-outs rxdl:channels "rxdl:aspect" "rxdl:pin sides" \
  "rxdl:routing layers" "rxdl_slice:utilization" "rxdl_slice:macro orientation" \
  "rxdl_slice:pin sides" "rxdl_slice:routing layers"

check-floorplan-bad:
	@mkdir -p $(RXDL_OUT)
	@$(PYTHON) scripts/check_floorplan.py --lef tests/cases/floorplan_bad.lef \
	  --level rxdl tests/cases/floorplan_bad.def tests/cases/floorplan_bad_settings.tcl \
	  --level rxdl_slice tests/cases/floorplan_bad_slice.def tests/cases/floorplan_bad_slice_settings.mk \
	  > $(RXDL_OUT)/check_floorplan_bad.log; status=$$?; \
	  cat $(RXDL_OUT)/check_floorplan_bad.log; \
	  if [ $$status -ne 1 ]; then echo "check-floorplan-bad: exit $$status, expected 1"; exit 1; fi; \
	  for rule in $(RXDL_BAD_RULES); do \
	    grep -q "^FAIL $$rule" $(RXDL_OUT)/check_floorplan_bad.log \
	      || { echo "check-floorplan-bad: $$rule did not fail"; exit 1; }; \
	  done; \
	  echo "check-floorplan-bad: failed as expected"

ci-rxdl: check-floorplan-bad place-rxdl check-floorplan-rxdl
