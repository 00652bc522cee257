#!/usr/bin/env bash
# Proves that no load and no run reach the loops between a slot's last run and its write-back
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
start=$SECONDS

# --expect-fail passes only when a bounded run finds a load or run inside the
# window, as it must on a sequencer that loads early.
expect_fail=0
if [ "${1:-}" = --expect-fail ]; then
  expect_fail=1
  shift
fi
rtl=${1:-$root/rtl/chan_sequencer.sv}

finish() {
  echo "$1 seq_window proof: $2 ($((SECONDS - start)) s)"
  [ "$1" = PASS ] && [ -z "${FORMAL_SCRATCH:-}" ] && rm -rf "$scratch"
  [ "$1" = PASS ]
  exit $?
}

# Tools and input
scratch=
for tool in timeout sby yosys yosys-smtbmc yices-smt2; do
  command -v "$tool" > /dev/null || finish FAIL "cannot run, $tool not found"
done
[ -f "$rtl" ] || finish FAIL "cannot run, $rtl not found"
[[ "$rtl" == /* ]] || rtl=$PWD/$rtl
name=${rtl#"$root"/}

# Proof, or a bounded run over a whole block's first slots for a bad copy
scratch=${FORMAL_SCRATCH:-$(mktemp -d)}
mkdir -p "$scratch"
job=$scratch/seq_window.sby
if [ "$expect_fail" = 1 ]; then
  sed -e 's/^mode prove/mode bmc/' -e 's/^depth 12/depth 150/' "$here/seq_window.sby" > "$job"
else
  cp "$here/seq_window.sby" "$job"
fi
cp "$here/seq_window_props.sv" "$scratch/"
log=$scratch/sby.log
limit=${FORMAL_TIMEOUT:-600}
(cd "$scratch" && SEQUENCER_RTL=$rtl timeout "$limit" sby -f -j 1 -d "$scratch/run" seq_window.sby) > "$log" 2>&1
code=$?

# Verdict
status=$(sed -n 's/.* DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$log" | tail -1)
[ "$code" -eq 124 ] && finish FAIL "timed out after $limit s on $name, log in $log"
if [ "$expect_fail" = 0 ]; then
  if [ "$code" -eq 0 ] && [ "$status" = PASS ] && grep -q 'successful proof by k-induction' "$log"; then
    finish PASS "proved by k-induction on $name"
  fi
  finish FAIL "not proved on $name, status ${status:-missing}, exit $code, log in $log"
fi
if [ "$status" = FAIL ] && grep -q 'Assert failed in seq_window_props' "$log"; then
  step=$(sed -n 's/.*BMC failed.*step \([0-9]*\).*/\1/p; s/.*failed assertion.*step \([0-9]*\).*/\1/p' "$log" | head -1)
  finish PASS "fails as expected on $name${step:+ at step $step}"
fi
finish FAIL "should fail on $name, got status ${status:-missing}, exit $code, log in $log"
