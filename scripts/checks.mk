# Own sign-off checks: scan shift, reset from X, SLVT share, clock tree and cells that drive nothing

BUILD ?= build/apatite_hiz
PYTHON ?= python3
CHECKS ?= $(BUILD)/checks

SCAN_NETLIST ?= $(BUILD)/3_3_place.v
RESET_NETLIST ?= $(SCAN_NETLIST)
SLVT_LAYOUT ?= $(BUILD)/3_3_place.def
CLOCK_DB ?= $(BUILD)/3_3_place.odb
CLOCK_SPEF ?=
CLOCK_SPEF_DIR ?=
CLOCK_LIB_DIR ?=
CLOCK_RC ?=
CLOCK_BANK_LEAD ?=
CLOCK_CORNERS ?= SS TT FF
BANK_MODEL = tb/fakeram_256x128.sv
BAD_NETLIST = $(PYTHON) tests/cases/netlist_bad/make_case.py
export SIMULATE_NETLIST

.PHONY: check-scan check-reset-x check-slvt check-clocks check-drives check-drives-bad

# The checks take the layout as it stands and never start the flow's stages.
# Only a missing placed netlist is written, from the placed layout.
$(BUILD)/3_3_place.v:
	@mkdir -p $(BUILD)/logs
	$(STAGE_ENV) NETLIST_STAGE=3_3_place NETLIST_OUT=$@ $(PLACE) flow/write_netlist.tcl > $(BUILD)/logs/write_netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/write_netlist.log; exit 1; }

# $(call refused,LOG,COMMAND): the command must fail on its bad case
define refused
	@mkdir -p $(CHECKS)
	@if $(2) > $(CHECKS)/$(1) 2>&1; then cat $(CHECKS)/$(1); echo "the bad case $(1) was not refused"; exit 1; fi
	@grep FAIL $(CHECKS)/$(1) | tail -1 | sed 's/^/bad case $(1), must fail: /'; echo "bad case $(1) refused as it should be"
endef

# $(call refused_for,LOG,COMMAND,TEXT): the command must fail, and say TEXT
define refused_for
	@mkdir -p $(CHECKS)
	@if $(2) > $(CHECKS)/$(1) 2>&1; then cat $(CHECKS)/$(1); echo "the bad case $(1) was not refused"; exit 1; fi
	@if ! grep -qF "$(3)" $(CHECKS)/$(1); then cat $(CHECKS)/$(1); echo "the bad case $(1) was refused, but not for: $(3)"; exit 1; fi
	@grep -F "$(3)" $(CHECKS)/$(1) | head -1 | sed 's/^/bad case $(1), must fail: /'; echo "bad case $(1) refused as it should be"
endef

# $(call judged,LOG,COMMAND)
define judged
	@mkdir -p $(CHECKS)
	@$(2) > $(CHECKS)/$(1) 2>&1; status=$$?; cat $(CHECKS)/$(1); exit $$status
endef

check-scan: | $(SCAN_NETLIST)
	@mkdir -p $(CHECKS)
	@$(BAD_NETLIST) --netlist $(SCAN_NETLIST) --fault scan-swap --out $(CHECKS)/scan_swap.v
	$(call refused,scan_swap.txt,$(PYTHON) scripts/scan_shift.py --netlist $(CHECKS)/scan_swap.v --work $(CHECKS)/scan_swap)
	@$(BAD_NETLIST) --netlist $(SCAN_NETLIST) --fault scan-gate --out $(CHECKS)/scan_gate.v
	$(call refused,scan_gate.txt,$(PYTHON) scripts/scan_shift.py --netlist $(CHECKS)/scan_gate.v --work $(CHECKS)/scan_gate)
	@$(BAD_NETLIST) --netlist $(SCAN_NETLIST) --fault scan-skip --out $(CHECKS)/scan_skip.v
	$(call refused_for,scan_skip.txt,$(PYTHON) scripts/scan_shift.py --netlist $(CHECKS)/scan_skip.v --work $(CHECKS)/scan_skip,1 scan flops on no chain)
	@$(BAD_NETLIST) --netlist $(SCAN_NETLIST) --fault spare-clock --out $(CHECKS)/spare_clock.v
	$(call refused_for,spare_clock.txt,$(PYTHON) scripts/scan_shift.py --netlist $(CHECKS)/spare_clock.v --work $(CHECKS)/spare_clock,a clocked spare must join a chain)
	$(call judged,scan_shift.txt,$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --work $(CHECKS)/scan --bank-model $(BANK_MODEL))

check-reset-x: | $(RESET_NETLIST)
	@mkdir -p $(CHECKS)
	@$(BAD_NETLIST) --netlist $(RESET_NETLIST) --fault reset-hold --out $(CHECKS)/reset_hold.v
	$(call refused,reset_hold.txt,$(PYTHON) scripts/reset_xcheck.py --netlist $(CHECKS)/reset_hold.v --work $(CHECKS)/reset_hold)
	$(call judged,reset_xcheck.txt,$(PYTHON) scripts/reset_xcheck.py --netlist $(RESET_NETLIST) --work $(CHECKS)/reset --bank-model $(BANK_MODEL))

# The bad case is refused for its share and for its SLVT spare.
check-slvt:
	$(call refused_for,slvt_bad.txt,$(PYTHON) scripts/slvt_share.py tests/cases/slvt_bad/placed.def,every spare must be LVT)
	@grep '^slvt share FAIL: [0-9.]*% ' $(CHECKS)/slvt_bad.txt | sed 's/^/bad case slvt_bad.txt, must fail: /' \
	  || { cat $(CHECKS)/slvt_bad.txt; echo "the bad case slvt_bad.txt was not refused for its share"; exit 1; }
	$(call judged,slvt_share.txt,$(PYTHON) scripts/slvt_share.py $(SLVT_LAYOUT))

# Each corner and mode has a session of its own, as sign-off times them. The
# bad case holds the slow functional session to a clock slew limit of 30 ps
# in place of the SDC's, which no tree meets at SS.
CLOCK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) \
  CLOCK_LIB_DIR=$(CLOCK_LIB_DIR) CLOCK_RC=$(CLOCK_RC) CLOCK_BANK_LEAD=$(CLOCK_BANK_LEAD)
CLOCK_SLEW_BAD = 30
check-clocks:
	@mkdir -p $(CHECKS)
	@$(CLOCK_ENV) CLOCK_SLEW_TRIAL=$(CLOCK_SLEW_BAD) CLOCK_CORNER=SS CLOCK_MODE=func CLOCK_SDC=$(SDC_FUNC) \
	  $(PLACE) scripts/clock_report.tcl > $(CHECKS)/clocks_slew_bad.log 2>&1; status=$$?; \
	  grep '^FAIL .*over the slew limit' $(CHECKS)/clocks_slew_bad.log | sed 's/^/bad case clocks_slew_bad, must fail: /'; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL .*over the slew limit of $(CLOCK_SLEW_BAD) ps' $(CHECKS)/clocks_slew_bad.log; then \
	    tail -5 $(CHECKS)/clocks_slew_bad.log; echo "the bad case clocks_slew_bad was not refused"; exit 1; fi; \
	  echo "bad case clocks_slew_bad refused as it should be"
	@status=0; for corner in $(CLOCK_CORNERS); do for mode in func:$(SDC_FUNC) shift:$(SDC_SHIFT); do \
	  $(CLOCK_ENV) CLOCK_CORNER=$$corner CLOCK_MODE=$${mode%%:*} CLOCK_SDC=$${mode#*:} $(PLACE) scripts/clock_report.tcl \
	    > $(CHECKS)/clocks_$${mode%%:*}_$$corner.log 2>&1 || status=1; \
	  grep -e '^clock report' -e '^FAIL' -e '^  ' -e '^[a-z_]* [(t]' -e '^clock slew' -e '^bank inputs' \
	    $(CHECKS)/clocks_$${mode%%:*}_$$corner.log || { tail -5 $(CHECKS)/clocks_$${mode%%:*}_$$corner.log; status=1; }; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "clocks FAIL"; exit 1; fi; echo "clocks PASS"

# cells that drive nothing
# Each database has its own known list in DRIVES_KNOWN, so a database that
# is not keyed there must be clean. The bad case is a copy of the same final
# layout with one added buffer, and it is deleted once judged.
DRIVES_LAYOUT ?= $(BUILD)/final
DRIVES_CHECKS ?= $(CHECKS)
DRIVES_DATABASE ?= $(SIGNOFF_NAME)
DRIVES_KNOWN = scripts/drive_nothing_known.tsv
DRIVES_BAD = $(DRIVES_CHECKS)/drives_bad
CHECK_DRIVES = $(PYTHON) scripts/check_drives.py --lef-dir $(PLATFORM_DIR)/lef --known $(DRIVES_KNOWN) --database $(DRIVES_DATABASE)

check-drives-bad:
	@rm -rf $(DRIVES_BAD) && mkdir -p $(DRIVES_BAD)
	@$(PYTHON) tests/cases/drives_bad/make_case.py --layout $(DRIVES_LAYOUT) --design $(DESIGN) --out $(DRIVES_BAD)
	@if $(CHECK_DRIVES) $(DRIVES_BAD)/$(DESIGN).v $(DRIVES_BAD)/$(DESIGN).def > $(DRIVES_CHECKS)/drives_bad.txt 2>&1; then \
	  cat $(DRIVES_CHECKS)/drives_bad.txt; rm -rf $(DRIVES_BAD); echo "the bad case drives_bad was not refused"; exit 1; fi
	@rm -rf $(DRIVES_BAD)
	@for fault in "drives_bad_buffer (BUFx2_ASAP7_75t_R) drives nothing: Y on no net" \
	    "drives_bad_buffer (BUFx2_ASAP7_75t_R) drives nothing: Y on drives_bad_open, which has no other pin"; do \
	  grep -qF "$$fault" $(DRIVES_CHECKS)/drives_bad.txt || { cat $(DRIVES_CHECKS)/drives_bad.txt; echo "the bad case passed: $$fault"; exit 1; }; done
	@grep '^FAIL.*drives_bad_buffer' $(DRIVES_CHECKS)/drives_bad.txt | sed 's/^/bad case drives_bad, must fail: /'
	@echo "bad case drives_bad refused as it should be"

check-drives: check-drives-bad
	@$(CHECK_DRIVES) $(DRIVES_LAYOUT)/$(DESIGN).v $(DRIVES_LAYOUT)/$(DESIGN).def > $(DRIVES_CHECKS)/drives.txt 2>&1; \
	  status=$$?; cat $(DRIVES_CHECKS)/drives.txt; exit $$status
