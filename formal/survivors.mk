# Proofs that two surviving mutants of the two-lane bench change no output

FORMAL_BUILD ?= build/formal
SBY ?= sby
SURVIVOR_TIMEOUT ?= 600
SURVIVOR_JOBS ?= 4

SURVIVOR_SBY_FILE = formal/survivors.sby
SURVIVOR_DIR = $(FORMAL_BUILD)/survivors_lanes2
SURVIVOR_BAD_DIR = $(FORMAL_BUILD)/survivors_lanes2_bad
SURVIVOR_SOURCES = SURVIVOR_PKG_SOURCE=$(abspath rtl/hiz_pkg.sv) SURVIVOR_GATE_SOURCE=$(abspath rtl/hiz_clock_gate.sv) \
  SURVIVOR_BANK_SOURCE=$(abspath rtl/hiz_bank.sv) SURVIVOR_MERGE_SOURCE=$(abspath rtl/hiz_merge.sv) \
  SURVIVOR_BUFFER_SOURCE=$(abspath rtl/hiz_write_buffer.sv) SURVIVOR_LANE_SOURCE=$(abspath rtl/hiz_lane.sv) \
  SURVIVOR_INPUT_SOURCE=$(abspath rtl/hiz_input.sv) SURVIVOR_MODELS=$(abspath formal/kit_models.sv) \
  SURVIVOR_BOUND_HARNESS=$(abspath formal/hiz_lane_bound.sv) SURVIVOR_UNGATE=$(abspath formal/ungate.tcl) \
  SURVIVOR_BUFFER_HARNESS=$(abspath formal/buffer_pair.sv) SURVIVOR_LANE_HARNESS=$(abspath formal/lane_reset_pair.sv)

# changed copies
# Each is the RTL module renamed with one more line changed, and the check
# wants exactly those two lines. Age: the kept order of two entries that are
# not taken, '!take[i] && older[i][j]', stuck at 0 in the next age order.
# Drain: the entry that the bank writes, 'oldest[b][e] && !take[e]', stuck at
# 0, so it stays a candidate for the next oldest. Reset: d_half loads
# d_footprint under reset instead of 0.
SURVIVOR_BUFFER_RENAME = s/^module hiz_write_buffer$$/module hiz_write_buffer_changed/
SURVIVOR_AGE = s/^\( *older_next\[i\]\[j\] = take\[j\] || \)(!take\[i\] \&\& older\[i\]\[j\]);/\11'"'"'b0;/
SURVIVOR_DRAIN = s/^\( *candidate_drained\[b\]\[e\] = candidate_next\[b\]\[e\] \&\& !\)(oldest\[b\]\[e\] \&\& !take\[e\]);/\1(1'"'"'b0);/
SURVIVOR_LANE_RENAME = s/^module hiz_lane$$/module hiz_lane_changed/
SURVIVOR_RESET = s/^\( *d_half <= \)1'"'"'b0;/\1d_footprint;/

# Writes the changed copies into folder $(1): the buffer with change $(2) and
# the lane without its d_half reset.
define survivor_copies
mkdir -p $(1); \
sed -e '$(SURVIVOR_BUFFER_RENAME)' -e '$(2)' rtl/hiz_write_buffer.sv > $(1)/hiz_write_buffer_changed.sv; \
sed -e '$(SURVIVOR_LANE_RENAME)' -e '$(SURVIVOR_RESET)' rtl/hiz_lane.sv > $(1)/hiz_lane_changed.sv; \
if [ "$$(diff rtl/hiz_write_buffer.sv $(1)/hiz_write_buffer_changed.sv | grep -c '^>')" != 2 ] \
   || [ "$$(diff rtl/hiz_lane.sv $(1)/hiz_lane_changed.sv | grep -c '^>')" != 2 ]; then \
  echo "survivors: a change did not apply to exactly one line"; exit 1; \
fi
endef

# Runs the tasks $(3) in folder $(1) with the copies of folder $(2), at most
# SURVIVOR_JOBS at a time, each to its own log and exit code.
define survivor_run
printf '%s\n' $(3) | xargs -P $(SURVIVOR_JOBS) -I TASK sh -c \
  'TMPDIR=/tmp $(SURVIVOR_SOURCES) SURVIVOR_CHANGED_BUFFER=$(abspath $(2))/hiz_write_buffer_changed.sv \
   SURVIVOR_CHANGED_LANE=$(abspath $(2))/hiz_lane_changed.sv \
   timeout $(SURVIVOR_TIMEOUT) $(SBY) -f -d $(1)/TASK $(SURVIVOR_SBY_FILE) TASK > $(1)/TASK.log 2>&1; echo $$? > $(1)/TASK.rc'
endef

.PHONY: prove-survivors-lanes2 prove-survivors-lanes2-bad

# Age (mutant 0 of the two-lane draw): a bank never holds two dirty entries,
# so no two candidates ever meet in the oldest choice, and the buffer's
# registers and outputs stay equal to the reference's. Reset (mutant 104):
# d_half differs only after the first edge of a reset run, and what it loads
# before the next footprint is never used, so the lane's outputs and bank
# writes stay equal. Proofs and covers must each end in PASS.
SURVIVOR_TASKS = age age_cover reset reset_cover

prove-survivors-lanes2:
	@rm -rf $(SURVIVOR_DIR) && mkdir -p $(SURVIVOR_DIR)
	@$(call survivor_copies,$(SURVIVOR_DIR),$(SURVIVOR_AGE))
	@$(call survivor_run,$(SURVIVOR_DIR),$(SURVIVOR_DIR),$(SURVIVOR_TASKS)); \
	result=0; \
	for task in $(SURVIVOR_TASKS); do \
	  rc=$$(cat $(SURVIVOR_DIR)/$$task.rc 2>/dev/null); \
	  status=$$(cut -d' ' -f1 $(SURVIVOR_DIR)/$$task/status 2>/dev/null); \
	  echo "survivors at two lanes, $$task: $${status:-no status} (sby exit $${rc:-none})"; \
	  if [ "$$rc" != 0 ] || [ "$$status" != PASS ]; then result=1; fi; \
	done; \
	exit $$result

# Bad cases, each of which must fail on an output check. age_bad: both
# buffers on free inputs, which can put two dirty entries on one bank.
# reset_bad: a reset run of one edge, after which the changed lane passes a
# second half that no footprint sent. drain: the drained-entry mutant (mutant
# 30) in the age harness, which writes the drained entry a second time.
SURVIVOR_BAD_TASKS = age_bad reset_bad drain

prove-survivors-lanes2-bad:
	@rm -rf $(SURVIVOR_BAD_DIR) && mkdir -p $(SURVIVOR_BAD_DIR)
	@$(call survivor_copies,$(SURVIVOR_BAD_DIR)/copies_age,$(SURVIVOR_AGE))
	@$(call survivor_copies,$(SURVIVOR_BAD_DIR)/copies_drain,$(SURVIVOR_DRAIN))
	@$(call survivor_run,$(SURVIVOR_BAD_DIR),$(SURVIVOR_BAD_DIR)/copies_age,age_bad reset_bad)
	@$(call survivor_run,$(SURVIVOR_BAD_DIR),$(SURVIVOR_BAD_DIR)/copies_drain,drain)
	@result=0; \
	for task in $(SURVIVOR_BAD_TASKS); do \
	  rc=$$(cat $(SURVIVOR_BAD_DIR)/$$task.rc 2>/dev/null); \
	  status=$$(cut -d' ' -f1 $(SURVIVOR_BAD_DIR)/$$task/status 2>/dev/null); \
	  grep "failed assertion" $(SURVIVOR_BAD_DIR)/$$task.log | sed "s/^/bad case $$task, must fail: /"; \
	  echo "survivors at two lanes, bad case $$task: $${status:-no status} (sby exit $${rc:-none})"; \
	  if [ "$$rc" != 2 ] || [ "$$status" != FAIL ]; then result=1; fi; \
	  grep -q "failed assertion [a-z_]*\.same_outputs_check" $(SURVIVOR_BAD_DIR)/$$task.log \
	    || { echo "survivors at two lanes, bad case $$task: no output check failed"; result=1; }; \
	done; \
	exit $$result
