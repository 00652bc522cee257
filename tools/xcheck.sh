#!/usr/bin/env bash
# One short four-state run of the RTL bench: no control output unknown after reset
# usage: xcheck.sh WORK_DIR [RTL_FILE=REPLACEMENT ...]
set -euo pipefail

work=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
design=${XCHECK_DESIGN:-$root/designs/naryn_corr.json}
test=${XCHECK_TEST:-axi}
threads=${SIM_THREADS:-4}
seed=${SIM_SEED:-1}
python=${PYTHON:-python3}
models=${ASAP7_MODEL_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}

command -v poppy >/dev/null || { echo "xcheck: poppy not found" >&2; exit 1; }
mkdir -p "$work"

# The RTL's clock gates are kit cells, modelled in the kit's sequential cell file.
cell_model=$(ls "$models"/asap7sc7p5t_SEQ_RVT_*.v 2>/dev/null | head -1)
[[ -f $cell_model ]] || { echo "xcheck: no sequential cell model in $models" >&2; exit 1; }

# Macro models first, then the design and bench files in the order of the design file
"$python" - "$root" "$design" "$cell_model" "$@" > "$work/files.f" <<'PY'
import glob, json, os, sys
root, design, cell_model = sys.argv[1:4]
swaps = dict(a.split("=", 1) for a in sys.argv[4:])
with open(design) as handle:
    config = json.load(handle)
files = [cell_model] + sorted(glob.glob(os.path.join(root, "macros", "*.sv")))
files += [os.path.join(root, f) for f in config["files"] + config["bench"]["files"]]
for original in swaps:
    if os.path.join(root, original) not in files:
        sys.exit(f"xcheck: {original} is not in the file list")
for path in files:
    relative = os.path.relpath(path, root)
    path = swaps.get(relative, path)
    if not os.path.isfile(path):
        sys.exit(f"xcheck: missing source {path}")
    print(path)
PY

status=0
(cd "$root" && poppy sim -f "$work/files.f" --top naryn_corr_tb --seed "$seed" \
  --threads "$threads" --build-threads "$threads" --timescale 1ns/1ps -nospecify \
  +test="$test" +period_ns=1 +seed="$seed") > "$work/sim.log" 2>&1 || status=$?

unknown=$(grep -c -E "unknown control output|unknown ready/valid|is unknown" "$work/sim.log" || true)
last=$(grep -E "^BENCH (PASS|FAIL)" "$work/sim.log" | tail -1 || true)
echo "xcheck: test $test, exit $status, $unknown unknown-output reports, last verdict '${last:-none}'"
grep -m 5 -E "unknown|^ERROR" "$work/sim.log" || true
if [[ $status -ne 0 || $unknown -ne 0 || $last != "BENCH PASS" ]]; then
  echo "xcheck: FAIL, see $work/sim.log" >&2
  exit 1
fi
