# ============================================================================
# flow.mk : physical flow stages for every level
# ============================================================================

FLOW_LEVELS      := msix_bank msix_frontend msix_top
PARTITION_LEVELS := msix_bank msix_frontend
BUILD_DIR        ?= build
OPENROAD         ?= openroad
YOSYS            ?= yosys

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

.PHONY: flow-stamp-force
flow-stamp-force:

$(BUILD_DIR)/%.sha: flow-stamp-force
	@mkdir -p $(@D)
	@sha256sum $(FLOW_STAMP_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Each step of a stage runs in its own OpenROAD session and writes its
# database; a failed step shows the end of its log.
flow_env          = LEVEL=$(1) BUILD_DIR=$(BUILD_DIR) PYTHONDONTWRITEBYTECODE=1
flow_tcl          = $(call flow_env,$(1)) $(OPENROAD) -exit -no_init flow/scripts/$(2).tcl \
                    > $(BUILD_DIR)/$(1)/logs/$(3).log 2>&1 || { tail -40 $(BUILD_DIR)/$(1)/logs/$(3).log; exit 1; }
flow_python       = $(call flow_env,$(1)) $(OPENROAD) -python -exit flow/scripts/$(2).py \
                    $(BUILD_DIR)/$(1)/$(4).odb $(BUILD_DIR)/$(1)/$(3).odb \
                    > $(BUILD_DIR)/$(1)/logs/$(3).log 2>&1 || { tail -40 $(BUILD_DIR)/$(1)/logs/$(3).log; exit 1; }

flow_image        = $(call flow_env,$(1)) $(OPENROAD) -python -exit flow/scripts/image.py \
                    $(BUILD_DIR)/$(1)/$(2).odb $(BUILD_DIR)/$(1)/$(2).png \
                    > $(BUILD_DIR)/$(1)/logs/$(2)_image.log 2>&1 || { tail -40 $(BUILD_DIR)/$(1)/logs/$(2)_image.log; exit 1; }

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
$(BUILD_DIR)/$(1)/stamps/views.sha:     FLOW_STAMP_INPUTS = $$(call views_inputs,$(1))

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

$(BUILD_DIR)/$(1)/views/$(1).lef: $(BUILD_DIR)/$(1)/5_dplace.odb $(BUILD_DIR)/$(1)/stamps/views.sha
	@mkdir -p $(BUILD_DIR)/$(1)/views
	$$(foreach corner,$(FLOW_CORNERS),FLOW_CORNER=$$(corner) $$(call flow_tcl,$(1),views,6_views_$$(corner)) &&) true

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-gplace $(1)-dplace $(1)-views $(1)-check-gplace $(1)-check-floorplan
$(1)-synth:     $(BUILD_DIR)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD_DIR)/$(1)/2_floorplan.odb
$(1)-pdn:       $(BUILD_DIR)/$(1)/3_pdn.odb
$(1)-gplace:    $(BUILD_DIR)/$(1)/4_gplace.odb
$(1)-dplace:    $(BUILD_DIR)/$(1)/5_dplace.odb
$(1)-views:     $(BUILD_DIR)/$(1)/views/$(1).lef

# The floorplan and scan check, on the globally placed and on the legalized
# database
$(1)-check-gplace: $(BUILD_DIR)/$(1)/4_gplace.odb
	$(call flow_env,$(1)) $(OPENROAD) -python -exit flow/check_floorplan.py $(BUILD_DIR)/$(1)/4_gplace.odb

$(1)-check-floorplan: $(BUILD_DIR)/$(1)/5_dplace.odb
	$(call flow_env,$(1)) $(OPENROAD) -python -exit flow/check_floorplan.py $(BUILD_DIR)/$(1)/5_dplace.odb
endef

# The top reads every partition's abstract and timing views.
FLOW_TOP_VIEWS := $(foreach part,$(PARTITION_LEVELS),$(BUILD_DIR)/$(part)/views/$(part).lef)

$(foreach level,$(PARTITION_LEVELS),$(eval $(call flow_level,$(level),)))
$(eval $(call flow_level,msix_top,$(FLOW_TOP_VIEWS)))

# ----------------------------------------------------------------------------
# Stages over all levels
# ----------------------------------------------------------------------------
.PHONY: synth floorplan pdn gplace dplace views check-floorplan
synth:           $(foreach level,$(FLOW_LEVELS),$(level)-synth)
floorplan:       $(foreach level,$(FLOW_LEVELS),$(level)-floorplan)
pdn:             $(foreach level,$(FLOW_LEVELS),$(level)-pdn)
gplace:          $(foreach level,$(FLOW_LEVELS),$(level)-gplace)
dplace:          $(foreach level,$(FLOW_LEVELS),$(level)-dplace)
views:           $(foreach level,$(PARTITION_LEVELS),$(level)-views)
check-floorplan: $(foreach level,$(FLOW_LEVELS),$(level)-check-floorplan)
