# Proof that the endpoint-order mutant of the merge changes no output

FORMAL_BUILD ?= build/formal
SBY ?= sby
TIE_TIMEOUT ?= 1800
TIE_JOBS ?= 4

TIE_SBY_FILE = formal/merge_tie.sby
TIE_PROVE_DIR = $(FORMAL_BUILD)/merge_tie
TIE_BAD_DIR = $(FORMAL_BUILD)/merge_tie_bad
TIE_SOURCES = TIE_PKG_SOURCE=$(abspath rtl/hiz_pkg.sv) TIE_MERGE_SOURCE=$(abspath rtl/hiz_merge.sv) \
  TIE_REFERENCE=$(abspath formal/merge_tie_reference.sv) TIE_HARNESS=$(abspath formal/merge_tie.sv)

# Each changed merge is a copy renamed hiz_merge_changed whose layer 1 high
# compare against the tile maximum (high_order[1][3]) sees s_tmax through a
# mask, and the check wants exactly those two lines changed.
TIE_RENAME = s/^module hiz_merge$$/module hiz_merge_changed/
TIE_COMPARE = s/high_order\[i\]\[j\] = candidate_high\[i\] <= candidate_high\[j\];/high_order[i][j] = candidate_high[i] <= (candidate_high[j] \& ((i == 1 \&\& j == 3) ? MASK : 16'"'"'hffff));/
TIE_CHANGED_CHECK = if [ "$$(diff rtl/hiz_merge.sv $$dir/hiz_merge_changed.sv | grep -c '^>')" != 2 ]; then \
  echo "merge tie: the change did not apply to exactly one line"; exit 1; fi

.PHONY: prove-merge-tie prove-merge-tie-bounded prove-merge-tie-bad prove-merge-tie-lanes2 prove-merge-tie-lanes2-bad

# Runs the tasks $(2) of the job with the changed copy in folder $(1), at most
# TIE_JOBS at a time, and passes only when every one ends in PASS.
define tie_tasks
printf '%s\n' $(2) | xargs -P $(TIE_JOBS) -I TASK sh -c \
  'TMPDIR=/tmp $(TIE_SOURCES) TIE_CHANGED_SOURCE=$(abspath $(1))/hiz_merge_changed.sv \
   timeout $(TIE_TIMEOUT) $(SBY) -f -d $(1)/TASK $(TIE_SBY_FILE) TASK > $(1)/TASK.log 2>&1; echo $$? > $(1)/TASK.rc'; \
result=0; \
for task in $(2); do \
  rc=$$(cat $(1)/$$task.rc 2>/dev/null); \
  status=$$(cut -d' ' -f1 $(1)/$$task/status 2>/dev/null); \
  echo "merge tie, bit 0 of s_tmax stuck at 0, $$task: $${status:-no status} (sby exit $${rc:-none})"; \
  if [ "$$rc" != 0 ] || [ "$$status" != PASS ]; then result=1; fi; \
done; \
exit $$result
endef

# Runs the bad task $(2) with the changed copy in folder $(1), which must fail
# on an output.
define tie_bad
TMPDIR=/tmp $(TIE_SOURCES) TIE_CHANGED_SOURCE=$(abspath $(1))/hiz_merge_changed.sv \
  timeout $(TIE_TIMEOUT) $(SBY) -f -d $(1)/$(2) $(TIE_SBY_FILE) $(2) > $(1)/$(2).log 2>&1; \
rc=$$?; \
status=$$(cut -d' ' -f1 $(1)/$(2)/status 2>/dev/null); \
grep "failed assertion" $(1)/$(2).log | sed 's/^/bad case, must fail: /'; \
echo "merge tie, bad case bit 1 of s_tmax stuck at 0, $(2): $${status:-no status} (sby exit $$rc)"; \
if [ $$rc -ne 2 ] || [ "$$status" != FAIL ]; then exit 1; fi; \
grep -q "failed assertion merge_tie.same_\(record\|survivors\)" $(1)/$(2).log \
  || { echo "merge tie, bad case $(2): no output assertion failed"; exit 1; }
endef

# Mutant: bit 0 of s_tmax stuck at 0 in that compare, which then differs only
# where the two values tie. The invariants of the reference alone come first,
# then the lemmas at M and the induction of the pair. Each task assumes only
# what the tasks before it in TIE_TASKS prove, so the proof stands only when
# every task ends in PASS, and they run side by side to save time. The covers run
# under every assumption of the induction. In an active footprint the copies
# order a tie differently and a bypassed follower reads endpoints of different
# provenance. In a footprint that a reset left idle with a bypass flag they
# choose endpoints of different value, which the outputs never show.
TIE_TASKS = reference shape values widths choice pair cover

prove-merge-tie:
	@rm -rf $(TIE_PROVE_DIR) && mkdir -p $(TIE_PROVE_DIR)
	@dir=$(TIE_PROVE_DIR); sed -e '$(TIE_RENAME)' -e "$$(echo '$(TIE_COMPARE)' | sed "s/MASK/16'hfffe/")" \
	  rtl/hiz_merge.sv > $$dir/hiz_merge_changed.sv; \
	$(TIE_CHANGED_CHECK)
	@$(call tie_tasks,$(TIE_PROVE_DIR),$(TIE_TASKS))

# At two lanes the lane has no M bypass (BYPASS = 0, s_bypass tied low). The
# mutant's compare still orders the layer 1 high against the tile maximum,
# now always the record's own endpoint, so the same proof applies, and the
# covers become a changed order at M and a provenance that differs at W with
# nothing reading it.
TIE_LANES2_DIR = $(FORMAL_BUILD)/merge_tie_lanes2
TIE_LANES2_BAD_DIR = $(FORMAL_BUILD)/merge_tie_lanes2_bad
TIE_LANES2_TASKS = $(addsuffix _lanes2,$(TIE_TASKS))

prove-merge-tie-lanes2:
	@rm -rf $(TIE_LANES2_DIR) && mkdir -p $(TIE_LANES2_DIR)
	@dir=$(TIE_LANES2_DIR); sed -e '$(TIE_RENAME)' -e "$$(echo '$(TIE_COMPARE)' | sed "s/MASK/16'hfffe/")" \
	  rtl/hiz_merge.sv > $$dir/hiz_merge_changed.sv; \
	$(TIE_CHANGED_CHECK)
	@$(call tie_tasks,$(TIE_LANES2_DIR),$(TIE_LANES2_TASKS))

# The same mutant, three cycles from a start of zeros
prove-merge-tie-bounded:
	@rm -rf $(TIE_PROVE_DIR)_bounded && mkdir -p $(TIE_PROVE_DIR)_bounded
	@dir=$(TIE_PROVE_DIR)_bounded; sed -e '$(TIE_RENAME)' -e "$$(echo '$(TIE_COMPARE)' | sed "s/MASK/16'hfffe/")" \
	  rtl/hiz_merge.sv > $$dir/hiz_merge_changed.sv; \
	$(TIE_CHANGED_CHECK)
	@TMPDIR=/tmp $(TIE_SOURCES) TIE_CHANGED_SOURCE=$(abspath $(TIE_PROVE_DIR))_bounded/hiz_merge_changed.sv \
	  timeout $(TIE_TIMEOUT) $(SBY) -f -d $(TIE_PROVE_DIR)_bounded/bounded $(TIE_SBY_FILE) bounded > $(TIE_PROVE_DIR)_bounded/bounded.log 2>&1; \
	rc=$$?; \
	status=$$(cut -d' ' -f1 $(TIE_PROVE_DIR)_bounded/bounded/status 2>/dev/null); \
	echo "merge tie, bit 0 of s_tmax stuck at 0, bounded: $${status:-no status} (sby exit $$rc)"; \
	if [ $$rc -ne 0 ] || [ "$$status" != PASS ]; then exit 1; fi

# Bad case: bit 1 stuck at 0 instead also changes the order where the values
# differ by one, and a record or survivor output must differ.
prove-merge-tie-bad:
	@rm -rf $(TIE_BAD_DIR) && mkdir -p $(TIE_BAD_DIR)
	@dir=$(TIE_BAD_DIR); sed -e '$(TIE_RENAME)' -e "$$(echo '$(TIE_COMPARE)' | sed "s/MASK/16'hfffd/")" \
	  rtl/hiz_merge.sv > $$dir/hiz_merge_changed.sv; \
	$(TIE_CHANGED_CHECK)
	@$(call tie_bad,$(TIE_BAD_DIR),bad)

prove-merge-tie-lanes2-bad:
	@rm -rf $(TIE_LANES2_BAD_DIR) && mkdir -p $(TIE_LANES2_BAD_DIR)
	@dir=$(TIE_LANES2_BAD_DIR); sed -e '$(TIE_RENAME)' -e "$$(echo '$(TIE_COMPARE)' | sed "s/MASK/16'hfffd/")" \
	  rtl/hiz_merge.sv > $$dir/hiz_merge_changed.sv; \
	$(TIE_CHANGED_CHECK)
	@$(call tie_bad,$(TIE_LANES2_BAD_DIR),bad_lanes2)
