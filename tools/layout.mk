# Layout stages through placement, run by laypnr; pictures and timing views by OpenROAD

BUILD_DIR ?= build
CONSTRAINTS ?= constraints
LAYOUT_LEVELS ?= cqd_lane cqd_bank cqd_top
LAYOUT_BLOCKS := cqd_lane cqd_bank
LAYOUT_MODES := func mbist shift
LAYOUT_CORNERS := slow typical fast
LAYOUT_STEPS := floorplan:macros macros:pins pins:grid grid:scan scan:global_place \
  global_place:stitch stitch:repair repair:place

LAYPNR ?= laypnr -threads 4 -no_splash -exit
OPENROAD ?= QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_splash -exit

netlist = $(BUILD_DIR)/synth/$(1)/netlist.v
layout_env = LEVEL=$(1) BUILD_DIR=$(BUILD_DIR) NETLIST=$(call netlist,$(1)) CONSTRAINTS=$(CONSTRAINTS)
level_inputs = flow/setup.tcl flow/$(1).tcl $(CONSTRAINTS)/$(1)/func.sdc \
  $(if $(filter cqd_top,$(1)),$(foreach block,$(LAYOUT_BLOCKS),$(BUILD_DIR)/$(block)/$(block).lef $(BUILD_DIR)/$(block)/$(block)_slow.lib))

# A stage is redone when the content of its inputs changes, not their
# dates: each has a sum file that is rewritten only when the sum differs.
define input_sum
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Arguments: level, script, command, and a name for the log where one
# script runs more than once.
define run_stage
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	@echo "layout $(1) $(or $(4),$(2))"
	@$(call layout_env,$(1)) $(3) flow/$(2).tcl > $(BUILD_DIR)/$(1)/logs/$(or $(4),$(2)).log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/$(1)/logs/$(or $(4),$(2)).log; exit 1; }
endef

define level_rules
$(BUILD_DIR)/$(1)/floorplan.sum: $(call netlist,$(1)) flow/floorplan.tcl $(call level_inputs,$(1)) FORCE
	$$(input_sum)

$(BUILD_DIR)/$(1)/%.odb: $(BUILD_DIR)/$(1)/%.sum
	$$(call run_stage,$(1),$$*,$(LAYPNR))

$(BUILD_DIR)/$(1)/reports/place_%.sum: $(BUILD_DIR)/$(1)/place.odb flow/report.tcl $(call level_inputs,$(1)) $(CONSTRAINTS)/$(1)/%.sdc FORCE
	$$(input_sum)

$(BUILD_DIR)/$(1)/reports/place_%.rpt: $(BUILD_DIR)/$(1)/reports/place_%.sum
	$$(call run_stage,$(1),report,MODE=$$* $(LAYPNR),report_$$*)

$(BUILD_DIR)/$(1)/place_png.sum: $(BUILD_DIR)/$(1)/place.odb flow/image.tcl FORCE
	$$(input_sum)

$(BUILD_DIR)/$(1)/place.png: $(BUILD_DIR)/$(1)/place_png.sum
	$$(call run_stage,$(1),image,$(OPENROAD))

$(BUILD_DIR)/$(1)/abstract.sum: $(BUILD_DIR)/$(1)/place.odb flow/abstract.tcl $(call level_inputs,$(1)) FORCE
	$$(input_sum)

$(BUILD_DIR)/$(1)/$(1).lef: $(BUILD_DIR)/$(1)/abstract.sum
	$$(call run_stage,$(1),abstract,$(LAYPNR))

# Timing views are written by OpenROAD from the DEF (see timing_model.tcl).
$(BUILD_DIR)/$(1)/timing_model_%.sum: $(BUILD_DIR)/$(1)/place.odb $(BUILD_DIR)/$(1)/$(1).lef flow/timing_model.tcl $(call level_inputs,$(1)) FORCE
	$$(input_sum)

$(BUILD_DIR)/$(1)/$(1)_%.lib: $(BUILD_DIR)/$(1)/timing_model_%.sum
	$$(call run_stage,$(1),timing_model,CORNER=$$* $(OPENROAD),timing_model_$$*)

.PHONY: layout-$(1)
layout-$(1): $(BUILD_DIR)/$(1)/place.odb $(BUILD_DIR)/$(1)/place.png \
  $(foreach mode,$(LAYOUT_MODES),$(if $(wildcard $(CONSTRAINTS)/$(1)/$(mode).sdc),$(BUILD_DIR)/$(1)/reports/place_$(mode).rpt)) \
  $(if $(filter $(1),$(LAYOUT_BLOCKS)),$(BUILD_DIR)/$(1)/$(1).lef $(foreach corner,$(LAYOUT_CORNERS),$(BUILD_DIR)/$(1)/$(1)_$(corner).lib))
endef

define stage_rule
$(BUILD_DIR)/$(1)/$(3).sum: $(BUILD_DIR)/$(1)/$(2).odb flow/$(3).tcl $(call level_inputs,$(1)) FORCE
	$$(input_sum)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LAYOUT_LEVELS),$(foreach step,$(LAYOUT_STEPS),\
  $(eval $(call stage_rule,$(level),$(word 1,$(subst :, ,$(step))),$(word 2,$(subst :, ,$(step)))))))

.PHONY: layout FORCE
layout: $(foreach level,$(LAYOUT_LEVELS),layout-$(level))

.SECONDARY:
FORCE:
