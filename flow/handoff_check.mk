# Hand-off timing checks: each database's hand-off read alone, and its timing views against the block
#
# Included after tools/tools.mk, flow/flow.mk and flow/eco.mk. Neither target
# starts a flow stage: they read the hand-off folders as they stand.

SIGNOFF_OUT ?= build/signoff
HANDOFF_CHECK = $(PYTHON) scripts/handoff_timing.py
HANDOFF_BANK_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
HANDOFF_TOOL_ARGS = --tool "$(PLACE)" --script flow/handoff_timing.tcl --bank-lib $(HANDOFF_BANK_LIB)
HANDOFF_KNOWN = flow/handoff_view_differences.tsv
HANDOFF_KIT_ARGS = --kit $(PLATFORM_DIR)/lib/NLDM
ECO_HANDOFF_KIT_ARGS = --kit $(KIT_UPDATE)/lib --name $(DESIGN)_eco
GRADE_HANDOFF_KIT_ARGS = --kit $(KIT_UPDATE)/lib --name $(DESIGN)_$(GRADE)
GRADE_ECO_HANDOFF_KIT_ARGS = --kit $(KIT_UPDATE)/lib --name $(DESIGN)_$(GRADE)_eco
LANES2_HANDOFF_KIT_ARGS = --kit $(KIT_UPDATE)/lib --name $(DESIGN)_2lane

.PHONY: handoff-timing handoff-views

# The bad cases run on the frozen database. Both databases are checked
# before the target fails, so that one run shows every difference.
handoff-timing:
	@status=0; \
	$(HANDOFF_CHECK) timing $(HANDOFF_TOOL_ARGS) $(HANDOFF_KIT_ARGS) --bad-cases --handoff $(HANDOFF) \
	  --signoff $(SIGNOFF_OUT)/$(DESIGN) --work $(BUILD)/handoff_check || status=1; \
	$(HANDOFF_CHECK) timing $(HANDOFF_TOOL_ARGS) $(ECO_HANDOFF_KIT_ARGS) --handoff $(ECO_HANDOFF) \
	  --signoff $(SIGNOFF_OUT)/$(DESIGN)_eco --work $(ECO_BUILD)/handoff_check || status=1; \
	$(HANDOFF_CHECK) timing $(HANDOFF_TOOL_ARGS) $(GRADE_HANDOFF_KIT_ARGS) --handoff $(GRADE_BUILD)/handoff \
	  --signoff $(SIGNOFF_OUT)/$(DESIGN)_$(GRADE) --work $(GRADE_BUILD)/handoff_check || status=1; \
	$(HANDOFF_CHECK) timing $(HANDOFF_TOOL_ARGS) $(GRADE_ECO_HANDOFF_KIT_ARGS) --handoff $(GRADE_ECO_BUILD)/handoff \
	  --signoff $(SIGNOFF_OUT)/$(DESIGN)_$(GRADE)_eco --work $(GRADE_ECO_BUILD)/handoff_check || status=1; \
	$(HANDOFF_CHECK) timing $(HANDOFF_TOOL_ARGS) $(LANES2_HANDOFF_KIT_ARGS) --handoff $(LANES2_BUILD)/handoff \
	  --signoff $(SIGNOFF_OUT)/$(DESIGN)_2lane --work $(LANES2_BUILD)/handoff_check || status=1; \
	exit $$status

# Without the record of known causes, the same views must be refused, and so
# must those that the tree's gap explains once that gap is taken 20 ps off
# (--bad-cases on the frozen database).
HANDOFF_VIEWS_BAD = $(BUILD)/handoff_views_bad
handoff-views:
	@rm -rf $(HANDOFF_VIEWS_BAD) && mkdir -p $(HANDOFF_VIEWS_BAD)
	@awk -F'\t' '/^#/ || $$1 == "group"' $(HANDOFF_KNOWN) > $(HANDOFF_VIEWS_BAD)/known.tsv
	@if $(HANDOFF_CHECK) views $(HANDOFF_TOOL_ARGS) $(HANDOFF_KIT_ARGS) --handoff $(HANDOFF) --work $(HANDOFF_VIEWS_BAD) \
	    --table $(HANDOFF_VIEWS_BAD)/handoff_views.tsv --known $(HANDOFF_VIEWS_BAD)/known.tsv > $(HANDOFF_VIEWS_BAD)/out.txt 2>&1; then \
	  tail -3 $(HANDOFF_VIEWS_BAD)/out.txt; echo "the bad case handoff_views_unexplained was accepted"; exit 1; fi
	@grep -q 'groups beyond' $(HANDOFF_VIEWS_BAD)/out.txt || { tail -3 $(HANDOFF_VIEWS_BAD)/out.txt; echo "the bad case failed for another reason"; exit 1; }
	@grep ': FAIL, ' $(HANDOFF_VIEWS_BAD)/out.txt | cut -c1-150 | sed 's/^/bad case handoff_views_unexplained, must fail: /'
	@status=0; \
	$(HANDOFF_CHECK) views $(HANDOFF_TOOL_ARGS) $(HANDOFF_KIT_ARGS) --bad-cases --handoff $(HANDOFF) \
	  --work $(BUILD)/handoff_views --table $(BUILD)/handoff_views.tsv --known $(HANDOFF_KNOWN) || status=1; \
	$(HANDOFF_CHECK) views $(HANDOFF_TOOL_ARGS) $(ECO_HANDOFF_KIT_ARGS) --handoff $(ECO_HANDOFF) \
	  --work $(ECO_BUILD)/handoff_views --table $(ECO_BUILD)/handoff_views.tsv --known $(HANDOFF_KNOWN) || status=1; \
	$(HANDOFF_CHECK) views $(HANDOFF_TOOL_ARGS) $(GRADE_HANDOFF_KIT_ARGS) --handoff $(GRADE_BUILD)/handoff \
	  --work $(GRADE_BUILD)/handoff_views --table $(GRADE_BUILD)/handoff_views.tsv --known $(HANDOFF_KNOWN) || status=1; \
	$(HANDOFF_CHECK) views $(HANDOFF_TOOL_ARGS) $(GRADE_ECO_HANDOFF_KIT_ARGS) --handoff $(GRADE_ECO_BUILD)/handoff \
	  --work $(GRADE_ECO_BUILD)/handoff_views --table $(GRADE_ECO_BUILD)/handoff_views.tsv --known $(HANDOFF_KNOWN) || status=1; \
	$(HANDOFF_CHECK) views $(HANDOFF_TOOL_ARGS) $(LANES2_HANDOFF_KIT_ARGS) --handoff $(LANES2_BUILD)/handoff \
	  --work $(LANES2_BUILD)/handoff_views --table $(LANES2_BUILD)/handoff_views.tsv --known $(HANDOFF_KNOWN) || status=1; \
	exit $$status
