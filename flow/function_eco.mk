# Functional ECO: the design's RTL taken into the routed database of release 1.3
#
# Included after tools/tools.mk and flow/flow.mk, before flow/eco.mk. The base
# is release 1.3's RTL, read from the repository's history, through the same
# flow in BASE_BUILD. The design's RTL is synthesized in BUILD, and its netlist
# is simulated against the base's (scripts/eco_patch.py) to find the registers
# whose next state changed. The ECO adds the new registers, with the few gates
# of the new synthesis that feed them, and in front of each changed register
# input one gate that selects the new next state from the old one by a new
# register's value. It removes nothing from the base's routed database: the
# old logic keeps its loads, and sign-off's frozen check counts 0 removed.
# BUILD then holds the final layout that sign-off, the checks and the hand-off
# read, with FLOW_FINISH = 0.

BASE_COMMIT = fddaae5
BASE_RELEASE = 1.3
BASE_BUILD ?= build/$(DESIGN)_base
BASE_FINAL = $(BASE_BUILD)/final
BASE_RTL = $(patsubst rtl/%,$(BASE_BUILD)/rtl/%,$(RTL))
BASE_RECORD = runs/release_1_3_final.tsv
BASE_MAKE = $(MAKE) --no-print-directory BUILD=$(BASE_BUILD) FLOW_RTL="$(BASE_RTL)" FLOW_FINISH=1 HANDOFF_DATABASE=base

# The base's own make runs the flow with FLOW_FINISH = 1 and sees none of
# what follows.
ifeq ($(FLOW_FINISH),0)

# base RTL, rewritten only where its content differs
.PHONY: base-rtl base base-record
base-rtl:
	@mkdir -p $(BASE_BUILD)/rtl
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || { echo "commit $(BASE_COMMIT) of release $(BASE_RELEASE) is not in this clone's history"; exit 1; }
	@for file in $(RTL); do \
	  git show $(BASE_COMMIT):$$file > $(BASE_BUILD)/$$file.new || exit 1; \
	  if cmp -s $(BASE_BUILD)/$$file.new $(BASE_BUILD)/$$file; then rm $(BASE_BUILD)/$$file.new; else mv $(BASE_BUILD)/$$file.new $(BASE_BUILD)/$$file; fi; \
	done

# The sub-make decides from content what to rebuild, so it always runs.
$(BASE_FINAL)/$(DESIGN).def: base-rtl FORCE
	@$(BASE_MAKE) $(BASE_FINAL)/$(DESIGN).def
$(BASE_BUILD)/6_final.odb $(BASE_FINAL)/$(DESIGN).v: $(BASE_FINAL)/$(DESIGN).def ;
base: $(BASE_FINAL)/$(DESIGN).def

# The rebuilt base must give release 1.3's flow figures exactly.
base-record: $(BASE_FINAL)/$(DESIGN).def
	@if grep -v '^#' $(BASE_RECORD) | diff - $(BASE_FINAL)/timing.tsv > $(BASE_BUILD)/base_record.diff; then \
	  echo "base: the flow's figures equal release $(BASE_RELEASE)'s record ($(BASE_RECORD))"; \
	else cat $(BASE_BUILD)/base_record.diff; echo "base: the flow's figures differ from release $(BASE_RELEASE)'s record"; exit 1; fi

# patch: gates of the new synthesis that the base lacks
ECO_PATCH_LIBERTY = "$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*" $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
ECO_PATCH = $(PYTHON) scripts/eco_patch.py --layout $(BASE_FINAL)/$(DESIGN).v --liberty $(ECO_PATCH_LIBERTY)
$(STAMPS)/eco_patch.sum: $(BUILD)/synth.v $(BASE_FINAL)/$(DESIGN).v scripts/eco_patch.py scripts/netlist.py FORCE
	$(call stamp,$(PLATFORM_DIR))
$(BUILD)/eco_patch.tsv: $(STAMPS)/eco_patch.sum
	@mkdir -p $(LOGS)
	@echo "stage eco_patch"
	@$(ECO_PATCH) --new $(BUILD)/synth.v --out $@ > $(LOGS)/eco_patch.log 2>&1 || { cat $(LOGS)/eco_patch.log; rm -f $@; exit 1; }
	@head -1 $(LOGS)/eco_patch.log

# the patch in the base's routed database
FUNCTION_ECO_ENV = $(STAGE_ENV) ECO_START_DIR=$(BASE_BUILD) ECO_PATCH=$(BUILD)/eco_patch.tsv
$(STAMPS)/eco_function.sum: $(BASE_BUILD)/6_final.odb $(BUILD)/eco_patch.tsv flow/eco_function.tcl $(SCENE_SCRIPTS) FORCE
	$(call stamp,$(PLACE))
$(FINAL)/$(DESIGN).def: $(STAMPS)/eco_function.sum
	@mkdir -p $(LOGS) $(FINAL)
	@echo "stage eco_function"
	@$(FUNCTION_ECO_ENV) $(PLACE) flow/eco_function.tcl > $(LOGS)/eco_function.log 2>&1 || { tail -20 $(LOGS)/eco_function.log; exit 1; }
	@grep -e '^patch:' -e '^swept' -e '^chains' -e '^eco cells' -e 'merge loop:' -e '^largest move' $(LOGS)/eco_function.log

# The base's pin order and floorplan stand for the ECO's layout.
$(BUILD)/l2_pin_order.tsv: $(BASE_FINAL)/$(DESIGN).def
	@cp $(BASE_BUILD)/l2_pin_order.tsv $@

# equivalence of the ECO's netlist with the RTL that BUILD synthesized
# The bad case leaves one changed register's cone out of the patch and takes
# the rest into the base's netlist, which must then not be proved.
FUNCTION_EQ_DIR = $(BUILD)/equivalence_eco
FUNCTION_BAD = $(BUILD)/equivalence_eco_bad
FUNCTION_BAD_REGISTER = g_lane\[1\].u_lane.u_merge.w_record\[100\]
EQUIVALENCE_ENV = TOP=$(TOP) RTL="$(FLOW_RTL)" STAGES=$(BUILD)/stages PLATFORM_DIR=$(PLATFORM_DIR) \
  REFERENCE="$(REFERENCE)" EQUIVALENCE="$(EQUIVALENCE)" BUDGET_S=$(EQUIVALENCE_BUDGET_S)
.PHONY: equivalence-eco
equivalence-eco: $(FINAL)/$(DESIGN).def $(FLOW_RTL)
	@rm -rf $(FUNCTION_BAD) && mkdir -p $(FUNCTION_BAD)
	@$(ECO_PATCH) --new $(BUILD)/synth.v --out $(FUNCTION_BAD)/eco_patch.tsv --leave-out '$(FUNCTION_BAD_REGISTER)' \
	  > $(FUNCTION_BAD)/eco_patch.log 2>&1 || { cat $(FUNCTION_BAD)/eco_patch.log; exit 1; }
	@head -1 $(FUNCTION_BAD)/eco_patch.log | sed 's/^/bad case eco_patch_partial: /'
	@$(STAGE_ENV) ECO_START_DIR=$(BASE_BUILD) ECO_PATCH=$(FUNCTION_BAD)/eco_patch.tsv ECO_PATCH_ONLY=$(FUNCTION_BAD)/netlist.v \
	  $(PLACE) flow/eco_function.tcl > $(FUNCTION_BAD)/apply.log 2>&1 || { tail -20 $(FUNCTION_BAD)/apply.log; exit 1; }
	@if EQ_DIR=$(FUNCTION_BAD)/equivalence NETLIST=$(FUNCTION_BAD)/netlist.v $(EQUIVALENCE_ENV) bash $(EQUIVALENCE_SCRIPT) \
	  > $(FUNCTION_BAD)/equivalence.txt 2>&1; then \
	  cat $(FUNCTION_BAD)/equivalence.txt; echo "the patch without the cone of $(FUNCTION_BAD_REGISTER) was proved equal"; exit 1; fi
	@tail -2 $(FUNCTION_BAD)/equivalence.txt | sed 's/^/bad case eco_patch_partial, must fail: /'
	@echo "bad case eco_patch_partial refused as it should be"
	@EQ_DIR=$(FUNCTION_EQ_DIR) NETLIST=$(FINAL)/$(DESIGN).v $(EQUIVALENCE_ENV) bash $(EQUIVALENCE_SCRIPT)
	@$(PYTHON) -c 'import json,sys; r=json.load(open(sys.argv[1])); print("equivalence verdict:", r["verdict"]); sys.exit(r["verdict"] != "EQUIVALENT")' \
	  $(FUNCTION_EQ_DIR)/report.json

endif
