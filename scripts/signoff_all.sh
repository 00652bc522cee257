#!/usr/bin/env bash
# Rebuild both levels to GDS, sign each off, and run the project's own checks
set -uo pipefail

cd "$(dirname "$(dirname "$(readlink -f "$0")")")"
export TMPDIR=/tmp
JOBS=${SIGNOFF_JOBS:-8}

# SIGNOFF_RELEASE=1 holds both levels to the release bars, with nothing open.
# SIGNOFF_RECORD=1 writes each level's main figures to runs/signoff.csv,
# after a change that moves them. A release run compares its figures with
# that record, so the two cannot go together.
release=()
[ "${SIGNOFF_RELEASE:-0}" = 1 ] && release=(--release)
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
        echo "SIGNOFF_RECORD and SIGNOFF_RELEASE exclude each other: record first, then release" >&2
        exit 2
    fi
    release=(--record)
fi
start=$SECONDS
echo "sign-off jobs ${JOBS}, ${release[*]:-no --release}"

passed=0
failed=0
failures=()

# step NAME COMMAND...: runs one step, records its result and goes on
step() {
    local name=$1
    shift
    local begin=$SECONDS
    echo "=== ${name}"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ${name}: passed in $((SECONDS - begin)) s"
    else
        failed=$((failed + 1))
        failures+=("${name}")
        echo "=== ${name}: FAILED in $((SECONDS - begin)) s"
    fi
}

# own_check LEVEL SCRIPT: one of the project's layout checks on a routed level.
# The top's DEF needs the partition's abstract.
own_check() {
    local lefs=""
    [ "$1" = naryn_corr ] && lefs=build/corr_band/views/corr_band.lef
    mkdir -p build/spares
    CHECK_DEF=build/$1/final.def CHECK_LEVEL=$1 CHECK_LEFS="$lefs" \
        CHECK_SPEF=build/signoff_run/$1/parasitics/SS.spef \
        CHECK_LIST=build/spares/$1.tsv \
        openroad -no_init -exit "scripts/$2.tcl"
}

# PERF clear of the band registers, proved on the RTL
step "band_regs proof" tests/formal/run.sh rtl/band_regs.sv

# Epoch input and history writer through the wrap of the epoch number, which
# the top's bench cannot reach in its time
step "epoch history" make --no-print-directory epoch-history

# Partition
step "layout corr_band" make --no-print-directory synth-corr_band place-corr_band \
    cts-corr_band grt-corr_band route-corr_band views-corr_band
step "signoff corr_band" signoff run signoff/corr_band.toml "${release[@]}" -j "$JOBS" --out build/signoff_run/corr_band
for check in check_utilization check_vt_share check_hold_area check_clocks list_spares; do
    step "${check} corr_band" own_check corr_band "$check"
done
step "scan shift corr_band" make --no-print-directory scan-corr_band

# Top
step "layout naryn_corr" make --no-print-directory synth-naryn_corr place-naryn_corr \
    cts-naryn_corr grt-naryn_corr route-naryn_corr
step "signoff naryn_corr" signoff run signoff/naryn_corr.toml "${release[@]}" -j "$JOBS" --out build/signoff_run/naryn_corr
for check in check_vt_share check_hold_area list_spares; do
    step "${check} naryn_corr" own_check naryn_corr "$check"
done
step "flat timing" env FLAT_TOP_OUT=build/signoff_run/naryn_corr FLAT_BAND_OUT=build/signoff_run/corr_band \
    sta -no_init -exit scripts/flat_timing.tcl
step "check_clocks flat" env CHECK_FLAT_TOP_OUT=build/signoff_run/naryn_corr \
    CHECK_FLAT_BAND_OUT=build/signoff_run/corr_band CHECK_LEVEL="corr_band naryn_corr" \
    sta -no_init -no_splash -threads 1 -exit scripts/check_clocks.tcl
step "memory gates flat" env CHECK_FLAT_TOP_OUT=build/signoff_run/naryn_corr \
    CHECK_FLAT_BAND_OUT=build/signoff_run/corr_band CHECK_LEVEL="corr_band naryn_corr" \
    sta -no_init -no_splash -threads 1 -exit scripts/check_memory_gates.tcl
step "scan shift naryn_corr" make --no-print-directory scan-naryn_corr
step "four-state reset check" make --no-print-directory xcheck

if ((failed)); then
    printf 'failed: %s\n' "${failures[@]}"
fi
echo "${passed} passed, ${failed} failed in $((SECONDS - start)) s"
((failed == 0))
