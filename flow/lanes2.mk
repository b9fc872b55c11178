# The two-lane derivative: the design's RTL with LANES = 2, synthesized and
# laid out at 875 MHz on the late kit release in an outline of its own, in a
# folder of its own. Included after flow/flow.mk, flow/eco.mk and
# flow/grade.mk.

LANES2_BUILD ?= build/$(DESIGN)_2lane
LANES2_SDC_FUNC = constraints/$(DESIGN)_2lane_func.sdc
LANES2_SDC_SHIFT = constraints/$(DESIGN)_2lane_shift.sdc
LANES2_SIGNOFF_CONFIG = signoff/$(DESIGN)_2lane.toml
LANES2_SIGNOFF = $(SIGNOFF_OUT)/$(DESIGN)_2lane
LANES2_RUN ?= $(RUN)
LANES2_SPARE_CLUSTERS = 40
LANES2_SETTINGS = BUILD=$(LANES2_BUILD) SDC_FUNC=$(LANES2_SDC_FUNC) SDC_SHIFT=$(LANES2_SDC_SHIFT) \
  FLOW_KIT=$(KIT_UPDATE) FLOW_FINISH=1 FLOW_RTL="$(RTL)" FLOW_DEFINES=HIZ_LANES=2 \
  FLOORPLAN_SCRIPT=flow/floorplan_2lane.tcl BANK_LEAD_FLOOR=30 BANK_FEED_CANDIDATES=12 PORT_SKEW=12 CLOCK_TREE_PRUNE=1 CLOCK_SLEW_LIMIT=60 SCAN_ENABLE_SLEW=280 \
  SPARE_CLUSTERS=$(LANES2_SPARE_CLUSTERS) HANDOFF_DATABASE=two-lane SIGNOFF_NAME=$(DESIGN)_2lane RUN=$(LANES2_RUN)
LANES2_MAKE = $(MAKE) --no-print-directory $(LANES2_SETTINGS)

.PHONY: lanes2-synth lanes2-place lanes2-route lanes2-final lanes2-handoff lanes2-early lanes2-picture
lanes2-synth: $(KIT_UPDATE)/summary.txt
	@$(LANES2_MAKE) $(LANES2_BUILD)/synth.v
lanes2-place: $(KIT_UPDATE)/summary.txt
	@$(LANES2_MAKE) flow-ci
lanes2-route: $(KIT_UPDATE)/summary.txt
	@$(LANES2_MAKE) $(LANES2_BUILD)/5_1_global_route.odb
lanes2-final: $(KIT_UPDATE)/summary.txt
	@$(LANES2_MAKE) flow-final
lanes2-handoff: $(KIT_UPDATE)/summary.txt
	@$(LANES2_MAKE) flow-handoff
lanes2-picture: lanes2-final
	@$(LANES2_MAKE) floorplan-picture
lanes2-early: lanes2-place
	$(SIGNOFF) run $(LANES2_SIGNOFF_CONFIG) --early $(LANES2_BUILD)/3_3_place.def

# CI's share: through placement, equivalence of the placed netlist with the
# RTL, early sign-off and the floorplan check
.PHONY: lanes2-ci lanes2-ci-checks
lanes2-ci: lanes2-place
	$(SIGNOFF) run $(LANES2_SIGNOFF_CONFIG) --early $(LANES2_BUILD)/3_3_place.def
	@$(MAKE) --no-print-directory lanes2-ci-checks
lanes2-ci-checks:
	@$(LANES2_MAKE) flow-equivalence flow-check-floorplan

# the project's own checks on the final layout, with the kit release's views
# and sign-off's parasitics for the clock figures
LANES2_CHECK_VARS = FLOORPLAN_DEF=$(LANES2_BUILD)/final/$(DESIGN).def FLOORPLAN_INPUTS=$(LANES2_BUILD)/final/$(DESIGN).def \
  FLOORPLAN_START=$(LANES2_BUILD) FLOORPLAN_REPORT=$(LANES2_BUILD)/checks/check_floorplan.txt \
  SCAN_NETLIST=$(LANES2_BUILD)/final/$(DESIGN).v SLVT_LAYOUT=$(LANES2_BUILD)/final/$(DESIGN).def \
  CLOCK_DB=$(LANES2_BUILD)/6_final.odb CLOCK_LIB_DIR=$(KIT_UPDATE)/lib CLOCK_RC=$(KIT_UPDATE)/setRC.tcl \
  CLOCK_SPEF_DIR=$(LANES2_SIGNOFF)/parasitics CLOCK_BANK_LEAD=25 \
  BANNED_LAYOUT=$(LANES2_BUILD)/final BANNED_CHECKS=$(LANES2_BUILD)/checks CHECKS=$(LANES2_BUILD)/checks
.PHONY: lanes2-checks
lanes2-checks:
	@status=0; for check in $(SIGNOFF_CHECKS) check-banned; do \
	  $(LANES2_MAKE) $$check $(LANES2_CHECK_VARS) || { echo "$$check failed on the two-lane layout"; status=1; }; \
	done; exit $$status
