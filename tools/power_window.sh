#!/usr/bin/env bash
# Steady-state window of the workload run, for the [power] keys from_ns and to_ns
# usage: power_window.sh WORK_DIR
set -euo pipefail

work=$1
here=$(cd "$(dirname "$0")" && pwd)
root=${WINDOW_ROOT:-$(cd "$here/.." && pwd)}
design=${WINDOW_DESIGN:-$root/designs/naryn_corr.json}
test=${WINDOW_TEST:-workload}
threads=${SIM_THREADS:-4}
seed=${SIM_SEED:-1}
python=${PYTHON:-python3}
models=${ASAP7_MODEL_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}

command -v poppy >/dev/null || { echo "power_window: FAIL, poppy not found" >&2; exit 1; }
cell_models=("$models"/asap7sc7p5t_*.v)
[[ -f ${cell_models[0]} ]] || { echo "power_window: FAIL, no cell models in $models" >&2; exit 1; }
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Kit cells as libraries for any cell the RTL instantiates, macro models,
# design and bench files in the order of the design file, then the probes
{
  printf -- '-v %s\n' "${cell_models[@]}"
  "$python" - "$root" "$design" "$here/power_window_probe.sv" <<'PY'
import glob, json, os, sys
root, design, probe = sys.argv[1:]
with open(design) as handle:
    config = json.load(handle)
files = sorted(glob.glob(os.path.join(root, "macros", "*.sv")))
files += [os.path.join(root, f) for f in config["files"] + config["bench"]["files"]]
for path in files + [probe]:
    if not os.path.isfile(path):
        sys.exit(f"power_window: FAIL, missing source {path}")
    print(path)
PY
} > "$work/files.f"

# The workload run as sign-off starts it, with the first clock's period
period=$("$python" -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
status=0
(cd "$root" && poppy sim -f "$work/files.f" --top naryn_corr_tb --seed "$seed" \
  --threads "$threads" --build-threads "$threads" --timescale 1ns/1ps -nospecify \
  +test="$test" +period_ns="$period") > "$work/sim.log" 2>&1 || status=$?

"$python" - "$work/sim.log" "$status" "$period" "$root" <<'PY'
import re, sys, tomllib
from collections import defaultdict
from pathlib import Path

log, status, period, root = Path(sys.argv[1]), int(sys.argv[2]), float(sys.argv[3]), Path(sys.argv[4])
text = log.read_text(errors="replace")


def fail(message):
    print(f"power_window: FAIL, {message}; see {log}")
    sys.exit(1)


verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
if status != 0 or not verdicts or verdicts[-1] != "PASS":
    fail(f"the simulator exited {status} with last verdict {verdicts[-1] if verdicts else 'none'}")
case = re.search(r"^case \S+: (\d+) blocks, bands ([01]{4})", text, re.M)
if not case:
    fail("the bench printed no case line")
blocks, mask = int(case[1]), case[2]

events = defaultdict(lambda: defaultdict(list))
for kind, scope, time in re.findall(r"^WINDOW (\w+) (\S+) ([\d.]+)$", text, re.M):
    where = re.search(r"u_band(\d)", scope)
    events[kind][f"band {where[1]}" if where else "top"].append(float(time))
bands = [f"band {band}" for band in range(4) if mask[3 - band] == "1"]
if not events["run_end"]:
    fail("no run_end line; the probes were not bound")

# Every band of the case processes exactly its blocks, each after its stream starts
for band in bands:
    starts, ends, release = events["block_start"][band], events["block_done"][band], events["stream_release"][band]
    if not release:
        fail(f"{band} never releases its stream")
    if len(starts) != blocks or len(ends) != blocks:
        fail(f"{band} starts {len(starts)} and ends {len(ends)} blocks, the case has {blocks}")
    if starts[0] <= release[-1]:
        fail(f"{band} starts a block at {starts[0]:.3f} ns, before its stream is released at {release[-1]:.3f} ns")
    if any(end <= start for start, end in zip(starts, ends)):
        fail(f"{band} ends a block before it starts")

# Half a cycle either side of the first and last block edges, so that the
# zero-delay activity run counts the launches of both edges
first = min(events["block_start"][band][0] for band in bands)
last = max(events["block_done"][band][-1] for band in bands)
from_ns, to_ns = first - period / 2, last + period / 2
run_end = events["run_end"]["top"][0]

print(f"{'Band':<8} {'Stream':>11} {'First start':>12} {'Last done':>11} {'Last result':>12}")
for band in bands:
    results = events["result"][band]
    print(f"{band:<8} {events['stream_release'][band][-1]:>11.3f} {events['block_start'][band][0]:>12.3f} "
          f"{events['block_done'][band][-1]:>11.3f} {results[-1] if results else float('nan'):>12.3f}")
dumps = events["dump"]["top"]
if dumps:
    print(f"last dump beat at {dumps[-1]:.3f} ns, {len(dumps)} beats")
print(f"FIGURE power_from_ns {from_ns:.3f}")
print(f"FIGURE power_to_ns {to_ns:.3f}")
print(f"FIGURE window_ns {to_ns - from_ns:.3f}")
print(f"FIGURE run_ns {run_end:.3f}")

# Sign-off configurations that already carry a window must carry this one
misses = []
for path in sorted((root / "signoff").glob("*.toml")):
    power = tomllib.loads(path.read_text()).get("power", {})
    if "from_ns" not in power and "to_ns" not in power:
        continue
    found = (power.get("from_ns"), power.get("to_ns"))
    same = all(isinstance(value, (int, float)) and abs(value - want) < 1e-6 for value, want in zip(found, (from_ns, to_ns)))
    print(f"{path.relative_to(root)}: from_ns {found[0]}, to_ns {found[1]}, {'as found' if same else 'DIFFERS'}")
    if not same:
        misses.append(str(path.relative_to(root)))
if misses:
    fail(f"the window of {', '.join(misses)} is not the one found")
print("power_window: PASS")
PY
