# Proof of the bound unit's clock-gate enables
#
# The bound unit takes no lane count and is the same module at two lanes, so
# this proof covers both.

FORMAL_BUILD ?= build/formal
SBY ?= sby

BOUND_SBY_FILE = formal/bound_enable.sby
BOUND_PROVE_DIR = $(FORMAL_BUILD)/bound_enable
BOUND_BAD_DIR = $(FORMAL_BUILD)/bound_enable_bad
BOUND_SOURCES = BOUND_GATE_SOURCE=$(abspath rtl/hiz_clock_gate.sv) BOUND_HARNESS=$(abspath formal/bound_enable.sv)

.PHONY: prove-bound prove-bound-bad

# proof and covers, each must end in PASS
prove-bound:
	@mkdir -p $(BOUND_PROVE_DIR)
	@for task in prove cover; do \
	  TMPDIR=/tmp $(BOUND_SOURCES) BOUND_SOURCE=$(abspath rtl/hiz_bound.sv) \
	    $(SBY) -f -d $(BOUND_PROVE_DIR)/$$task $(BOUND_SBY_FILE) $$task > $(BOUND_PROVE_DIR)/$$task.log 2>&1; \
	  rc=$$?; \
	  status=$$(cut -d' ' -f1 $(BOUND_PROVE_DIR)/$$task/status 2>/dev/null); \
	  echo "bound enables, $$task: $${status:-no status} (sby exit $$rc)"; \
	  if [ $$rc -ne 0 ] || [ "$$status" != PASS ]; then exit 1; fi; \
	done

# The R-to-S gate enable is driven to 1, which no test at the ports can see,
# and the proof must then fail.
prove-bound-bad:
	@rm -rf $(BOUND_BAD_DIR) && mkdir -p $(BOUND_BAD_DIR)
	sed "s/(r_footprint)/(1'b1)/" rtl/hiz_bound.sv > $(BOUND_BAD_DIR)/hiz_bound.sv
	@if [ "$$(diff rtl/hiz_bound.sv $(BOUND_BAD_DIR)/hiz_bound.sv | grep -c '^>')" != 1 ]; then \
	  echo "bound enables, bad: mutation did not apply to exactly one line"; exit 1; \
	fi
	@TMPDIR=/tmp $(BOUND_SOURCES) BOUND_SOURCE=$(abspath $(BOUND_BAD_DIR)/hiz_bound.sv) \
	  $(SBY) -f -d $(BOUND_BAD_DIR)/prove $(BOUND_SBY_FILE) prove > $(BOUND_BAD_DIR)/prove.log 2>&1; \
	rc=$$?; \
	status=$$(cut -d' ' -f1 $(BOUND_BAD_DIR)/prove/status 2>/dev/null); \
	grep "failed assertion" $(BOUND_BAD_DIR)/prove.log | sed 's/^/bad case, must fail: /'; \
	echo "bound enables, bad: $${status:-no status} (sby exit $$rc)"; \
	if [ $$rc -ne 2 ] || [ "$$status" != FAIL ]; then exit 1; fi
