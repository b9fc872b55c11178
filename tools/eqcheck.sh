#!/usr/bin/env bash
# Equivalence of a netlist against the RTL (gatesyn ref, eqcheck)
# Exit 0 when proved, 1 when eqcheck finds a difference, 2 for anything else
# (no answer, time-out, a refused input or a failed step).
set -euo pipefail
trap 'exit 2' ERR

# eqcheck refuses paths through the build link and inputs in its own folder,
# so it runs in the real folder with each input one folder below.
work=$(realpath -m "$EQ_DIR")
rm -rf "$work"
mkdir -p "$work/reference" "$work/netlist"

libraries=()
for vt in LVT RVT SLVT; do
  libraries+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  for group in INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120; do
    libraries+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}.lib.gz")
  done
done
libraries+=("$PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib")
lib_flags=()
for lib in "${libraries[@]}"; do
  lib_flags+=(--lib "$lib")
done

# macros of the RTL, such as HIZ_LANES=4
define_flags=()
for define in ${RTL_DEFINES:-}; do
  define_flags+=(-D "$define")
done

# reference without the scan outputs, which only the netlist drives
$REFERENCE --top "$TOP" "${lib_flags[@]}" "${define_flags[@]}" --remove-port scan_out \
  --findings "$work/reference/findings.txt" -o "$work/reference/reference.v" $RTL \
  > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 2; }

# the netlist with scan_out turned into an inner wire
python3 - "$NETLIST" "$work/netlist/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
rest, count = re.subn(r"\boutput\s*\[15:0\]\s*scan_out\s*;", "wire [15:0] scan_out;", rest, count=1)
if count != 1:
    sys.exit("no scan_out output in " + sys.argv[1])
open(sys.argv[2], "w").write(head + ");" + rest)
PY

# Where the RTL leaves a value open (a read past an array's end, say), the
# netlist may take any value there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/reference/findings.txt"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$work/reference/findings.txt"
fi

cp -r "$STAGES" "$work/stages"
{
  echo "input_paths:"
  echo "  - ['reference/reference.v']"
  echo "  - ['netlist/netlist.v']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  printf "liberty_files: ["
  printf "'%s', " "${libraries[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'fab_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['stages']"
  echo "budget_wall_s: $BUDGET_S"
  echo "threads: 4"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
status=0
$EQUIVALENCE --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log

# A proof must compare every point; a difference is told apart from no answer.
summary=$(python3 - report.json <<'PY'
import json, sys
try:
    report = json.load(open(sys.argv[1]))
    comparison = report["comparison"]
    print(report["verdict"], comparison["compare_points_compared"], comparison["compare_points_comparable"])
except (OSError, ValueError, KeyError, TypeError):
    print("NO-REPORT 0 0")
PY
)
read -r verdict compared comparable <<< "$summary"
echo "equivalence: verdict $verdict, $compared of $comparable compare points compared (exit $status)"
if [ "$status" -eq 0 ] && [ "$verdict" = EQUIVALENT ] && [ "$comparable" -gt 0 ] && [ "$compared" -eq "$comparable" ]; then
  echo "equivalence: proved"
  exit 0
fi
if [ "$status" -eq 1 ] && [ "$verdict" = NOT-EQUIVALENT ]; then
  echo "equivalence: not equivalent, see $work/run.log"
  exit 1
fi
echo "equivalence: not proved, see $work/run.log"
exit 2
