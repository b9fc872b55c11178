# Formal bound on the lane write buffer, at four lanes and at two

FORMAL_BUILD ?= build/formal
FORMAL_JOB    = formal/wbuf_bound.sby
FORMAL_TASKS  = prove cover prove_lanes2 cover_lanes2
SBY          ?= sby

# Each task must end in PASS, so an undecided proof or a time-out fails.
.PHONY: prove prove-bad
prove:
	@status=0; \
	for task in $(FORMAL_TASKS); do \
	  TMPDIR=/tmp $(SBY) -f -d $(FORMAL_BUILD)/$$task $(FORMAL_JOB) $$task > /dev/null; \
	  result=$$(cat $(FORMAL_BUILD)/$$task/status 2>/dev/null | cut -d' ' -f1); \
	  echo "formal $$task: $${result:-ERROR}"; \
	  [ "$$result" = PASS ] || status=1; \
	done; \
	exit $$status

# The same harness with a busy limit of 7, and with one lane credit more than
# the package gives, must each find a counterexample. At two lanes a buffer of
# three entries must overflow.
FORMAL_BAD_TASKS = bad credits bad_lanes2
prove-bad:
	@status=0; \
	for task in $(FORMAL_BAD_TASKS); do \
	  TMPDIR=/tmp $(SBY) -f -d $(FORMAL_BUILD)/$$task $(FORMAL_JOB) $$task > /dev/null; \
	  result=$$(cat $(FORMAL_BUILD)/$$task/status 2>/dev/null | cut -d' ' -f1); \
	  echo "formal $$task: $${result:-ERROR} (FAIL expected)"; \
	  [ "$$result" = FAIL ] || status=1; \
	done; \
	exit $$status
