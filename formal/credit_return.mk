# Proof that the credit-return mutant of the lane changes no output
#
# Four lanes only. At two lanes the lane keeps no credit count, so the mutated
# line does not exist there.

FORMAL_BUILD ?= build/formal
SBY ?= sby

CREDIT_SBY_FILE = formal/credit_return.sby
CREDIT_PROVE_DIR = $(FORMAL_BUILD)/credit_return
CREDIT_BAD_DIR = $(FORMAL_BUILD)/credit_return_bad
CREDIT_SOURCES = CREDIT_PKG_SOURCE=$(abspath rtl/hiz_pkg.sv) CREDIT_GATE_SOURCE=$(abspath rtl/hiz_clock_gate.sv) \
  CREDIT_BANK_SOURCE=$(abspath rtl/hiz_bank.sv) CREDIT_MERGE_SOURCE=$(abspath rtl/hiz_merge.sv) \
  CREDIT_BUFFER_SOURCE=$(abspath rtl/hiz_write_buffer.sv) CREDIT_LANE_SOURCE=$(abspath rtl/hiz_lane.sv) \
  CREDIT_INPUT_SOURCE=$(abspath rtl/hiz_input.sv) CREDIT_MODELS=$(abspath formal/kit_models.sv) \
  CREDIT_BOUND_HARNESS=$(abspath formal/hiz_lane_bound.sv) CREDIT_UNGATE=$(abspath formal/ungate.tcl) \
  CREDIT_HARNESS=$(abspath formal/credit_return.sv)

# Each changed lane is a copy of the lane renamed hiz_lane_changed, with one
# more line changed, and the check wants exactly those two lines.
CREDIT_RENAME = s/^module hiz_lane$$/module hiz_lane_changed/
CREDIT_MUTANT = s/^\( *return_two *= (leave_return \&\& \)freed_any) || freed_two;/\11'"'"'b1) || freed_two;/
CREDIT_BAD = s/^\( *return_two *= (leave_return \&\& freed_any) || \)freed_two;/\11'"'"'b1;/
CREDIT_CHANGED_CHECK = if [ "$$(diff rtl/hiz_lane.sv $$dir/hiz_lane_changed.sv | grep -c '^>')" != 2 ]; then \
  echo "credit return: the change did not apply to exactly one line"; exit 1; fi

.PHONY: prove-credit-return prove-credit-return-bad

# Mutant: freed_any stuck at 1 in 'leave_return && freed_any' of return_two.
# The check then differs from the lane's only for an accept at a count of
# zero, and the bound's invariant (ras_ready high only with a credit in the
# count) rules that out. The proof must end in PASS.
prove-credit-return:
	@rm -rf $(CREDIT_PROVE_DIR) && mkdir -p $(CREDIT_PROVE_DIR)
	@dir=$(CREDIT_PROVE_DIR); sed -e '$(CREDIT_RENAME)' -e '$(CREDIT_MUTANT)' rtl/hiz_lane.sv > $$dir/hiz_lane_changed.sv; \
	$(CREDIT_CHANGED_CHECK)
	@TMPDIR=/tmp $(CREDIT_SOURCES) CREDIT_CHANGED_SOURCE=$(abspath $(CREDIT_PROVE_DIR))/hiz_lane_changed.sv \
	  $(SBY) -f -d $(CREDIT_PROVE_DIR)/prove $(CREDIT_SBY_FILE) prove > $(CREDIT_PROVE_DIR)/prove.log 2>&1; \
	rc=$$?; \
	status=$$(cut -d' ' -f1 $(CREDIT_PROVE_DIR)/prove/status 2>/dev/null); \
	echo "credit return, freed_any stuck at 1: $${status:-no status} (sby exit $$rc)"; \
	if [ $$rc -ne 0 ] || [ "$$status" != PASS ]; then exit 1; fi

# Bad case: freed_two stuck at 1 in the same line lets an accept through at a
# count of one with nothing returned, and the credit check must fail.
prove-credit-return-bad:
	@rm -rf $(CREDIT_BAD_DIR) && mkdir -p $(CREDIT_BAD_DIR)
	@dir=$(CREDIT_BAD_DIR); sed -e '$(CREDIT_RENAME)' -e '$(CREDIT_BAD)' rtl/hiz_lane.sv > $$dir/hiz_lane_changed.sv; \
	$(CREDIT_CHANGED_CHECK)
	@TMPDIR=/tmp $(CREDIT_SOURCES) CREDIT_CHANGED_SOURCE=$(abspath $(CREDIT_BAD_DIR))/hiz_lane_changed.sv \
	  $(SBY) -f -d $(CREDIT_BAD_DIR)/bad $(CREDIT_SBY_FILE) bad > $(CREDIT_BAD_DIR)/bad.log 2>&1; \
	rc=$$?; \
	status=$$(cut -d' ' -f1 $(CREDIT_BAD_DIR)/bad/status 2>/dev/null); \
	grep "failed assertion" $(CREDIT_BAD_DIR)/bad.log | sed 's/^/bad case, must fail: /'; \
	echo "credit return, bad case freed_two stuck at 1: $${status:-no status} (sby exit $$rc)"; \
	if [ $$rc -ne 2 ] || [ "$$status" != FAIL ]; then exit 1; fi; \
	grep -q "failed assertion credit_return.same_credit_ok" $(CREDIT_BAD_DIR)/bad.log \
	  || { echo "credit return, bad case: same_credit_ok did not fail"; exit 1; }
