#!/usr/bin/env bash
# Proves the PERF clear, error and figure properties on one band_regs source
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
start=$SECONDS

# --expect-fail passes only when the proof fails on both the PERF clear and
# the PERF error, as it must on a copy without the clear (release 1.2's
# behaviour).
expect_fail=0
if [ "${1:-}" = --expect-fail ]; then
  expect_fail=1
  shift
fi

rtl=${1:-$root/rtl/band_regs.sv}

finish() {
  echo "$1 band_regs proof: $2 ($((SECONDS - start)) s)"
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

# Proof
scratch=${FORMAL_SCRATCH:-$(mktemp -d)}
mkdir -p "$scratch"
log=$scratch/sby.log
limit=${FORMAL_TIMEOUT:-300}
(cd "$here" && BAND_REGS_RTL=$rtl timeout "$limit" \
  sby -f -j 1 -d "$scratch/band_regs" band_regs.sby) > "$log" 2>&1
code=$?

# Verdict
status=$(sed -n 's/.* DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$log" | tail -1)
failed=$(sed -n 's/.*failed assertion band_regs_props\.\([a-z_]*\) at .*/\1/p' "$log" |
  sort -u | tr '\n' ' ')
failed=${failed% }

if [ "$code" -eq 124 ]; then
  finish FAIL "timed out after $limit s on $name, log in $log"
fi

if [ "$code" -eq 0 ] && [ "$status" = PASS ] && grep -q 'successful proof by k-induction' "$log"; then
  proved=1
elif [ "$code" -eq 2 ] && [ "$status" = FAIL ] && [ -n "$failed" ]; then
  proved=0
else
  finish FAIL "undecided on $name, status ${status:-missing}, exit $code, log in $log"
fi

if [ "$expect_fail" = 0 ]; then
  [ "$proved" = 1 ] && finish PASS "proved by k-induction on $name"
  finish FAIL "$failed failed on $name, traces in $scratch/band_regs"
fi

if [ "$proved" = 0 ] && [[ " $failed " == *" perf_clear "* ]] && [[ " $failed " == *" err_perf "* ]]; then
  finish PASS "fails as expected on $name with $failed"
fi
finish FAIL "should fail on $name with perf_clear and err_perf, got ${failed:-a proof}"
