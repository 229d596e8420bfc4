# ----------------------------------------------------------------------
# handoff.mk
# Integration views of every level, and layout pictures
# ----------------------------------------------------------------------

# ======================================================================
# Inputs
# ======================================================================

HANDOFF_DIR     ?= build/handoff
HANDOFF_LEVELS  := rxdl_slice rxdl_queue rxdl
HANDOFF_CORNERS := slow typical fast
HANDOFF_SCRIPT  := $(FLOW_DIR)/common/handoff.tcl
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7

# The hand-off reads finished databases and never builds them, so the
# final stage and its layout stream are named in recipes only. A missing
# or stale input stops the target.
handoff_final = $(BUILD)/$(1)/final/$(1)

# Scripts that a level's views session runs
HANDOFF_SCRIPTS_rxdl_slice = $(COMMON_FLOW) $(FLOW_DIR)/common/router.tcl $(LAYOUT_HOOKS) $(HANDOFF_SCRIPT)
HANDOFF_SCRIPTS_rxdl_queue = $(HANDOFF_SCRIPTS_rxdl_slice)
HANDOFF_SCRIPTS_rxdl       = $(FLOW_DIR)/rxdl/setup.tcl $(FLOW_DIR)/common/router.tcl $(LAYOUT_HOOKS) \
                             $(HANDOFF_SCRIPT)

# The top's views read the partitions' own hand-off views of the same
# corner
HANDOFF_PARTITION_LIBS := $(foreach level,rxdl_slice rxdl_queue,\
                            $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib))
HANDOFF_PARTITIONS_rxdl := $(HANDOFF_PARTITION_LIBS)

HANDOFF_ENV_rxdl = PLATFORM_DIR=$(PLATFORM_DIR) \
  RXDL_SLICE_LIB=$(HANDOFF_DIR)/rxdl_slice/rxdl_slice_slow.lib \
  RXDL_QUEUE_LIB=$(HANDOFF_DIR)/rxdl_queue/rxdl_queue_slow.lib

# ======================================================================
# Views of one level
# ======================================================================

# $(call handoff_level,LEVEL)
define handoff_level
$(HANDOFF_DIR)/$(1)/stamp: FORCE $$(HANDOFF_PARTITIONS_$(1))
	@mkdir -p $$(@D)
	@for file in $(call handoff_final,$(1)).gds $(call handoff_final,$(1)).v $(call handoff_final,$(1)).spef; do \
	  [ -f $$$$file ] || { echo "handoff: $$$$file is missing, make final-$(1) gds-$(1) first"; exit 1; }; \
	  [ $$$$file -nt $(call handoff_final,$(1)).odb ] \
	    || { echo "handoff: $$$$file is older than its database, make gds-$(1) first"; exit 1; }; \
	done
	@$$(STAMP) $$@ $(call handoff_final,$(1)).odb $(call handoff_final,$(1)).gds \
	  $(call handoff_final,$(1)).v $(call handoff_final,$(1)).spef \
	  constraints/$(1).func.sdc constraints/$(1).shift.sdc $$(HANDOFF_SCRIPTS_$(1)) $$(HANDOFF_PARTITIONS_$(1))

# Timing views come from constraints without a driving cell, which
# would be counted into every arc of the model
$(HANDOFF_DIR)/$(1)/model.sdc: constraints/$(1).func.sdc
	@mkdir -p $$(@D)
	sed '/set_driving_cell/d' $$< > $$@

# One session for each corner, with that corner alone loaded. The slow
# session writes the abstract as well.
$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_DIR)/$(1)/stamp $(HANDOFF_DIR)/$(1)/model.sdc
	@echo "handoff views: $(1)"
	@for corner in $(HANDOFF_CORNERS); do \
	  start=$$$$(date +%s); \
	  $$(HANDOFF_ENV_$(1)) LEVEL=$(1) STAGE_DIR=$$(@D) FLOW_DIR=$(FLOW_DIR) \
	    INPUT=$(call handoff_final,$(1)).odb SDC=$$(@D)/model.sdc CORNER=$$$$corner \
	    $$(call layout,$(HANDOFF_SCRIPT),$$(@D)/views.$$$$corner.log) \
	    || { tail -20 $$(@D)/views.$$$$corner.log; exit 1; }; \
	  grep -h "^handoff:" $$(@D)/views.$$$$corner.log; \
	  [ -s $$(@D)/$(1)_$$$$corner.lib ] || { echo "handoff: no $(1)_$$$$corner.lib"; exit 1; }; \
	  echo "handoff: $(1) $$$$corner views in $$$$(( $$$$(date +%s) - start )) s"; \
	done

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib): $(HANDOFF_DIR)/$(1)/$(1).lef ;

# Layout stream, netlist and parasitics of the final stage. The kit's
# extraction rules hold one corner, so one SPEF stands for slow,
# typical and fast, and each corner's name links to it.
$(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).spef: $(HANDOFF_DIR)/$(1)/stamp
	cp $(call handoff_final,$(1))$$(suffix $$@) $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef): $(HANDOFF_DIR)/$(1)/$(1).spef
	ln -sf $(1).spef $$@

$(HANDOFF_DIR)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

HANDOFF_FILES_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.lef .gds .v .spef .func.sdc .shift.sdc \
                        $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: handoff-$(1)
handoff-$(1): $$(HANDOFF_FILES_$(1))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# ======================================================================
# Port timing of the top's Liberty
# ======================================================================

# The top's Liberty is timed from outside at the port budgets, moved to
# its clock pin by the reference arrivals of its views session. The
# hand-off netlists and parasitics are timed flat at the same pins, and
# flat with the block's own constraints, whose reference registers they
# choose again. Every session runs, and the target fails if any port
# misses its budget.
HANDOFF_PORT_CORNERS := slow fast

HANDOFF_FLAT_ENV = FLAT_TOP_NETLIST=$(HANDOFF_DIR)/rxdl/rxdl.v \
  FLAT_SLICE_NETLIST=$(HANDOFF_DIR)/rxdl_slice/rxdl_slice.v FLAT_QUEUE_NETLIST=$(HANDOFF_DIR)/rxdl_queue/rxdl_queue.v

# $(call handoff_flat,CORNER,SDC,NAME)
handoff_flat = HANDOFF_STEP=flat CORNER=$(1) FLAT_CORNER=$(1) $(HANDOFF_FLAT_ENV) FLAT_SDC=$(2) \
  FLAT_TOP_SPEF=$(HANDOFF_DIR)/rxdl/rxdl_$(1).spef FLAT_SLICE_SPEF=$(HANDOFF_DIR)/rxdl_slice/rxdl_slice_$(1).spef \
  FLAT_QUEUE_SPEF=$(HANDOFF_DIR)/rxdl_queue/rxdl_queue_$(1).spef HANDOFF_REPORT=$(HANDOFF_DIR)/ports/$(3)_$(1).rpt

.PHONY: handoff-ports
handoff-ports: handoff
	@mkdir -p $(HANDOFF_DIR)/ports
	@status=0; for corner in $(HANDOFF_PORT_CORNERS); do \
	  start=$$(date +%s); \
	  HANDOFF_STEP=outside CORNER=$$corner STAGE_DIR=$(HANDOFF_DIR)/ports PLATFORM_DIR=$(PLATFORM_DIR) \
	    HANDOFF_LIB=$(HANDOFF_DIR)/rxdl/rxdl_$$corner.lib HANDOFF_NETLIST=$(HANDOFF_DIR)/rxdl/rxdl.v \
	    HANDOFF_CLOCKS=$(HANDOFF_DIR)/rxdl/rxdl_clocks_$$corner.txt \
	    HANDOFF_REPORT=$(HANDOFF_DIR)/ports/outside_$$corner.rpt \
	    $(call layout,$(HANDOFF_SCRIPT),$(HANDOFF_DIR)/ports/outside.$$corner.log) || status=1; \
	  $(call handoff_flat,$$corner,$(HANDOFF_DIR)/ports/outside_$$corner.sdc,flat_pins) \
	    $(call layout,$(HANDOFF_SCRIPT),$(HANDOFF_DIR)/ports/flat_pins.$$corner.log) || status=1; \
	  $(call handoff_flat,$$corner,constraints/rxdl.func.sdc,flat) \
	    HANDOFF_CLOCKS=$(HANDOFF_DIR)/ports/flat_clocks_$$corner.txt \
	    $(call layout,$(HANDOFF_SCRIPT),$(HANDOFF_DIR)/ports/flat.$$corner.log) || status=1; \
	  echo "handoff-ports: $$corner in $$(( $$(date +%s) - start )) s"; \
	done; \
	for corner in $(HANDOFF_PORT_CORNERS); do for run in outside flat_pins flat; do \
	  cat $(HANDOFF_DIR)/ports/$${run}_$$corner.rpt 2>/dev/null || echo "$$run $$corner: no report, FAIL"; echo; \
	done; cat $(HANDOFF_DIR)/ports/flat_clocks_$$corner.txt; echo; done; exit $$status

# ======================================================================
# Layout pictures
# ======================================================================

# The top is drawn with the register files of its partitions' own final
# layouts, and each partition on its own. The power grid is left out.
HANDOFF_PICTURES := $(HANDOFF_DIR)/pictures
HANDOFF_PARTITION_LEFS := $(HANDOFF_DIR)/rxdl_slice/rxdl_slice.lef $(HANDOFF_DIR)/rxdl_queue/rxdl_queue.lef
picture = klayout -zz -r scripts/layout_picture.py -rd png=$(HANDOFF_PICTURES)/$(1).png \
  -rd def_file=$(call handoff_final,$(1)).def $(2) > $(HANDOFF_PICTURES)/$(1).log 2>&1 \
  || { tail -20 $(HANDOFF_PICTURES)/$(1).log; exit 1; }

.PHONY: pictures
pictures: $(HANDOFF_PARTITION_LEFS)
	@mkdir -p $(HANDOFF_PICTURES)
	$(call picture,rxdl,-rd mode=top -rd pixels=1600 -rd extra_lefs="$(HANDOFF_PARTITION_LEFS)" \
	  -rd partition_defs="rxdl_slice=$(call handoff_final,rxdl_slice).def rxdl_queue=$(call handoff_final,rxdl_queue).def")
	$(call picture,rxdl_slice,-rd mode=partition -rd pixels=900)
	$(call picture,rxdl_queue,-rd mode=partition -rd pixels=1400)
	@ls -l $(HANDOFF_PICTURES)/*.png
