#!/usr/bin/env bash
# Equivalence of a laid-out netlist with the RTL, scan held off.
# equiv.sh TOP NETLIST WORK_DIR, with SYNTH_* as tools.mk sets them.
set -euo pipefail

top=$1
netlist=$(realpath "$2")
# eqcheck refuses paths through links and inputs in its working folder.
work=$(realpath -m "$3")
synth_dir=$(realpath "$SYNTH_DIR")

rm -rf "$work"
mkdir -p "$work/ref" "$work/net"

boxes=()
for box in $SYNTH_BLACKBOXES; do
  boxes+=(--blackbox "$box")
done
params=()
for param in $SYNTH_PARAMS; do
  params+=(-G "$param")
done
libs=()
for lib in $SYNTH_LIBS; do
  libs+=(--lib "$lib")
done

# Reference without the scan outputs, which the RTL ties off
$SYNTH_EXE ref --top "$top" "${libs[@]}" "${boxes[@]}" "${params[@]}" \
  --remove-port scan_out --findings "$work/ref/findings.txt" \
  -o "$work/ref/ref.v" $SYNTH_SOURCES > "$work/ref.log" 2>&1

# The netlist's scan outputs become plain wires.
python3 - "$netlist" "$work/net/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head_end = text.index(');') + 2
head = text[:head_end]
names = [n.strip() for n in head[head.index('(') + 1:-2].split(',')]
head = head[:head.index('(') + 1] + ',\n    '.join(n for n in names if n != 'scan_out') + ');'
body = re.sub(r'^(\s*)output\s+(\[\d+:\d+\]\s*)?scan_out\s*;', r'\1wire \2scan_out;',
              text[head_end:], count=1, flags=re.M)
open(sys.argv[2], 'w').write(head + body)
PY

cp -r "$synth_dir/hints" "$work/hints"

lib_list=$(printf "'%s', " $SYNTH_LIBS)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$EQUIV_CLOCKS]
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL*']
hints: ['hints']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Keys that the synthesis hints ask for, such as clock_gates for inferred gates
sed -n 's/^# the job needs //p' "$work/hints/hints.lec" >> "$work/job.yaml"

cd "$work"
set +e
$EQUIV_EXE --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
case $status in
  0) echo "eqcheck $top: equivalent" ;;
  1) echo "eqcheck $top: NOT equivalent (see $work/eqcheck.log)" ;;
  *) echo "eqcheck $top: no answer, exit $status (see $work/run.log)" ;;
esac
exit $status
