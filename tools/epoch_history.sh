#!/usr/bin/env bash
# Epoch strobe and history path through the wrap of the epoch number, in Poppy
# usage: epoch_history.sh WORK_DIR [RTL_FILE=REPLACEMENT ...]
set -euo pipefail

work=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
list=$root/tests/epoch_history/epoch_history.f
threads=${SIM_THREADS:-4}
seed=${SIM_SEED:-1}
limit=${SIM_TIMEOUT:-1800}
models=${ASAP7_MODEL_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}

command -v poppy >/dev/null || { echo "epoch_history: poppy not found" >&2; exit 1; }
[[ -f $list ]] || { echo "epoch_history: no file list $list" >&2; exit 1; }
mkdir -p "$work"

# The history bank's clock gate is a kit cell, modelled in the kit's sequential cell file.
cell_model=$(ls "$models"/asap7sc7p5t_SEQ_RVT_*.v 2>/dev/null | head -1 || true)
[[ -f $cell_model ]] || { echo "epoch_history: no sequential cell model in $models" >&2; exit 1; }

# Files of the list, each of them replaced where the arguments say so
declare -A swaps=()
for pair in "$@"; do
  [[ $pair == *=* ]] || { echo "epoch_history: $pair is not FILE=REPLACEMENT" >&2; exit 1; }
  grep -qx "${pair%%=*}" "$list" || { echo "epoch_history: ${pair%%=*} is not in the file list" >&2; exit 1; }
  swaps[${pair%%=*}]=${pair#*=}
done
echo "$cell_model" > "$work/files.f"
while read -r file; do
  [[ -n $file ]] || continue
  path=${swaps[$file]:-$root/$file}
  [[ -f $path ]] || { echo "epoch_history: missing source $path" >&2; exit 1; }
  echo "$path" >> "$work/files.f"
done < "$list"

status=0
(cd "$root" && timeout "$limit" poppy sim -f "$work/files.f" --top epoch_history_tb --seed "$seed" \
  --threads "$threads" --build-threads "$threads" -nospecify) > "$work/sim.log" 2>&1 || status=$?

last=$(grep -E "^BENCH (PASS|FAIL)" "$work/sim.log" | tail -1 || true)
echo "epoch_history: exit $status, last verdict '${last:-none}'"
[[ $status -eq 124 ]] && echo "epoch_history: timed out after $limit s" >&2
grep -m 4 -E "^[0-9.]+ ns: " "$work/sim.log" || true
grep -m 6 -E "holds epoch|^entry " "$work/sim.log" || true
if [[ $status -ne 0 || $last != "BENCH PASS" ]] || grep -q "^BENCH FAIL" "$work/sim.log"; then
  echo "epoch_history: FAIL, see $work/sim.log" >&2
  exit 1
fi
