# Reports from the sign-off run: the worst paths of each database

SIGNOFF_OUT ?= build/signoff
WORST_PATHS = $(PYTHON) scripts/worst_paths.py

# A report cut off before its slack lines must not be read as a path.
.PHONY: worst-paths
worst-paths:
	@rm -rf $(BUILD)/worst_paths_bad && mkdir -p $(BUILD)/worst_paths_bad/func/SS
	@sed '/slack (/d' $(SIGNOFF_OUT)/$(DESIGN)/timing/func/SS/setup.rpt > $(BUILD)/worst_paths_bad/func/SS/setup.rpt
	@if $(WORST_PATHS) $(BUILD)/worst_paths_bad > $(BUILD)/worst_paths_bad/out.txt 2>&1; then \
	  echo "the bad case worst_paths_bad was read"; exit 1; fi
	@grep FAIL $(BUILD)/worst_paths_bad/out.txt | sed 's/^/bad case worst_paths_bad, must fail: /'
	@status=0; \
	for db in $(DESIGN):$(BUILD) $(DESIGN)_eco:$(ECO_BUILD) $(DESIGN)_$(GRADE):$(GRADE_BUILD) \
	    $(DESIGN)_$(GRADE)_eco:$(GRADE_ECO_BUILD); do \
	  $(WORST_PATHS) $(SIGNOFF_OUT)/$${db%%:*}/timing > $${db#*:}/worst_paths.txt 2>&1 || status=1; \
	  echo "$${db%%:*}:"; grep -e '^[a-z]' -e '^  group ' $${db#*:}/worst_paths.txt; \
	done; exit $$status

# The merge loop, the plan's critical path, before and after each ECO and in
# the 1 GHz grade: the W registers' worst setup path at SS on the base, the
# functional ECO, the kit update's ECO and the grade, each with the extraction
# rules of its kit and, for the signed-off databases, with sign-off's SPEF as
# well, against its own clock. The script fails unless it finds all 560 W
# register inputs.
LOOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR)
.PHONY: merge-loop
merge-loop:
	@mkdir -p $(BUILD)/merge_loop
	@rm -f $(BUILD)/merge_loop/summary.txt
	@status=0; \
	for run in base:$(BASE_BUILD):$(PLATFORM_DIR)/lib/NLDM:$(PLATFORM_DIR)/rcx_patterns.rules::$(SDC_FUNC) \
	    function:$(BUILD):$(PLATFORM_DIR)/lib/NLDM:$(PLATFORM_DIR)/rcx_patterns.rules::$(SDC_FUNC) \
	    function_signoff:$(BUILD):$(PLATFORM_DIR)/lib/NLDM::$(SIGNOFF_OUT)/$(DESIGN)/parasitics/SS.spef:$(SDC_FUNC) \
	    kit:$(ECO_BUILD):$(KIT_UPDATE)/lib:$(KIT_UPDATE)/rcx_patterns.rules::$(SDC_FUNC) \
	    kit_signoff:$(ECO_BUILD):$(KIT_UPDATE)/lib::$(SIGNOFF_OUT)/$(DESIGN)_eco/parasitics/SS.spef:$(SDC_FUNC) \
	    grade:$(GRADE_BUILD):$(KIT_UPDATE)/lib:$(KIT_UPDATE)/rcx_patterns.rules::$(GRADE_SDC_FUNC) \
	    grade_signoff:$(GRADE_BUILD):$(KIT_UPDATE)/lib::$(GRADE_SIGNOFF)/parasitics/SS.spef:$(GRADE_SDC_FUNC) \
	    grade_eco:$(GRADE_ECO_BUILD):$(KIT_UPDATE)/lib:$(KIT_UPDATE)/rcx_patterns.rules::$(GRADE_SDC_FUNC) \
	    grade_eco_signoff:$(GRADE_ECO_BUILD):$(KIT_UPDATE)/lib::$(SIGNOFF_OUT)/$(DESIGN)_$(GRADE)_eco/parasitics/SS.spef:$(GRADE_SDC_FUNC); do \
	  name=$$(echo $$run | cut -d: -f1); folder=$$(echo $$run | cut -d: -f2); libs=$$(echo $$run | cut -d: -f3); \
	  rules=$$(echo $$run | cut -d: -f4); spef=$$(echo $$run | cut -d: -f5); sdc=$$(echo $$run | cut -d: -f6); \
	  $(LOOP_ENV) SDC_FILE=$$sdc LOOP_NAME=$$name LOOP_DB=$$folder/6_final.odb LOOP_LIB_DIR=$$libs LOOP_RULES=$$rules LOOP_SPEF=$$spef \
	    LOOP_REPORT=$(BUILD)/merge_loop/$$name.txt $(PLACE) scripts/merge_loop.tcl > $(BUILD)/merge_loop/$$name.log 2>&1 \
	    || { tail -3 $(BUILD)/merge_loop/$$name.log; status=1; continue; }; \
	  grep '^merge loop' $(BUILD)/merge_loop/$$name.log | tee -a $(BUILD)/merge_loop/summary.txt; \
	done; exit $$status

# Hold buffers of a hand-off by class, counted as in run h1, and the setup
# path into the input register's bank select. A layout without a hand-off
# gives HOLD_HANDOFF a folder with its netlist and SPEF and sets
# HOLD_COMMITTED_SDC=1, so that the committed SDC of each mode is read.
HOLD_HANDOFF ?= $(GRADE_BUILD)/handoff
HOLD_NAME ?= $(DESIGN)_$(GRADE)
HOLD_ROWS ?= build/hold
HOLD_COMMITTED_SDC ?=
HOLD_SETUP_TO ?= u_input.d_bank[0]$$_DFF_P_/D
.PHONY: hold-classes
hold-classes:
	@mkdir -p $(HOLD_ROWS)
	@for scene in func:SS:$(GRADE_SDC_FUNC) func:FF:$(GRADE_SDC_FUNC) shift:SS:$(GRADE_SDC_SHIFT) shift:FF:$(GRADE_SDC_SHIFT); do \
	  mode=$$(echo $$scene | cut -d: -f1); corner=$$(echo $$scene | cut -d: -f2); sdc=$$(echo $$scene | cut -d: -f3); \
	  to=; if [ $$mode$$corner = funcSS ]; then to='$(HOLD_SETUP_TO)'; fi; \
	  PLATFORM_DIR=$(PLATFORM_DIR) HOLD_LIB_DIR=$(KIT_UPDATE)/lib HOLD_HANDOFF=$(HOLD_HANDOFF) HOLD_MODE=$$mode HOLD_CORNER=$$corner \
	    HOLD_SDC=$(if $(HOLD_COMMITTED_SDC),$$sdc) HOLD_SETUP_TO="$$to" \
	    HOLD_REPORT=$(HOLD_ROWS)/$(HOLD_NAME)_$${mode}_$$corner.tsv $(PLACE) scripts/handoff_hold.tcl \
	    > $(HOLD_ROWS)/$(HOLD_NAME)_$${mode}_$$corner.log 2>&1 || { tail -5 $(HOLD_ROWS)/$(HOLD_NAME)_$${mode}_$$corner.log; exit 1; }; \
	  grep -H '^worst setup' $(HOLD_ROWS)/$(HOLD_NAME)_$${mode}_$$corner.log; \
	done
	@$(PYTHON) scripts/hold_classes.py --rows $(HOLD_ROWS)/$(HOLD_NAME) --detail $(HOLD_ROWS)/$(HOLD_NAME)_endpoints.tsv \
	  --buffers $$(grep -cE '^ *[A-Za-z0-9_]+ hold[0-9]+ \(' $(HOLD_HANDOFF)/$(DESIGN).v)
