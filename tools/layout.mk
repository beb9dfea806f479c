# Layout stages, run by laypnr; pictures and timing views by OpenROAD, the GDS by KLayout

BUILD_DIR ?= build
CONSTRAINTS ?= constraints
LAYOUT_LEVELS ?= cqd_lane cqd_bank cqd_top
LAYOUT_BLOCKS := cqd_lane cqd_bank
LAYOUT_MODES := func mbist shift
LAYOUT_CORNERS := slow typical fast
LAYOUT_STEPS := floorplan:macros macros:pins pins:grid grid:scan scan:global_place \
  global_place:stitch stitch:repair repair:place place:cts cts:global_route \
  global_route:route route:eco eco:final
LAYOUT_PICTURES := place final
LAYOUT_REPORTS := place final

LAYOUT_TOOL ?= laypnr -threads 4 -no_splash -exit
OPENROAD ?= QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_splash -exit
KLAYOUT ?= klayout -zz

# GDS sources: the platform's cells, its layer map and the LEFs that the DEF names
ASAP7 := $(FLOW_HOME)/platforms/asap7
GDS_CELLS := $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeregfile_128x64 fakeregfile_32x46 fakeram_256x64,$(ASAP7)/lef/$(macro).lef)
# The platform ships no layout for its register files and RAM.
GDS_ALLOW_EMPTY := fake.*

netlist = $(BUILD_DIR)/synth/$(1)/netlist.v
layout_env = LEVEL=$(1) BUILD_DIR=$(BUILD_DIR) NETLIST=$(call netlist,$(1)) CONSTRAINTS=$(CONSTRAINTS) \
  LAYOUT_SETTINGS=tools/layout_settings.tcl
level_blocks = $(if $(filter cqd_top,$(1)),$(LAYOUT_BLOCKS))
level_inputs = flow/setup.tcl flow/$(1).tcl tools/layout_settings.tcl $(sort $(wildcard $(CONSTRAINTS)/$(1)/*.sdc)) \
  $(foreach block,$(call level_blocks,$(1)),$(BUILD_DIR)/$(block)/$(block).lef \
    $(foreach corner,slow fast,$(BUILD_DIR)/$(block)/$(block)_$(corner).lib) \
    $(foreach corner,slow fast,$(BUILD_DIR)/$(block)/$(block)_$(corner).latency))

# A stage is redone when the content of its inputs changes, not their
# dates: each has a sum file that is rewritten only when the sum differs.
define input_sum
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Arguments: level, script, command, a name for the log where one script
# runs more than once, and the script's extension where it is not Tcl.
define run_stage
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	@echo "layout $(1) $(or $(4),$(2))"
	@$(call layout_env,$(1)) $(3) flow/$(2)$(or $(5),.tcl) > $(BUILD_DIR)/$(1)/logs/$(or $(4),$(2)).log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/$(1)/logs/$(or $(4),$(2)).log; exit 1; }
endef

# Reports of a stage, mode by mode
define report_rules
$(BUILD_DIR)/$(1)/reports/$(2)_%.sum: $(BUILD_DIR)/$(1)/$(2).odb flow/report.tcl $(call level_inputs,$(1)) $(CONSTRAINTS)/$(1)/%.sdc FORCE
	$$(input_sum)

$(BUILD_DIR)/$(1)/reports/$(2)_%.rpt: $(BUILD_DIR)/$(1)/reports/$(2)_%.sum
	$$(call run_stage,$(1),report,STAGE=$(2) MODE=$$* $(LAYOUT_TOOL),report_$(2)_$$*)
endef

define level_rules
$(BUILD_DIR)/$(1)/floorplan.sum: $(call netlist,$(1)) flow/floorplan.tcl $(call level_inputs,$(1)) FORCE
	$$(input_sum)

$(BUILD_DIR)/$(1)/%.odb: $(BUILD_DIR)/$(1)/%.sum
	$$(call run_stage,$(1),$$*,$(LAYOUT_TOOL))

$(BUILD_DIR)/$(1)/%_png.sum: $(BUILD_DIR)/$(1)/%.odb flow/image.tcl FORCE
	$$(input_sum)

$(BUILD_DIR)/$(1)/%.png: $(BUILD_DIR)/$(1)/%_png.sum
	$$(call run_stage,$(1),image,STAGE=$$* $(OPENROAD),image_$$*)

$(BUILD_DIR)/$(1)/gds.sum: $(BUILD_DIR)/$(1)/final.odb flow/gds.py \
  $(foreach block,$(call level_blocks,$(1)),$(BUILD_DIR)/$(block)/final.gds) FORCE
	$$(input_sum)

$(BUILD_DIR)/$(1)/final.gds: $(BUILD_DIR)/$(1)/gds.sum
	$$(call run_stage,$(1),gds,$(KLAYOUT) -rd tech=$(ASAP7)/KLayout/asap7.lyt -rd in_def=$(BUILD_DIR)/$(1)/final.def \
	  -rd top=$(1) -rd out=$(BUILD_DIR)/$(1)/final.gds -rd cells="$(GDS_CELLS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	  -rd lefs="$(GDS_LEFS) $(foreach block,$(call level_blocks,$(1)),$(BUILD_DIR)/$(block)/$(block).lef)" \
	  -rd blocks="$(foreach block,$(call level_blocks,$(1)),$(BUILD_DIR)/$(block)/final.gds)" -r,,.py)

# Abstract and timing views of the routed partition, for the top
$(BUILD_DIR)/$(1)/abstract.sum: $(BUILD_DIR)/$(1)/final.odb flow/abstract.tcl $(call level_inputs,$(1)) FORCE
	$$(input_sum)

$(BUILD_DIR)/$(1)/$(1).lef: $(BUILD_DIR)/$(1)/abstract.sum
	$$(call run_stage,$(1),abstract,$(LAYOUT_TOOL))

# Timing views are written by OpenROAD from the DEF (see timing_model.tcl).
$(BUILD_DIR)/$(1)/timing_model_%.sum: $(BUILD_DIR)/$(1)/final.odb $(BUILD_DIR)/$(1)/$(1).lef flow/timing_model.tcl $(call level_inputs,$(1)) FORCE
	$$(input_sum)

$(BUILD_DIR)/$(1)/$(1)_%.lib: $(BUILD_DIR)/$(1)/timing_model_%.sum
	$$(call run_stage,$(1),timing_model,CORNER=$$* $(OPENROAD),timing_model_$$*)

$(BUILD_DIR)/$(1)/$(1)_%.latency: $(BUILD_DIR)/$(1)/$(1)_%.lib ;

.PHONY: layout-$(1) placement-$(1)
placement-$(1): $(BUILD_DIR)/$(1)/place.odb

layout-$(1): $(BUILD_DIR)/$(1)/final.gds $(foreach picture,$(LAYOUT_PICTURES),$(BUILD_DIR)/$(1)/$(picture).png) \
  $(foreach mode,$(LAYOUT_MODES),$(if $(wildcard $(CONSTRAINTS)/$(1)/$(mode).sdc),$(BUILD_DIR)/$(1)/reports/final_$(mode).rpt)) \
  $(if $(filter $(1),$(LAYOUT_BLOCKS)),$(BUILD_DIR)/$(1)/$(1).lef $(foreach corner,$(LAYOUT_CORNERS),$(BUILD_DIR)/$(1)/$(1)_$(corner).lib))
endef

define stage_rule
$(BUILD_DIR)/$(1)/$(3).sum: $(BUILD_DIR)/$(1)/$(2).odb flow/$(3).tcl $(call level_inputs,$(1)) \
  $(if $(and $(call level_blocks,$(1)),$(filter cts global_route,$(3))),flow/partition_clocks.tcl) \
  $(if $(filter place,$(3)),flow/spares.tcl) FORCE
	$$(input_sum)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LAYOUT_LEVELS),$(foreach stage,$(LAYOUT_REPORTS),$(eval $(call report_rules,$(level),$(stage)))))
$(foreach level,$(LAYOUT_LEVELS),$(foreach step,$(LAYOUT_STEPS),\
  $(eval $(call stage_rule,$(level),$(word 1,$(subst :, ,$(step))),$(word 2,$(subst :, ,$(step)))))))

.PHONY: layout FORCE
layout: $(foreach level,$(LAYOUT_LEVELS),layout-$(level))

.SECONDARY:
FORCE:

# The router's estimate of each final layout's slack with coupling, which
# sign-off does not time. A report only, outside make signoff.
.PHONY: coupling-estimate
coupling-estimate:
	@for level in $(LAYOUT_LEVELS); do \
	  mkdir -p $(BUILD_DIR)/$$level/reports; \
	  echo "coupling estimate $$level"; \
	  $(call layout_env,$$level) $(LAYOUT_TOOL) tools/coupling_estimate.tcl \
	    > $(BUILD_DIR)/$$level/reports/coupling.rpt 2>&1 || { tail -20 $(BUILD_DIR)/$$level/reports/coupling.rpt; exit 1; }; \
	  grep -E '^(without|with) coupling|^corner' $(BUILD_DIR)/$$level/reports/coupling.rpt; \
	done
