# Apatite-HiZ

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

.PHONY: synth floorplan place cts route final handoff ci-flow equivalence early check-floorplan clean
synth: flow-synth
floorplan: flow-floorplan
place: flow-place
cts: flow-cts
route: flow-route
final: flow-final
handoff: flow-handoff
ci-flow: flow-ci
equivalence: flow-equivalence
early: flow-early
check-floorplan: flow-check-floorplan
clean: flow-clean

# model tests, bench with coverage and mutants, flow through placement,
# equivalence, early sign-off and the floorplan check
.PHONY: ci test-model bench
SIGNOFF_CONFIG = signoff/apatite_hiz.toml
SIGNOFF_J ?= 8

test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_J) --only lock,design,bench,coverage,mutants --out build/signoff/bench

ci: test-model bench ci-flow equivalence early check-floorplan

# everything from a clean checkout to GDS, the whole sign-off and the
# project's own checks on the final layout; every check runs, any failure fails
.PHONY: signoff
SIGNOFF_CHECKS = check-floorplan check-scan check-reset-x check-slvt check-clocks
FINAL_CHECK_VARS = SCAN_NETLIST=$(FINAL)/$(DESIGN).v SLVT_LAYOUT=$(FINAL)/$(DESIGN).def CLOCK_DB=$(BUILD)/6_final.odb

signoff: flow-final
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_J) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(FINAL_CHECK_VARS) || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status
