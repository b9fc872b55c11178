# Release 1.5's design files, read from the repository's history
#
# Release 1.4's two databases and the 1 GHz base are built from release 1.5's
# RTL and signed off with its testbench, bench cases and model, while the
# checkout's RTL moves on. A file is rewritten only where its content differs,
# so the stages behind it rerun only then.

PYTHON ?= python3
HISTORY_COMMIT = d973008
HISTORY_RELEASE = 1.5
HISTORY_DIR = build/release_1_5
HISTORY_FOLDERS = rtl tb tests/cases model
HISTORY_DESIGN = $(HISTORY_DIR)/design.json

# RTL files as release 1.5's design file lists them
# Where the commit is missing, the design file stands in for them, so that the
# history target's message stops the build.
HISTORY_FILES := $(shell git show $(HISTORY_COMMIT):design.json 2>/dev/null | $(PYTHON) -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))' 2>/dev/null)
HISTORY_RTL = $(if $(HISTORY_FILES),$(addprefix $(HISTORY_DIR)/,$(HISTORY_FILES)),$(HISTORY_DESIGN))

# bank model for the own checks' netlist simulations
HISTORY_BANK_MODEL = $(HISTORY_DIR)/tb/fakeram_256x128.sv

# Release 1.5's design file, with its RTL, bench, bench data, cases and model
# moved under HISTORY_DIR. Sign-off takes the paths from the project's root.
define HISTORY_DESIGN_SCRIPT
import glob, json, os, re, sys

folder, design = sys.argv[1], json.load(sys.stdin)
bench = design["bench"]

def moved(path):
    return f"{folder}/{path}"

def moved_cases(match):
    return match[1] + ",".join(moved(case) for case in match[2].split(","))

for table, key in ((design, "files"), (design, "inc"), (bench, "files"), (bench, "inc"), (bench, "data")):
    table[key] = [moved(path) for path in table[key]]
design["model"] = moved(design["model"])
bench["plusargs"] = [re.sub(r"(\+case=)(\S+)", moved_cases, entry) for entry in bench["plusargs"]]

named = design["files"] + design["inc"] + bench["files"] + bench["inc"] + bench["data"] + [design["model"]]
cases = [case for entry in bench["plusargs"] for found in re.findall(r"\+case=(\S+)", entry) for case in found.split(",")]
missing = [path for path in named if not os.path.exists(path)] + [case for case in cases if not glob.glob(case + "_*.hex")]
if missing:
    sys.exit(f"the design file names what {folder} does not hold: " + " ".join(missing))
json.dump(design, sys.stdout, indent=2)
print()
endef
export HISTORY_DESIGN_SCRIPT

# Each file goes through a temporary of this shell's own, since the grade's
# make may extract at the same time.
.PHONY: history
history:
	@git cat-file -e $(HISTORY_COMMIT)^{commit} 2>/dev/null || { echo "commit $(HISTORY_COMMIT) of release $(HISTORY_RELEASE) is not in this clone's history"; exit 1; }
	@mkdir -p $(HISTORY_DIR)
	@for file in $$(git ls-tree -r --name-only $(HISTORY_COMMIT) -- $(HISTORY_FOLDERS)); do \
	  mkdir -p $(HISTORY_DIR)/$$(dirname $$file); \
	  git show $(HISTORY_COMMIT):$$file > $(HISTORY_DIR)/$$file.$$$$ || exit 1; \
	  if cmp -s $(HISTORY_DIR)/$$file.$$$$ $(HISTORY_DIR)/$$file; then rm $(HISTORY_DIR)/$$file.$$$$; else mv $(HISTORY_DIR)/$$file.$$$$ $(HISTORY_DIR)/$$file; fi; \
	done
	@git show $(HISTORY_COMMIT):design.json | $(PYTHON) -c "$$HISTORY_DESIGN_SCRIPT" $(HISTORY_DIR) > $(HISTORY_DESIGN).$$$$ \
	  || { rm -f $(HISTORY_DESIGN).$$$$; exit 1; }; \
	if cmp -s $(HISTORY_DESIGN).$$$$ $(HISTORY_DESIGN); then rm $(HISTORY_DESIGN).$$$$; else mv $(HISTORY_DESIGN).$$$$ $(HISTORY_DESIGN); fi

$(sort $(HISTORY_RTL) $(HISTORY_DESIGN) $(HISTORY_BANK_MODEL)): history ;
