# Sign-off power of each database by cell group and by unit

SIGNOFF_OUT ?= build/signoff
POWER_NETLIST ?= $(BUILD)/final/$(DESIGN).v
POWER_ECO_NETLIST ?= $(ECO_BUILD)/final/$(DESIGN).v
POWER_GRADE_NETLIST ?= $(GRADE_BUILD)/final/$(DESIGN).v
POWER_GRADE_ECO_NETLIST ?= $(GRADE_ECO_BUILD)/final/$(DESIGN).v
POWER_LIMITS ?= signoff/$(DESIGN).limits.toml
POWER_LEFS ?= $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
POWER_GROUPS = $(PYTHON) scripts/power_groups.py --limits $(POWER_LIMITS) --lef $(POWER_LEFS)
POWER_BAD = $(BUILD)/power_groups_bad

# The target reads the sign-off run and the final netlists as they stand, so
# none of them is a prerequisite that the flow could rebuild.
.PHONY: power-groups
power-groups:
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD) $(ECO_BUILD)
	@awk -F'\t' 'NR > 1 && !dropped && $$2 !~ /^(FILLER|TAPCELL|DECAP|fakeram)/ { dropped = 1; print $$1 > "$(POWER_BAD)/dropped.txt"; next } { print }' \
	  $(SIGNOFF_OUT)/$(DESIGN)/power/instances.tsv > $(POWER_BAD)/instances.tsv
	@echo "bad case power_groups_bad: sign-off's instance table of $(DESIGN) less the row of $$(cat $(POWER_BAD)/dropped.txt)"
	@if $(POWER_GROUPS) --signoff $(SIGNOFF_OUT)/$(DESIGN) --instances $(POWER_BAD)/instances.tsv \
	    --netlist $(POWER_NETLIST) > $(POWER_BAD)/power_groups.txt 2>&1; then \
	  cat $(POWER_BAD)/power_groups.txt; echo "the bad case power_groups_bad was accepted"; exit 1; fi
	@if ! grep '^FAIL' $(POWER_BAD)/power_groups.txt | grep -q -F -e "$$(cat $(POWER_BAD)/dropped.txt)"; then \
	  cat $(POWER_BAD)/power_groups.txt; echo "the bad case power_groups_bad was refused, but not for its missing row"; exit 1; fi
	@grep '^FAIL' $(POWER_BAD)/power_groups.txt | sed 's/^/bad case power_groups_bad, refused as expected: /'
	@rm -f $(POWER_BAD)/instances.tsv
	@status=0; \
	for db in $(DESIGN):$(BUILD):$(POWER_NETLIST) $(DESIGN)_eco:$(ECO_BUILD):$(POWER_ECO_NETLIST) \
	    $(DESIGN)_$(GRADE):$(GRADE_BUILD):$(POWER_GRADE_NETLIST) \
	    $(DESIGN)_$(GRADE)_eco:$(GRADE_ECO_BUILD):$(POWER_GRADE_ECO_NETLIST); do \
	  name=$${db%%:*}; rest=$${db#*:}; folder=$${rest%%:*}; netlist=$${rest#*:}; \
	  $(POWER_GROUPS) --signoff $(SIGNOFF_OUT)/$$name --netlist $$netlist > $$folder/power_groups.txt 2>&1 || status=1; \
	  cat $$folder/power_groups.txt; echo; \
	done; exit $$status

# Area and leakage of the spare cells of a database that has no sign-off run
# yet, with the Liberty files of the grade's power run. The bad case is the
# 875 MHz netlist, which has no spares.
POWER_SPARES_NETLIST ?= $(POWER_GRADE_NETLIST)
POWER_SPARES_SIGNOFF ?= $(SIGNOFF_OUT)/$(DESIGN)_$(GRADE)
POWER_SPARES_REPORT ?= $(GRADE_BUILD)/power_spares.txt
.PHONY: power-spares
power-spares:
	@mkdir -p $(dir $(POWER_SPARES_REPORT))
	@if $(POWER_GROUPS) --spares-only --signoff $(POWER_SPARES_SIGNOFF) --netlist $(POWER_NETLIST) \
	    > $(POWER_SPARES_REPORT).bad 2>&1; then \
	  cat $(POWER_SPARES_REPORT).bad; echo "the bad case power_spares_bad was accepted"; exit 1; fi
	@grep -q '^FAIL .*has no cell named spare_' $(POWER_SPARES_REPORT).bad \
	  || { cat $(POWER_SPARES_REPORT).bad; echo "the bad case power_spares_bad was refused, but not for its missing spares"; exit 1; }
	@grep '^FAIL' $(POWER_SPARES_REPORT).bad | sed 's/^/bad case power_spares_bad, refused as expected: /'
	@$(POWER_GROUPS) --spares-only --signoff $(POWER_SPARES_SIGNOFF) --netlist $(POWER_SPARES_NETLIST) \
	  > $(POWER_SPARES_REPORT) 2>&1; status=$$?; cat $(POWER_SPARES_REPORT); exit $$status
