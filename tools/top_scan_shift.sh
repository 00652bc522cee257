#!/usr/bin/env bash
# Scan shift of a routed naryn_corr netlist with its partition in Poppy
# usage: top_scan_shift.sh TOP_NETLIST PARTITION_NETLIST WORK_DIR [CHAIN_TABLE]
set -euo pipefail

netlist=$1
partition=$2
work=$3
table=${4:-}
root=$(cd "$(dirname "$0")/.." && pwd)
models=${ASAP7_MODEL_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
threads=${SIM_THREADS:-4}
seed=${SIM_SEED:-1}
python=${PYTHON:-python3}

command -v poppy >/dev/null || { echo "top_scan_shift: poppy not found" >&2; exit 1; }
for file in "$netlist" "$partition"; do
  [[ -s $file ]] || { echo "top_scan_shift: no netlist at $file" >&2; exit 1; }
done
cell_models=("$models"/asap7sc7p5t_*.v)
[[ -f ${cell_models[0]} ]] || { echo "top_scan_shift: no cell models in $models" >&2; exit 1; }
mkdir -p "$work"

# Chain table from both netlists, unless one is given
if [[ -z $table ]]; then
  table=$work/chains.txt
  "$python" "$root/tests/scan/top_scan_chains.py" "$netlist" "$partition" -o "$table"
fi

# The kit's models cover RVT only, and the L and SL cells have the same function.
sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$netlist" > "$work/netlist.v"
sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$partition" > "$work/partition.v"

printf '%s\n' "${cell_models[@]}" "$root"/macros/*.sv "$work/partition.v" "$work/netlist.v" \
  "$root/tests/scan/top_scan_shift_tb.sv" > "$work/files.f"

status=0
start=$SECONDS
timeout "${SIM_TIMEOUT:-3600}" poppy sim -f "$work/files.f" --top top_scan_shift_tb --seed "$seed" \
  --threads "$threads" --build-threads "$threads" -nospecify \
  +chains="$table" +seed="$seed" > "$work/sim.log" 2>&1 || status=$?
echo "top_scan_shift: simulator exit $status after $((SECONDS - start)) s"
grep -E "^chain |^SCAN " "$work/sim.log" || true
grep -m 5 "^ERROR" "$work/sim.log" || true
if [[ $status -ne 0 ]] || ! grep -qx "SCAN PASS" "$work/sim.log"; then
  echo "top_scan_shift: FAIL (exit $status), see $work/sim.log" >&2
  exit 1
fi
