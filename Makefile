# Apatite-HiZ

# The final layout is the functional ECO of release 1.3's routed database.
FLOW_FINISH ?= 0
HANDOFF_DATABASE ?= functional-ECO

# Release 1.4's databases are built from release 1.5's RTL, read from history.
FLOW_RTL ?= $(HISTORY_RTL)

include tools/tools.mk
include flow/history.mk
include flow/flow.mk
include flow/function_eco.mk
include flow/eco.mk
include flow/grade.mk
include flow/spare_eco.mk
include flow/lanes2.mk
include flow/release_equivalence.mk
include formal/formal.mk
include formal/bound_enable.mk
include formal/valid_gate.mk
include formal/credit_return.mk
include formal/merge_tie.mk
include formal/survivors.mk
include scripts/checks.mk
include scripts/reports.mk
include scripts/power.mk
include scripts/power_causes.mk
include flow/handoff_check.mk

.PHONY: synth floorplan place cts route final handoff ci-flow equivalence early check-floorplan clean
synth: flow-synth
floorplan: flow-floorplan
place: flow-place
cts: flow-cts
route: flow-route
final: flow-final
handoff: flow-handoff eco-handoff handoff-compare grade-handoff grade-eco-handoff lanes2-handoff
ci-flow: flow-ci
equivalence: flow-equivalence
early: flow-early
check-floorplan: flow-check-floorplan
clean: flow-clean

# formal proofs: the write-buffer bound, the gate enables of the bound unit
# and the lanes' valid bits, and the credit-return and merge tie-order
# mutants' equivalence, each with its bad cases, and at two lanes those whose
# unit differs there and the two-lane bench's surviving buffer-age and
# d_half reset mutants
.PHONY: formal
formal: prove prove-bad prove-bound prove-bound-bad prove-valid-gate prove-valid-gate-bad prove-credit-return prove-credit-return-bad \
  prove-merge-tie prove-merge-tie-bad prove-valid-gate-lanes2 prove-valid-gate-lanes2-bad prove-merge-tie-lanes2 \
  prove-merge-tie-lanes2-bad prove-survivors-lanes2 prove-survivors-lanes2-bad

# model tests, formal proofs, bench with coverage and mutants, and the 1 GHz
# grade's flow through placement, equivalence, early sign-off and the
# floorplan check
.PHONY: ci test-model bench
SIGNOFF_CONFIG = signoff/apatite_hiz.toml
SIGNOFF_J ?= 8

test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

# The bench runs the design's RTL, which only the 1 GHz ECO carries, and
# that configuration names the late kit release's views at every corner.
bench: $(KIT_UPDATE)/summary.txt
	$(SIGNOFF) run $(GRADE_ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_J) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# release 1.4's databases keep release 1.5's function and its bench
.PHONY: bench-history
bench-history: history
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_J) --only lock,design,bench --out build/signoff/bench_history

# the two-lane derivative's bench, coverage and mutants
.PHONY: bench-2lane
bench-2lane: $(KIT_UPDATE)/summary.txt
	$(SIGNOFF) run $(LANES2_SIGNOFF_CONFIG) -j $(SIGNOFF_J) --only lock,design,bench,coverage,mutants --out build/signoff/bench_2lane

# CI runs the proofs, the benches and the two flows through placement side
# by side, since the longest proof alone takes about twelve minutes.
.PHONY: ci-benches ci-flows
ci:
	@$(MAKE) --no-print-directory -j 4 formal ci-benches ci-flows equivalence-release
ci-benches: test-model $(KIT_UPDATE)/summary.txt
	@$(MAKE) --no-print-directory bench
	@$(MAKE) --no-print-directory bench-2lane
	@$(MAKE) --no-print-directory bench-history
ci-flows: $(KIT_UPDATE)/summary.txt
	@$(MAKE) --no-print-directory grade-ci
	@$(MAKE) --no-print-directory lanes2-ci

# everything from a clean checkout to GDS: release 1.3's database rebuilt and
# held to its record, the functional ECO on it, proved equal to the RTL, the
# kit update's ECO on that, and the 1 GHz grade laid out from the start, each
# with the whole sign-off and the project's own checks on its final layout;
# every check runs, any failure fails
.PHONY: signoff release
SIGNOFF_ECO_CONFIG = signoff/apatite_hiz_eco.toml
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS = check-floorplan check-scan check-reset-x check-slvt check-clocks check-drives
# the hand-off of both databases, read alone and against sign-off, and the reports
HANDOFF_STEPS = handoff handoff-release handoff-timing handoff-views power-groups power-causes worst-paths merge-loop
FINAL_CHECK_VARS = FLOORPLAN_DEF=$(FINAL)/$(DESIGN).def FLOORPLAN_INPUTS=$(FINAL)/$(DESIGN).def FLOORPLAN_START=$(BASE_BUILD) \
  SCAN_NETLIST=$(FINAL)/$(DESIGN).v SLVT_LAYOUT=$(FINAL)/$(DESIGN).def CLOCK_DB=$(BUILD)/6_final.odb \
  CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/$(DESIGN)/parasitics DRIVES_LAYOUT=$(FINAL) DRIVES_DATABASE=$(DESIGN)
ECO_CHECK_VARS = FLOORPLAN_DEF=$(ECO_FINAL)/$(DESIGN).def FLOORPLAN_REPORT=$(ECO_BUILD)/checks/check_floorplan.txt \
  FLOORPLAN_INPUTS=$(ECO_FINAL)/$(DESIGN).def FLOORPLAN_START=$(BASE_BUILD) \
  SCAN_NETLIST=$(ECO_FINAL)/$(DESIGN).v SLVT_LAYOUT=$(ECO_FINAL)/$(DESIGN).def CLOCK_DB=$(ECO_BUILD)/6_final.odb \
  CLOCK_LIB_DIR=$(KIT_UPDATE)/lib CLOCK_RC=$(KIT_UPDATE)/setRC.tcl CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/$(DESIGN)_eco/parasitics \
  CHECKS=$(ECO_BUILD)/checks DRIVES_LAYOUT=$(ECO_FINAL) DRIVES_DATABASE=$(DESIGN)_eco

# The 875 MHz pair and then the 1 GHz pair, each pair in order, one sign-off
# at a time, and their logs follow. Two sign-offs side by side need more than
# the 47 GB of the build machine at their peak: in one clean run the kernel
# stopped one of them for want of memory. Each pair runs in a subshell, since
# its exit would otherwise end the recipe.
SIGNOFF_LOGS = $(SIGNOFF_OUT)/logs
signoff: history flow-final eco grade-final grade-eco lanes2-final
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	( result=0; \
	  $(MAKE) --no-print-directory base-record || result=1; \
	  $(MAKE) --no-print-directory equivalence-eco || result=1; \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) || result=1; \
	  for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(FINAL_CHECK_VARS) || { echo "$$check failed"; result=1; }; \
	  done; \
	  $(SIGNOFF) run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) || result=1; \
	  for check in $(SIGNOFF_CHECKS) check-banned; do \
	    $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || { echo "$$check failed on the ECO layout"; result=1; }; \
	  done; \
	  exit $$result ) > $(SIGNOFF_LOGS)/875mhz.log 2>&1 || status=1; \
	( result=0; \
	  $(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) || result=1; \
	  $(MAKE) --no-print-directory grade-checks || result=1; \
	  $(MAKE) --no-print-directory grade-eco-equivalence || result=1; \
	  $(SIGNOFF) run $(GRADE_ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) || result=1; \
	  $(MAKE) --no-print-directory grade-eco-checks || result=1; \
	  $(MAKE) --no-print-directory grade-eco-masks || result=1; \
	  exit $$result ) > $(SIGNOFF_LOGS)/1ghz.log 2>&1 || status=1; \
	( result=0; \
	  $(SIGNOFF) run $(LANES2_SIGNOFF_CONFIG) -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) || result=1; \
	  $(MAKE) --no-print-directory lanes2-checks || result=1; \
	  exit $$result ) > $(SIGNOFF_LOGS)/2lane.log 2>&1 || status=1; \
	cat $(SIGNOFF_LOGS)/875mhz.log $(SIGNOFF_LOGS)/1ghz.log $(SIGNOFF_LOGS)/2lane.log; \
	for step in $(HANDOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "$$step failed"; status=1; }; \
	done; \
	exit $$status

# The record check compares each run with runs/signoff.csv. Only a change that
# moves the figures on purpose rewrites it, by this target, and the file is
# then committed.
.PHONY: signoff-record
signoff-record:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record

# the release bars on the four databases, after make signoff, one at a time
# for the same reason
release: history
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_J) --release || status=1; \
	$(SIGNOFF) run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_J) --release || status=1; \
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_J) --release || status=1; \
	$(SIGNOFF) run $(GRADE_ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_J) --release || status=1; \
	$(SIGNOFF) run $(LANES2_SIGNOFF_CONFIG) -j $(SIGNOFF_J) --release || status=1; \
	exit $$status
