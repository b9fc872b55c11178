# Late kit release: the updated views, the ECO on the signed-off database, and the banned-cell check
#
# Included after tools/tools.mk and flow/flow.mk. The ECO starts from the
# frozen routed database in ECO_START_DIR and writes to ECO_BUILD; the frozen
# flow's targets are left as they are.

KIT_UPDATE ?= build/kit_update
ECO_BUILD ?= build/$(DESIGN)_eco
ECO_START_DIR ?= $(BUILD)
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_FINAL = $(ECO_BUILD)/final

# updated views
KIT_SOURCES = $(wildcard $(foreach corner,SS TT FF,$(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(corner)_nldm_2*.lib*))) \
  $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules

$(ECO_STAMPS)/kit_update.sum: scripts/kit_update.py scripts/kit_update_cells.py $(KIT_SOURCES) FORCE
	$(call stamp,$(PLATFORM_DIR) $(KIT_UPDATE))

$(KIT_UPDATE)/summary.txt: $(ECO_STAMPS)/kit_update.sum
	@echo "stage kit_update"
	@rm -rf $(KIT_UPDATE)
	@$(PYTHON) scripts/kit_update.py $(KIT_UPDATE) --platform $(PLATFORM_DIR) > $(ECO_STAMPS)/kit_update.log 2>&1 \
	  || { cat $(ECO_STAMPS)/kit_update.log; exit 1; }

# The start is the frozen flow's final database, written by its finish stage.
$(BUILD)/6_final.odb: $(FINAL)/$(DESIGN).def ;

ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) KIT_UPDATE_DIR=$(KIT_UPDATE) ECO_START_DIR=$(ECO_START_DIR) \
  RESULTS_DIR=$(ECO_BUILD) SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT)

$(ECO_STAMPS)/eco.sum: $(ECO_START_DIR)/6_final.odb $(ECO_STAMPS)/kit_update.sum $(KIT_UPDATE)/summary.txt \
    flow/eco.tcl flow/setup.tcl $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(call stamp,$(PLACE) $(ECO_START_DIR))

$(ECO_FINAL)/$(DESIGN).def: $(ECO_STAMPS)/eco.sum
	@mkdir -p $(ECO_BUILD)/logs $(ECO_FINAL)
	@echo "stage eco"
	@$(ECO_ENV) $(PLACE) flow/eco.tcl > $(ECO_BUILD)/logs/eco.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/eco.log; exit 1; }
	@grep -e '^swap ' -e '^eco cells' -e '^before ' -e '^after ' $(ECO_BUILD)/logs/eco.log

$(ECO_STAMPS)/eco_gds.sum: $(ECO_FINAL)/$(DESIGN).def flow/gds.py FORCE
	$(call stamp,$(PLATFORM_DIR) $(KLAYOUT_PYTHON))

$(ECO_FINAL)/$(DESIGN).gds: $(ECO_STAMPS)/eco_gds.sum
	@echo "stage eco gds"
	@$(KLAYOUT_PYTHON) flow/gds.py --platform $(PLATFORM_DIR) --def $(ECO_FINAL)/$(DESIGN).def --out $@ \
	  > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }

# banned cells
# The bad case must be refused for its banned cells and for those alone:
# BUFx2 is banned in SLVT and allowed in RVT.
BANNED_CASE = tests/cases/banned_bad
CHECK_BANNED = $(PYTHON) scripts/check_banned.py
BANNED_LAYOUT ?= $(ECO_FINAL)
BANNED_CHECKS ?= $(ECO_BUILD)/checks

.PHONY: kit-update eco check-banned
kit-update: $(KIT_UPDATE)/summary.txt
	@cat $(KIT_UPDATE)/summary.txt

eco: $(ECO_FINAL)/$(DESIGN).def $(ECO_FINAL)/$(DESIGN).gds
	@cat $(ECO_BUILD)/eco_summary.tsv

check-banned:
	@mkdir -p $(BANNED_CHECKS)
	@if $(CHECK_BANNED) $(BANNED_CASE)/netlist.v $(BANNED_CASE)/placed.def > $(BANNED_CHECKS)/banned_bad.txt 2>&1; then \
	  cat $(BANNED_CHECKS)/banned_bad.txt; echo "the bad case banned_bad was not refused"; exit 1; fi
	@for fault in "u_buf_slvt is a BUFx2_ASAP7_75t_SL" "u_xor is a XOR2xp5_ASAP7_75t_R" "u_nand3 is a NAND3xp33_ASAP7_75t_SL"; do \
	  grep -qF "$$fault" $(BANNED_CHECKS)/banned_bad.txt || { echo "the bad case passed: $$fault"; exit 1; }; done
	@if grep -e u_buf_rvt -e u_xor_wide -e u_inv_rvt $(BANNED_CHECKS)/banned_bad.txt; then \
	  echo "an allowed cell of the bad case was refused"; exit 1; fi
	@echo "bad case banned_bad refused as it should be"
	@$(CHECK_BANNED) $(BANNED_LAYOUT)/$(DESIGN).v $(BANNED_LAYOUT)/$(DESIGN).def > $(BANNED_CHECKS)/banned.txt 2>&1; \
	  status=$$?; cat $(BANNED_CHECKS)/banned.txt; exit $$status

# views of the ECO database for the top, timed with the update's Liberty and
# extraction rules, and checked against the frozen database's views
ECO_HANDOFF = $(ECO_BUILD)/handoff
ECO_HANDOFF_ENV = $(HANDOFF_ENV) RESULTS_DIR=$(ECO_BUILD) HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_KIT=$(KIT_UPDATE)

$(ECO_BUILD)/handoff_references.tsv: scripts/signoff_references.py FORCE
	$(call signoff_references,$(SIGNOFF_OUT)/$(DESIGN)_eco)

$(ECO_STAMPS)/handoff.sum: $(ECO_FINAL)/$(DESIGN).def $(ECO_FINAL)/$(DESIGN).gds $(BUILD)/l2_pin_order.tsv \
    $(ECO_BUILD)/handoff_references.tsv \
    $(KIT_UPDATE)/summary.txt flow/handoff.tcl flow/check_handoff.tcl scripts/handoff_sdc.py $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(call stamp,$(PLACE) $(EXTRACT) $(PLATFORM_DIR) $(HANDOFF_CORNERS) $(ECO_RUN) $(HANDOFF_COMMIT))
$(ECO_BUILD)/handoff.tsv: $(ECO_STAMPS)/handoff.sum
	@echo "stage eco handoff"
	@rm -rf $@ $(ECO_HANDOFF)
	@mkdir -p $(ECO_HANDOFF) $(ECO_BUILD)/logs
	@cp $(BUILD)/l2_pin_order.tsv $(ECO_BUILD)/
	@cp $(ECO_FINAL)/$(DESIGN).gds $(ECO_FINAL)/$(DESIGN).v $(BUILD)/l2_pin_order.tsv $(ECO_HANDOFF)/
	$(call handoff_views,$(ECO_HANDOFF_ENV),$(ECO_BUILD),$(ECO_HANDOFF),$(ECO_BUILD)/logs,ECO,$(ECO_RUN),$(ECO_BUILD)/handoff_references.tsv)
	@{ printf 'view\tbytes\n'; cd $(ECO_HANDOFF) && stat --printf '%n\t%s\n' *; } > $@.new
	@mv $@.new $@
	@cat $@

# The two sets must agree on outline, pins and L2 pin order. A copy of the
# frozen views with one pin moved must be refused first, and so must an SDC
# with a variable that the hand-off SDC writer can't resolve.
HANDOFF_BAD = $(ECO_BUILD)/handoff_bad
.PHONY: eco-handoff handoff-compare
eco-handoff: $(ECO_BUILD)/handoff.tsv
handoff-compare: $(BUILD)/handoff.tsv $(ECO_BUILD)/handoff.tsv
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@cp $(HANDOFF)/l2_pin_order.tsv $(HANDOFF_BAD)/
	@awk '/^ *PIN l2_in_data\[0\]$$/ { pin = 1 } \
	  pin && $$1 == "RECT" { $$3 += 0.256; $$5 += 0.256; pin = 0 } { print }' \
	  $(HANDOFF)/$(DESIGN).lef > $(HANDOFF_BAD)/$(DESIGN).lef
	@if $(PYTHON) scripts/compare_handoff.py $(HANDOFF) $(HANDOFF_BAD) > $(HANDOFF_BAD)/compare.txt; then \
	  cat $(HANDOFF_BAD)/compare.txt; echo "the moved pin was not refused"; exit 1; fi
	@grep -q "pin l2_in_data\[0\] differs" $(HANDOFF_BAD)/compare.txt || { cat $(HANDOFF_BAD)/compare.txt; echo "the moved pin was not named"; exit 1; }
	@echo "bad case handoff_bad refused as it should be"
	@sed 's/^set_load 4.0 /set_load $$load /' $(SDC_FUNC) > $(HANDOFF_BAD)/unresolved.sdc
	@if $(PYTHON) scripts/handoff_sdc.py --out $(HANDOFF_BAD) --database frozen --run $(RUN) --commit $(HANDOFF_COMMIT) \
	  --corners SS --sdc func:$(HANDOFF_BAD)/unresolved.sdc $(BUILD)/handoff_arrivals_func_SS.tsv > $(HANDOFF_BAD)/sdc.txt; then \
	  cat $(HANDOFF_BAD)/sdc.txt; echo "the unresolved variable was not refused"; exit 1; fi
	@grep -q 'load is not set above' $(HANDOFF_BAD)/sdc.txt || { cat $(HANDOFF_BAD)/sdc.txt; echo "the unresolved variable was not named"; exit 1; }
	@echo "bad case unresolved.sdc refused as it should be"
	@rm -rf $(HANDOFF_BAD)/spef && mkdir -p $(HANDOFF_BAD)/spef && cp -l $(HANDOFF)/* $(HANDOFF_BAD)/spef/
	@rm $(HANDOFF_BAD)/spef/$(DESIGN)_SS.spef
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  block = next(m for m in re.finditer(r"\*D_NET (\S+).*?\*END\n", text, re.S) if re.search(r"^\*I \S+ O", m.group(0), re.M)); \
	  open(sys.argv[3], "w").write(block.group(1)); open(sys.argv[2], "w").write(text[:block.start()] + text[block.end():])' \
	  $(HANDOFF)/$(DESIGN)_SS.spef $(HANDOFF_BAD)/spef/$(DESIGN)_SS.spef $(HANDOFF_BAD)/spef_net.txt
	@if env $(HANDOFF_ENV) HANDOFF_DIR=$(HANDOFF_BAD)/spef HANDOFF_CHECK=netlist $(PLACE) flow/check_handoff.tcl \
	    > $(HANDOFF_BAD)/spef.txt 2>&1; then tail -3 $(HANDOFF_BAD)/spef.txt; echo "the SPEF without a net was read"; exit 1; fi
	@grep -q 'loaded drivers without parasitics' $(HANDOFF_BAD)/spef.txt || { tail -5 $(HANDOFF_BAD)/spef.txt; echo "the SPEF without a net was refused, but not for that net"; exit 1; }
	@grep 'loaded drivers without parasitics' $(HANDOFF_BAD)/spef.txt | head -1 | sed "s/^/bad case spef_net_cut (net $$(cat $(HANDOFF_BAD)/spef_net.txt)), must fail: /"
	@echo "bad case spef_net_cut refused as it should be"
	$(PYTHON) scripts/compare_handoff.py $(HANDOFF) $(ECO_HANDOFF)

# The released outline, pins and L2 pin order, against which both sets are
# held once a top has placed the block. A record with one pin moved must be
# refused first.
RELEASE_PINS ?= runs/release_1_2_pins.tsv
.PHONY: handoff-release
handoff-release: $(BUILD)/handoff.tsv $(ECO_BUILD)/handoff.tsv
	@rm -rf $(HANDOFF_BAD)/release && mkdir -p $(HANDOFF_BAD)/release
	@awk -F'\t' -v OFS='\t' '$$1 == "pin" && $$2 == "l2_in_data[0]" { $$6 += 0.256; $$8 += 0.256 } { print }' \
	  $(RELEASE_PINS) > $(HANDOFF_BAD)/release/pins.tsv
	@if $(PYTHON) scripts/compare_handoff.py $(HANDOFF_BAD)/release/pins.tsv $(HANDOFF) > $(HANDOFF_BAD)/release/compare.txt; then \
	  cat $(HANDOFF_BAD)/release/compare.txt; echo "the moved pin was not refused"; exit 1; fi
	@grep -q "pin l2_in_data\[0\] differs" $(HANDOFF_BAD)/release/compare.txt || { cat $(HANDOFF_BAD)/release/compare.txt; echo "the moved pin was not named"; exit 1; }
	@echo "bad case release_pins refused as it should be"
	$(PYTHON) scripts/compare_handoff.py $(RELEASE_PINS) $(HANDOFF)
	$(PYTHON) scripts/compare_handoff.py $(RELEASE_PINS) $(ECO_HANDOFF)
	$(PYTHON) scripts/compare_handoff.py $(RELEASE_PINS) $(GRADE_BUILD)/handoff
	$(PYTHON) scripts/compare_handoff.py $(RELEASE_PINS) $(GRADE_ECO_BUILD)/handoff
