# ------------------------------------------------------------------------------
# Makefile   Builds, layouts and checks of the noise suppressor
# ------------------------------------------------------------------------------

BUILD       ?= build
SIGNOFF_OUT ?= build/signoff
# The layouts repeat exactly at a fixed thread count; the signed-off ones are
# built at 8
THREADS     ?= 8
SIGNOFF_JOBS ?= $(THREADS)
# --release for a release run, which holds the release bars
SIGNOFF_FLAGS ?=
PYTHON      ?= python3

export FLOW_HOME ?= /opt/orfs/flow

PART := fkns_part
TOP  := fkns
# The partition's views for the top come from its routed layout, whose LEF
# and GDS the top's are built with.
PART_VIEW_STAGE ?= eco
VIEW_CORNERS    := SS TT FF

include tools/tools.mk

.PHONY: all synth place top-place views gds prove early pictures check-floorplan check-top-floorplan clock-picture slvt ir-instances script-cases bench-64 test signoff clean FORCE
all: place

# ==============================================================================
# Inputs
# ==============================================================================

rtl_files = $(shell $(PYTHON) scripts/design_files.py designs/$(1).json)
sdc_files = $(wildcard constraints/$(1)/*.sdc)
# The spare cells go in at routing, so the stages before it don't follow them.
# Only the top's stages read the reset branches' procedures.
flow_lib  = $(filter-out flow/lib/handoff.tcl flow/lib/handoff_sdc.tcl flow/lib/spares.tcl flow/lib/extract.tcl flow/lib/reset_paths.tcl,$(wildcard flow/lib/*.tcl))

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
$(eval $(call synth_rules,$(TOP),$(PART),$(BUILD)/$(PART)/$(PART)_SS.lib))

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
$(eval $(call stage_rules,$(PART),place,$(BUILD)/$(PART)/pdn.odb flow/$(PART)/pin_plan.tsv))
$(eval $(call stage_rules,$(PART),cts,$(BUILD)/$(PART)/place.odb,free))
$(eval $(call stage_rules,$(PART),route,$(BUILD)/$(PART)/cts.odb flow/lib/spares.tcl,free))
$(eval $(call stage_rules,$(PART),eco,$(BUILD)/$(PART)/route.odb,free))

$(eval $(call stage_rules,$(TOP),floorplan,$(BUILD)/$(TOP)/synth.v $(BUILD)/$(PART)/$(PART).lef $(addprefix $(BUILD)/$(PART)/$(PART)_,$(addsuffix .lib,$(VIEW_CORNERS)))))
$(eval $(call stage_rules,$(TOP),pdn,$(BUILD)/$(TOP)/floorplan.odb))
$(eval $(call stage_rules,$(TOP),place,$(BUILD)/$(TOP)/pdn.odb flow/$(TOP)/pin_plan.tsv flow/lib/reset_paths.tcl))
$(eval $(call stage_rules,$(TOP),cts,$(BUILD)/$(TOP)/place.odb flow/lib/reset_paths.tcl,free))
$(eval $(call stage_rules,$(TOP),route,$(BUILD)/$(TOP)/cts.odb flow/lib/spares.tcl flow/lib/reset_paths.tcl,free))
$(eval $(call stage_rules,$(TOP),eco,$(BUILD)/$(TOP)/route.odb flow/lib/reset_paths.tcl,free))

place: $(BUILD)/$(PART)/place.odb
top-place: $(BUILD)/$(TOP)/place.odb

# ==============================================================================
# Partition views for the top
# ==============================================================================

# Written from the latest partition database with the test ports free, one
# corner a session. The top's floorplan and timing read the views, so they
# follow the partition as it moves on. The final database is timed with the
# extraction of its layout (Parasitics, below), a placed one with estimates.
VIEW_SPEF := $(if $(filter eco,$(PART_VIEW_STAGE)),$(BUILD)/$(PART)/final.spef)

$(BUILD)/$(PART)/views.inputs: $(BUILD)/$(PART)/$(PART_VIEW_STAGE).odb $(VIEW_SPEF) flow/$(PART)/setup.tcl flow/$(PART)/abstract.tcl $(flow_lib) $(call sdc_files,$(PART)) FORCE
	$(write_stamp)

$(BUILD)/$(PART)/$(PART)_%.lib: $(BUILD)/$(PART)/views.inputs
	@echo "views: $(PART) $*"
	@$(call layout,$(PART),abstract,$(BUILD)/$(PART),constraints/$(PART)/views.sdc,abstract_$*,CORNERS=$* STAGE=$(PART_VIEW_STAGE) VIEW_SPEF=$(VIEW_SPEF))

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

# $(call merge_gds,DESIGN,FOLDER,EXTRA_LEFS,EXTRA_GDS)
merge_gds = $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT_DIR)/KLayout/asap7.lyt --output $(2)/klayout.lyt \
	  --lef-files $(KIT_LEFS) $(3) --reference-dir $(2) > $(2)/gds.log 2>&1 \
	&& GDS_ALLOW_EMPTY='$(MERGE_EMPTY)' klayout -zz \
	  -rd design_name=$(1) -rd in_def=$(2)/final.def \
	  -rd in_files="$(KIT_GDS) $(4)" -rd seal_file="" -rd out_file=$(2)/final.new.gds \
	  -rd tech_file=$(2)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(2)/gds.log 2>&1 \
	  || { tail -n 20 $(2)/gds.log; rm -f $(2)/final.new.gds; false; } \
	&& mv $(2)/final.new.gds $(2)/final.gds

# $(call gds_rules,LEVEL,EXTRA_LEFS,EXTRA_GDS)
define gds_rules
$(BUILD)/$(1)/gds.inputs: $(BUILD)/$(1)/eco.odb $(KIT_DIR)/KLayout/asap7.lyt $(KIT_LEFS) $(2) $(KIT_GDS) $(3) FORCE
	$$(write_stamp)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.inputs
	@echo "gds: $(1)"
	@$$(call merge_gds,$(1),$(BUILD)/$(1),$(2),$(3))
endef

$(eval $(call gds_rules,$(PART),$(KIT_DIR)/lef/fakeram_256x128.lef,))
TOP_LEFS := $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram7_256x256.lef $(BUILD)/$(PART)/$(PART).lef
$(eval $(call gds_rules,$(TOP),$(TOP_LEFS),$(BUILD)/$(PART)/final.gds))

gds: $(BUILD)/$(PART)/final.gds $(BUILD)/$(TOP)/final.gds

# ==============================================================================
# Parasitics
# ==============================================================================

# Each level's final layout, the DEF that sign-off reads, is extracted in
# OpenROAD as sign-off extracts it: the platform's rules file and the cut
# resistances of its setRC.tcl. The router's own extraction holds about 9%
# more capacitance on the same layout, so the partition's views and both
# levels' hand-off SPEF come from this one.
# $(call extract_rules,LEVEL,EXTRA_LEFS)
define extract_rules
$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/eco.odb

$(BUILD)/$(1)/extract.inputs: $(BUILD)/$(1)/final.def $(KIT_LEFS) $(2) $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules flow/lib/extract.tcl FORCE
	$$(write_stamp)

$(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/extract.inputs
	@echo "extraction: $(1)"
	@EXTRACT_DEF=$(BUILD)/$(1)/final.def EXTRACT_LEFS="$(KIT_LEFS) $(2)" EXTRACT_SPEF=$$@.new \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/lib/extract.tcl > $(BUILD)/$(1)/extract.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/extract.log; rm -f $$@.new; false; }
	@mv $$@.new $$@
endef

$(eval $(call extract_rules,$(PART),$(KIT_DIR)/lef/fakeram_256x128.lef))
$(eval $(call extract_rules,$(TOP),$(TOP_LEFS)))

.PHONY: parasitics
parasitics: $(BUILD)/$(PART)/final.spef $(BUILD)/$(TOP)/final.spef

# ==============================================================================
# Pictures
# ==============================================================================

# The routed levels as drawn for the README, from their final DEFs, and the
# top's floorplan from its merged GDS
pictures: $(BUILD)/$(PART)/eco.odb $(BUILD)/$(TOP)/eco.odb $(BUILD)/$(TOP)/final.gds
	LAYOUT_DEF=$(BUILD)/$(PART)/final.def PICTURE=doc/images/$(PART)_routed.png PICTURE_WIDTH=700 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl > $(BUILD)/$(PART)/picture.log 2>&1
	LAYOUT_DEF=$(BUILD)/$(TOP)/final.def PARTITION_LEF=$(BUILD)/$(PART)/$(PART).lef PICTURE=doc/images/$(TOP)_routed.png \
	  PICTURE_WIDTH=1400 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl > $(BUILD)/$(TOP)/picture.log 2>&1
	$(PYTHON) scripts/layout_overview.py $(BUILD)/$(TOP)/final.gds doc/images/$(TOP)_overview.png --kit $(KIT_DIR)

# The top's designed clock distribution over faint local trees, kept in the
# build folder, and the partition's clock nets, tree cells, gates and SRAM
# clock pins as the final layout holds them, for the documents. Both come
# from this build or from the folder of another (CLOCK_PICTURE_SOURCE). The
# viewer runs in full, since the highlights need it, and it exits with status
# 0 even after an error, so the recipe removes the old PNGs and fails unless
# new ones were written.
CLOCK_PICTURE_SOURCE ?= $(BUILD)
TOP_CLOCK_PICTURE    ?= $(BUILD)/$(TOP)/clock.png
PART_CLOCK_PICTURE   ?= doc/images/$(PART)_clock.png

# $(call clock_picture,LEVEL,PNG,WIDTH,SETTINGS)
clock_picture = mkdir -p $(BUILD)/$(1) $(dir $(2)) && \
  PICTURE_LEVEL=$(1) LAYOUT_DEF=$(CLOCK_PICTURE_SOURCE)/$(1)/final.def PICTURE=$(2) PICTURE_WIDTH=$(3) $(4) \
  QT_QPA_PLATFORM=offscreen timeout 900 openroad -no_splash -threads $(THREADS) -gui scripts/clock_picture.tcl \
  > $(BUILD)/$(1)/clock_picture.log 2>&1; \
  test -s $(2) || { tail -n 5 $(BUILD)/$(1)/clock_picture.log; false; }

clock-picture: $(CLOCK_PICTURE_SOURCE)/$(TOP)/final.def $(CLOCK_PICTURE_SOURCE)/$(PART)/$(PART).lef \
               $(CLOCK_PICTURE_SOURCE)/$(PART)/final.def
	rm -f $(TOP_CLOCK_PICTURE) $(PART_CLOCK_PICTURE)
	@$(call clock_picture,$(TOP),$(TOP_CLOCK_PICTURE),1800,PARTITION_LEF=$(CLOCK_PICTURE_SOURCE)/$(PART)/$(PART).lef)
	@$(call clock_picture,$(PART),$(PART_CLOCK_PICTURE),900)

# The reset branches, their repeaters and the three gates over the top's
# layout, for the documents
RESET_PICTURE ?= doc/images/$(TOP)_reset.png

.PHONY: reset-picture
reset-picture: $(BUILD)/$(TOP)/final.def $(BUILD)/$(PART)/$(PART).lef
	rm -f $(RESET_PICTURE)
	@LAYOUT_DEF=$(BUILD)/$(TOP)/final.def PARTITION_LEF=$(BUILD)/$(PART)/$(PART).lef PICTURE=$(RESET_PICTURE) \
	  PICTURE_WIDTH=1800 QT_QPA_PLATFORM=offscreen timeout 900 openroad -no_splash -threads $(THREADS) -gui \
	  scripts/reset_picture.tcl > $(BUILD)/$(TOP)/reset_picture.log 2>&1; \
	test -s $(RESET_PICTURE) || { tail -n 5 $(BUILD)/$(TOP)/reset_picture.log; false; }
	@grep '^reset picture:' $(BUILD)/$(TOP)/reset_picture.log

# ==============================================================================
# Hand-off views
# ==============================================================================

# Each level's views for chip integration, from its final database, in
# HANDOFF_DIR/LEVEL: the merged GDS, the LEF, Liberty and SPEF at each corner,
# the netlist without and with supplies, the scan chain order, the
# constraints of each mode at each corner as the timer writes them, and a
# manifest. The SPEF is the extraction of the final layout (Parasitics), the
# same at every corner. The partition's LEF and Liberty are the views that the
# top is built with, and the top's are written the same way, one corner a
# session. Each corner's constraints come from a session of that corner alone,
# so that the port budgets count from the register nearest the mean clock
# arrival at that corner, as in sign-off. Before the
# manifest is written, a script checks the files, the constraints' text, the
# GDS and the chain order against the chains traced in the netlist, and fresh
# timer sessions read every view back, one for each corner and mode and one
# for the netlist with supplies.
# HANDOFF_SOURCE can name another build folder, whose databases and partition
# views are then taken as they stand.
HANDOFF_SOURCE ?= $(BUILD)
HANDOFF_DIR    ?= $(BUILD)/handoff
HANDOFF_MODES  := func shift capture
HANDOFF_BAD    := $(HANDOFF_DIR)/negative

# SRAMs and clocks of each level, for the sessions in OpenROAD
HANDOFF_MACROS_$(PART) := fakeram_256x128
HANDOFF_MACROS_$(TOP)  := fakeram_256x128 fakeram7_256x256
HANDOFF_CLOCKS_$(PART) := clk
HANDOFF_CLOCKS_$(TOP)  := clk pclk

.PHONY: handoff handoff-negative

# $(call handoff_views,LEVEL)
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v _pg.v _chains.tsv _spares.tsv \
                  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),_$(mode)_$(corner).sdc)))

# $(call handoff_session,LEVEL,FOLDER,LOG,SDC,SETTINGS)
handoff_session = mkdir -p $(2)/logs && \
  $(call layout,$(1),handoff,$(2),$(4),logs/$(3),HANDOFF_DB=$(HANDOFF_SOURCE)/$(1)/eco.odb $(5))

# The views are timed back in OpenROAD, sign-off's timer, because the
# router's timer drives a load behind a resistive wire with less effective
# capacitance (flow/lib/handoff_sdc.tcl).
# $(call handoff_timer,LEVEL,FOLDER,LOG,BELOW,SETTINGS)
handoff_timer = mkdir -p $(2)/logs && \
  BUILD_DIR=$(2) THREADS=$(THREADS) HANDOFF_STEP=readback HANDOFF_LEVEL=$(1) HANDOFF_BELOW='$(4)' \
  HANDOFF_MACROS='$(HANDOFF_MACROS_$(1))' HANDOFF_CLOCKS='$(HANDOFF_CLOCKS_$(1))' $(5) \
  openroad -no_init -no_splash -threads $(THREADS) -exit flow/lib/handoff_sdc.tcl > $(2)/logs/$(3).log 2>&1 \
  && sh $(TOOLS_DIR)check_layout_log.sh $(2)/logs/$(3).log \
  || { tail -n 30 $(2)/logs/$(3).log; false; }

# $(call handoff_readback,LEVEL,FOLDER,BELOW)
handoff_readback = $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
                     ( $(call handoff_timer,$(1),$(2),readback_$(corner)_$(mode),$(3),CORNERS=$(corner) HANDOFF_MODE=$(mode)) ) &&)) \
                   ( $(call handoff_session,$(1),$(2),readback_supplies,$(2)/$(1)_func_SS.sdc,HANDOFF_STEP=supplies CORNERS=SS) )

# $(call handoff_rules,LEVEL,EXTRA_INPUTS,GDS_CELLS)
define handoff_rules
$(HANDOFF_DIR)/$(1)/logs/handoff.inputs: $(HANDOFF_SOURCE)/$(1)/eco.odb $(HANDOFF_SOURCE)/$(1)/final.def flow/$(1)/setup.tcl flow/$(1)/handoff.tcl flow/lib/handoff.tcl flow/lib/handoff_sdc.tcl $(flow_lib) $(call sdc_files,$(1)) $(2) FORCE
	$$(write_stamp)

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_SOURCE)/$(1)/final.gds
	@mkdir -p $$(@D)
	@cp $$< $$@

# The spare cells, from the final DEF that the routing repair writes
$(HANDOFF_DIR)/$(1)/$(1)_spares.tsv: $(HANDOFF_SOURCE)/$(1)/eco.odb scripts/spare_view.py
	@mkdir -p $$(@D)
	@$(PYTHON) scripts/spare_view.py $(1) $(HANDOFF_SOURCE)/$(1)/final.def $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_SOURCE)/$(1)/final.spef
	@mkdir -p $$(@D)
	@cp $$< $$@

# LEVEL_MODE_CORNER.sdc, written in OpenROAD from the final DEF, as sign-off
# times it
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_DIR)/$(1)/logs/handoff.inputs $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)
	@echo "hand-off: $(1) constraints of $$*"
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	@BUILD_DIR=$(HANDOFF_DIR)/$(1) THREADS=$(THREADS) SDC=constraints/$(1)/$$(firstword $$(subst _, ,$$*)).sdc \
	  HANDOFF_DEF=$(HANDOFF_SOURCE)/$(1)/final.def HANDOFF_LEVEL=$(1) HANDOFF_MACROS='$(HANDOFF_MACROS_$(1))' HANDOFF_BELOW='$(3)' \
	  HANDOFF_MODE=$$(firstword $$(subst _, ,$$*)) CORNERS=$$(lastword $$(subst _, ,$$*)) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/lib/handoff_sdc.tcl > $(HANDOFF_DIR)/$(1)/logs/constraints_$$*.log 2>&1 \
	  && sh $(TOOLS_DIR)check_layout_log.sh $(HANDOFF_DIR)/$(1)/logs/constraints_$$*.log \
	  || { tail -n 20 $(HANDOFF_DIR)/$(1)/logs/constraints_$$*.log; rm -f $$@; false; }

$(HANDOFF_DIR)/$(1)/logs/readback.pass: $(call handoff_views,$(1)) scripts/handoff_readback.py scripts/scan_flush.py scripts/spare_view.py \
  $(foreach cell,$(3),$(HANDOFF_DIR)/$(cell)/$(cell).v)
	@echo "hand-off: $(1) readback"
	@rm -f $$@ $(HANDOFF_DIR)/$(1)/logs/readback_*
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	@$(PYTHON) scripts/handoff_readback.py check $(1) $(HANDOFF_DIR)/$(1) --corners $(VIEW_CORNERS) \
	  --modes $(HANDOFF_MODES) --cells $(3) --below $(foreach cell,$(3),$(HANDOFF_DIR)/$(cell)/$(cell).v) \
	  --def $(HANDOFF_SOURCE)/$(1)/final.def \
	  > $(HANDOFF_DIR)/$(1)/logs/readback_files.log 2>&1 \
	  || { cat $(HANDOFF_DIR)/$(1)/logs/readback_files.log; false; }
	@cat $(HANDOFF_DIR)/$(1)/logs/readback_files.log
	@$$(call handoff_readback,$(1),$(HANDOFF_DIR)/$(1),$(3))
	@grep -h '^readback:' $(HANDOFF_DIR)/$(1)/logs/readback_*.log
	@echo "readback passed: files, GDS, and every view in fresh timer sessions at $(VIEW_CORNERS) in $(HANDOFF_MODES)" > $$@

$(HANDOFF_DIR)/$(1)/manifest.txt: $(HANDOFF_DIR)/$(1)/logs/readback.pass scripts/handoff_manifest.py
	@$(PYTHON) scripts/handoff_manifest.py $(1) $(HANDOFF_DIR)/$(1) --source $(HANDOFF_SOURCE)/$(1)/eco.odb \
	  --source $(HANDOFF_SOURCE)/$(1)/final.def
endef

# The partition's LEF and Liberty, as the top reads them. They must come from
# the final database, as the rest of the hand-off does.
$(HANDOFF_DIR)/$(PART)/$(PART)_%.lib: $(HANDOFF_SOURCE)/$(PART)/$(PART)_%.lib
	@test "$(PART_VIEW_STAGE)" = eco \
	  || { echo "hand-off: the partition's views are of $(PART_VIEW_STAGE), not of its final database"; false; }
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF_DIR)/$(PART)/$(PART).lef: $(HANDOFF_SOURCE)/$(PART)/$(PART).lef
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF_DIR)/$(PART)/$(PART).v $(HANDOFF_DIR)/$(PART)/$(PART)_pg.v $(HANDOFF_DIR)/$(PART)/$(PART)_chains.tsv &: $(HANDOFF_DIR)/$(PART)/logs/handoff.inputs
	@echo "hand-off: $(PART) netlists"
	@$(call handoff_session,$(PART),$(HANDOFF_DIR)/$(PART),netlists,constraints/$(PART)/func.sdc,HANDOFF_STEP=netlists)

# The top's views, one corner a session, from constraints without driving
# cells; the slow corner's session also writes the LEF, whose supply pins are
# the bumps, and the netlists.
$(HANDOFF_DIR)/$(TOP)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP)/logs/handoff.inputs $(HANDOFF_DIR)/$(TOP)/$(TOP)_%.spef
	@echo "hand-off: $(TOP) views at $*"
	@$(call handoff_session,$(TOP),$(HANDOFF_DIR)/$(TOP),corner_$*,constraints/$(TOP)/$(TOP).sdc,HANDOFF_STEP=corner CORNERS=$*)

$(addprefix $(HANDOFF_DIR)/$(TOP)/$(TOP),.lef .v _pg.v _chains.tsv): $(HANDOFF_DIR)/$(TOP)/$(TOP)_SS.lib

$(eval $(call handoff_rules,$(PART),,))
$(eval $(call handoff_rules,$(TOP),$(addprefix $(HANDOFF_DIR)/$(PART)/$(PART),.lef $(addsuffix .lib,$(addprefix _,$(VIEW_CORNERS)))),$(PART)))

handoff: $(HANDOFF_DIR)/$(PART)/manifest.txt $(HANDOFF_DIR)/$(TOP)/manifest.txt

# The readback's worst slacks and every endpoint's against sign-off's own
# timing of the same layouts, in the sign-off run folders (HANDOFF_SIGNOFF/LEVEL).
# It fails where a worst slack reads 0.5 ps or more above sign-off's, and on a
# report or log that is missing or cannot be read.
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)

.PHONY: handoff-compare
handoff-compare: $(HANDOFF_DIR)/$(PART)/logs/readback.pass $(HANDOFF_DIR)/$(TOP)/logs/readback.pass scripts/handoff_compare.py
	@failed=0; \
	for level in $(PART) $(TOP); do \
	  $(PYTHON) scripts/handoff_compare.py $$level $(HANDOFF_DIR)/$$level $(HANDOFF_SIGNOFF)/$$level \
	    --corners $(VIEW_CORNERS) --modes $(HANDOFF_MODES) > $(HANDOFF_DIR)/$$level/logs/against_signoff.txt 2>&1 || failed=1; \
	  grep -v '^note' $(HANDOFF_DIR)/$$level/logs/against_signoff.txt; \
	done; \
	exit $$failed

# Each readback must fail on a spoiled copy of the partition's views, for the
# reason given: the file script on a view that is missing, empty, cut short or
# sourcing a file, on a chain order with two rows exchanged, or on a spare
# view with rows left out or another cell in them, and the timer
# sessions on a view cut short or edited so that it no longer fits the others.
# The file script also fails on constraints of another corner in place of a
# corner's own. The timer sessions also fail on shift constraints that hold a
# clock gate's test enable at 1, and, in a netlist and SPEF renamed alike, on
# a clocked register named as a spare flip-flop and on a spare flip-flop with
# its tied clock under another name.
# $(call handoff_spoiled,CASE,FILE,HOW[,OPTIONS])
handoff_spoiled = $(PYTHON) scripts/handoff_readback.py spoil $(HANDOFF_DIR)/$(PART) $(HANDOFF_BAD)/$(1)/$(PART) $(2) $(3) $(4)

# $(call handoff_files_fail,CASE,PATTERN)
handoff_files_fail = ! $(PYTHON) scripts/handoff_readback.py check $(PART) $(HANDOFF_BAD)/$(1)/$(PART) \
                       --corners $(VIEW_CORNERS) --modes $(HANDOFF_MODES) --def $(HANDOFF_SOURCE)/$(PART)/final.def \
                       > $(HANDOFF_BAD)/$(1).log 2>&1 \
                     && grep -q -E '$(2)' $(HANDOFF_BAD)/$(1).log && echo "  $(1): $$(grep -m 1 -E '$(2)' $(HANDOFF_BAD)/$(1).log)"

# $(call handoff_timer_fail,CASE,STEP,MODE,PATTERN)
handoff_timer_fail = ! ( $(if $(filter readback,$(2)), \
                         $(call handoff_timer,$(PART),$(HANDOFF_BAD)/$(1)/$(PART),$(2),,CORNERS=TT HANDOFF_MODE=$(3)), \
                         $(call handoff_session,$(PART),$(HANDOFF_BAD)/$(1)/$(PART),$(2),$(HANDOFF_BAD)/$(1)/$(PART)/$(PART)_$(3)_TT.sdc,HANDOFF_STEP=$(2) CORNERS=TT HANDOFF_MODE=$(3))) ) > /dev/null \
                     && grep -q -E '$(4)' $(HANDOFF_BAD)/$(1)/$(PART)/logs/$(2).log \
                     && echo "  $(1): $$(grep -m 1 -E '$(4)' $(HANDOFF_BAD)/$(1)/$(PART)/logs/$(2).log)"

handoff-negative: $(HANDOFF_DIR)/$(PART)/logs/readback.pass
	@rm -rf $(HANDOFF_BAD)
	@echo "hand-off readback on spoiled views (each must fail)"
	@$(call handoff_spoiled,lib-missing,$(PART)_TT.lib,remove)
	@$(call handoff_files_fail,lib-missing,$(PART)_TT.lib is missing)
	@$(call handoff_spoiled,spef-empty,$(PART)_FF.spef,empty)
	@$(call handoff_files_fail,spef-empty,$(PART)_FF.spef is empty)
	@$(call handoff_spoiled,sdc-source,$(PART)_shift_FF.sdc,append,--line 'source /opt/signoff/sdc.tcl')
	@$(call handoff_files_fail,sdc-source,sources a file)
	@$(call handoff_spoiled,gds-cut,$(PART).gds,halve)
	@$(call handoff_files_fail,gds-cut,cannot be read by KLayout)
	@$(call handoff_spoiled,gds-top,$(PART).gds,rename,--old $(PART) --new $(PART)_old)
	@$(call handoff_files_fail,gds-top,top cells are)
	@$(call handoff_spoiled,sdc-path,$(PART)_func_SS.sdc,append,--line 'read_sdc /tmp/extra.sdc')
	@$(call handoff_files_fail,sdc-path,names an absolute path)
	@$(call handoff_spoiled,lib-cut,$(PART)_TT.lib,cut)
	@$(call handoff_timer_fail,lib-cut,readback,func,ERROR STA-.*$(PART)_TT.lib)
	@$(call handoff_spoiled,lef-cut,$(PART).lef,cut)
	@$(call handoff_timer_fail,lef-cut,readback,func,ERROR ODB-.*$(PART).lef)
	@$(call handoff_spoiled,netlist-cut,$(PART).v,cut)
	@$(call handoff_timer_fail,netlist-cut,readback,func,ERROR STA-.*$(PART).v)
	@$(call handoff_spoiled,spef-cut,$(PART)_TT.spef,cut)
	@$(call handoff_timer_fail,spef-cut,readback,func,ERROR STA-.*$(PART)_TT.spef)
	@$(call handoff_spoiled,sdc-cut,$(PART)_capture_TT.sdc,cut,--share 0.3)
	@$(call handoff_timer_fail,sdc-cut,readback,capture,FAILED: $(PART)_capture_TT.sdc)
	@$(call handoff_spoiled,supplies-cut,$(PART)_pg.v,cut,--share 0.9)
	@$(call handoff_timer_fail,supplies-cut,supplies,func,ERROR STA-.*$(PART)_pg.v)
	@$(call handoff_spoiled,lef-supplies,$(PART).lef,replace,--old 'USE POWER' --new 'USE SIGNAL')
	@$(call handoff_timer_fail,lef-supplies,readback,func,FAILED: the LEF.s supply pins)
	@$(call handoff_spoiled,lef-pins,$(PART).lef,replace,--old busy --new idle)
	@$(call handoff_timer_fail,lef-pins,readback,func,FAILED: the LEF.s signal pins differ)
	@$(call handoff_spoiled,lib-pins,$(PART)_TT.lib,replace,--old 'pin("busy")' --new 'pin("idle")')
	@$(call handoff_timer_fail,lib-pins,readback,func,FAILED: the timing view.s pins differ)
	@$(call handoff_spoiled,spef-net,$(PART)_TT.spef,replace,--old '*D_NET *11 ' --new '*D_NET *3 ')
	@$(call handoff_timer_fail,spef-net,readback,func,FAILED: $(PART)_TT.spef|ERROR STA-.*$(PART)_TT.spef)
	@$(call handoff_spoiled,sdc-clock,$(PART)_shift_TT.sdc,append,--line 'create_clock -name spare -period 5000')
	@$(call handoff_timer_fail,sdc-clock,readback,shift,FAILED: $(PART)_shift_TT.sdc defines clocks)
	@$(call handoff_spoiled,sdc-corner,$(PART)_func_TT.sdc,copy,--old $(PART)_func_FF.sdc)
	@$(call handoff_files_fail,sdc-corner,$(PART)_func_TT.sdc was written for $(PART) in func mode at FF)
	@$(call handoff_spoiled,supplies-net,$(PART)_pg.v,replace,--old '.VDD(VDD)' --new '.VDD(VSS)')
	@$(call handoff_timer_fail,supplies-net,supplies,func,FAILED: supply pins not on the net)
	@$(call handoff_spoiled,chains-swap,$(PART)_chains.tsv,swap,--share 0.1)
	@$(call handoff_files_fail,chains-swap,rows differ from the netlist)
	@$(call handoff_spoiled,spares-cut,$(PART)_spares.tsv,cut,--share 0.5)
	@$(call handoff_files_fail,spares-cut,leaves out [0-9]+ of the netlist.s spares)
	@$(call handoff_spoiled,spares-cell,$(PART)_spares.tsv,replace,--old _ASAP7_75t_R --new _ASAP7_75t_L)
	@$(call handoff_files_fail,spares-cell,spare rows disagree with the netlist or the DEF)
	@$(call handoff_spoiled,sdc-gate-case,$(PART)_shift_TT.sdc,append,--line 'set_case_analysis 1 [get_ports {scan_en}]')
	@$(call handoff_timer_fail,sdc-gate-case,readback,shift,FAILED: $(PART)_shift_TT.sdc: clock gate inputs held at 1)
	@$(call handoff_spoiled,spare-live,$(PART).v,replace,--old '\ld_free$$_DFF_P_ ' --new 'spare_999_flop0 ')
	@$(call handoff_spoiled,spare-live,$(PART)_TT.spef,replace,--keep --old 'ld_free\$$_DFF_P_' --new spare_999_flop0)
	@$(call handoff_timer_fail,spare-live,readback,func,FAILED: .*flip-flops named as spares whose clock pin no spare tie cell holds \(1\): spare_999_flop0)
	@$(call handoff_spoiled,spare-tied,$(PART).v,replace,--old 'spare_00_flop0 ' --new 'held_00_flop0 ')
	@$(call handoff_spoiled,spare-tied,$(PART)_TT.spef,replace,--keep --old ' spare_00_flop0' --new ' held_00_flop0')
	@$(call handoff_timer_fail,spare-tied,readback,func,FAILED: .*registers without a clock that are no spare flip-flop with a tied clock \(1\): held_00_flop0/CLK)
	@echo "hand-off readback failed on every spoiled view, as it must"

# ==============================================================================
# Checks
# ==============================================================================

early: $(BUILD)/$(PART)/place.odb $(BUILD)/$(TOP)/synth.v
	signoff run signoff/$(PART).toml --early $(BUILD)/$(PART)/place.def
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/synth.v

# Each level's signal pins, their order along each edge, and the die and core
# of its final layout and hand-off LEF against the level's pin plan. The plans
# also give the start layouts of sign-off's frozen check, with the cells of the
# level's floorplan.
PIN_SITE_LEF := $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

.PHONY: pin-plan-check

$(BUILD)/%/pin_start.def: flow/%/pin_plan.tsv $(BUILD)/%/floorplan.odb scripts/pin_plan.py
	@$(PYTHON) scripts/pin_plan.py start $< --cells $(BUILD)/$*/floorplan.def --lef $(PIN_SITE_LEF) --out $@

pin-plan-check: $(BUILD)/$(PART)/eco.odb $(BUILD)/$(TOP)/eco.odb $(HANDOFF_DIR)/$(PART)/$(PART).lef $(HANDOFF_DIR)/$(TOP)/$(TOP).lef
	@failed=0; \
	$(PYTHON) scripts/pin_plan.py check flow/$(PART)/pin_plan.tsv --def $(BUILD)/$(PART)/final.def \
	  --view $(HANDOFF_DIR)/$(PART)/$(PART).lef --lef $(PIN_SITE_LEF) || failed=1; \
	$(PYTHON) scripts/pin_plan.py check flow/$(TOP)/pin_plan.tsv --def $(BUILD)/$(TOP)/final.def \
	  --view $(HANDOFF_DIR)/$(TOP)/$(TOP).lef --lef $(PIN_SITE_LEF) || failed=1; \
	exit $$failed

check-floorplan: $(BUILD)/$(PART)/place.odb
	$(PYTHON) scripts/check_floorplan.py $(PART) $(BUILD)/$(PART)

check-top-floorplan: $(BUILD)/$(TOP)/place.odb
	$(PYTHON) scripts/check_floorplan.py $(TOP) $(BUILD)/$(TOP)

# Every routed wire of both final layouts at its layer's default width, the
# only width that sign-off's extractor reads, from this build or from the
# folder of another (WIRE_WIDTH_SOURCE). A non-default rule may widen the
# spacing alone.
WIRE_WIDTH_SOURCE ?= $(BUILD)
WIRE_WIDTH_LEF    := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: wire-widths
wire-widths: $(WIRE_WIDTH_SOURCE)/$(PART)/final.def $(WIRE_WIDTH_SOURCE)/$(TOP)/final.def
	$(PYTHON) scripts/check_wire_widths.py $^ --lef $(WIRE_WIDTH_LEF)

# Threshold flavours of the final netlists, repair and tree buffers included
slvt: $(BUILD)/$(PART)/eco.odb $(BUILD)/$(TOP)/eco.odb
	$(PYTHON) scripts/check_cells.py $(BUILD)/$(PART)/eco.v --max-slvt 25 > $(BUILD)/$(PART)/eco_cells.txt
	$(PYTHON) scripts/check_cells.py $(BUILD)/$(TOP)/eco.v  --max-slvt 25 > $(BUILD)/$(TOP)/eco_cells.txt
	@tail -n 4 $(BUILD)/$(PART)/eco_cells.txt $(BUILD)/$(TOP)/eco_cells.txt

# Hold buffers of the final netlists by chain end and cause, from this build or
# from the folder of another (HOLD_SOURCE)
HOLD_SOURCE ?= $(BUILD)
HOLD_DIR    := $(BUILD)/hold_classes

# $(call hold_classes,LEVEL,LEFS)
hold_classes = $(PYTHON) scripts/hold_classes.py $(HOLD_SOURCE)/$(1)/eco.v --lef $(KIT_LEFS) $(2) \
  --stage cts=$(HOLD_SOURCE)/$(1)/cts.v --stage route=$(HOLD_SOURCE)/$(1)/route.v \
  --out $(HOLD_DIR)/$(1).txt --tsv $(HOLD_DIR)/$(1).tsv

.PHONY: hold-classes
hold-classes:
	@mkdir -p $(HOLD_DIR)
	@$(call hold_classes,$(PART),$(KIT_DIR)/lef/fakeram_256x128.lef)
	@echo
	@$(call hold_classes,$(TOP),$(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram7_256x256.lef $(HOLD_SOURCE)/$(PART)/$(PART).lef)

# Drop at each partition instance, from the last sign-off run of each level and
# a solve of the top's grid on the top run's database
ir-instances:
	rm -rf $(BUILD)/ir_instances
	$(PYTHON) scripts/ir_instances.py --part $(SIGNOFF_OUT)/$(PART) --top $(SIGNOFF_OUT)/$(TOP) \
	  --def $(SIGNOFF_OUT)/$(TOP)/layout/final.def --lef $(BUILD)/$(PART)/$(PART).lef \
	  --work $(BUILD)/ir_instances --threads $(THREADS) --out $(BUILD)/ir_instances.txt

# The short testbench runs on the RTL at a tile edge of 64, which stays legal;
# outside the checks of every landing
bench-64:
	bash tb/run_edge64.sh --out $(BUILD)/edge64 --four-state

# Test cases of the scripts above, each seen to fail on a bad input
script-cases:
	bash tests/scripts/run.sh

# ==============================================================================
# Scan flush
# ==============================================================================

# Every chain is traced in the netlist from scan_in to scan_out, held to the
# stitching lines of the layout logs (the placement's for the placed netlist,
# the clock tree's, where the chains are stitched again, for the final ones),
# and flushed in simulation with a
# random pattern. The broken copy has one chain cut in the middle, and its
# target passes only when the flush fails on that chain alone. The top is
# simulated with the partition netlist whose views it was built with.
SCAN_DIR    := $(BUILD)/scan
SCAN_STAGE  ?= eco
SCAN_BROKEN := 2

# $(call scan_flush,DIR,BENCH)
scan_flush = $(call simulate,$(1)/files.f,$(2),1,+chains=$(1)/chains.txt,$(1)/flush.log) \
             && $(PYTHON) scripts/scan_flush.py check --chains $(1)/chains.txt $(1)/flush.log

.PHONY: scan scan-part scan-top scan-place scan-broken scan-early

scan-place: $(BUILD)/$(PART)/place.odb
	@echo "scan flush: placed $(PART)"
	@$(PYTHON) scripts/scan_flush.py prepare --top $(PART) --bench $(PART)_scan_tb --dir $(SCAN_DIR)/place \
	  --log $(PART)=$(BUILD)/$(PART)/place.log $(BUILD)/$(PART)/place.v
	@$(call scan_flush,$(SCAN_DIR)/place,$(PART)_scan_tb)

scan-broken: $(BUILD)/$(PART)/place.odb
	@echo "scan flush: placed $(PART) with chain $(SCAN_BROKEN) cut, which must fail"
	@$(PYTHON) scripts/scan_flush.py break --chain $(SCAN_BROKEN) --top $(PART) --bench $(PART)_scan_tb \
	  --dir $(SCAN_DIR)/broken --log $(PART)=$(BUILD)/$(PART)/place.log $(BUILD)/$(PART)/place.v
	@if $(call simulate,$(SCAN_DIR)/broken/files.f,$(PART)_scan_tb,1,+chains=$(SCAN_DIR)/broken/chains.txt,$(SCAN_DIR)/broken/flush.log) > /dev/null; then \
	  echo "scan flush: passed with chain $(SCAN_BROKEN) cut"; exit 1; \
	fi
	@$(PYTHON) scripts/scan_flush.py check --chains $(SCAN_DIR)/broken/chains.txt --broken $(SCAN_BROKEN) $(SCAN_DIR)/broken/flush.log

# The flush must refuse a strobe of scan_out in the cycle in which scan_en
# rises, since the constraints give that path two shift cycles.
scan-early: $(BUILD)/$(PART)/place.odb
	@echo "scan flush: placed $(PART) strobed as scan_en rises, which must fail"
	@$(PYTHON) scripts/scan_flush.py prepare --top $(PART) --bench $(PART)_scan_tb --dir $(SCAN_DIR)/early \
	  --log $(PART)=$(BUILD)/$(PART)/place.log $(BUILD)/$(PART)/place.v
	@$(call simulate,$(SCAN_DIR)/early/files.f,$(PART)_scan_tb,1,+chains=$(SCAN_DIR)/early/chains.txt +early_strobe,$(SCAN_DIR)/early/flush.log) > /dev/null || true
	@! $(PYTHON) scripts/scan_flush.py check --chains $(SCAN_DIR)/early/chains.txt $(SCAN_DIR)/early/flush.log > $(SCAN_DIR)/early/check.log 2>&1
	@grep -q 'strobes came within one shift cycle' $(SCAN_DIR)/early/flush.log
	@echo "scan flush: refused the strobe as scan_en rises, as it must"

scan-part: $(BUILD)/$(PART)/$(SCAN_STAGE).odb
	@echo "scan flush: $(PART) after $(SCAN_STAGE)"
	@$(PYTHON) scripts/scan_flush.py prepare --top $(PART) --bench $(PART)_scan_tb --dir $(SCAN_DIR)/$(PART) \
	  --log $(PART)=$(BUILD)/$(PART)/cts.log $(BUILD)/$(PART)/$(SCAN_STAGE).v
	@$(call scan_flush,$(SCAN_DIR)/$(PART),$(PART)_scan_tb)

scan-top: $(BUILD)/$(TOP)/$(SCAN_STAGE).odb $(BUILD)/$(PART)/$(PART_VIEW_STAGE).odb
	@echo "scan flush: $(TOP) after $(SCAN_STAGE), with $(PART) after $(PART_VIEW_STAGE)"
	@$(PYTHON) scripts/scan_flush.py prepare --top $(TOP) --bench $(TOP)_scan_tb --dir $(SCAN_DIR)/$(TOP) \
	  --log $(TOP)=$(BUILD)/$(TOP)/cts.log --log $(PART)=$(BUILD)/$(PART)/cts.log \
	  $(BUILD)/$(TOP)/$(SCAN_STAGE).v $(BUILD)/$(PART)/$(PART_VIEW_STAGE).v
	@$(call scan_flush,$(SCAN_DIR)/$(TOP),$(TOP)_scan_tb)

scan: scan-part scan-top

# ==============================================================================
# Flat timing across both levels
# ==============================================================================

# Both levels' final netlists and parasitics, from their sign-off runs, are
# timed flat in every mode at the slow and fast corners.
FLAT_TOP_DIR  ?= $(SIGNOFF_OUT)/$(TOP)
FLAT_PART_DIR ?= $(SIGNOFF_OUT)/$(PART)
FLAT_DIR      := $(BUILD)/flat
# Each mode's constraints of the top, which flat timing reads
export FLAT_SDC_DIR = constraints/$(TOP)
FLAT_RUNS     := $(foreach mode,func shift capture,$(foreach corner,SS FF,$(mode)_$(corner)))
FLAT_BAD      := $(FLAT_DIR)/negative

.PHONY: flat-timing flat-timing-negative

$(FLAT_DIR)/%/slacks.tsv: FORCE
	@echo "flat timing: $*"
	@$(call time_flat,$(FLAT_TOP_DIR),$(FLAT_PART_DIR),$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_DIR)/$*)

flat-timing: $(addprefix $(FLAT_DIR)/,$(addsuffix /slacks.tsv,$(FLAT_RUNS)))
	@$(PYTHON) scripts/flat_timing_summary.py $(FLAT_DIR) $(FLAT_RUNS)

# Flat timing must fail on a partition whose clock net has no parasitics, on
# one whose tied flop is not named a spare, on constraints whose core clock
# is cut to 700 ps, on shift constraints that hold scan_en, and on shift
# constraints that cut one clock gate's scan enable, each for that reason.
flat-timing-negative:
	@rm -rf $(FLAT_BAD)
	@$(PYTHON) tests/flat/bad_inputs.py $(FLAT_PART_DIR) constraints/$(TOP) $(FLAT_BAD)
	@echo "flat timing, partition clock net without parasitics (must fail)"
	@! ( $(call time_flat,$(FLAT_TOP_DIR),$(FLAT_BAD)/part,func,SS,$(FLAT_BAD)/unextracted) ) > /dev/null
	@grep -q '^  u_part0/clk, inside$$' $(FLAT_BAD)/unextracted/flat.log
	@echo "flat timing, partition with a tied flop that is not a spare (must fail)"
	@! ( $(call time_flat,$(FLAT_TOP_DIR),$(FLAT_BAD)/tied,func,SS,$(FLAT_BAD)/tied_run) ) > /dev/null
	@grep -q 'tied_00_flop0/CLK' $(FLAT_BAD)/tied_run/flat.log
	@echo "flat timing, core clock cut to 700 ps (must fail)"
	@$(call time_flat,$(FLAT_TOP_DIR),$(FLAT_PART_DIR),func,SS,$(FLAT_BAD)/func_SS,$(FLAT_BAD)/func.sdc)
	@! $(PYTHON) scripts/flat_timing_summary.py $(FLAT_BAD) func_SS > /dev/null
	@grep -q '^  func SS: setup slack -' $(FLAT_BAD)/summary.txt
	@echo "flat timing, shift constraints with scan_en held at 1 (must fail)"
	@! ( $(call time_flat,$(FLAT_TOP_DIR),$(FLAT_PART_DIR),shift,SS,$(FLAT_BAD)/shift_SS,$(FLAT_BAD)/shift.sdc) ) > /dev/null
	@grep -q 'scan enable pins are held constant in shift mode' $(FLAT_BAD)/shift_SS/flat.log
	@echo "flat timing, shift constraints that cut one clock gate's scan enable (must fail)"
	@! ( $(call time_flat,$(FLAT_TOP_DIR),$(FLAT_PART_DIR),shift,SS,$(FLAT_BAD)/shift_gate_SS,$(FLAT_BAD)/shift_gate.sdc) ) > /dev/null
	@grep -q '1 scan enable pins are not timed from scan_en' $(FLAT_BAD)/shift_gate_SS/flat.log
	@echo "flat timing failed on all five bad inputs, as it must"

# Release 1.2's risers are drawn on M7 at 0.16 um under a non-default rule,
# which sign-off's extractor reads at the layer's minimum width. as-drawn times
# the top flat with its partitions, and reports its clock tree, with the
# router's extraction on those three nets and sign-off's on every other.
AS_DRAWN_SOURCE  ?= $(BUILD)
AS_DRAWN_SIGNOFF ?= $(SIGNOFF_OUT)
AS_DRAWN_DIR     ?= $(BUILD)/as_drawn
AS_DRAWN_NETS    := clock_riser_0_net clock_riser_1_net clock_riser_2_net
AS_DRAWN_SPEF    := $(foreach corner,SS FF,$(AS_DRAWN_DIR)/$(TOP)/parasitics/$(corner).spef)

.PHONY: as-drawn

$(AS_DRAWN_DIR)/$(TOP)/parasitics/%.spef: FORCE
	@mkdir -p $(@D) $(AS_DRAWN_DIR)/$(TOP)/layout
	@ln -sf $(abspath $(AS_DRAWN_SIGNOFF)/$(TOP)/layout/final.v) $(AS_DRAWN_DIR)/$(TOP)/layout/final.v
	@$(PYTHON) scripts/spef_splice.py $(AS_DRAWN_SIGNOFF)/$(TOP)/parasitics/$*.spef $(AS_DRAWN_SOURCE)/$(TOP)/eco.spef \
	  $(addprefix --net ,$(AS_DRAWN_NETS)) --out $@

as-drawn: $(AS_DRAWN_SPEF)
	@$(MAKE) --no-print-directory flat-timing BUILD=$(AS_DRAWN_DIR) FLAT_TOP_DIR=$(AS_DRAWN_DIR)/$(TOP) \
	  FLAT_PART_DIR=$(AS_DRAWN_SIGNOFF)/$(PART)
	@$(MAKE) --no-print-directory $(AS_DRAWN_DIR)/clock_tree/$(TOP)_SS.txt $(AS_DRAWN_DIR)/clock_tree/$(TOP)_FF.txt \
	  CLOCK_SOURCE=$(AS_DRAWN_SOURCE) CLOCK_SIGNOFF=$(AS_DRAWN_DIR) CLOCK_PARASITICS=signoff \
	  CLOCK_DIR=$(AS_DRAWN_DIR)/clock_tree
	@grep -h '^group .* north' $(AS_DRAWN_DIR)/clock_tree/$(TOP)_SS.txt $(AS_DRAWN_DIR)/clock_tree/$(TOP)_FF.txt

# ==============================================================================
# Clock trees
# ==============================================================================

# Each level's final database is reported at every corner, one corner a
# session, with the router's extraction, with CLOCK_PARASITICS=final with the
# project's extraction of the final layout (final.spef, sign-off's own), or
# with CLOCK_PARASITICS=signoff with that of the sign-off run. The summary
# sets the insertion delays beside the sign-off figures and takes the power
# groups and the clock stages' power from both levels' sign-off runs;
# CLOCK_SIGNOFF= leaves them out and takes the timer's power. Its main
# figures go to CLOCK_FIGURES, headed by CLOCK_LABEL and the command, beside
# those of CLOCK_BASELINE (release 1.2's; CLOCK_BASELINE= for none).
CLOCK_SOURCE     ?= $(BUILD)
CLOCK_SIGNOFF    ?= $(SIGNOFF_OUT)
CLOCK_PARASITICS ?= eco
CLOCK_DIR        ?= $(BUILD)/clock_tree
CLOCK_BASELINE   ?= runs/clock-tree-1.2.tsv
CLOCK_FIGURES    ?= $(CLOCK_DIR)/figures.tsv
CLOCK_LABEL      ?= $(CLOCK_SOURCE)
CLOCK_LEVELS     := $(PART) $(TOP)
CLOCK_COMMAND     = make clock-tree CLOCK_SOURCE=$(CLOCK_SOURCE) CLOCK_SIGNOFF=$(CLOCK_SIGNOFF) CLOCK_BASELINE=$(CLOCK_BASELINE) \
                    CLOCK_PARASITICS=$(CLOCK_PARASITICS) CLOCK_FIGURES=$(CLOCK_FIGURES) CLOCK_LABEL='$(CLOCK_LABEL)'

.PHONY: clock-tree

# $(call clock_spef,LEVEL,CORNER)
clock_spef = $(if $(filter signoff,$(CLOCK_PARASITICS)),$(CLOCK_SIGNOFF)/$(1)/parasitics/$(2).spef,$(if $(filter final,$(CLOCK_PARASITICS)),$(CLOCK_SOURCE)/$(1)/final.spef,$(CLOCK_SOURCE)/$(1)/eco.spef))

# $(call clock_rules,LEVEL,CORNER)
define clock_rules
$(CLOCK_DIR)/$(1)_$(2).txt: FORCE
	@echo "clock tree: $(1) $(2)"
	@$$(call clock_report,$(1),$(2),$(CLOCK_SOURCE)/$(1)/eco.odb,$(call clock_spef,$(1),$(2)),$(CLOCK_SOURCE)/$(PART),$(CLOCK_DIR))
endef

$(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call clock_rules,$(level),$(corner)))))

clock-tree: $(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(CLOCK_DIR)/$(level)_$(corner).txt))
	@$(PYTHON) scripts/clock_tree_summary.py $(CLOCK_DIR) $(if $(CLOCK_SIGNOFF),--signoff $(CLOCK_SIGNOFF)) \
	  $(if $(CLOCK_BASELINE),--baseline $(CLOCK_BASELINE)) --figures $(CLOCK_FIGURES) --label "$(CLOCK_LABEL)" \
	  --command "$(CLOCK_COMMAND)"

# ==============================================================================
# Clock slew
# ==============================================================================

# The slew at every pin of each level's clock trees, against the constraints'
# clock-path limit, in every mode at every corner, one session each. The
# parasitics are the extraction of the final layout (Parasitics), which gives
# sign-off's own figures, unless CLOCK_SLEW_SPEF names others, such as the
# sign-off run's ($(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef). Both read a wire
# of a non-default rule at the layer's own width, so no wire of a final
# layout may be drawn wider (wire-widths). The build's own extraction is
# brought up to date first when it is the one read. CLOCK_SLEW_SDC can
# name constraints other than each mode's own. CLOCK_SLEW_AGAINST can name the
# folder of the same runs on other parasitics, whose slews must then agree
# within 0.5 ps at every pin.
CLOCK_SLEW_SOURCE  ?= $(BUILD)
CLOCK_SLEW_DB      ?= $(CLOCK_SLEW_SOURCE)/$(1)/eco.odb
CLOCK_SLEW_SPEF    ?= $(CLOCK_SLEW_SOURCE)/$(1)/final.spef
CLOCK_SLEW_SDC     ?=
CLOCK_SLEW_DIR     ?= $(BUILD)/clock_slew
CLOCK_SLEW_AGAINST ?=
CLOCK_SLEW_MODES   := func shift capture
CLOCK_SLEW_RUNS    := $(foreach level,$(PART) $(TOP),$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(CLOCK_SLEW_MODES),$(level)_$(corner)_$(mode))))

.PHONY: clock-slew

# $(call clock_slew_rules,LEVEL,CORNER,MODE)
define clock_slew_rules
$(CLOCK_SLEW_DIR)/$(1)_$(2)_$(3).txt: $(filter $(BUILD)/$(1)/final.spef,$(call CLOCK_SLEW_SPEF,$(1),$(2))) FORCE
	@echo "clock slew: $(1) $(2) $(3)"
	@$$(call clock_slew,$(1),$(2),$(3),$(call CLOCK_SLEW_DB,$(1)),$(call CLOCK_SLEW_SPEF,$(1),$(2)),$(CLOCK_SLEW_SOURCE)/$(PART),$(CLOCK_SLEW_DIR),$(call CLOCK_SLEW_SDC,$(1),$(2),$(3)))
endef

$(foreach level,$(PART) $(TOP),$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(CLOCK_SLEW_MODES),$(eval $(call clock_slew_rules,$(level),$(corner),$(mode))))))

clock-slew: $(addprefix $(CLOCK_SLEW_DIR)/,$(addsuffix .txt,$(CLOCK_SLEW_RUNS)))
	@$(PYTHON) scripts/clock_slew_summary.py $(CLOCK_SLEW_DIR) $(CLOCK_SLEW_RUNS) \
	  $(if $(CLOCK_SLEW_AGAINST),--against $(CLOCK_SLEW_AGAINST))

# ==============================================================================
# Four-state check of the top after reset
# ==============================================================================

XCHECK_DIR := $(BUILD)/xcheck
XCHECK_TOP := fkns_xcheck_tb

.PHONY: xcheck xcheck-no-reset

$(XCHECK_DIR)/files.f: designs/$(TOP).json FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(shell $(PYTHON) scripts/design_files.py designs/$(TOP).json) $(wildcard tb/macros/*.sv) tests/xcheck/$(XCHECK_TOP).sv > $@

xcheck: $(XCHECK_DIR)/files.f
	@$(call simulate,$<,$(XCHECK_TOP),1,$(simulate_timescale),$(XCHECK_DIR)/xcheck.log)
	@grep -v '^ ' $(XCHECK_DIR)/xcheck.log
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# The same run without the core reset must fail on the bench's own checks
xcheck-no-reset: $(XCHECK_DIR)/files.f
	@if $(call simulate,$<,$(XCHECK_TOP),1,$(simulate_timescale) +core_reset_clk=0,$(XCHECK_DIR)/no_reset.log) > /dev/null; then \
	  echo "xcheck-no-reset: the run without core reset passed"; exit 1; \
	fi
	@grep -m 3 '$(XCHECK_TOP).sv.*unknown' $(XCHECK_DIR)/no_reset.log

test:
	bash scripts/checks.sh

# Layouts repeat exactly at a fixed THREADS; SIGNOFF_JOBS sets only how many
# checks the sign-off command runs at once.
# Every level is built through its ECO stage and streamed, and judged whole,
# the partition first, since the top's run needs the partition's. The own
# checks then run on the same layouts and sign-off results, and every one of
# them runs even after a failure, which fails the target at the end.
OWN_CHECKS := slvt scan flat-timing clock-slew wire-widths ir-instances check-floorplan check-top-floorplan xcheck pin-plan-check handoff-compare

signoff: $(BUILD)/$(PART)/final.gds $(BUILD)/$(TOP)/final.gds handoff $(BUILD)/$(PART)/pin_start.def $(BUILD)/$(TOP)/pin_start.def
	@failed=""; \
	signoff run signoff/$(PART).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(PART) || failed="$$failed $(PART)"; \
	signoff run signoff/$(TOP).toml  $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(TOP)  || failed="$$failed $(TOP)"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

clean:
	rm -rf $(BUILD)/$(PART) $(BUILD)/$(TOP)

FORCE:
