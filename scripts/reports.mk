# Reports from the sign-off run: the worst paths of each database

SIGNOFF_OUT ?= build/signoff
WORST_PATHS = $(PYTHON) scripts/worst_paths.py

# A report cut off before its slack lines must not be read as a path.
.PHONY: worst-paths
worst-paths:
	@rm -rf $(BUILD)/worst_paths_bad && mkdir -p $(BUILD)/worst_paths_bad/func/SS
	@sed '/slack (/d' $(SIGNOFF_OUT)/$(DESIGN)/timing/func/SS/setup.rpt > $(BUILD)/worst_paths_bad/func/SS/setup.rpt
	@if $(WORST_PATHS) $(BUILD)/worst_paths_bad > $(BUILD)/worst_paths_bad/out.txt 2>&1; then \
	  echo "the bad case worst_paths_bad was read"; exit 1; fi
	@grep FAIL $(BUILD)/worst_paths_bad/out.txt | sed 's/^/bad case worst_paths_bad, must fail: /'
	@status=0; \
	for db in $(DESIGN):$(BUILD) $(DESIGN)_eco:$(ECO_BUILD); do \
	  $(WORST_PATHS) $(SIGNOFF_OUT)/$${db%%:*}/timing > $${db#*:}/worst_paths.txt 2>&1 || status=1; \
	  echo "$${db%%:*}:"; grep -e '^[a-z]' -e '^  group ' $${db#*:}/worst_paths.txt; \
	done; exit $$status
