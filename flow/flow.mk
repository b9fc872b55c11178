# Stage rules of the block flow
#
# A stage reruns when the content of its inputs changes. Each stage has a
# stamp that holds the hashes of its inputs and settings; the stamp is
# rewritten only when these differ, so its date moves only then.

DESIGN ?= apatite_hiz
BUILD ?= build/$(DESIGN)
PYTHON ?= python3

TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["top"])')
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The RTL that the flow synthesizes: the design's own, or another release's
# for the database that an ECO starts from.
FLOW_RTL ?= $(RTL)
# Macros for the RTL, as NAME=VALUE, such as a design file's defines.
FLOW_DEFINES ?=
SDC_FUNC = constraints/apatite_hiz_func.sdc
SDC_SHIFT = constraints/apatite_hiz_shift.sdc

STAMPS = $(BUILD)/stamps
LOGS = $(BUILD)/logs

.PHONY: FORCE
FORCE:

# $(call stamp,SETTINGS)
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "stamp $(notdir $@) changed"; fi
endef

# A kit release that the flow is given (FLOW_KIT, a folder written by the kit
# update's stage in flow/eco.mk) replaces the kit's cell libraries, layer RC
# and banned cells in every stage, synthesis included.
FLOW_KIT ?=
FLOW_KIT_INPUTS = $(if $(FLOW_KIT),$(FLOW_KIT)/summary.txt)

STAGE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(BUILD) SYNTH_NETLIST=$(BUILD)/synth.v SDC_FILE=$(SDC_FUNC) FLOW_KIT=$(FLOW_KIT)

# $(call run_stage,NAME)
define run_stage
	@mkdir -p $(LOGS)
	@echo "stage $(1)"
	@$(STAGE_ENV) $(PLACE) $(or $(2),flow/$(1).tcl) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
endef

STAGE_SCRIPTS = flow/setup.tcl $(SDC_FUNC) $(FLOW_KIT_INPUTS)

# synthesis
$(STAMPS)/synth.sum: $(FLOW_RTL) tools/synth.tcl $(SDC_FUNC) $(FLOW_KIT_INPUTS) FORCE
	$(call stamp,$(TOP) $(FLOW_RTL) $(FLOW_DEFINES) $(SYNTHESIZE) $(SYNTH_THREADS) $(PLATFORM_DIR) $(FLOW_KIT))

$(BUILD)/synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	@echo "stage synth"
	@rm -rf $(BUILD)/stages
	@SYNTH_DIR=$(BUILD) SYNTH_TOP=$(TOP) SYNTH_FILES="$(FLOW_RTL)" SYNTH_DEFINES="$(FLOW_DEFINES)" SYNTH_SDC=$(SDC_FUNC) SYNTH_KIT=$(FLOW_KIT) \
	  SYNTH_THREADS=$(SYNTH_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(SYNTHESIZE) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }

# floorplan and grid
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
$(STAMPS)/floorplan.sum: $(BUILD)/synth.v $(FLOORPLAN_SCRIPT) $(STAGE_SCRIPTS) FORCE
	$(call stamp,$(PLACE) $(PLATFORM_DIR))
$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run_stage,floorplan,$(FLOORPLAN_SCRIPT))

$(STAMPS)/pdn.sum: $(BUILD)/2_1_floorplan.odb flow/pdn.tcl $(STAGE_SCRIPTS) FORCE
	$(call stamp,$(PLACE))
$(BUILD)/2_2_pdn.odb: $(STAMPS)/pdn.sum
	$(call run_stage,pdn)

# scan swap after the floorplan
$(STAMPS)/scan_swap.sum: $(BUILD)/2_2_pdn.odb flow/scan_swap.tcl $(STAGE_SCRIPTS) FORCE
	$(call stamp,$(PLACE))
$(BUILD)/2_3_scan_swap.odb: $(STAMPS)/scan_swap.sum
	$(call run_stage,scan_swap)

# placement, with the scan stitch after the first global placement
$(STAMPS)/global_place.sum: $(BUILD)/2_3_scan_swap.odb flow/global_place.tcl $(STAGE_SCRIPTS) FORCE
	$(call stamp,$(PLACE))
$(BUILD)/3_1_global_place.odb: $(STAMPS)/global_place.sum
	$(call run_stage,global_place)

$(STAMPS)/scan_stitch.sum: $(BUILD)/3_1_global_place.odb flow/scan_stitch.tcl $(STAGE_SCRIPTS) FORCE
	$(call stamp,$(PLACE))
$(BUILD)/3_2_scan_stitch.odb: $(STAMPS)/scan_stitch.sum
	$(call run_stage,scan_stitch)

# spare cells, where SPARE_CLUSTERS asks for them
SPARE_CLUSTERS ?=
STAGE_ENV += SPARE_CLUSTERS=$(SPARE_CLUSTERS)
PLACE_START = $(if $(SPARE_CLUSTERS),3_2_spares,3_2_scan_stitch)
$(STAMPS)/spares.sum: $(BUILD)/3_2_scan_stitch.odb flow/spares.tcl $(STAGE_SCRIPTS) FORCE
	$(call stamp,$(PLACE) $(SPARE_CLUSTERS))
$(BUILD)/3_2_spares.odb: $(STAMPS)/spares.sum
	$(call run_stage,spares)

$(STAMPS)/detail_place.sum: $(BUILD)/$(PLACE_START).odb flow/detail_place.tcl $(STAGE_SCRIPTS) FORCE
	$(call stamp,$(PLACE))
$(BUILD)/3_3_place.odb: $(STAMPS)/detail_place.sum
	$(call run_stage,detail_place)

# placed timing
$(STAMPS)/report_timing.sum: $(BUILD)/3_3_place.odb flow/report_timing.tcl $(STAGE_SCRIPTS) FORCE
	$(call stamp,$(PLACE))
$(BUILD)/timing.tsv: $(STAMPS)/report_timing.sum
	$(call run_stage,report_timing)

# flow checks: unconstrained ends, constraints that match nothing, macros
# and supplies, in each mode
$(STAMPS)/check_flow.sum: $(BUILD)/3_3_place.odb flow/check_flow.tcl $(SDC_SHIFT) $(STAGE_SCRIPTS) FORCE
	$(call stamp,$(PLACE))
$(BUILD)/check_flow.tsv: $(STAMPS)/check_flow.sum
	@mkdir -p $(LOGS)
	@echo "stage check_flow"
	@rm -f $@
	@for mode in func:$(SDC_FUNC) shift:$(SDC_SHIFT); do \
	  $(STAGE_ENV) CHECK_MODE=$${mode%%:*} SDC_FILE=$${mode#*:} $(PLACE) flow/check_flow.tcl \
	    > $(LOGS)/check_flow_$${mode%%:*}.log 2>&1 || { grep FAIL $(LOGS)/check_flow_$${mode%%:*}.log | head -30; tail -3 $(LOGS)/check_flow_$${mode%%:*}.log; exit 1; }; \
	done
	@cat $(BUILD)/check_flow_func.tsv $(BUILD)/check_flow_shift.tsv > $@

# pictures
$(BUILD)/%.png: $(BUILD)/%.def flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) $(PICTURE) flow/picture.tcl > $(LOGS)/picture.log 2>&1

# equivalence of the stitched, placed netlist against the RTL that was synthesized
EQ_DIR = $(BUILD)/equivalence
$(STAMPS)/equivalence.sum: $(BUILD)/3_3_place.odb $(BUILD)/synth.v $(FLOW_RTL) flow/write_netlist.tcl $(EQUIVALENCE_SCRIPT) FORCE
	$(call stamp,$(EQUIVALENCE) $(EQUIVALENCE_BUDGET_S) $(FLOW_DEFINES))
$(EQ_DIR)/pass: $(STAMPS)/equivalence.sum
	@rm -f $@
	@$(STAGE_ENV) NETLIST_STAGE=3_3_place NETLIST_OUT=$(BUILD)/3_3_place.v $(PLACE) flow/write_netlist.tcl > $(LOGS)/write_netlist.log 2>&1 \
	  || { tail -20 $(LOGS)/write_netlist.log; exit 1; }
	@EQ_DIR=$(EQ_DIR) TOP=$(TOP) RTL="$(FLOW_RTL)" RTL_DEFINES="$(FLOW_DEFINES)" NETLIST=$(BUILD)/3_3_place.v STAGES=$(BUILD)/stages \
	  PLATFORM_DIR=$(PLATFORM_DIR) REFERENCE="$(REFERENCE)" EQUIVALENCE="$(EQUIVALENCE)" \
	  BUDGET_S=$(EQUIVALENCE_BUDGET_S) bash $(EQUIVALENCE_SCRIPT)
	@touch $@

# floorplan and scan targets, and the known faults of the bad case
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --setup flow/setup.tcl --lef-dir $(PLATFORM_DIR)/lef
# The placed layout by default; the sign-off run also checks a final one.
BAD_CASE = tests/cases/floorplan_bad
# FLOORPLAN_START is the flow folder whose floorplan the layout must keep.
FLOORPLAN_DEF ?= $(BUILD)/3_3_place.def
FLOORPLAN_REPORT ?= $(BUILD)/check_floorplan.txt
FLOORPLAN_START ?= $(BUILD)
FLOORPLAN_INPUTS ?= $(BUILD)/3_3_place.odb $(BUILD)/2_1_floorplan.odb
$(FLOORPLAN_REPORT): $(FLOORPLAN_INPUTS) scripts/check_floorplan.py FORCE
	@mkdir -p $(dir $@)
	@$(CHECK_FLOORPLAN) --def $(BAD_CASE)/placed.def --floorplan-def $(BAD_CASE)/placed.def \
	  --pin-order $(BAD_CASE)/l2_pin_order.tsv > $(dir $@)check_floorplan_bad.txt; \
	  status=$$?; grep -e '^FAIL' -e '^floorplan' $(dir $@)check_floorplan_bad.txt | sed 's/^/bad case floorplan_bad, must fail: /'; \
	  if [ $$status -ne 1 ]; then echo "the bad case was not refused (exit $$status)"; exit 1; fi; \
	  for fault in "u_ram (S)" "ras_valid not on the north edge" "same heights" "chain lengths 2 to 4"; do \
	    grep -qF "$$fault" $(dir $@)check_floorplan_bad.txt || { echo "the bad case passed: $$fault"; exit 1; }; \
	  done; echo "bad case floorplan_bad refused as it should be"
	$(CHECK_FLOORPLAN) --def $(FLOORPLAN_DEF) --floorplan-def $(FLOORPLAN_START)/2_1_floorplan.def \
	  --pin-order $(FLOORPLAN_START)/l2_pin_order.tsv > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

.PHONY: flow-synth flow-floorplan flow-place flow-ci flow-equivalence flow-early flow-check-floorplan flow-clean
flow-synth: $(BUILD)/synth.v
flow-floorplan: $(BUILD)/2_2_pdn.odb
flow-place: $(BUILD)/3_3_place.odb $(BUILD)/timing.tsv
flow-ci: $(BUILD)/3_3_place.odb $(BUILD)/timing.tsv $(BUILD)/check_flow.tsv
	@cat $(BUILD)/timing.tsv
flow-equivalence: $(EQ_DIR)/pass
flow-early: $(BUILD)/3_3_place.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/3_3_place.def
flow-check-floorplan: $(FLOORPLAN_REPORT)
flow-clean:
	rm -rf $(BUILD)

# clock tree, routing and the final views
# These stages time both corners and both modes.
STAGE_ENV += SHIFT_SDC_FILE=$(SDC_SHIFT)
SCENE_SCRIPTS = $(STAGE_SCRIPTS) flow/corners.tcl $(SDC_SHIFT)

# BANK_LEAD_FLOOR (ps): banks that lead the register mean by less are fed again
BANK_LEAD_FLOOR ?=
STAGE_ENV += BANK_LEAD_FLOOR=$(BANK_LEAD_FLOOR)
# CLOCK_SLEW_LIMIT (ps): the clock network's slew limit that the bank feeds keep to
CLOCK_SLEW_LIMIT ?=
STAGE_ENV += CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT)
# PORT_SKEW (ps): port capture registers clocked that much ahead of the mean, launch registers behind it
PORT_SKEW ?=
STAGE_ENV += PORT_SKEW=$(PORT_SKEW)
# CLOCK_TREE_PRUNE: tree buffers left without loads are removed
CLOCK_TREE_PRUNE ?=
STAGE_ENV += CLOCK_TREE_PRUNE=$(CLOCK_TREE_PRUNE)
BANK_FEED_CANDIDATES ?=
STAGE_ENV += BANK_FEED_CANDIDATES=$(BANK_FEED_CANDIDATES)
$(STAMPS)/cts.sum: $(BUILD)/3_3_place.odb flow/cts.tcl flow/scan_reorder.tcl $(SCENE_SCRIPTS) FORCE
	$(call stamp,$(PLACE) $(BANK_LEAD_FLOOR) $(CLOCK_SLEW_LIMIT) $(PORT_SKEW) $(CLOCK_TREE_PRUNE) $(BANK_FEED_CANDIDATES))
$(BUILD)/4_cts.odb: $(STAMPS)/cts.sum
	$(call run_stage,cts)

# SCAN_ENABLE_SLEW (ps): scan enable tree buffers whose loads see more are sized up
SCAN_ENABLE_SLEW ?=
STAGE_ENV += SCAN_ENABLE_SLEW=$(SCAN_ENABLE_SLEW)
$(STAMPS)/global_route.sum: $(BUILD)/4_cts.odb flow/global_route.tcl $(SCENE_SCRIPTS) FORCE
	$(call stamp,$(PLACE) $(SCAN_ENABLE_SLEW))
$(BUILD)/5_1_global_route.odb: $(STAMPS)/global_route.sum
	$(call run_stage,global_route)

$(STAMPS)/detail_route.sum: $(BUILD)/5_1_global_route.odb flow/detail_route.tcl $(SCENE_SCRIPTS) FORCE
	$(call stamp,$(PLACE))
$(BUILD)/5_2_detail_route.odb: $(STAMPS)/detail_route.sum
	$(call run_stage,detail_route)

# The final layout comes from the finish stage, or, with FLOW_FINISH = 0, from
# the functional ECO on another folder's final database (flow/function_eco.mk).
FLOW_FINISH ?= 1
FINAL = $(BUILD)/final
ifeq ($(FLOW_FINISH),1)
$(STAMPS)/finish.sum: $(BUILD)/5_2_detail_route.odb flow/finish.tcl $(SCENE_SCRIPTS) FORCE
	$(call stamp,$(PLACE))
$(FINAL)/$(DESIGN).def: $(STAMPS)/finish.sum
	@mkdir -p $(FINAL)
	$(call run_stage,finish)
endif

# The GDS merge reads the platform's layer map and cell layouts.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(STAMPS)/gds.sum: $(FINAL)/$(DESIGN).def flow/gds.py FORCE
	$(call stamp,$(PLATFORM_DIR) $(KLAYOUT_PYTHON))
$(FINAL)/$(DESIGN).gds: $(STAMPS)/gds.sum
	@echo "stage gds"
	@$(KLAYOUT_PYTHON) flow/gds.py --platform $(PLATFORM_DIR) --def $(FINAL)/$(DESIGN).def --out $@ \
	  > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }

$(STAMPS)/routed_pictures.sum: $(FINAL)/$(DESIGN).def flow/picture.tcl FORCE
	$(call stamp,$(PICTURE))
$(FINAL)/$(DESIGN).png: $(STAMPS)/routed_pictures.sum
	@PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FINAL)/$(DESIGN).def PICTURE_PNG=$(abspath $@) \
	  $(PICTURE) flow/picture.tcl > $(LOGS)/routed_picture.log 2>&1 || { tail -20 $(LOGS)/routed_picture.log; exit 1; }

.PHONY: flow-cts flow-route flow-final
flow-cts: $(BUILD)/4_cts.odb
flow-route: $(BUILD)/5_2_detail_route.odb
flow-final: $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).gds $(FINAL)/$(DESIGN).png

# views for the top
# The abstract, the parasitics, each mode and corner's reference pins and each
# mode and corner's timing model are written in sessions of their own. The
# hand-off SDC files come from the reference pins, and the timing models from
# them. The copies and every written view are read back before the stage counts
# as done.
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_THREADS ?= 2
HANDOFF_ENV = $(STAGE_ENV) HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_THREADS=$(HANDOFF_THREADS) \
  HANDOFF_KIT=$(FLOW_KIT)
RUN ?= unnamed
HANDOFF_DATABASE ?= frozen
ECO_RUN ?= $(RUN)
HANDOFF_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)$(shell git diff --quiet HEAD -- 2>/dev/null || echo -dirty)

# $(call handoff_views,ENV,RESULTS,HANDOFF,LOGS,DATABASE,RUN,REFERENCES)
# Each session's wall time goes to LOGS/handoff_times.tsv.
define handoff_views
	@rm -f $(2)/handoff_arrivals_*.tsv
	@printf 'session\tseconds\n' > $(4)/handoff_times.tsv
	@session() { name=$$1; tool=$$2; shift 2; start=$$(date +%s%N); \
	  env $(1) "$$@" $$tool flow/handoff.tcl > $(4)/handoff_$$name.log 2>&1 \
	    || { tail -20 $(4)/handoff_$$name.log; return 1; }; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  printf '%s\t%d.%03d\n' $$name $$((ms / 1000)) $$((ms % 1000)) >> $(4)/handoff_times.tsv; }; \
	session abstract "$(PLACE)" HANDOFF_STEP=abstract || exit 1; \
	session parasitics "$(EXTRACT)" HANDOFF_STEP=parasitics || exit 1; \
	for mode in func:$(SDC_FUNC) shift:$(SDC_SHIFT); do for corner in $(HANDOFF_CORNERS); do \
	  session resolve_$${mode%%:*}_$$corner "$(PLACE)" HANDOFF_STEP=resolve HANDOFF_MODE=$${mode%%:*} \
	    HANDOFF_CORNER=$$corner HANDOFF_SDC=$${mode#*:} HANDOFF_REFERENCES=$(7) || exit 1; \
	done; done; \
	$(PYTHON) scripts/handoff_sdc.py --out $(3) --database $(5) --run $(6) --commit $(HANDOFF_COMMIT) \
	  --corners "$(HANDOFF_CORNERS)" --sdc func:$(SDC_FUNC) --sdc shift:$(SDC_SHIFT) $(2)/handoff_arrivals_*.tsv || exit 1; \
	for mode in func shift; do for corner in $(HANDOFF_CORNERS); do \
	  session model_$${mode}_$$corner "$(PLACE)" HANDOFF_STEP=model HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner || exit 1; \
	done; done
	@for part in abstract netlist; do \
	  env $(1) HANDOFF_CHECK=$$part $(PLACE) flow/check_handoff.tcl > $(4)/check_handoff_$$part.log 2>&1 \
	    || { grep FAIL $(4)/check_handoff_$$part.log; tail -3 $(4)/check_handoff_$$part.log; exit 1; }; \
	done
	@grep -h -e 'original constraints' -e ' early ' $(4)/handoff_resolve_*.log
endef

ifeq ($(FLOW_FINISH),1)
$(BUILD)/l2_pin_order.tsv: $(BUILD)/2_1_floorplan.odb ;
endif

# The reference registers come from sign-off's resolved SDC of each mode and
# corner, so the hand-off of a database follows its sign-off run. The table is
# rewritten only when a pin changes.
SIGNOFF_OUT ?= build/signoff
SIGNOFF_NAME ?= $(DESIGN)
HANDOFF_MODES = func shift
# $(call signoff_references,SIGNOFF_FOLDER)
define signoff_references
	@mkdir -p $(dir $@)
	@$(PYTHON) scripts/signoff_references.py --signoff $(1) --modes "$(HANDOFF_MODES)" \
	  --corners "$(HANDOFF_CORNERS)" --out $@
endef
$(BUILD)/handoff_references.tsv: scripts/signoff_references.py FORCE
	$(call signoff_references,$(SIGNOFF_OUT)/$(SIGNOFF_NAME))

$(STAMPS)/handoff.sum: $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).gds $(BUILD)/l2_pin_order.tsv \
    $(BUILD)/handoff_references.tsv flow/handoff.tcl flow/check_handoff.tcl scripts/handoff_sdc.py $(SDC_FUNC) $(SDC_SHIFT) \
    $(FLOW_KIT_INPUTS) FORCE
	$(call stamp,$(PLACE) $(EXTRACT) $(PLATFORM_DIR) $(HANDOFF_CORNERS) $(RUN) $(HANDOFF_COMMIT))
$(BUILD)/handoff.tsv: $(STAMPS)/handoff.sum
	@mkdir -p $(LOGS)
	@echo "stage handoff"
	@rm -rf $@ $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@cp $(FINAL)/$(DESIGN).gds $(FINAL)/$(DESIGN).v $(BUILD)/l2_pin_order.tsv $(HANDOFF)/
	$(call handoff_views,$(HANDOFF_ENV),$(BUILD),$(HANDOFF),$(LOGS),$(HANDOFF_DATABASE),$(RUN),$(BUILD)/handoff_references.tsv)
	@{ printf 'view\tbytes\n'; cd $(HANDOFF) && stat --printf '%n\t%s\n' *; } > $@.new
	@mv $@.new $@
	@cat $@

.PHONY: flow-handoff
flow-handoff: $(BUILD)/handoff.tsv

# floorplan picture: banks, pins and cells coloured by unit
$(STAMPS)/floorplan_picture.sum: $(FINAL)/$(DESIGN).def flow/floorplan_picture.py FORCE
	$(call stamp,$(PLATFORM_DIR) $(KLAYOUT_PYTHON))
$(FINAL)/floorplan.png: $(STAMPS)/floorplan_picture.sum
	@$(KLAYOUT_PYTHON) flow/floorplan_picture.py --def $(FINAL)/$(DESIGN).def --lef-dir $(PLATFORM_DIR)/lef --out $@ \
	  > $(LOGS)/floorplan_picture.log 2>&1 || { tail -20 $(LOGS)/floorplan_picture.log; exit 1; }

.PHONY: floorplan-picture
floorplan-picture: $(FINAL)/floorplan.png
