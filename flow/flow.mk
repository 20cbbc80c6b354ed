# ============================================================================
# flow.mk : physical flow stages for every level
# ============================================================================

FLOW_LEVELS      := msix_bank msix_frontend msix_top
PARTITION_LEVELS := msix_bank msix_frontend
BUILD_DIR        ?= build
OPENROAD         ?= openroad
YOSYS            ?= yosys
KLAYOUT          ?= klayout

FLOW_CORNERS     := SS TT FF

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# A stage runs again when the content of one of its committed inputs changes.
# The checkout's file dates mean nothing, so each stage depends on a stamp that
# holds a hash of its inputs and is rewritten only when that hash changes.
# This file is an input of every stage, since it holds their commands.
flow_settings     = flow/flow.mk flow/settings/common.tcl flow/settings/$(1).tcl flow/scripts/load.tcl
flow_constraints  = $(wildcard constraints/$(1)/*.sdc)

# A partition is synthesized from its own RTL; the top, which holds the
# partitions as black boxes, from all of it.
flow_rtl          = $(if $(filter msix_top,$(1)),rtl/*/*.sv,rtl/common/*.sv rtl/$(patsubst msix_%,%,$(1))/*.sv)
synth_inputs      = $(sort $(wildcard flow/synth/*.tcl flow/synth/*.py flow/synth/*.f) \
                    $(wildcard $(call flow_rtl,$(1)) rtl/macros/*.v))
floorplan_inputs  = $(call flow_settings,$(1)) $(call flow_constraints,$(1)) flow/scripts/flowdb.py \
                    flow/scripts/floorplan.tcl flow/scripts/macros.py flow/scripts/pins.py \
                    flow/scripts/taps.tcl flow/scripts/scan_swap.py flow/scripts/keepouts.py
pdn_inputs        = $(call flow_settings,$(1)) flow/scripts/pdn.tcl
gplace_inputs     = $(call flow_settings,$(1)) $(call flow_constraints,$(1)) flow/scripts/flowdb.py \
                    flow/scripts/gplace.tcl flow/scripts/scan_stitch.py flow/scripts/repair.tcl
dplace_inputs     = $(call flow_settings,$(1)) $(call flow_constraints,$(1)) flow/scripts/dplace.tcl \
                    flow/scripts/image.py
views_inputs      = $(call flow_settings,$(1)) $(call flow_constraints,$(1)) flow/scripts/views.tcl
eco_inputs        = $(call flow_settings,$(1)) $(call flow_constraints,$(1)) flow/scripts/eco.tcl \
                    flow/scripts/eco_lib.tcl flow/scripts/extract.tcl
cts_inputs        = $(call flow_settings,$(1)) $(call flow_constraints,$(1)) flow/scripts/cts.tcl \
                    flow/scripts/cts_repair.tcl flow/scripts/shift_repair.tcl
grt_inputs        = $(call flow_settings,$(1)) $(call flow_constraints,$(1)) flow/scripts/grt.tcl \
                    flow/scripts/shift_repair.tcl
drt_inputs        = $(call flow_settings,$(1)) flow/scripts/drt.tcl
final_inputs      = $(call flow_settings,$(1)) $(call flow_constraints,$(1)) flow/scripts/final.tcl \
                    flow/scripts/report.tcl flow/scripts/image.py
gds_inputs        = $(call flow_settings,$(1)) flow/scripts/gds.py

.PHONY: flow-stamp-force
flow-stamp-force:

$(BUILD_DIR)/%.sha: flow-stamp-force
	@mkdir -p $(@D)
	@sha256sum $(FLOW_STAMP_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Each step of a stage runs in its own OpenROAD session and writes its
# database; a failed step shows the end of its log. OpenROAD reads a script
# as it runs it, so each step runs a copy kept beside its log, which an edit
# during the run cannot change. A step's own environment comes as the fourth
# argument, so that it reaches OpenROAD and not the copy.
# The top is placed against the partitions' abstracts and timed from its
# clock tree on against their routed views.
FLOW_VIEWS       ?= views
flow_env          = LEVEL=$(1) BUILD_DIR=$(BUILD_DIR) FLOW_VIEWS=$(FLOW_VIEWS) PYTHONDONTWRITEBYTECODE=1
flow_tcl          = cp flow/scripts/$(2).tcl $(BUILD_DIR)/$(1)/logs/$(3).tcl && \
                    $(4) $(call flow_env,$(1)) $(OPENROAD) -exit -no_init $(BUILD_DIR)/$(1)/logs/$(3).tcl \
                    > $(BUILD_DIR)/$(1)/logs/$(3).log 2>&1 || { tail -40 $(BUILD_DIR)/$(1)/logs/$(3).log; exit 1; }
flow_python       = $(call flow_env,$(1)) $(OPENROAD) -python -exit flow/scripts/$(2).py \
                    $(BUILD_DIR)/$(1)/$(4).odb $(BUILD_DIR)/$(1)/$(3).odb \
                    > $(BUILD_DIR)/$(1)/logs/$(3).log 2>&1 || { tail -40 $(BUILD_DIR)/$(1)/logs/$(3).log; exit 1; }

flow_image        = $(call flow_env,$(1)) $(OPENROAD) -python -exit flow/scripts/image.py \
                    $(BUILD_DIR)/$(1)/$(2).odb $(BUILD_DIR)/$(1)/$(2).png \
                    > $(BUILD_DIR)/$(1)/logs/$(2)_image.log 2>&1 || { tail -40 $(BUILD_DIR)/$(1)/logs/$(2)_image.log; exit 1; }

# The final reports load one mode and one corner in each session.
flow_report       = $(foreach mode,func shift,$(foreach corner,$(FLOW_CORNERS),\
                    $(call flow_tcl,$(1),report,6_report_$(mode)_$(corner),FLOW_MODE=$(mode) FLOW_CORNER=$(corner)) &&)) true

# The final stage lists the LEF and GDS files that the stream needs, one line
# each, so that they follow the settings.
flow_gds          = $(KLAYOUT) -zz -rd design=$(1) -rd def_file=$(BUILD_DIR)/$(1)/6_final.def \
                    -rd tech_file=$$(sed -n 1p $(BUILD_DIR)/$(1)/6_final.streams) \
                    -rd lef_files="$$(sed -n 2p $(BUILD_DIR)/$(1)/6_final.streams)" \
                    -rd gds_files="$$(sed -n 3p $(BUILD_DIR)/$(1)/6_final.streams)" \
                    -rd out_file=$(BUILD_DIR)/$(1)/6_final.gds -r flow/scripts/gds.py \
                    > $(BUILD_DIR)/$(1)/logs/6_gds.log 2>&1 || { tail -40 $(BUILD_DIR)/$(1)/logs/6_gds.log; exit 1; }

# Unmatched names in the constraints are warnings to OpenSTA; here they stop the
# stage, because a constraint that matches nothing constrains nothing.
flow_sdc_clean    = ! grep -H -E '\[WARNING STA-[0-9]+\].*(not found|matched nothing|no .* matched)' \
                    $(BUILD_DIR)/$(1)/logs/$(2).log

# ----------------------------------------------------------------------------
# Stage rules of one level
# ----------------------------------------------------------------------------
define flow_level
$(BUILD_DIR)/$(1)/stamps/synth.sha:     FLOW_STAMP_INPUTS = $$(call synth_inputs,$(1))
$(BUILD_DIR)/$(1)/stamps/floorplan.sha: FLOW_STAMP_INPUTS = $$(call floorplan_inputs,$(1))
$(BUILD_DIR)/$(1)/stamps/pdn.sha:       FLOW_STAMP_INPUTS = $$(call pdn_inputs,$(1))
$(BUILD_DIR)/$(1)/stamps/gplace.sha:    FLOW_STAMP_INPUTS = $$(call gplace_inputs,$(1))
$(BUILD_DIR)/$(1)/stamps/dplace.sha:    FLOW_STAMP_INPUTS = $$(call dplace_inputs,$(1))
$(BUILD_DIR)/$(1)/stamps/abstract.sha:  FLOW_STAMP_INPUTS = $$(call views_inputs,$(1))
$(BUILD_DIR)/$(1)/stamps/views.sha:     FLOW_STAMP_INPUTS = $$(call views_inputs,$(1)) flow/scripts/handoff_sdc.tcl
$(BUILD_DIR)/$(1)/stamps/eco.sha:       FLOW_STAMP_INPUTS = $$(call eco_inputs,$(1))
$(BUILD_DIR)/$(1)/stamps/cts.sha:       FLOW_STAMP_INPUTS = $$(call cts_inputs,$(1))
$(BUILD_DIR)/$(1)/stamps/grt.sha:       FLOW_STAMP_INPUTS = $$(call grt_inputs,$(1))
$(BUILD_DIR)/$(1)/stamps/drt.sha:       FLOW_STAMP_INPUTS = $$(call drt_inputs,$(1))
$(BUILD_DIR)/$(1)/stamps/final.sha:     FLOW_STAMP_INPUTS = $$(call final_inputs,$(1))
$(BUILD_DIR)/$(1)/stamps/gds.sha:       FLOW_STAMP_INPUTS = $$(call gds_inputs,$(1))

$(BUILD_DIR)/$(1)/1_synth.v: $(BUILD_DIR)/$(1)/stamps/synth.sha
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	LEVEL=$(1) OUT=$(BUILD_DIR)/$(1) $(YOSYS) -c flow/synth/synth.tcl > $(BUILD_DIR)/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -40 $(BUILD_DIR)/$(1)/logs/1_synth.log; exit 1; }

$(BUILD_DIR)/$(1)/2_floorplan.odb: $(BUILD_DIR)/$(1)/1_synth.v $(BUILD_DIR)/$(1)/stamps/floorplan.sha \
                                   $(2)
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	$$(call flow_tcl,$(1),floorplan,2_1_init)
	$$(call flow_sdc_clean,$(1),2_1_init)
	$$(call flow_python,$(1),macros,2_2_macros,2_1_init)
	$$(call flow_python,$(1),pins,2_3_pins,2_2_macros)
	$$(call flow_tcl,$(1),taps,2_4_taps)
	$$(call flow_python,$(1),scan_swap,2_5_scan,2_4_taps)
	$$(call flow_python,$(1),keepouts,2_floorplan,2_5_scan)

$(BUILD_DIR)/$(1)/3_pdn.odb: $(BUILD_DIR)/$(1)/2_floorplan.odb $(BUILD_DIR)/$(1)/stamps/pdn.sha
	$$(call flow_tcl,$(1),pdn,3_pdn)

$(BUILD_DIR)/$(1)/4_gplace.odb: $(BUILD_DIR)/$(1)/3_pdn.odb $(BUILD_DIR)/$(1)/stamps/gplace.sha
	$$(call flow_tcl,$(1),gplace,4_1_gplace)
	$$(call flow_sdc_clean,$(1),4_1_gplace)
	$$(call flow_python,$(1),scan_stitch,4_2_scan,4_1_gplace)
	$$(call flow_tcl,$(1),repair,4_gplace)

$(BUILD_DIR)/$(1)/5_dplace.odb: $(BUILD_DIR)/$(1)/4_gplace.odb $(BUILD_DIR)/$(1)/stamps/dplace.sha
	$$(call flow_tcl,$(1),dplace,5_dplace)
	$$(call flow_image,$(1),5_dplace)

$(BUILD_DIR)/$(1)/2_floorplan.odb $(BUILD_DIR)/$(1)/3_pdn.odb $(BUILD_DIR)/$(1)/4_gplace.odb \
$(BUILD_DIR)/$(1)/5_dplace.odb: FLOW_VIEWS = abstract

# The abstract and timing models of the placed level, which the top is
# placed against
$(BUILD_DIR)/$(1)/abstract/$(1).lef: $(BUILD_DIR)/$(1)/5_dplace.odb $(BUILD_DIR)/$(1)/stamps/abstract.sha
	$$(foreach corner,$(FLOW_CORNERS),$$(call flow_tcl,$(1),views,5_abstract_$$(corner),\
	  FLOW_CORNER=$$(corner) FLOW_VIEW_STAGE=5_dplace FLOW_VIEW_DIR=abstract) &&) true

# Clock tree, then functional repair, then the scan enable and shift hold
$(BUILD_DIR)/$(1)/6_1_cts.odb: $(BUILD_DIR)/$(1)/5_dplace.odb $(BUILD_DIR)/$(1)/stamps/cts.sha
	$$(call flow_tcl,$(1),cts,6_1_1_tree)
	$$(call flow_tcl,$(1),cts_repair,6_1_2_repair)
	$$(call flow_sdc_clean,$(1),6_1_2_repair)
	$$(call flow_tcl,$(1),shift_repair,6_1_3_shift,\
	  STAGE_IN=6_1_2_repair STAGE_OUT=6_1_cts STAGE_PARASITICS=placement)

$(BUILD_DIR)/$(1)/6_2_grt.odb: $(BUILD_DIR)/$(1)/6_1_cts.odb $(BUILD_DIR)/$(1)/stamps/grt.sha
	$$(call flow_tcl,$(1),grt,6_2_1_grt)
	$$(call flow_tcl,$(1),shift_repair,6_2_2_shift,\
	  STAGE_IN=6_2_1_grt STAGE_OUT=6_2_grt STAGE_PARASITICS=global_routing)

$(BUILD_DIR)/$(1)/6_3_drt.odb: $(BUILD_DIR)/$(1)/6_2_grt.odb $(BUILD_DIR)/$(1)/stamps/drt.sha
	$$(call flow_tcl,$(1),drt,6_3_drt)

# Repair of the last misses on the routed database, with parasitics that a
# session of its own extracts
$(BUILD_DIR)/$(1)/6_4_eco.odb: $(BUILD_DIR)/$(1)/6_3_drt.odb $(BUILD_DIR)/$(1)/stamps/eco.sha
	$$(call flow_tcl,$(1),extract,6_4_1_extract,STAGE_IN=6_3_drt)
	$$(call flow_tcl,$(1),eco,6_4_eco)

$(BUILD_DIR)/$(1)/6_final.odb: $(BUILD_DIR)/$(1)/6_4_eco.odb $(BUILD_DIR)/$(1)/stamps/final.sha
	$$(call flow_tcl,$(1),final,6_4_final)
	$$(call flow_report,$(1))
	$$(call flow_image,$(1),6_final)

$(BUILD_DIR)/$(1)/6_final.gds: $(BUILD_DIR)/$(1)/6_final.odb $(BUILD_DIR)/$(1)/stamps/gds.sha $(3)
	$$(call flow_gds,$(1))

# Hand-off views of the routed level: abstract, a timing model and the
# constraints as the timer resolved them for each mode and corner, netlist
# and parasitics
$(BUILD_DIR)/$(1)/views/$(1)_SS.lib: $(BUILD_DIR)/$(1)/6_final.odb $(BUILD_DIR)/$(1)/stamps/views.sha
	$$(foreach mode,func shift,$$(foreach corner,$(FLOW_CORNERS),$$(call flow_tcl,$(1),views,6_views_$$(mode)_$$(corner),\
	  FLOW_CORNER=$$(corner) FLOW_VIEW_MODE=$$(mode) FLOW_VIEW_STAGE=6_final FLOW_VIEW_DIR=views) &&)) true
	$$(foreach mode,func shift,$$(foreach corner,$(FLOW_CORNERS),$$(call flow_tcl,$(1),handoff_sdc,6_sdc_$$(mode)_$$(corner),\
	  FLOW_MODE=$$(mode) FLOW_CORNER=$$(corner)) &&)) true
	cp $(BUILD_DIR)/$(1)/6_final.v $(BUILD_DIR)/$(1)/6_final.spef $(BUILD_DIR)/$(1)/views/

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-gplace $(1)-dplace $(1)-abstract $(1)-views
.PHONY: $(1)-check-gplace $(1)-check-floorplan $(1)-cts $(1)-grt $(1)-drt $(1)-eco $(1)-final $(1)-gds
$(1)-synth:     $(BUILD_DIR)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD_DIR)/$(1)/2_floorplan.odb
$(1)-pdn:       $(BUILD_DIR)/$(1)/3_pdn.odb
$(1)-gplace:    $(BUILD_DIR)/$(1)/4_gplace.odb
$(1)-dplace:    $(BUILD_DIR)/$(1)/5_dplace.odb
$(1)-abstract:  $(BUILD_DIR)/$(1)/abstract/$(1).lef
$(1)-views:     $(BUILD_DIR)/$(1)/views/$(1)_SS.lib
$(1)-cts:       $(BUILD_DIR)/$(1)/6_1_cts.odb
$(1)-grt:       $(BUILD_DIR)/$(1)/6_2_grt.odb
$(1)-drt:       $(BUILD_DIR)/$(1)/6_3_drt.odb
$(1)-eco:       $(BUILD_DIR)/$(1)/6_4_eco.odb
$(1)-final:     $(BUILD_DIR)/$(1)/6_final.odb
$(1)-gds:       $(BUILD_DIR)/$(1)/6_final.gds

# The floorplan and scan check, on the globally placed and on the legalized
# database
$(1)-check-gplace: $(BUILD_DIR)/$(1)/4_gplace.odb
	$(call flow_env,$(1)) $(OPENROAD) -python -exit flow/check_floorplan.py $(BUILD_DIR)/$(1)/4_gplace.odb

$(1)-check-floorplan: $(BUILD_DIR)/$(1)/5_dplace.odb
	$(call flow_env,$(1)) $(OPENROAD) -python -exit flow/check_floorplan.py $(BUILD_DIR)/$(1)/5_dplace.odb
endef

# The top is placed against every partition's abstract, timed against its
# routed views and streams its layout.
FLOW_TOP_ABSTRACTS := $(foreach part,$(PARTITION_LEVELS),$(BUILD_DIR)/$(part)/abstract/$(part).lef)
FLOW_TOP_VIEWS     := $(foreach part,$(PARTITION_LEVELS),$(BUILD_DIR)/$(part)/views/$(part)_SS.lib)
FLOW_TOP_GDS       := $(foreach part,$(PARTITION_LEVELS),$(BUILD_DIR)/$(part)/6_final.gds)

$(foreach level,$(PARTITION_LEVELS),$(eval $(call flow_level,$(level),,)))
$(eval $(call flow_level,msix_top,$(FLOW_TOP_ABSTRACTS),$(FLOW_TOP_GDS)))
$(BUILD_DIR)/msix_top/6_1_cts.odb: $(FLOW_TOP_VIEWS)

# ----------------------------------------------------------------------------
# Stages over all levels
# ----------------------------------------------------------------------------
.PHONY: synth floorplan pdn gplace dplace abstract views cts grt drt eco final gds check-floorplan
synth:           $(foreach level,$(FLOW_LEVELS),$(level)-synth)
floorplan:       $(foreach level,$(FLOW_LEVELS),$(level)-floorplan)
pdn:             $(foreach level,$(FLOW_LEVELS),$(level)-pdn)
gplace:          $(foreach level,$(FLOW_LEVELS),$(level)-gplace)
dplace:          $(foreach level,$(FLOW_LEVELS),$(level)-dplace)
abstract:        $(foreach level,$(PARTITION_LEVELS),$(level)-abstract)
views:           $(foreach level,$(FLOW_LEVELS),$(level)-views)
cts:             $(foreach level,$(FLOW_LEVELS),$(level)-cts)
grt:             $(foreach level,$(FLOW_LEVELS),$(level)-grt)
drt:             $(foreach level,$(FLOW_LEVELS),$(level)-drt)
eco:             $(foreach level,$(FLOW_LEVELS),$(level)-eco)
final:           $(foreach level,$(FLOW_LEVELS),$(level)-final)
gds:             $(foreach level,$(FLOW_LEVELS),$(level)-gds)
check-floorplan: $(foreach level,$(FLOW_LEVELS),$(level)-check-floorplan)
