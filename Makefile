# Firebug-CQD: build, checks and hand-off

SHELL := /bin/bash
LEVELS := cqd_lane cqd_bank cqd_top
BLOCKS := cqd_lane cqd_bank
JOBS ?= 4

include tools/synth.mk
include tools/layout.mk

.PHONY: all ci ci-function ci-mutants ci-bank-flow ci-equivalence ci-early ci-floorplan model signoff clean

all: layout

# CI: function, the bank partition through global placement, equivalence,
# early sign-off of every level and the floorplan check
ci: ci-function ci-bank-flow ci-equivalence ci-early ci-floorplan

ci-function:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(JOBS) --only lock,design,bench --out build/ci/function_$$level \
	    > build/ci/function_$$level.log 2>&1; status=$$?; tail -3 build/ci/function_$$level.log; \
	  test $$status -eq 0 || exit 1; \
	done

ci-mutants:
	signoff run signoff/cqd_top.toml -j $(JOBS) --only mutants --out build/ci/mutants

ci-bank-flow: build/cqd_bank/global_place.odb
	tclsh scripts/check_flow_log.tcl build/cqd_bank/logs

ci-equivalence: eqcheck-cqd_bank

ci-early: build/cqd_lane/place.def build/cqd_bank/place.def build/synth/cqd_top/netlist.v
	@for level in cqd_lane cqd_bank; do \
	  signoff run signoff/$$level.toml -j $(JOBS) --early build/$$level/place.def --out build/ci/early_$$level || exit 1; \
	done
	signoff run signoff/cqd_top.toml -j $(JOBS) --early build/synth/cqd_top/netlist.v --out build/ci/early_cqd_top

ci-floorplan: build/cqd_lane/place.def build/cqd_bank/place.def
	tclsh scripts/check_floorplan.tcl

model:
	$(MAKE) -C model model

clean:
	rm -rf build/*
