# ------------------------------------------------------------------------------
# Makefile   Builds, layouts and checks of the noise suppressor
# ------------------------------------------------------------------------------

BUILD   ?= build
THREADS ?= 4
PYTHON  ?= python3

export FLOW_HOME ?= /opt/orfs/flow

PART := fkns_part
TOP  := fkns

# The partition's views for the top come from its routed layout, whose LEF
# and GDS the top's are built with.
PART_VIEW_STAGE ?= route
VIEW_CORNERS    := SS TT FF

include tools/tools.mk

.PHONY: all synth place top-place views gds prove early check-floorplan test signoff clean FORCE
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
# GDS
# ==============================================================================

# The flow's KLayout merge puts the kit's cell layouts into the routed DEF,
# with the platform's layer map. The SRAMs have no layout of their own and stay
# empty. The top takes the partition's GDS for each of its four copies. The
# technology file names its LEFs relative to the DEF's folder.
KIT_DIR     := $(FLOW_HOME)/platforms/asap7
KIT_VTS     := R L SL
KIT_LEFS    := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,$(KIT_VTS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS     := $(foreach vt,$(KIT_VTS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MERGE_EMPTY := fakeram.*

# $(call gds_rules,LEVEL,EXTRA_LEFS,EXTRA_GDS)
define gds_rules
$(BUILD)/$(1)/gds.inputs: $(BUILD)/$(1)/route.odb $(KIT_DIR)/KLayout/asap7.lyt $(KIT_LEFS) $(2) $(KIT_GDS) $(3) FORCE
	$$(write_stamp)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.inputs
	@echo "gds: $(1)"
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT_DIR)/KLayout/asap7.lyt --output $(BUILD)/$(1)/klayout.lyt \
	  --lef-files $(KIT_LEFS) $(2) --reference-dir $(BUILD)/$(1) > $(BUILD)/$(1)/gds.log 2>&1
	@GDS_ALLOW_EMPTY='$(MERGE_EMPTY)' klayout -zz \
	  -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/final.def \
	  -rd in_files="$(KIT_GDS) $(3)" -rd seal_file="" -rd out_file=$(BUILD)/$(1)/final.new.gds \
	  -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/$(1)/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/gds.log; rm -f $(BUILD)/$(1)/final.new.gds; false; }
	@mv $(BUILD)/$(1)/final.new.gds $$@
endef

$(eval $(call gds_rules,$(PART),$(KIT_DIR)/lef/fakeram_256x128.lef,))
$(eval $(call gds_rules,$(TOP),$(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram7_256x256.lef $(BUILD)/$(PART)/$(PART).lef,$(BUILD)/$(PART)/final.gds))

gds: $(BUILD)/$(PART)/final.gds $(BUILD)/$(TOP)/final.gds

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

# Every level is built through routing and streamed, and judged whole, the
# partition first, since the top's run needs the partition's.
signoff: $(BUILD)/$(PART)/final.gds $(BUILD)/$(TOP)/final.gds
	signoff run signoff/$(PART).toml -j $(THREADS)
	signoff run signoff/$(TOP).toml -j $(THREADS)

clean:
	rm -rf $(BUILD)/$(PART) $(BUILD)/$(TOP)

FORCE:
