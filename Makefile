# ------------------------------------------------------------------------------
# Makefile   Builds, layouts and checks of the noise suppressor
# ------------------------------------------------------------------------------

BUILD   ?= build
THREADS ?= 4
PYTHON  ?= python3

export FLOW_HOME ?= /opt/orfs/flow

PART := fkns_part
TOP  := fkns

# The partition's views for the top come from this stage of its layout.
PART_VIEW_STAGE ?= place
VIEW_CORNERS    := SS TT FF

include tools/tools.mk

.PHONY: all synth place top-place views prove early check-floorplan test signoff clean FORCE
all: place

# ==============================================================================
# Inputs
# ==============================================================================

rtl_files = $(shell $(PYTHON) scripts/design_files.py designs/$(1).json)
sdc_files = $(wildcard constraints/$(1)/*.sdc)
flow_lib  = $(wildcard flow/lib/*.tcl)

# A stamp holds the sums of a step's inputs and is rewritten only when they
# change, so that a step runs again when the contents of its inputs change,
# not when a file is merely touched or rebuilt alike.
define write_stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@cmp -s $@.new $@ || mv $@.new $@
@rm -f $@.new
endef

# ==============================================================================
# Synthesis
# ==============================================================================

# $(call synth_rules,LEVEL,BLACKBOX,BLACKBOX_LIB)
define synth_rules
$(BUILD)/$(1)/files.txt: designs/$(1).json FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $(call rtl_files,$(1)) > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new

$(BUILD)/$(1)/synth.inputs: $(BUILD)/$(1)/files.txt $(call rtl_files,$(1)) tools/synth.tcl $(call sdc_files,$(1)) $(3) FORCE
	$$(write_stamp)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	@echo "synthesis: $(1)"
	@rm -rf $(BUILD)/$(1)/stages
	@$$(call synthesize,$(1),$(BUILD)/$(1),constraints/$(1)/func.sdc,$(BUILD)/$(1)/files.txt,$(2),$(3))
	@$(PYTHON) scripts/check_cells.py $(BUILD)/$(1)/synth.v | tee $(BUILD)/$(1)/cells.txt
endef

$(eval $(call synth_rules,$(PART),,))
$(eval $(call synth_rules,$(TOP),$(PART),$(wildcard $(BUILD)/$(PART)/$(PART)_SS.lib)))

synth: $(BUILD)/$(PART)/synth.v $(BUILD)/$(TOP)/synth.v

# ==============================================================================
# Layout
# ==============================================================================

# Each stage saves its database, DEF and netlist as build/LEVEL/STAGE.*. The
# floorplan and placement run in functional mode. The clock tree and routing
# repair in the free mode, which leaves scan_en and test_mode untimed, so that
# shift paths get their hold repair with the functional ones.
# $(call stage_rules,LEVEL,STAGE,INPUTS,MODE)
define stage_rules
$(BUILD)/$(1)/$(2).inputs: $(3) flow/$(1)/setup.tcl flow/$(1)/$(2).tcl $(flow_lib) $(call sdc_files,$(1)) FORCE
	$$(write_stamp)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	@echo "layout: $(1) $(2)"
	@$$(call layout,$(1),$(2),$(BUILD)/$(1),constraints/$(1)/$(or $(4),func).sdc)
endef

$(eval $(call stage_rules,$(PART),floorplan,$(BUILD)/$(PART)/synth.v))
$(eval $(call stage_rules,$(PART),pdn,$(BUILD)/$(PART)/floorplan.odb))
$(eval $(call stage_rules,$(PART),place,$(BUILD)/$(PART)/pdn.odb))
$(eval $(call stage_rules,$(PART),cts,$(BUILD)/$(PART)/place.odb,free))
$(eval $(call stage_rules,$(PART),route,$(BUILD)/$(PART)/cts.odb,free))

$(eval $(call stage_rules,$(TOP),floorplan,$(BUILD)/$(TOP)/synth.v $(BUILD)/$(PART)/$(PART).lef $(addprefix $(BUILD)/$(PART)/$(PART)_,$(addsuffix .lib,$(VIEW_CORNERS)))))
$(eval $(call stage_rules,$(TOP),pdn,$(BUILD)/$(TOP)/floorplan.odb))
$(eval $(call stage_rules,$(TOP),place,$(BUILD)/$(TOP)/pdn.odb))
$(eval $(call stage_rules,$(TOP),cts,$(BUILD)/$(TOP)/place.odb,free))
$(eval $(call stage_rules,$(TOP),route,$(BUILD)/$(TOP)/cts.odb,free))

place: $(BUILD)/$(PART)/place.odb
top-place: $(BUILD)/$(TOP)/place.odb

# ==============================================================================
# Partition views for the top
# ==============================================================================

# Written from the latest partition database with the test ports free, one
# corner a session. The top's floorplan and timing read the views, so they
# follow the partition as it moves on.

$(BUILD)/$(PART)/views.inputs: $(BUILD)/$(PART)/$(PART_VIEW_STAGE).odb flow/$(PART)/setup.tcl flow/$(PART)/abstract.tcl $(flow_lib) $(call sdc_files,$(PART)) FORCE
	$(write_stamp)

$(BUILD)/$(PART)/$(PART)_%.lib: $(BUILD)/$(PART)/views.inputs
	@echo "views: $(PART) $*"
	@$(call layout,$(PART),abstract,$(BUILD)/$(PART),constraints/$(PART)/views.sdc,abstract_$*,CORNERS=$* STAGE=$(PART_VIEW_STAGE))

$(BUILD)/$(PART)/$(PART).lef: $(BUILD)/$(PART)/$(PART)_SS.lib

views: $(addprefix $(BUILD)/$(PART)/$(PART)_,$(addsuffix .lib,$(VIEW_CORNERS))) $(BUILD)/$(PART)/$(PART).lef

# ==============================================================================
# Equivalence of the placed partition with its RTL
# ==============================================================================

$(BUILD)/$(PART)/prove.inputs: $(BUILD)/$(PART)/place.odb $(BUILD)/$(PART)/files.txt tools/prove.sh tools/strip_ports.py FORCE
	$(write_stamp)

$(BUILD)/$(PART)/prove.pass: $(BUILD)/$(PART)/prove.inputs
	@echo "equivalence: placed $(PART) against its RTL"
	@rm -f $@
	@$(call prove,$(PART),$(BUILD)/$(PART)/files.txt,$(BUILD)/$(PART)/place.v,$(BUILD)/$(PART)/stages,$(BUILD)/$(PART)/prove)
	@touch $@

prove: $(BUILD)/$(PART)/prove.pass

# ==============================================================================
# Checks
# ==============================================================================

early: $(BUILD)/$(PART)/place.odb $(BUILD)/$(TOP)/synth.v
	signoff run signoff/$(PART).toml --early $(BUILD)/$(PART)/place.def
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/synth.v

check-floorplan: $(BUILD)/$(PART)/place.odb
	$(PYTHON) scripts/check_floorplan.py $(PART) $(BUILD)/$(PART)

test:
	bash scripts/checks.sh

# Every level is built through routing and judged whole, the partition first,
# since the top's run needs the partition's. The flow does not stream GDS yet,
# so drc and lvs stay open (signoff/pending).
signoff: $(BUILD)/$(PART)/route.odb $(BUILD)/$(TOP)/route.odb
	signoff run signoff/$(PART).toml -j $(THREADS)
	signoff run signoff/$(TOP).toml -j $(THREADS)

clean:
	rm -rf $(BUILD)/$(PART) $(BUILD)/$(TOP)

FORCE:
