# Metal-only ECO: the design's RTL taken into the spare cells of the 1 GHz base
#
# Included after flow/flow.mk and flow/grade.mk. The base is the grade's
# layout with spare cells, built from release 1.5's RTL in GRADE_BUILD. The
# design's RTL is synthesized at the grade's settings in GRADE_ECO_BUILD, its
# netlist is simulated against the base's (scripts/eco_patch.py), and each gate
# of the patch is mapped onto the nearest free spare that computes it
# (scripts/spare_map.py). The ECO stage then cuts those spares' ties, connects
# their pins and the changed register inputs, and routes the touched nets
# again; it adds, removes, moves and resizes nothing.

GRADE_ECO_BUILD ?= build/$(DESIGN)_$(GRADE)_eco
GRADE_ECO_SIGNOFF_CONFIG = signoff/$(DESIGN)_$(GRADE)_eco.toml
GRADE_ECO_RUN ?= $(RUN)
GRADE_ECO_SETTINGS = BUILD=$(GRADE_ECO_BUILD) SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(GRADE_SDC_SHIFT) FLOW_KIT=$(KIT_UPDATE) \
  FLOW_RTL="$(RTL)" FLOW_FINISH=spares SPARE_BASE=$(GRADE_BUILD) \
  HANDOFF_DATABASE=grade-$(GRADE)-eco SIGNOFF_NAME=$(DESIGN)_$(GRADE)_eco RUN=$(GRADE_ECO_RUN)
GRADE_ECO_MAKE = $(MAKE) --no-print-directory $(GRADE_ECO_SETTINGS)

.PHONY: grade-eco grade-eco-handoff grade-eco-equivalence grade-eco-masks
grade-eco: grade-final
	@$(GRADE_ECO_MAKE) flow-final
grade-eco-equivalence: grade-eco
	@$(GRADE_ECO_MAKE) equivalence-spares
grade-eco-masks: grade-eco
	@$(GRADE_ECO_MAKE) mask-diff
grade-eco-handoff: grade-eco
	@$(GRADE_ECO_MAKE) flow-handoff

# the project's own checks on the ECO's final layout, as on the base's
GRADE_ECO_CHECK_VARS = FLOORPLAN_DEF=$(GRADE_ECO_BUILD)/final/$(DESIGN).def FLOORPLAN_INPUTS=$(GRADE_ECO_BUILD)/final/$(DESIGN).def \
  FLOORPLAN_START=$(GRADE_BUILD) FLOORPLAN_REPORT=$(GRADE_ECO_BUILD)/checks/check_floorplan.txt \
  SCAN_NETLIST=$(GRADE_ECO_BUILD)/final/$(DESIGN).v SLVT_LAYOUT=$(GRADE_ECO_BUILD)/final/$(DESIGN).def \
  CLOCK_DB=$(GRADE_ECO_BUILD)/6_final.odb CLOCK_LIB_DIR=$(KIT_UPDATE)/lib CLOCK_RC=$(KIT_UPDATE)/setRC.tcl \
  CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/$(DESIGN)_$(GRADE)_eco/parasitics CLOCK_BANK_LEAD=25 \
  BANNED_LAYOUT=$(GRADE_ECO_BUILD)/final BANNED_CHECKS=$(GRADE_ECO_BUILD)/checks CHECKS=$(GRADE_ECO_BUILD)/checks \
  DRIVES_LAYOUT=$(GRADE_ECO_BUILD)/final DRIVES_DATABASE=$(DESIGN)_$(GRADE)_eco
.PHONY: grade-eco-checks
grade-eco-checks:
	@status=0; for check in $(SIGNOFF_CHECKS) check-banned; do \
	  $(GRADE_ECO_MAKE) $$check $(GRADE_ECO_CHECK_VARS) || { echo "$$check failed on the grade ECO's layout"; status=1; }; \
	done; exit $$status

# The ECO's own make sees the settings above.
ifeq ($(FLOW_FINISH),spares)

SPARE_BASE_FINAL = $(SPARE_BASE)/final
SPARE_LIBERTY = "$(FLOW_KIT)/lib/asap7sc7p5t_*_SS_nldm_2*.lib*" $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
SPARE_PATCH = $(PYTHON) scripts/eco_patch.py --layout $(SPARE_BASE_FINAL)/$(DESIGN).v --liberty $(SPARE_LIBERTY)
SPARE_MAP = $(PYTHON) scripts/spare_map.py --def $(SPARE_BASE_FINAL)/$(DESIGN).def --layout $(SPARE_BASE_FINAL)/$(DESIGN).v \
  --liberty $(SPARE_LIBERTY)

# patch: gates of the new synthesis that the base lacks, on the base's spares
$(STAMPS)/eco_patch.sum: $(BUILD)/synth.v $(SPARE_BASE_FINAL)/$(DESIGN).def scripts/eco_patch.py scripts/spare_map.py \
    scripts/netlist.py $(FLOW_KIT_INPUTS) FORCE
	$(call stamp,$(PLATFORM_DIR) $(FLOW_KIT))
$(BUILD)/eco_map.tsv: $(STAMPS)/eco_patch.sum
	@mkdir -p $(LOGS)
	@echo "stage eco_patch"
	@$(SPARE_PATCH) --new $(BUILD)/synth.v --out $(BUILD)/eco_patch.tsv > $(LOGS)/eco_patch.log 2>&1 \
	  || { cat $(LOGS)/eco_patch.log; rm -f $@; exit 1; }
	@head -1 $(LOGS)/eco_patch.log
	@$(SPARE_MAP) --patch $(BUILD)/eco_patch.tsv --out $@ > $(LOGS)/spare_map.log 2>&1 \
	  || { cat $(LOGS)/spare_map.log; rm -f $@; exit 1; }
	@cat $(LOGS)/spare_map.log

# the patch wired into the base's routed database
SPARE_ECO_ENV = $(STAGE_ENV) ECO_START_DIR=$(SPARE_BASE) ECO_MAP=$(BUILD)/eco_map.tsv
$(STAMPS)/eco_spares.sum: $(SPARE_BASE)/6_final.odb $(BUILD)/eco_map.tsv flow/eco_spares.tcl $(SCENE_SCRIPTS) FORCE
	$(call stamp,$(PLACE))
$(FINAL)/$(DESIGN).def: $(STAMPS)/eco_spares.sum
	@mkdir -p $(LOGS) $(FINAL)
	@echo "stage eco_spares"
	@$(SPARE_ECO_ENV) $(PLACE) flow/eco_spares.tcl > $(LOGS)/eco_spares.log 2>&1 || { tail -20 $(LOGS)/eco_spares.log; exit 1; }
	@grep -e '^eco' -e '^after ' $(LOGS)/eco_spares.log
$(FINAL)/$(DESIGN).v: $(FINAL)/$(DESIGN).def ;
$(SPARE_BASE)/6_final.odb: ;

# equivalence of the ECO's netlist with the design's RTL
# The bad case leaves the mapped patch's first connection out, which leaves
# a spare's input tied low or a register on its old net, and must not be
# proved.
SPARE_EQ_DIR = $(BUILD)/equivalence_eco
SPARE_BAD = $(BUILD)/equivalence_eco_bad
SPARE_EQ_ENV = TOP=$(TOP) RTL="$(RTL)" STAGES=$(BUILD)/stages PLATFORM_DIR=$(PLATFORM_DIR) \
  REFERENCE="$(REFERENCE)" EQUIVALENCE="$(EQUIVALENCE)" BUDGET_S=$(EQUIVALENCE_BUDGET_S)
.PHONY: equivalence-spares
equivalence-spares: $(FINAL)/$(DESIGN).def
	@rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	@$(SPARE_MAP) --patch $(BUILD)/eco_patch.tsv --leave-out 0 --out $(SPARE_BAD)/eco_map.tsv > $(SPARE_BAD)/spare_map.log 2>&1 \
	  || { cat $(SPARE_BAD)/spare_map.log; exit 1; }
	@grep '^left out' $(SPARE_BAD)/spare_map.log | sed 's/^/bad case eco_map_partial: /'
	@$(STAGE_ENV) ECO_START_DIR=$(SPARE_BASE) ECO_MAP=$(SPARE_BAD)/eco_map.tsv ECO_NETLIST_ONLY=$(SPARE_BAD)/netlist.v \
	  $(PLACE) flow/eco_spares.tcl > $(SPARE_BAD)/apply.log 2>&1 || { tail -20 $(SPARE_BAD)/apply.log; exit 1; }
	@if EQ_DIR=$(SPARE_BAD)/equivalence NETLIST=$(SPARE_BAD)/netlist.v $(SPARE_EQ_ENV) bash $(EQUIVALENCE_SCRIPT) \
	  > $(SPARE_BAD)/equivalence.txt 2>&1; then \
	  cat $(SPARE_BAD)/equivalence.txt; echo "the mapped patch without its first connection was proved equal"; exit 1; fi
	@tail -2 $(SPARE_BAD)/equivalence.txt | sed 's/^/bad case eco_map_partial, must fail: /'
	@echo "bad case eco_map_partial refused as it should be"
	@EQ_DIR=$(SPARE_EQ_DIR) NETLIST=$(FINAL)/$(DESIGN).v $(SPARE_EQ_ENV) bash $(EQUIVALENCE_SCRIPT)
	@$(PYTHON) -c 'import json,sys; r=json.load(open(sys.argv[1])); print("equivalence verdict:", r["verdict"]); sys.exit(r["verdict"] != "EQUIVALENT")' \
	  $(SPARE_EQ_DIR)/report.json

# masks that change: the base's and the ECO's GDS compared layer by layer,
# after a bad case with one cell of the ECO's layout moved by a site
MASK_DIFF = $(KLAYOUT_PYTHON) scripts/mask_diff.py --base $(SPARE_BASE_FINAL)/$(DESIGN).gds --changed $(FINAL)/$(DESIGN).gds \
  --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp
.PHONY: mask-diff
mask-diff: $(FINAL)/$(DESIGN).gds
	@if $(MASK_DIFF) --move-one-cell --out $(BUILD)/mask_diff_bad.tsv > $(BUILD)/mask_diff_bad.txt 2>&1; then \
	  cat $(BUILD)/mask_diff_bad.txt; echo "the bad case mask_diff_moved_cell was accepted"; exit 1; fi
	@grep '^FAIL' $(BUILD)/mask_diff_bad.txt | sed 's/^/bad case mask_diff_moved_cell, must fail: /'
	@$(MASK_DIFF) --out $(BUILD)/mask_diff.tsv

# The base's pin order stands for the ECO's layout.
$(BUILD)/l2_pin_order.tsv: $(SPARE_BASE_FINAL)/$(DESIGN).def
	@cp $(SPARE_BASE)/l2_pin_order.tsv $@

endif
