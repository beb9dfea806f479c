# Firebug-CQD: build, checks and hand-off

SHELL := /bin/bash
LEVELS := cqd_lane cqd_bank cqd_top
BLOCKS := cqd_lane cqd_bank
JOBS ?= 4

include tools/synth.mk
include tools/layout.mk
include tools/checks.mk
include reports.mk

.PHONY: all model signoff handoff clean

all: layout

# CI
# Each step is a target of its own, so that .ci/run can time and count
# them. make ci runs them all and fails at the end if one failed.
CI_STEPS := $(addprefix ci-function-,$(LEVELS)) ci-bank-flow ci-equivalence \
  $(addprefix ci-early-,$(LEVELS)) ci-floorplan check-floorplan-fault check-facing-ports-fault \
  check-reset-unknown check-reset-unknown-fault check-alloc-turned check-alloc-turned-fault ci-mutants
CI_DIR := build/ci

.PHONY: ci ci-steps ci-groups ci-mutants $(CI_STEPS)

ci:
	@failed=0; for step in $(CI_STEPS); do $(MAKE) --no-print-directory $$step || failed=1; done; exit $$failed

ci-steps:
	@echo $(CI_STEPS)

# .ci/run runs these groups side by side, a line each. The mutant draw
# needs only the sources. The other steps keep their order, since they
# share synthesis and placement results.
ci-groups:
	@echo ci-mutants
	@echo $(filter-out ci-mutants,$(CI_STEPS))

# Function: lock, design, testbench and coverage of each level
$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	@mkdir -p $(CI_DIR)
	signoff run signoff/$*.toml -j $(JOBS) --only lock,design,bench,coverage --out $(CI_DIR)/function_$* \
	  > $(CI_DIR)/function_$*.log 2>&1; status=$$?; tail -3 $(CI_DIR)/function_$*.log; exit $$status

# Mutants over the whole design, from the top's bench
ci-mutants:
	@mkdir -p $(CI_DIR)
	signoff run signoff/cqd_top.toml -j $(JOBS) --only mutants --out $(CI_DIR)/mutants \
	  > $(CI_DIR)/mutants.log 2>&1; status=$$?; tail -3 $(CI_DIR)/mutants.log; exit $$status

# The bank partition through global placement, then its logs and a
# session of its own on the placed database
ci-bank-flow: build/cqd_bank/global_place.odb
	@mkdir -p $(CI_DIR)
	$(call layout_env,cqd_bank) $(LAYOUT_TOOL) scripts/check_flow_log.tcl > $(CI_DIR)/flow_cqd_bank.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|cqd_bank:)' $(CI_DIR)/flow_cqd_bank.log || tail -20 $(CI_DIR)/flow_cqd_bank.log; exit $$status

ci-equivalence: equivalence-cqd_bank

# Early sign-off: the partitions on their placed DEF, the top on its netlist
ci-early-cqd_lane ci-early-cqd_bank: ci-early-%: build/%/place.odb
	@mkdir -p $(CI_DIR)
	signoff run signoff/$*.toml -j $(JOBS) --early build/$*/place.def --out $(CI_DIR)/early_$* \
	  > $(CI_DIR)/early_$*.log 2>&1; status=$$?; tail -3 $(CI_DIR)/early_$*.log; exit $$status

ci-early-cqd_top: build/synth/cqd_top/netlist.v
	@mkdir -p $(CI_DIR)
	signoff run signoff/cqd_top.toml -j $(JOBS) --early build/synth/cqd_top/netlist.v --out $(CI_DIR)/early_cqd_top \
	  > $(CI_DIR)/early_cqd_top.log 2>&1; status=$$?; tail -3 $(CI_DIR)/early_cqd_top.log; exit $$status

# Floorplan and scan targets of the placed partitions, and of the top
# where it has been placed
FLOORPLAN_LEVELS = $(BLOCKS) $(if $(wildcard build/cqd_top/place.def),cqd_top)
FLOORPLAN_CHECK = $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|cqd_|Error|\[ERROR)'

ci-floorplan: $(foreach level,$(BLOCKS),build/$(level)/place.odb)
	@failed=0; for level in $(FLOORPLAN_LEVELS); do \
	  LEVEL=$$level $(FLOORPLAN_CHECK); test $${PIPESTATUS[0]} -eq 0 || failed=1; \
	done; exit $$failed

# The check must fail on each bad input of tests/cases/floorplan, with the
# line that the input was made for. Arguments: the setting that points
# the check at the input, and the start of the line.
define floorplan_fault
	@output=$$(env LEVEL=cqd_lane $(1) $(FLOORPLAN_CHECK); exit $${PIPESTATUS[0]}); status=$$?; \
	if [ $$status -ne 0 ] && grep -q -E '^$(2)' <<< "$$output"; then echo "fault found: $(1)"; \
	else echo "fault missed: $(1), exit $$status"; echo "$$output"; exit 1; fi
endef

check-floorplan-fault: build/cqd_lane/place.odb
	$(call floorplan_fault,SETTINGS=tests/cases/floorplan/cqd_lane_utilization.tcl,FAIL cqd_lane utilization setting: 0.80)
	$(call floorplan_fault,SCAN_CHAINS=tests/cases/floorplan/cqd_lane_long_chain.txt,FAIL cqd_lane scan chain description: .*lists 600 flops. above 500)

# The top's case reads the routed lane's abstract, so it runs outside CI.
check-floorplan-top-fault: build/cqd_lane/cqd_lane.lef
	$(call floorplan_fault,LEVEL=cqd_top DEF=tests/cases/floorplan/cqd_top_pin_off.def,FAIL cqd_top facing pins: 0 of 1 pins in line with the partition pin they face, first wrong: cpl0_valid)

# Sign-off
# Every level is rebuilt to GDS and signed off one at a time, then the
# project's own checks run. Each level's report stays in build/signoff.
# SIGNOFF_FLAGS=--record writes the figures into runs/signoff.csv after a
# change that moves them, and --release judges by the release bars.
SIGNOFF_DIR := build/signoff
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-scan check-reset-unknown check-flat-timing check-physical check-ir-share check-facing-ports check-clock-slew

signoff: layout handoff
	@mkdir -p $(SIGNOFF_DIR); failed=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$$level > $(SIGNOFF_DIR)/$$level.log 2>&1 || failed=1; \
	  echo "$$level: $$(tail -1 $(SIGNOFF_DIR)/$$level.log)"; \
	done; \
	for check in $(OWN_CHECKS); do \
	  make --no-print-directory $$check > $(SIGNOFF_DIR)/$$check.log 2>&1 && echo "$$check: PASS" \
	    || { echo "$$check: FAIL (see $(SIGNOFF_DIR)/$$check.log)"; failed=1; }; \
	done; exit $$failed

# Hand-off views
# GDS, abstract, timing views, netlist, parasitics and constraints of every
# level, the scan chain description and the memory test's register map of
# the whole block, and the documents that describe them
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typical fast
handoff_views = $(BUILD_DIR)/$(1)/final.gds $(BUILD_DIR)/$(1)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD_DIR)/$(1)/$(1)_$(corner).lib)

# Constraints without the sign-off procedures, one file a mode and corner,
# with each budget resolved on the routed layout. The function file stands
# for the three modes that one run writes.
handoff_constraints = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/constraints/$(1)_func_$(corner).sdc)

define handoff_constraint_rule
$(HANDOFF_DIR)/$(1)/constraints/$(1)_func_$(2).sdc: $(BUILD_DIR)/$(1)/$(1)_$(2).lib scripts/handoff_constraints.tcl \
  $(wildcard $(CONSTRAINTS)/$(1)/*.sdc) \
  $(foreach block,$(call level_blocks,$(1)),$(BUILD_DIR)/$(block)/$(block).lef $(BUILD_DIR)/$(block)/$(block)_$(2).lib)
	@mkdir -p $$(@D) $(BUILD_DIR)/$(1)/logs
	LEVEL=$(1) CORNER=$(2) BUILD_DIR=$(BUILD_DIR) CONSTRAINTS=$(CONSTRAINTS) OUT=$$(@D) $(OPENROAD) \
	  scripts/handoff_constraints.tcl > $(BUILD_DIR)/$(1)/logs/handoff_constraints_$(2).log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(1)/logs/handoff_constraints_$(2).log; exit 1; }
endef

$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_constraint_rule,$(level),$(corner)))))

handoff: $(foreach level,$(LEVELS),$(call handoff_views,$(level)) $(call handoff_constraints,$(level)))
	@mkdir -p $(HANDOFF_DIR)
	@for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF_DIR)/$$level; \
	  cp $(BUILD_DIR)/$$level/final.gds $(HANDOFF_DIR)/$$level/$$level.gds; \
	  cp $(BUILD_DIR)/$$level/final.v $(HANDOFF_DIR)/$$level/$$level.v; \
	  cp $(BUILD_DIR)/$$level/$$level.lef $(HANDOFF_DIR)/$$level/; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(BUILD_DIR)/$$level/$${level}_$$corner.lib $(BUILD_DIR)/$$level/$${level}_$$corner.spef $(HANDOFF_DIR)/$$level/; \
	  done; \
	done
	$(CHECK_PYTHON) scripts/scan_description.py --build $(BUILD_DIR) --out $(HANDOFF_DIR)/scan_chains.txt
	$(CHECK_PYTHON) scripts/spare_list.py --build $(BUILD_DIR) --out $(HANDOFF_DIR)/spare_cells.csv
	$(CHECK_PYTHON) scripts/ring_map.py --build $(BUILD_DIR) --out $(HANDOFF_DIR)
	cp doc/integration.rst $(HANDOFF_DIR)/README.rst
	cp doc/interface.rst $(HANDOFF_DIR)/interface.rst
	@echo "hand-off views in $(HANDOFF_DIR)"

# The register map's table in the interface document comes from the same
# source. It is written on request and committed, so that the hand-off
# never changes a tracked file.
.PHONY: ring-map-doc
ring-map-doc: $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/final.def)
	$(CHECK_PYTHON) scripts/ring_map.py --build $(BUILD_DIR) --doc doc/interface.rst --out $(BUILD_DIR)/ring_map

# Flat timing of the whole block with every partition copy's parasitics,
# at both corners in every mode, with clock arrival at partition ports
FLAT_CHECK = $(CHECK_PYTHON) scripts/flat_timing.py --build $(CHECK_BUILD)
FLAT_FAULT_CASE := --corners slow --modes func --out $(CHECK_BUILD)/flat/fault \
  --spef u_lane2 tests/cases/flat_lane_without_parasitics.spef
FLAT_FAULT_LINE := FAIL slow func: [0-9]+ nets without parasitics beyond the clock ports, first u_lane2/

.PHONY: check-flat-timing check-flat-timing-fault

check-flat-timing: $(foreach level,$(LEVELS),build/$(level)/final.odb)
	$(FLAT_CHECK)

check-flat-timing-fault:
	$(call check_fault,$(FLAT_CHECK) $(FLAT_FAULT_CASE),$(FLAT_FAULT_LINE))

# Physical targets that sign-off does not judge: routed utilization,
# threshold voltage and channels of each level, and the chip's IR drop

PHYSICAL_CHECK = $(OPENROAD) scripts/physical_targets.tcl
IR_SHARE_CHECK = $(CHECK_PYTHON) scripts/ir_share.py

# Bad inputs and the line each must give
PHYSICAL_CHANNEL_CASE := LEVEL=cqd_top DEF=tests/cases/physical/cqd_top_wide_channel.def
PHYSICAL_CHANNEL_LINE := FAIL cqd_top plain channels: widest 20.00 um \(u_lane1 to u_lane2\), at most 12.0 um
PHYSICAL_SLVT_CASE := LEVEL=cqd_lane DEF=tests/cases/physical/cqd_lane_slvt.def
PHYSICAL_SLVT_LINE := FAIL cqd_lane SLVT share: 40.0 % \(4 SLVT, 6 LVT of 10 cells\), at most 35.0 %
PHYSICAL_UTILIZATION_CASE := LEVEL=cqd_lane DEF=tests/cases/physical/cqd_lane_no_rows.def
PHYSICAL_UTILIZATION_LINE := FAIL cqd_lane routed utilization: cannot measure: tests/cases/physical/cqd_lane_no_rows.def has no rows
PHYSICAL_RATIO_CASE := LEVEL=cqd_top DEF=tests/cases/physical/cqd_top_square.def
PHYSICAL_RATIO_LINE := FAIL cqd_top die outline: 250.000 x 250.000 um \(62500 um2\), 1.000:1 east-west, between 1.35 and 1.45
IR_SHARE_CASES := --lane tests/cases/ir_share/cqd_lane.json --bank tests/cases/ir_share/cqd_bank.json
IR_SHARE_OVER_CASE := $(IR_SHARE_CASES) --top tests/cases/ir_share/cqd_top_over.json
IR_SHARE_OVER_LINE := FAIL chip IR drop VDD: 3.16 % \(cqd_bank and cqd_top\), at most 3 %
IR_SHARE_MISSING_CASE := $(IR_SHARE_CASES) --top tests/cases/ir_share/cqd_top_no_vss.json
IR_SHARE_MISSING_LINE := FAIL chip IR drop VSS: missing, cqd_top tests/cases/ir_share/cqd_top_no_vss.json: no drop for VSS
IR_SHARE_POWER_CASE := $(IR_SHARE_CASES) --top tests/cases/ir_share/cqd_top_no_partition_power.json
IR_SHARE_POWER_LINE := FAIL chip IR drop partition power: the top.s grid carries 0.0 mW, at least 225.7 mW wanted

.PHONY: check-physical check-physical-fault check-ir-share check-ir-share-fault

check-physical: $(foreach level,$(LEVELS),build/$(level)/final.odb)
	@failed=0; for level in $(LEVELS); do \
	  LEVEL=$$level $(PHYSICAL_CHECK) 2>&1 | grep -E '^(PASS|FAIL|cqd_|Error|\[ERROR)'; \
	  test $${PIPESTATUS[0]} -eq 0 || failed=1; \
	done; exit $$failed

check-physical-fault:
	$(call check_fault,$(PHYSICAL_CHANNEL_CASE) $(PHYSICAL_CHECK),$(PHYSICAL_CHANNEL_LINE))
	$(call check_fault,$(PHYSICAL_SLVT_CASE) $(PHYSICAL_CHECK),$(PHYSICAL_SLVT_LINE))
	$(call check_fault,$(PHYSICAL_UTILIZATION_CASE) $(PHYSICAL_CHECK),$(PHYSICAL_UTILIZATION_LINE))
	$(call check_fault,$(PHYSICAL_RATIO_CASE) $(PHYSICAL_CHECK),$(PHYSICAL_RATIO_LINE))

# The levels' reports are those of build/signoff, or of the runs that
# IR_SHARE_REPORTS names, for example --lane build/runs/lane/report.json.
check-ir-share:
	$(IR_SHARE_CHECK) $(IR_SHARE_REPORTS)

check-ir-share-fault:
	$(call check_fault,$(IR_SHARE_CHECK) $(IR_SHARE_OVER_CASE),$(IR_SHARE_OVER_LINE))
	$(call check_fault,$(IR_SHARE_CHECK) $(IR_SHARE_MISSING_CASE),$(IR_SHARE_MISSING_LINE))
	$(call check_fault,$(IR_SHARE_CHECK) $(IR_SHARE_POWER_CASE),$(IR_SHARE_POWER_LINE))

# Slew at every pin of the clock trees of the final layouts, against the
# constraints' clock-path limit, at both corners in every mode
CLOCK_SLEW_CHECK = $(CHECK_PYTHON) scripts/clock_slew.py --build $(CHECK_BUILD)
CLOCK_SLEW_FAULT = $(CLOCK_SLEW_CHECK) --levels cqd_lane --corners slow --modes func \
  --out $(CHECK_BUILD)/clock_slew/fault --sdc

# Bad inputs and the line each must give
CLOCK_SLEW_TIGHT_CASE := tests/cases/clock_slew/cqd_lane_tight.sdc
CLOCK_SLEW_TIGHT_LINE := FAIL cqd_lane slow func: worst \S+ \(\w+, clk \w+\) [0-9.]+ ps, limit 40.0 ps, [0-9]+ of [0-9]+ pins over
CLOCK_SLEW_NO_LIMIT_CASE := tests/cases/clock_slew/cqd_lane_no_limit.sdc
CLOCK_SLEW_NO_LIMIT_LINE := FAIL cqd_lane slow func: the constraints set no clock-path transition limit on clk \(rise and fall\)
CLOCK_SLEW_EMPTY_CASE := tests/cases/clock_slew/cqd_lane_virtual_clock.sdc
CLOCK_SLEW_EMPTY_LINE := FAIL cqd_lane slow func: the clock network is empty, no clock reaches a pin beyond its source

.PHONY: check-clock-slew check-clock-slew-fault

# The parasitics are written with the timing views.
check-clock-slew: $(foreach level,$(LEVELS),$(foreach corner,slow fast,$(BUILD_DIR)/$(level)/$(level)_$(corner).lib))
	$(CLOCK_SLEW_CHECK)

check-clock-slew-fault: $(BUILD_DIR)/cqd_lane/cqd_lane_slow.lib
	$(call check_fault,$(CLOCK_SLEW_FAULT) $(CLOCK_SLEW_TIGHT_CASE),$(CLOCK_SLEW_TIGHT_LINE))
	$(call check_fault,$(CLOCK_SLEW_FAULT) $(CLOCK_SLEW_NO_LIMIT_CASE),$(CLOCK_SLEW_NO_LIMIT_LINE))
	$(call check_fault,$(CLOCK_SLEW_FAULT) $(CLOCK_SLEW_EMPTY_CASE),$(CLOCK_SLEW_EMPTY_LINE))

# Block pins that lead straight into a partition reach its port buffer. It
# stands in for the sign-off command's port buffer rule at the top, which
# reads the partitions as their timing views.
FACING_CHECK = $(CHECK_PYTHON) scripts/facing_ports.py --build $(BUILD_DIR)
FACING_FAULT_CASE := --top tests/cases/facing_ports/cqd_top.v --netlist cqd_lane=tests/cases/facing_ports/cqd_lane_unbuffered.v
FACING_FAULT_LINE := FAIL facing ports: 2 of 3 block pins without a top buffer reach a partition.s port buffer alone, first wrong: cpl0_data\[0\]

.PHONY: check-facing-ports check-facing-ports-fault

check-facing-ports: $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/final.odb)
	$(FACING_CHECK)

check-facing-ports-fault:
	$(call check_fault,$(FACING_CHECK) $(FACING_FAULT_CASE),$(FACING_FAULT_LINE))

# The allocator's wait bounds, proved for every lane and bank pair on an
# abstraction of its RTL. The bound on a bank's grants to other lanes takes
# up to half an hour of one core a pair, so it stays out of the sign-off and
# CI. The bound on the grants a lane turns down takes under a minute a pair,
# so CI proves it.
ALLOC_BOUND := 10
ALLOC_TURNED := 3
ALLOC_BOUND_CHECK = python3 scripts/alloc_bound.py --out $(BUILD_DIR)/alloc_bound
ALLOC_BOUND_FAULT_LINE := FAIL alloc_bound lane1_bank0: at most 3 grants to other lanes, FAIL \(counterexample at step [0-9]+\)
ALLOC_TURNED_FAULT_LINE := FAIL alloc_bound lane1_bank0: at most 2 grants turned down, FAIL \(counterexample at step [0-9]+\)

.PHONY: check-alloc-bound check-alloc-bound-fault check-alloc-turned check-alloc-turned-fault

check-alloc-bound:
	$(ALLOC_BOUND_CHECK)/proof --bound $(ALLOC_BOUND) --jobs $(JOBS)

check-alloc-bound-fault:
	$(call check_fault,$(ALLOC_BOUND_CHECK)/fault --bound 3 --pairs 1:0,$(ALLOC_BOUND_FAULT_LINE))

check-alloc-turned:
	$(ALLOC_BOUND_CHECK)/turned --count turned --bound $(ALLOC_TURNED) --jobs $(JOBS)

check-alloc-turned-fault:
	$(call check_fault,$(ALLOC_BOUND_CHECK)/turned_fault --count turned --bound 2 --pairs 1:0,$(ALLOC_TURNED_FAULT_LINE))

model:
	$(MAKE) -C model model

clean:
	rm -rf build/*
