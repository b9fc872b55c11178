# Proof of the clock-gate enables on each lane's valid bits

FORMAL_BUILD ?= build/formal
SBY ?= sby

VALID_SBY_FILE = formal/valid_gate.sby
VALID_PROVE_DIR = $(FORMAL_BUILD)/valid_gate
VALID_BAD_DIR = $(FORMAL_BUILD)/valid_gate_bad
VALID_SOURCES = VALID_PKG_SOURCE=$(abspath rtl/hiz_pkg.sv) VALID_GATE_SOURCE=$(abspath rtl/hiz_clock_gate.sv) \
  VALID_BANK_SOURCE=$(abspath rtl/hiz_bank.sv) VALID_MERGE_SOURCE=$(abspath rtl/hiz_merge.sv) \
  VALID_BUFFER_SOURCE=$(abspath rtl/hiz_write_buffer.sv) VALID_HARNESS=$(abspath formal/valid_gate.sv)

.PHONY: prove-valid-gate prove-valid-gate-bad prove-valid-gate-lanes2 prove-valid-gate-lanes2-bad

# The proof checks the enables both ways, that no gate opens for a footprint
# with depth writes off, and the gated array against the ungated one. It and
# the covers must each end in PASS. At two lanes the same harness checks the
# 48 gates of six banks.
VALID_TASKS = prove cover

prove-valid-gate-lanes2: VALID_TASKS = prove_lanes2 cover_lanes2
prove-valid-gate-lanes2: VALID_PROVE_DIR = $(FORMAL_BUILD)/valid_gate_lanes2

prove-valid-gate prove-valid-gate-lanes2:
	@mkdir -p $(VALID_PROVE_DIR)
	@for task in $(VALID_TASKS); do \
	  TMPDIR=/tmp $(VALID_SOURCES) VALID_LANE_SOURCE=$(abspath rtl/hiz_lane.sv) \
	    $(SBY) -f -d $(VALID_PROVE_DIR)/$$task $(VALID_SBY_FILE) $$task > $(VALID_PROVE_DIR)/$$task.log 2>&1; \
	  rc=$$?; \
	  status=$$(cut -d' ' -f1 $(VALID_PROVE_DIR)/$$task/status 2>/dev/null); \
	  echo "valid-bit gate enables, $$task: $${status:-no status} (sby exit $$rc)"; \
	  if [ $$rc -ne 0 ] || [ "$$status" != PASS ]; then exit 1; fi; \
	done

# Bad cases, each made by a sed on a copy of the lane that must change exactly
# one line. With every enable tied to 1 the gates open without a write, and
# without the bin start they stay shut on one, and each proof must fail on
# that side. No test at the ports sees the first. With w_active no longer
# cleared for depth writes off, such a footprint sets its valid bit, and the
# proof must fail on the closed gate.
VALID_BAD_TASK = prove

prove-valid-gate-lanes2-bad: VALID_BAD_TASK = prove_lanes2
prove-valid-gate-lanes2-bad: VALID_BAD_DIR = $(FORMAL_BUILD)/valid_gate_lanes2_bad

prove-valid-gate-bad prove-valid-gate-lanes2-bad:
	@rm -rf $(VALID_BAD_DIR) && mkdir -p $(VALID_BAD_DIR)
	@status=0; \
	for name in tied_open no_bin_start write_off_sets; do \
	  case $$name in \
	    tied_open) change="s/(reset || d_bin_start || group_set)/(1'b1)/"; expect=open_only_on_write ;; \
	    no_bin_start) change="s/(reset || d_bin_start || group_set)/(reset || group_set)/"; expect=open_on_write ;; \
	    write_off_sets) change="s/^\( *w_active *<= m_active\) \&\& !m_write_off;/\1;/"; expect=closed_on_write_off ;; \
	  esac; \
	  mkdir -p $(VALID_BAD_DIR)/$$name; \
	  sed "$$change" rtl/hiz_lane.sv > $(VALID_BAD_DIR)/$$name/hiz_lane.sv; \
	  if [ "$$(diff rtl/hiz_lane.sv $(VALID_BAD_DIR)/$$name/hiz_lane.sv | grep -c '^>')" != 1 ]; then \
	    echo "valid-bit gate enables, bad case $$name: mutation did not apply to exactly one line"; status=1; continue; \
	  fi; \
	  TMPDIR=/tmp $(VALID_SOURCES) VALID_LANE_SOURCE=$(abspath $(VALID_BAD_DIR))/$$name/hiz_lane.sv \
	    $(SBY) -f -d $(VALID_BAD_DIR)/$$name/prove $(VALID_SBY_FILE) $(VALID_BAD_TASK) > $(VALID_BAD_DIR)/$$name/prove.log 2>&1; \
	  rc=$$?; \
	  result=$$(cut -d' ' -f1 $(VALID_BAD_DIR)/$$name/prove/status 2>/dev/null); \
	  grep "failed assertion" $(VALID_BAD_DIR)/$$name/prove.log | sed "s/^/bad case $$name, must fail: /"; \
	  echo "valid-bit gate enables, bad case $$name: $${result:-no status} (sby exit $$rc)"; \
	  if [ $$rc -ne 2 ] || [ "$$result" != FAIL ]; then status=1; fi; \
	  grep -q "failed assertion .*\.$$expect at" $(VALID_BAD_DIR)/$$name/prove.log \
	    || { echo "valid-bit gate enables, bad case $$name: $$expect did not fail"; status=1; }; \
	done; \
	exit $$status
