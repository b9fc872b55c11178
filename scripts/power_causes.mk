# Standard-cell power of the signed-off databases, broken down by cause

DESIGN ?= apatite_hiz
BUILD ?= build/$(DESIGN)
ECO_BUILD ?= build/$(DESIGN)_eco
KIT_UPDATE ?= build/kit_update
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
PYTHON ?= python3
SIGNOFF_OUT ?= build/signoff

POWER_NETLIST ?= $(BUILD)/final/$(DESIGN).v
POWER_ECO_NETLIST ?= $(ECO_BUILD)/final/$(DESIGN).v
POWER_LIBERTY ?= $(PLATFORM_DIR)/lib/NLDM
POWER_ECO_LIBERTY ?= $(KIT_UPDATE)/lib
POWER_CAUSES_OUT ?= build/power_causes
POWER_CAUSES = $(PYTHON) scripts/power_causes.py --signoff $(SIGNOFF_OUT)

.PHONY: power-causes

# An activity file that lost a clock gate's GCLK pin must be refused, not read
# as a gate that never opens.
power-causes:
	@mkdir -p $(POWER_CAUSES_OUT)/gclk_missing
	@sed '0,/u_icg\.GCLK)"/{/u_icg\.GCLK)"/d}' $(SIGNOFF_OUT)/$(DESIGN)/activity/activity.tcl \
	  > $(POWER_CAUSES_OUT)/gclk_missing/activity.tcl
	@if $(POWER_CAUSES) --design $(DESIGN) --label "bad case" --netlist $(POWER_NETLIST) --liberty $(POWER_LIBERTY) \
	    --activity $(POWER_CAUSES_OUT)/gclk_missing/activity.tcl > $(POWER_CAUSES_OUT)/gclk_missing/out.txt 2>&1; then \
	  echo "the bad case gclk_missing was read"; exit 1; fi
	@grep '^FAIL' $(POWER_CAUSES_OUT)/gclk_missing/out.txt | sed 's/^/bad case gclk_missing, must fail: /'
	@status=0; \
	$(POWER_CAUSES) --design $(DESIGN) --label frozen --netlist $(POWER_NETLIST) --liberty $(POWER_LIBERTY) \
	  > $(POWER_CAUSES_OUT)/$(DESIGN).txt 2>&1 || status=1; \
	$(POWER_CAUSES) --design $(DESIGN)_eco --label ECO --netlist $(POWER_ECO_NETLIST) --liberty $(POWER_ECO_LIBERTY) \
	  > $(POWER_CAUSES_OUT)/$(DESIGN)_eco.txt 2>&1 || status=1; \
	$(POWER_CAUSES) --design $(DESIGN)_$(GRADE) --label grade --netlist $(GRADE_BUILD)/final/$(DESIGN).v \
	  --liberty $(POWER_ECO_LIBERTY) > $(POWER_CAUSES_OUT)/$(DESIGN)_$(GRADE).txt 2>&1 || status=1; \
	$(POWER_CAUSES) --design $(DESIGN)_$(GRADE)_eco --label "grade ECO" --netlist $(GRADE_ECO_BUILD)/final/$(DESIGN).v \
	  --liberty $(POWER_ECO_LIBERTY) > $(POWER_CAUSES_OUT)/$(DESIGN)_$(GRADE)_eco.txt 2>&1 || status=1; \
	for name in $(DESIGN) $(DESIGN)_eco $(DESIGN)_$(GRADE) $(DESIGN)_$(GRADE)_eco; do \
	  grep -e '^FAIL' -e '^  standard cells' $(POWER_CAUSES_OUT)/$$name.txt | sed "s/^/$$name: /"; \
	done; \
	if [ $$status -ne 0 ]; then echo "power causes FAIL"; exit 1; fi; \
	echo "power causes written to $(POWER_CAUSES_OUT)"
