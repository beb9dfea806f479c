# Firebug-CQD: build, checks and hand-off

SHELL := /bin/bash
LEVELS := cqd_lane cqd_bank cqd_top
BLOCKS := cqd_lane cqd_bank
JOBS ?= 4

include tools/synth.mk
include tools/layout.mk
include tools/checks.mk

.PHONY: all model signoff clean

all: layout

# CI
# Each step is a target of its own, so that .ci/run can time and count
# them. make ci runs them all and fails at the end if one failed.
CI_STEPS := $(addprefix ci-function-,$(LEVELS)) ci-bank-flow ci-equivalence \
  $(addprefix ci-early-,$(LEVELS)) ci-floorplan check-floorplan-fault \
  check-reset-unknown check-reset-unknown-fault ci-mutants
CI_DIR := build/ci

.PHONY: ci ci-steps ci-mutants $(CI_STEPS)

ci:
	@failed=0; for step in $(CI_STEPS); do $(MAKE) --no-print-directory $$step || failed=1; done; exit $$failed

ci-steps:
	@echo $(CI_STEPS)

# Function: lock, design and testbench of each level
$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	@mkdir -p $(CI_DIR)
	signoff run signoff/$*.toml -j $(JOBS) --only lock,design,bench --out $(CI_DIR)/function_$* \
	  > $(CI_DIR)/function_$*.log 2>&1; status=$$?; tail -3 $(CI_DIR)/function_$*.log; exit $$status

# Mutants over the whole design, from the top's bench. Survivors that are
# not yet answered stand in signoff/pending, so the verdict is then OPEN.
ci-mutants:
	@mkdir -p $(CI_DIR)
	signoff run signoff/cqd_top.toml -j $(JOBS) --only mutants --out $(CI_DIR)/mutants \
	  > $(CI_DIR)/mutants.log 2>&1; status=$$?; tail -3 $(CI_DIR)/mutants.log; exit $$status

# The bank partition through global placement, then its logs and a
# session of its own on the placed database
ci-bank-flow: build/cqd_bank/global_place.odb
	@mkdir -p $(CI_DIR)
	$(call layout_env,cqd_bank) $(LAYPNR) scripts/check_flow_log.tcl > $(CI_DIR)/flow_cqd_bank.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|cqd_bank:)' $(CI_DIR)/flow_cqd_bank.log || tail -20 $(CI_DIR)/flow_cqd_bank.log; exit $$status

ci-equivalence: eqcheck-cqd_bank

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
	@output=$$(env $(1) LEVEL=cqd_lane $(FLOORPLAN_CHECK); exit $${PIPESTATUS[0]}); status=$$?; \
	if [ $$status -ne 0 ] && grep -q -E '^$(2)' <<< "$$output"; then echo "fault found: $(1)"; \
	else echo "fault missed: $(1), exit $$status"; echo "$$output"; exit 1; fi
endef

check-floorplan-fault: build/cqd_lane/place.odb
	$(call floorplan_fault,SETTINGS=tests/cases/floorplan/cqd_lane_utilization.tcl,FAIL cqd_lane utilization setting: 0.80)
	$(call floorplan_fault,SCAN_CHAINS=tests/cases/floorplan/cqd_lane_long_chain.txt,FAIL cqd_lane scan chain description: .*lists 600 flops. above 500)

model:
	$(MAKE) -C model model

clean:
	rm -rf build/*
