# Memory test, macro paths and scan around the macros, from the final layouts

MACRO_REPORTS = $(or $(BUILD_DIR),build)/macros
MACRO_TARGETS := memory-bench macro-paths macro-scan

.PHONY: memories $(MACRO_TARGETS)

# One at a time, since the bench and the timing each take four threads.
memories:
	@failed=0; for target in $(MACRO_TARGETS); do $(MAKE) --no-print-directory $$target || failed=1; done; exit $$failed

# The testbench runs and the per-macro memory test, on the RTL and on the
# three routed netlists linked together. The simulator commands are the
# checks' own.
memory-bench:
	RTL_SIMULATOR='$(CHECK_SIMULATOR)' NETLIST_SIMULATOR='$(SCAN_SIMULATOR)' \
	  $(CHECK_PYTHON) scripts/netlist_bench.py --build $(or $(BUILD_DIR),build) --out $(MACRO_REPORTS)/bench

# Slack into and out of each macro in function at the slow and fast
# corners, each partition alone and the block flat
macro-paths:
	$(CHECK_PYTHON) scripts/macro_paths.py --build $(or $(BUILD_DIR),build) --out $(MACRO_REPORTS)/timing

# Chains traced through the netlists, and the registers around each macro
macro-scan:
	$(CHECK_PYTHON) scripts/macro_scan.py --build $(or $(BUILD_DIR),build) --out $(MACRO_REPORTS)/scan/summary.txt

# Flat timing with the coupling capacitance of data nets doubled for setup
# and left out for hold, at both corners in function. A bound, which
# sign-off does not time; a report only, outside make signoff.
.PHONY: coupling-bound
coupling-bound:
	$(CHECK_PYTHON) scripts/coupling_bound.py --build $(or $(BUILD_DIR),build)
