# ----------------------------------------------------------------------
# Makefile
# Barberry-RXDL build, by level and stage
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := help

BUILD       := build
FLOW_DIR    := flow
PYTHON      ?= python3
STAMP       := $(PYTHON) $(FLOW_DIR)/stamp.py
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LAYOUTS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
# LEF views that the layout stream reads with the DEF: the technology,
# the cells and the register files. Without the cell views it places
# stand-in cells whose origins miss the layouts'.
STREAM_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
stream_lefs   = $(foreach lef,$(1),<lef-files>$(lef)</lef-files>)

include tools/tools.mk
include tools/sim.mk
-include tools/scan.mk
-include model/model.mk
-include flow/rxdl/rxdl.mk
include flow/checks.mk
-include flow/handoff.mk

PARTITIONS  := rxdl_slice rxdl_queue

# ======================================================================
# Sources
# ======================================================================

PACKAGE        := rtl/rxdl_pkg.sv
LIBRARY_RTL    := $(sort $(wildcard rtl/lib/*.sv))
rxdl_slice_RTL := $(PACKAGE) $(LIBRARY_RTL) $(sort $(wildcard rtl/slice/*.sv))
rxdl_queue_RTL := $(PACKAGE) $(LIBRARY_RTL) $(sort $(wildcard rtl/queue/*.sv))

# A development build can point a level at other sources
# (make RTL_rxdl_slice="..." place-rxdl_slice)
$(foreach level,$(PARTITIONS),$(if $(RTL_$(level)),$(eval $(level)_RTL := $(RTL_$(level)))))

MODELS      := $(sort $(wildcard tb/macros/*.v tb/cells/*.v tb/cells/*.sv))

COMMON_FLOW := $(FLOW_DIR)/common/setup.tcl $(FLOW_DIR)/common/scan.tcl $(FLOW_DIR)/common/grid.tcl \
               $(FLOW_DIR)/common/clock.tcl

# ======================================================================
# Stages of one partition
# ======================================================================

# Each stage keeps build/LEVEL/STAGE/LEVEL.odb for the next stage and
# LEVEL.def for sign-off and pictures. A stamp over the content of its
# inputs is rewritten only when that content changes, so a stage is
# redone for a changed input and never for a date alone.

# $(call layout_stage,LEVEL,STAGE,SCRIPT,INPUT_DB,SDC,INPUTS)
define layout_stage
$$($(1)_DIR)/$(2)/stamp: FORCE $(4) $(5)
	@mkdir -p $$(@D)
	@$(STAMP) $$@ $(4) $(5) $(COMMON_FLOW) $(FLOW_DIR)/$(1)/setup.tcl $(3) $(6)

$$($(1)_DIR)/$(2)/$(1).odb: $$($(1)_DIR)/$(2)/stamp
	@echo "$(2): $(1)"
	LEVEL=$(1) STAGE_DIR=$$(@D) FLOW_DIR=$(FLOW_DIR) INPUT=$(4) SDC=$(5) \
	  $$(call layout,$(3),$$(@D)/$(2).log)

.PHONY: $(2)-$(1)
$(2)-$(1): $$($(1)_DIR)/$(2)/$(1).odb
endef

define partition_stages
$(1)_DIR := $(BUILD)/$(1)

$$($(1)_DIR)/synth/stamp: FORCE
	@mkdir -p $$(@D)
	@$(STAMP) $$@ $$($(1)_RTL) constraints/$(1).func.sdc tools/synth.tcl tools/tools.mk

$$($(1)_DIR)/synth/$(1).v: $$($(1)_DIR)/synth/stamp
	@echo "synthesis: $(1)"
	$$(call synthesize,$(1),$$@,constraints/$(1).func.sdc,$$(@D),rst,$$($(1)_RTL)) > $$(@D)/synth.log 2>&1
	@$$(call synthesis_summary,$$(@D)/synth.log)

# The flow times functional mode with the scan enable left free, so that
# repair buffers it and pads the shift paths for hold
$$($(1)_DIR)/flow.sdc: constraints/$(1).func.sdc
	@mkdir -p $$(@D)
	sed '/set_case_analysis/d' $$< > $$@

# Timing views are written from constraints without a driving cell,
# which would be counted into every arc of the model
$$($(1)_DIR)/model.sdc: constraints/$(1).func.sdc
	@mkdir -p $$(@D)
	sed '/set_driving_cell/d' $$< > $$@

$$(eval $$(call layout_stage,$(1),floorplan,$(FLOW_DIR)/$(1)/floorplan.tcl,$$($(1)_DIR)/synth/$(1).v,$$($(1)_DIR)/flow.sdc))
$$(eval $$(call layout_stage,$(1),place,$(FLOW_DIR)/$(1)/place.tcl,$$($(1)_DIR)/floorplan/$(1).odb,$$($(1)_DIR)/flow.sdc))
$$(eval $$(call layout_stage,$(1),clock,$(FLOW_DIR)/$(1)/clock.tcl,$$($(1)_DIR)/place/$(1).odb,$$($(1)_DIR)/flow.sdc))
$$(eval $$(call layout_stage,$(1),groute,$(FLOW_DIR)/common/groute.tcl,$$($(1)_DIR)/clock/$(1).odb,$$($(1)_DIR)/flow.sdc))
$$(eval $$(call layout_stage,$(1),route,$(FLOW_DIR)/common/route.tcl,$$($(1)_DIR)/groute/$(1).odb,$$($(1)_DIR)/flow.sdc,$(FLOW_DIR)/common/router.tcl $$(LAYOUT_HOOKS)))
$$(eval $$(call layout_stage,$(1),eco,$(FLOW_DIR)/$(1)/eco.tcl,$$($(1)_DIR)/route/$(1).odb,$$($(1)_DIR)/flow.sdc,$(FLOW_DIR)/common/eco.tcl $(FLOW_DIR)/common/router.tcl $$(LAYOUT_HOOKS)))
$$(eval $$(call layout_stage,$(1),final,$(FLOW_DIR)/common/final.tcl,$$($(1)_DIR)/eco/$(1).odb,$$($(1)_DIR)/flow.sdc,$(FLOW_DIR)/common/router.tcl $$(LAYOUT_HOOKS)))

# Layout stream of the final DEF with the cells' layouts. The register
# files have no layout and stay empty cells. The technology file is a
# run-time copy whose LEF paths are absolute, since relative ones count
# from the DEF's folder and the stream would lose its vias.
$$($(1)_DIR)/final/$(1).gds: $$($(1)_DIR)/final/$(1).odb
	sed 's|<lef-files>.*</lef-files>|$$(call stream_lefs,$$(STREAM_LEFS))|' \
	  $$(PLATFORM_DIR)/KLayout/asap7.lyt > $$(@D)/asap7.lyt
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=$(1) -rd in_def=$$(@D)/$(1).def \
	  -rd in_files="$$(CELL_LAYOUTS)" -rd seal_file= -rd layer_map= -rd out_file=$$@ \
	  -rd tech_file=$$(@D)/asap7.lyt -r $$(FLOW_HOME)/util/def2stream.py > $$(@D)/gds.log 2>&1

# Abstract and timing views for the top, from the latest stage that
# VIEW_STAGE names, one corner a session
VIEW_STAGE ?= final
$$($(1)_DIR)/views/stamp: FORCE $$($(1)_DIR)/$$(VIEW_STAGE)/$(1).odb $$($(1)_DIR)/model.sdc
	@mkdir -p $$(@D)
	@$(STAMP) $$@ $$($(1)_DIR)/$$(VIEW_STAGE)/$(1).odb $$($(1)_DIR)/model.sdc $(COMMON_FLOW) $(FLOW_DIR)/common/views.tcl $(FLOW_DIR)/common/router.tcl $(LAYOUT_HOOKS)

$$($(1)_DIR)/views/$(1).lef: $$($(1)_DIR)/views/stamp
	@echo "views: $(1)"
	for corner in slow typical fast; do \
	  LEVEL=$(1) STAGE_DIR=$$(@D) FLOW_DIR=$(FLOW_DIR) INPUT=$$($(1)_DIR)/$$(VIEW_STAGE)/$(1).odb \
	  SDC=$$($(1)_DIR)/model.sdc CORNER=$$$$corner \
	    $$(call layout,$(FLOW_DIR)/common/views.tcl,$$(@D)/views.$$$$corner.log); \
	done

# Constraints and taps of the placed partition, before routing
.PHONY: early-$(1)
early-$(1): $$($(1)_DIR)/place/$(1).odb
	signoff run signoff/$(1).toml --early $$($(1)_DIR)/place/$(1).def

# Timing sign-off items of the routed partition
.PHONY: signoff-timing-$(1)
signoff-timing-$(1): $$($(1)_DIR)/final/$(1).gds
	signoff run signoff/$(1).toml --only slack,electrical,clocks,sdc,constrained --out $(BUILD)/signoff/$(1)-timing

.PHONY: synth-$(1) views-$(1) gds-$(1) lint-$(1) clean-$(1)
synth-$(1): $$($(1)_DIR)/synth/$(1).v
gds-$(1): $$($(1)_DIR)/final/$(1).gds
views-$(1): $$($(1)_DIR)/views/$(1).lef
lint-$(1):
	$$(call lint,$(1),$$($(1)_RTL),$(MODELS))
clean-$(1):
	rm -rf $$($(1)_DIR)
endef

$(foreach level,$(PARTITIONS),$(eval $(call partition_stages,$(level))))

# Equivalence of each level's layout netlist with its RTL
include tools/equivalence.mk

# ======================================================================
# Groups
# ======================================================================

.PHONY: help synth place views ci ci-flow ci-early tool-versions FORCE
help:
	@echo "targets: synth-LEVEL floorplan-LEVEL place-LEVEL clock-LEVEL groute-LEVEL route-LEVEL"
	@echo "         eco-LEVEL final-LEVEL gds-LEVEL views-LEVEL early-LEVEL signoff-timing-LEVEL"
	@echo "         lint-LEVEL clean-LEVEL"
	@echo "         equiv-LEVEL equiv-bad-rxdl_queue equiv"
	@echo "         scan-shift scan-shift-bad xcheck xcheck-netlist handoff handoff-LEVEL handoff-ports pictures"
	@echo "         synth place views ci ci-flow ci-early signoff checks tool-versions"
	@echo "levels:  $(PARTITIONS)"

synth: $(foreach level,$(PARTITIONS),synth-$(level))
place: $(foreach level,$(PARTITIONS),place-$(level))
views: $(foreach level,$(PARTITIONS),views-$(level))

# CI takes the partitions through routing to their layout streams,
# writes their views from the final databases and holds their
# constraints and taps to the limits. The top's make include adds its
# own steps to CI_TARGETS.
ci-flow: views $(foreach level,$(PARTITIONS),gds-$(level))
ci-early: $(foreach level,$(PARTITIONS),early-$(level))
ci: ci-flow ci-early $(CI_TARGETS)

tool-versions:
	@$(TOOL_VERSIONS)

# Every level from its sources to GDS, each signed off whole in turn, and
# the project's own checks. It stays out of CI, and a failure is the
# next work.
.PHONY: signoff
signoff: $(foreach level,$(PARTITIONS),gds-$(level)) views gds-rxdl
	@status=0; for level in rxdl_slice rxdl_queue rxdl; do \
	  signoff run signoff/$$level.toml -j $(TOOL_THREADS) || status=1; \
	done; $(MAKE) checks || status=1; exit $$status

FORCE:
