# The 1 GHz speed grade: the same flow, with the grade's functional SDC and
# the late kit release, from synthesis to the final layout in a folder of its
# own. Included after flow/flow.mk and flow/eco.mk.

GRADE = 1ghz
GRADE_BUILD ?= build/$(DESIGN)_$(GRADE)
GRADE_SDC_FUNC = constraints/$(DESIGN)_$(GRADE)_func.sdc
GRADE_SDC_SHIFT = constraints/$(DESIGN)_$(GRADE)_shift.sdc
GRADE_SIGNOFF_CONFIG = signoff/$(DESIGN)_$(GRADE).toml
GRADE_SIGNOFF = $(SIGNOFF_OUT)/$(DESIGN)_$(GRADE)
GRADE_RUN ?= $(RUN)
GRADE_SPARE_CLUSTERS = 56
# The base carries release 1.5's RTL, read from history.
GRADE_RTL ?= $(HISTORY_RTL)
GRADE_HISTORY = $(if $(filter $(HISTORY_DIR)/%,$(GRADE_RTL)),history)
GRADE_SETTINGS = BUILD=$(GRADE_BUILD) SDC_FUNC=$(GRADE_SDC_FUNC) FLOW_KIT=$(KIT_UPDATE) FLOW_FINISH=1 BANK_LEAD_FLOOR=30 \
  SDC_SHIFT=$(GRADE_SDC_SHIFT) CLOCK_SLEW_LIMIT=60 SCAN_ENABLE_SLEW=280 \
  FLOW_RTL="$(GRADE_RTL)" SPARE_CLUSTERS=$(GRADE_SPARE_CLUSTERS) \
  HANDOFF_DATABASE=grade-$(GRADE) SIGNOFF_NAME=$(DESIGN)_$(GRADE) RUN=$(GRADE_RUN)
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_SETTINGS)

# The grade's own make sees the settings above and builds the flow's targets;
# the kit release is written first.
.PHONY: grade-place grade-route grade-final grade-handoff grade-early grade-picture
grade-place: $(KIT_UPDATE)/summary.txt $(GRADE_HISTORY)
	@$(GRADE_MAKE) flow-ci
grade-route: $(KIT_UPDATE)/summary.txt $(GRADE_HISTORY)
	@$(GRADE_MAKE) $(GRADE_BUILD)/5_1_global_route.odb
grade-final: $(KIT_UPDATE)/summary.txt $(GRADE_HISTORY)
	@$(GRADE_MAKE) flow-final
grade-handoff: $(KIT_UPDATE)/summary.txt $(GRADE_HISTORY)
	@$(GRADE_MAKE) flow-handoff
grade-picture: grade-final
	@$(GRADE_MAKE) floorplan-picture
grade-early: grade-place
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE_BUILD)/3_3_place.def

# CI's share: the design's RTL through placement at the grade's settings,
# as a next base would be built, in a folder of its own, with equivalence of
# its placed netlist with the RTL, early sign-off and the floorplan check
GRADE_CI_BUILD = build/$(DESIGN)_$(GRADE)_ci
GRADE_CI = GRADE_BUILD=$(GRADE_CI_BUILD) GRADE_RTL="$(RTL)"
.PHONY: grade-ci
grade-ci: $(KIT_UPDATE)/summary.txt
	@$(MAKE) --no-print-directory $(GRADE_CI) grade-place
	$(SIGNOFF) run $(GRADE_ECO_SIGNOFF_CONFIG) --early $(GRADE_CI_BUILD)/3_3_place.def
	@$(MAKE) --no-print-directory $(GRADE_CI) grade-ci-checks
.PHONY: grade-ci-checks
grade-ci-checks:
	@$(GRADE_MAKE) flow-equivalence flow-check-floorplan

# the project's own checks on the grade's final layout, with the kit release's
# views and sign-off's parasitics for the clock figures
GRADE_CHECK_VARS = FLOORPLAN_DEF=$(GRADE_BUILD)/final/$(DESIGN).def FLOORPLAN_INPUTS=$(GRADE_BUILD)/final/$(DESIGN).def \
  FLOORPLAN_START=$(GRADE_BUILD) FLOORPLAN_REPORT=$(GRADE_BUILD)/checks/check_floorplan.txt \
  SCAN_NETLIST=$(GRADE_BUILD)/final/$(DESIGN).v SLVT_LAYOUT=$(GRADE_BUILD)/final/$(DESIGN).def \
  CLOCK_DB=$(GRADE_BUILD)/6_final.odb CLOCK_LIB_DIR=$(KIT_UPDATE)/lib CLOCK_RC=$(KIT_UPDATE)/setRC.tcl \
  CLOCK_SPEF_DIR=$(GRADE_SIGNOFF)/parasitics CLOCK_BANK_LEAD=25 \
  BANNED_LAYOUT=$(GRADE_BUILD)/final BANNED_CHECKS=$(GRADE_BUILD)/checks CHECKS=$(GRADE_BUILD)/checks \
  DRIVES_LAYOUT=$(GRADE_BUILD)/final DRIVES_DATABASE=$(DESIGN)_$(GRADE)
.PHONY: grade-checks
grade-checks:
	@status=0; for check in $(SIGNOFF_CHECKS) check-banned; do \
	  $(GRADE_MAKE) $$check $(GRADE_CHECK_VARS) || { echo "$$check failed on the grade's layout"; status=1; }; \
	done; exit $$status
