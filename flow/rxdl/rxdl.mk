# ----------------------------------------------------------------------
# rxdl.mk
# Top-level synthesis, layout, checks and CI targets
# ----------------------------------------------------------------------

# ======================================================================
# Inputs
# ======================================================================

PYTHON         ?= python3
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
RXDL_DIR       := build/rxdl

RXDL_RTL       := rtl/rxdl_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
RXDL_SDC       := constraints/rxdl.func.sdc
RXDL_NETLIST   := $(RXDL_DIR)/synth/rxdl.v

# Views and placed layouts of the partitions
RXDL_SLICE_LEF := build/rxdl_slice/views/rxdl_slice.lef
RXDL_QUEUE_LEF := build/rxdl_queue/views/rxdl_queue.lef
RXDL_SLICE_LIB := build/rxdl_slice/views/rxdl_slice_slow.lib
RXDL_QUEUE_LIB := build/rxdl_queue/views/rxdl_queue_slow.lib
RXDL_SLICE_DEF := build/rxdl_slice/place/rxdl_slice.def
RXDL_QUEUE_DEF := build/rxdl_queue/place/rxdl_queue.def
# A stage's DEF is written with its database
$(RXDL_SLICE_DEF): build/rxdl_slice/place/rxdl_slice.odb ;
$(RXDL_QUEUE_DEF): build/rxdl_queue/place/rxdl_queue.odb ;

RXDL_VIEWS     := $(RXDL_SLICE_LEF) $(RXDL_QUEUE_LEF) $(RXDL_SLICE_LIB) $(RXDL_QUEUE_LIB) \
                  $(subst _slow.lib,_fast.lib,$(RXDL_SLICE_LIB) $(RXDL_QUEUE_LIB))

RXDL_ENV = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) RXDL_SDC=$(RXDL_SDC) \
  RXDL_SLICE_LEF=$(RXDL_SLICE_LEF) RXDL_QUEUE_LEF=$(RXDL_QUEUE_LEF) \
  RXDL_SLICE_LIB=$(RXDL_SLICE_LIB) RXDL_QUEUE_LIB=$(RXDL_QUEUE_LIB)

# ======================================================================
# Synthesis
# ======================================================================

# The partitions are boxes given by their slow timing views
$(RXDL_DIR)/synth/stamp: FORCE $(RXDL_SLICE_LEF) $(RXDL_QUEUE_LEF)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(RXDL_RTL) $(RXDL_SDC) $(RXDL_SLICE_LIB) $(RXDL_QUEUE_LIB) tools/synth.tcl tools/tools.mk

$(RXDL_NETLIST): $(RXDL_DIR)/synth/stamp
	@echo "synthesis: rxdl"
	$(call synthesize,rxdl,$@,$(RXDL_SDC),$(@D),"rst_n ring_rst_n",$(RXDL_RTL) $(RXDL_SLICE_LIB) $(RXDL_QUEUE_LIB)) \
	  > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@$(call synthesis_summary,$(@D)/synth.log)

# ======================================================================
# Layout stages
# ======================================================================

# $(call rxdl_stage,STAGE,INPUT,OTHER_SCRIPTS)
# A stage reads INPUT and writes build/rxdl/STAGE/rxdl.odb and rxdl.def.
# Its stamp covers the input, the views, the constraints and the
# scripts, so that a stage is redone only for a changed content.
define rxdl_stage
$(RXDL_DIR)/$(1)/stamp: FORCE $(2) $(RXDL_SLICE_LEF) $(RXDL_QUEUE_LEF)
	@mkdir -p $$(@D)
	@$(STAMP) $$@ $(2) $(RXDL_VIEWS) $(RXDL_SDC) flow/common/scan.tcl flow/common/router.tcl $(LAYOUT_HOOKS) flow/rxdl/setup.tcl flow/rxdl/$(1).tcl $(3)

$(RXDL_DIR)/$(1)/rxdl.odb: $(RXDL_DIR)/$(1)/stamp
	@echo "$(1): rxdl"
	@$(RXDL_ENV) STAGE_DIR=$$(@D) INPUT=$(2) \
	  $$(call layout,flow/rxdl/$(1).tcl,$$(@D)/$(1).log) \
	  || { tail -40 $$(@D)/$(1).log; exit 1; }
	@grep -h "^$(1):" $$(@D)/$(1).log || true

.PHONY: $(1)-rxdl
$(1)-rxdl: $(RXDL_DIR)/$(1)/rxdl.odb
endef

$(eval $(call rxdl_stage,floorplan,$(RXDL_NETLIST)))
$(eval $(call rxdl_stage,pdn,$(RXDL_DIR)/floorplan/rxdl.odb))
$(eval $(call rxdl_stage,place,$(RXDL_DIR)/pdn/rxdl.odb,flow/rxdl/construct.tcl))
$(eval $(call rxdl_stage,clock,$(RXDL_DIR)/place/rxdl.odb,flow/rxdl/construct.tcl flow/common/eco.tcl))
$(eval $(call rxdl_stage,groute,$(RXDL_DIR)/clock/rxdl.odb))
$(eval $(call rxdl_stage,route,$(RXDL_DIR)/groute/rxdl.odb))
$(eval $(call rxdl_stage,eco,$(RXDL_DIR)/route/rxdl.odb,flow/common/eco.tcl))
$(eval $(call rxdl_stage,final,$(RXDL_DIR)/eco/rxdl.odb))

# Layout stream of the top with the cells' and the partitions' layouts
RXDL_PARTITION_GDS := build/rxdl_slice/final/rxdl_slice.gds build/rxdl_queue/final/rxdl_queue.gds

$(RXDL_DIR)/final/rxdl.gds: $(RXDL_DIR)/final/rxdl.odb $(RXDL_PARTITION_GDS)
	sed 's|<lef-files>.*</lef-files>|$(call stream_lefs,$(STREAM_LEFS) $(RXDL_SLICE_LEF) $(RXDL_QUEUE_LEF))|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(@D)/asap7.lyt
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=rxdl -rd in_def=$(@D)/rxdl.def \
	  -rd in_files="$(CELL_LAYOUTS) $(RXDL_PARTITION_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(@D)/asap7.lyt -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1

.PHONY: gds-rxdl
gds-rxdl: $(RXDL_DIR)/final/rxdl.gds

.PHONY: synth-rxdl early-rxdl clean-rxdl
synth-rxdl: $(RXDL_NETLIST)

clean-rxdl:
	rm -rf $(RXDL_DIR)

# Constraints and taps of the placed top, against the partitions' views
early-rxdl: $(RXDL_DIR)/place/rxdl.odb
	signoff run signoff/rxdl.toml -j $(TOOL_THREADS) --early $(RXDL_DIR)/place/rxdl.def \
	  --out build/signoff/rxdl.early

# ======================================================================
# Floorplan check
# ======================================================================

RXDL_CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(RXDL_SLICE_LEF) $(RXDL_QUEUE_LEF)

.PHONY: check-floorplan-rxdl check-floorplan-bad
check-floorplan-rxdl: $(RXDL_DIR)/place/rxdl.odb $(RXDL_SLICE_DEF) $(RXDL_QUEUE_DEF)
	$(PYTHON) scripts/check_floorplan.py $(addprefix --lef ,$(RXDL_CHECK_LEFS)) \
	  --level rxdl $(RXDL_DIR)/place/rxdl.def flow/rxdl/setup.tcl \
	  --level rxdl_slice $(RXDL_SLICE_DEF) flow/rxdl_slice/setup.tcl \
	  --level rxdl_queue $(RXDL_QUEUE_DEF) flow/rxdl_queue/setup.tcl

# The failing case must fail with exit code 1 on each broken rule, not
# on a parse error
RXDL_BAD_RULES = rxdl:keep-outs rxdl:channels "rxdl:aspect" "rxdl:pin sides" \
  "rxdl:routing layers" "rxdl_slice:utilization" "rxdl_slice:macro orientation" \
  "rxdl_slice:pin sides" "rxdl_slice:routing layers"

check-floorplan-bad:
	@mkdir -p $(RXDL_DIR)
	@status=0; $(PYTHON) scripts/check_floorplan.py --lef tests/cases/floorplan_bad.lef \
	  --level rxdl tests/cases/floorplan_bad.def tests/cases/floorplan_bad_settings.tcl \
	  --level rxdl_slice tests/cases/floorplan_bad_slice.def tests/cases/floorplan_bad_slice_settings.mk \
	  > $(RXDL_DIR)/check_floorplan_bad.log || status=$$?; \
	  cat $(RXDL_DIR)/check_floorplan_bad.log; \
	  if [ $$status -ne 1 ]; then echo "check-floorplan-bad: exit $$status, expected 1"; exit 1; fi; \
	  for rule in $(RXDL_BAD_RULES); do \
	    grep -q "^FAIL $$rule" $(RXDL_DIR)/check_floorplan_bad.log \
	      || { echo "check-floorplan-bad: $$rule did not fail"; exit 1; }; \
	  done; \
	  echo "check-floorplan-bad: failed as expected"

# ======================================================================
# CI
# ======================================================================

# The bench, its mutants and its coverage run first, on every level,
# before any layout is built
BENCH_CONFIGS = rxdl_slice rxdl_queue rxdl

.PHONY: ci-bench $(addprefix ci-bench-,$(BENCH_CONFIGS))
ci-bench: $(addprefix ci-bench-,$(BENCH_CONFIGS))
$(addprefix ci-bench-,$(BENCH_CONFIGS)): ci-bench-%:
	signoff run signoff/$*.toml -j $(TOOL_THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/ci-bench-$*

ci: ci-bench

# The top is taken through detailed routing and its change-order round
# to its final database
CI_TARGETS += final-rxdl early-rxdl check-floorplan-rxdl check-floorplan-bad check-route
