#!/usr/bin/env bash
# Equivalence of a netlist with the RTL of an earlier release, memories as pin recorders.
# equiv_release.sh TOP NETLIST COMMIT WORK_DIR, with SYNTH_* and EQUIV_* as tools.mk sets them.
set -euo pipefail
# A fault in the setup exits 4, so that it never passes for a difference (exit 1).

top=$1
netlist=$(realpath -e "$2") || exit 4
commit=$3
# eqcheck refuses paths through links and inputs in its working folder.
work=$(realpath -m "$4")
root=$(realpath "$(dirname "$0")/../..")
shells=$root/tools/hooks/memory_shells.sv

rm -rf "$work"
mkdir -p "$work/release" "$work/ref" "$work/net"

# RTL of the earlier release
git -C "$root" archive "$commit" rtl | tar -x -C "$work/release" || exit 4

# Each macro with a recorder becomes one, and only its inner box stays black.
boxes=()
macros=()
for box in $SYNTH_BLACKBOXES; do
  if grep -q "^module $box (" "$shells"; then
    macros+=("$box")
    boxes+=(--blackbox "${box}_pins")
  else
    boxes+=(--blackbox "$box")
  fi
done
if [ ${#macros[@]} -eq 0 ]; then
  echo "equiv_release.sh: no box of $top has a recorder in $shells"
  exit 4
fi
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
  -o "$work/ref/ref.v" "$work"/release/rtl/*.sv "$shells" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 4; }

# Recorders in cells for the netlist
for macro in "${macros[@]}"; do
  $SYNTH_EXE --top "$macro" "${libs[@]}" --threads "$EQUIV_THREADS" --same-polarity \
    --blackbox "${macro}_pins" -o "$work/net/$macro.v" "$shells" \
    > "$work/net_$macro.log" 2>&1 || { tail -20 "$work/net_$macro.log"; exit 4; }
done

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

lib_list=$(printf "'%s', " $SYNTH_LIBS)
net_list=$(printf "'net/%s.v', " "${macros[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', ${net_list}'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$EQUIV_CLOCKS]
control_rule: off
constants: {scan_en: 0}
clock_gates: as_enables
ignored_cells: ['TAPCELL*']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# The checker's own budget ends the search. The outer limit only catches a hang.
cd "$work"
set +e
timeout $((EQUIV_WALL_S + 300)) $EQUIV_EXE --config job.yaml > run.log 2>&1
status=$?
set -e
grep -h "Found difference for\|Verdict:" run.log | cut -c1-300 || true
case $status in
  0) grep -q "Verdict: EQUIVALENT (exit 0)" run.log \
       || { echo "eqcheck $top: exit 0 without its verdict line"; status=2; } ;;
  124) echo "eqcheck $top: timed out after $((EQUIV_WALL_S + 300)) s" ;;
esac
case $status in
  0) echo "eqcheck $top against $commit: equivalent" ;;
  1) echo "eqcheck $top against $commit: NOT equivalent (see $work/eqcheck.log)" ;;
  *) echo "eqcheck $top against $commit: no answer, exit $status (see $work/run.log)" ;;
esac
exit $status
