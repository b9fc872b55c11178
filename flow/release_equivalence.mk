# Four lanes against release 1.6
#
# The checkout's RTL at LANES = 4 must be release 1.6's logic. The proof takes
# RTL on its reference side only, so we synthesize the checkout's RTL at four
# lanes in RELEASE_BUILD and prove that netlist equal both to release 1.6's RTL,
# read from the repository's history, and to the checkout's own RTL. The banks
# are boxes compared at their pins. The bad case inverts one bit of the input
# register in a copy of the checkout's RTL, and its netlist must be found
# different from release 1.6.

RELEASE_COMMIT = 275ded9
RELEASE_NAME = 1.6
RELEASE_DIR = build/release_1_6
RELEASE_BUILD = $(RELEASE_DIR)/lanes4
RELEASE_BAD = $(RELEASE_DIR)/bad
RELEASE_DEFINES = HIZ_LANES=4

# RTL files as release 1.6's design file lists them
RELEASE_FILES := $(shell git show $(RELEASE_COMMIT):design.json 2>/dev/null | $(PYTHON) -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))' 2>/dev/null)
RELEASE_RTL = $(addprefix $(RELEASE_DIR)/,$(RELEASE_FILES))
RELEASE_BAD_RTL = $(addprefix $(RELEASE_BAD)/,$(RTL))

# bit 0 of the registered footprint column, inverted
RELEASE_BAD_CHANGE = s/^\( *d_x *<= ras_x\);/\1 ^ 5'd1;/

RELEASE_EQ_ENV = TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) REFERENCE="$(REFERENCE)" EQUIVALENCE="$(EQUIVALENCE)" \
  BUDGET_S=$(EQUIVALENCE_BUDGET_S)
RELEASE_SYNTH = $(MAKE) --no-print-directory FLOW_DEFINES=$(RELEASE_DEFINES)

# release 1.6's RTL, each file rewritten only where its content differs
.PHONY: release-rtl equivalence-release equivalence-release-bad
release-rtl:
	@git cat-file -e $(RELEASE_COMMIT)^{commit} 2>/dev/null || { echo "commit $(RELEASE_COMMIT) of release $(RELEASE_NAME) is not in this clone's history"; exit 1; }
	@[ -n "$(RELEASE_FILES)" ] || { echo "no RTL files in release $(RELEASE_NAME)'s design file"; exit 1; }
	@for file in $(RELEASE_FILES); do \
	  mkdir -p $(RELEASE_DIR)/$$(dirname $$file); \
	  git show $(RELEASE_COMMIT):$$file > $(RELEASE_DIR)/$$file.$$$$ || exit 1; \
	  if cmp -s $(RELEASE_DIR)/$$file.$$$$ $(RELEASE_DIR)/$$file; then rm $(RELEASE_DIR)/$$file.$$$$; else mv $(RELEASE_DIR)/$$file.$$$$ $(RELEASE_DIR)/$$file; fi; \
	done

# The checkout's netlist against release 1.6's RTL and against its own RTL
equivalence-release: release-rtl
	@$(RELEASE_SYNTH) BUILD=$(RELEASE_BUILD) FLOW_RTL="$(RTL)" $(RELEASE_BUILD)/synth.v
	@echo "release $(RELEASE_NAME) at commit $(RELEASE_COMMIT) against the checkout's netlist at four lanes"
	@EQ_DIR=$(RELEASE_DIR)/equivalence RTL="$(RELEASE_RTL)" NETLIST=$(RELEASE_BUILD)/synth.v STAGES=$(RELEASE_BUILD)/stages \
	  $(RELEASE_EQ_ENV) bash $(EQUIVALENCE_SCRIPT)
	@echo "the checkout's RTL at four lanes against the same netlist"
	@EQ_DIR=$(RELEASE_DIR)/equivalence_checkout RTL="$(RTL)" RTL_DEFINES=$(RELEASE_DEFINES) NETLIST=$(RELEASE_BUILD)/synth.v \
	  STAGES=$(RELEASE_BUILD)/stages $(RELEASE_EQ_ENV) bash $(EQUIVALENCE_SCRIPT)

# Only a difference passes: no answer, a time-out or a failed step fails.
equivalence-release-bad: release-rtl
	@for file in $(RTL); do mkdir -p $(RELEASE_BAD)/$$(dirname $$file); cp $$file $(RELEASE_BAD)/$$file; done
	@sed "$(RELEASE_BAD_CHANGE)" rtl/hiz_input.sv > $(RELEASE_BAD)/rtl/hiz_input.sv
	@if [ "$$(diff rtl/hiz_input.sv $(RELEASE_BAD)/rtl/hiz_input.sv | grep -c '^>')" != 1 ]; then \
	  echo "bad case: the change did not apply to exactly one line"; exit 1; fi
	@diff rtl/hiz_input.sv $(RELEASE_BAD)/rtl/hiz_input.sv | grep '^>' | sed 's/^> */bad case input_bit: /'
	@$(RELEASE_SYNTH) BUILD=$(RELEASE_BAD)/build FLOW_RTL="$(RELEASE_BAD_RTL)" $(RELEASE_BAD)/build/synth.v
	@status=0; \
	EQ_DIR=$(RELEASE_BAD)/equivalence RTL="$(RELEASE_RTL)" NETLIST=$(RELEASE_BAD)/build/synth.v STAGES=$(RELEASE_BAD)/build/stages \
	  $(RELEASE_EQ_ENV) bash $(EQUIVALENCE_SCRIPT) > $(RELEASE_BAD)/equivalence.txt 2>&1 || status=$$?; \
	grep '^equivalence:' $(RELEASE_BAD)/equivalence.txt | sed 's/^/bad case input_bit, must differ: /'; \
	if [ $$status -ne 1 ]; then echo "bad case input_bit: not found different from release $(RELEASE_NAME) (exit $$status)"; exit 1; fi; \
	echo "bad case input_bit refused as it should be"
