#!/usr/bin/env bash
# The patched bench on release 1.2's RTL must fail exactly its new checks
# usage: eco_bench_check.sh WORK_DIR [RTL_DIR]
set -uo pipefail

work=$1
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${2:-$root/rtl}
bench=$root/build/eco/src/tb
test=${ECO_BENCH_TEST:-host_writes}
threads=${SIM_THREADS:-4}
seed=${SIM_SEED:-1}
python=${PYTHON:-python3}
models=${ASAP7_MODEL_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}

verdict() {
  echo "$1 eco_bench: $2"
  [ "$1" = PASS ]
  exit $?
}

command -v poppy > /dev/null || verdict FAIL "cannot run: poppy not found"
[ -d "$bench" ] || verdict FAIL "cannot run: no patched bench in $bench (make eco-sources)"
cell_model=$(ls "$models"/asap7sc7p5t_SEQ_RVT_*.v 2> /dev/null | head -1)
[ -f "$cell_model" ] || verdict FAIL "cannot run: no sequential cell model in $models"
mkdir -p "$work"

# Release 1.2's RTL from RTL_DIR, the patched bench, in the design file's order
"$python" - "$root" "$rtl" "$bench" "$cell_model" > "$work/files.f" <<'PY' || verdict FAIL "cannot run: file list"
import glob, json, os, sys
root, rtl, bench, cell_model = sys.argv[1:5]
config = json.load(open(os.path.join(root, "designs", "naryn_corr.json")))
files = [cell_model] + sorted(glob.glob(os.path.join(root, "macros", "*.sv")))
for name in config["files"] + config["bench"]["files"]:
    folder = {"rtl": rtl, "tb": bench}[name.split("/")[0]]
    path = os.path.join(folder, os.path.basename(name))
    if not os.path.isfile(path):
        sys.exit(f"missing source {path}")
    files.append(path)
print("\n".join(files))
PY

(cd "$root" && poppy sim -f "$work/files.f" --top naryn_corr_tb --seed "$seed" \
  --threads "$threads" --build-threads "$threads" --timescale 1ns/1ps -nospecify \
  +test="$test" +period_ns=1 +seed="$seed") > "$work/sim.log" 2>&1
status=$?

# The new checks, by the text of their failure
expected=(
  "ID (read 00000): expected 4e430002, received 4e430001"
  "PERF write in the idle part (write "
  "PERF [0-9a-f]* after a write in the idle part:"
  "PERF write behind a waiting channel read (write "
  "PERF [0-9a-f]* after a write behind a channel read:"
)
grep -E "^[0-9.]+ ns: " "$work/sim.log" | sed -E 's/^[0-9.]+ ns: //' > "$work/failures.txt"
grep -q "^BENCH FAIL" "$work/sim.log" || verdict FAIL "the patched bench did not fail on $rtl (exit $status)"
missing=0
for pattern in "${expected[@]}"; do
  if ! grep -qE -- "$(printf '%s' "$pattern" | sed 's/[()]/\\&/g')" "$work/failures.txt"; then
    echo "not failed: $pattern"
    missing=$((missing + 1))
  fi
done
others=$(grep -c -v -E -e "$(printf '%s\n' "${expected[@]}" | sed 's/[()]/\\&/g' | paste -sd'|')" "$work/failures.txt")
grep -v -E -e "$(printf '%s\n' "${expected[@]}" | sed 's/[()]/\\&/g' | paste -sd'|')" "$work/failures.txt" | head -5
echo "FIGURE failures $(grep -c . "$work/failures.txt")"
echo "FIGURE other_failures $others"
if [ "$missing" -ne 0 ] || [ "$others" -ne 0 ]; then
  verdict FAIL "$missing new checks did not fail and $others other checks failed on $rtl, see $work/sim.log"
fi
verdict PASS "the patched bench fails exactly its ${#expected[@]} new checks on $rtl"
