#!/usr/bin/env bash
# Release 1.3: rebuild release 1.2's base of both levels, check it, apply the
# metal-only ECO, and sign off both patched levels with the own checks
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

# own_check LEVEL SCRIPT: one of the project's layout checks on a patched
# level. The top's DEF needs the patched partition's abstract.
own_check() {
    local lefs=""
    [ "$1" = naryn_corr ] && lefs=build/eco/corr_band/views/corr_band.lef
    mkdir -p build/spares
    CHECK_DEF=build/eco/$1/final.def CHECK_LEVEL=$1 CHECK_LEFS="$lefs" \
        CHECK_SPEF=build/signoff_run/$1-eco/parasitics/SS.spef \
        CHECK_LIST=build/spares/$1-eco.tsv CHECK_USED=build/eco/$1/used_spares.txt \
        openroad -no_init -exit "scripts/$2.tcl"
}

# eco_paths LEVEL: sign-off's slack through every changed net and at the
# ECO's endpoints, setup at SS and hold at FF, in both modes
eco_paths() {
    local role mode libs status=0
    for role in slow fast; do
        libs=""
        [ "$1" = naryn_corr ] && libs=build/eco/corr_band/views/corr_band_$role.lib
        for mode in func shift; do
            CHECK_OUT=build/signoff_run/$1-eco CHECK_LEVEL=$1 CHECK_ROLE=$role CHECK_MODE=$mode \
                CHECK_NETS=build/eco/$1/changed_nets.txt CHECK_PINS=eco/$1_endpoints.txt CHECK_LIBS="$libs" \
                sta -no_init -no_splash -threads 1 -exit scripts/eco_paths.tcl || status=1
        done
    done
    return $status
}

# gds_xor LEVEL: the patched GDS against the base's, whose DEF is release 1.2's
gds_xor() {
    local python=${PYTHON_EXE:-/opt/eda/bin/python}
    "$python" scripts/gds_xor.py --reference build/$1/final.gds --layout build/eco/$1/final.gds \
        --top "$1" --threads 4 --report build/eco/$1/gds_xor.txt
}

# Base of both levels from the tree, then its routed DEFs against release 1.2's
step "layout corr_band" make --no-print-directory synth-corr_band place-corr_band \
    cts-corr_band grt-corr_band route-corr_band views-corr_band
step "layout naryn_corr" make --no-print-directory synth-naryn_corr place-naryn_corr \
    cts-naryn_corr grt-naryn_corr route-naryn_corr
step "base DEFs" scripts/check_base.sh eco/release-1.2.sha256

# Patched RTL and bench, and the synthesis that equivalence compares with
step "patched sources" make --no-print-directory eco-sources eco-synth-corr_band eco-synth-naryn_corr
step "band_regs proof" tests/formal/run.sh build/eco/src/rtl/band_regs.sv

# Partition ECO, signed off before the top, which reads its report
step "ECO corr_band" make --no-print-directory eco-corr_band eco-views-corr_band
step "signoff corr_band-eco" signoff run signoff/corr_band.toml -D variant=eco "${release[@]}" -j "$JOBS" \
    --out build/signoff_run/corr_band-eco
for check in check_utilization check_vt_share check_hold_area check_clocks list_spares; do
    step "${check} corr_band-eco" own_check corr_band "$check"
done
step "ECO paths corr_band" eco_paths corr_band
step "GDS XOR corr_band" gds_xor corr_band
step "scan shift corr_band-eco" make --no-print-directory scan-corr_band \
    SCAN_NETLIST_corr_band=build/signoff_run/corr_band-eco/layout/final.v SCAN_DIR=build/scan/eco

# Top ECO
step "ECO naryn_corr" make --no-print-directory eco-naryn_corr
step "signoff naryn_corr-eco" signoff run signoff/naryn_corr.toml -D variant=eco "${release[@]}" -j "$JOBS" \
    --out build/signoff_run/naryn_corr-eco
for check in check_vt_share check_hold_area list_spares; do
    step "${check} naryn_corr-eco" own_check naryn_corr "$check"
done
step "ECO paths naryn_corr" eco_paths naryn_corr
step "GDS XOR naryn_corr" gds_xor naryn_corr
flat="FLAT_TOP_OUT=build/signoff_run/naryn_corr-eco FLAT_BAND_OUT=build/signoff_run/corr_band-eco"
check_flat="CHECK_FLAT_TOP_OUT=build/signoff_run/naryn_corr-eco CHECK_FLAT_BAND_OUT=build/signoff_run/corr_band-eco"
step "flat timing" env $flat sta -no_init -exit scripts/flat_timing.tcl
step "check_clocks flat" env $check_flat CHECK_LEVEL="corr_band naryn_corr" \
    sta -no_init -no_splash -threads 1 -exit scripts/check_clocks.tcl
step "memory gates flat" env $check_flat CHECK_LEVEL="corr_band naryn_corr" \
    sta -no_init -no_splash -threads 1 -exit scripts/check_memory_gates.tcl
step "scan shift naryn_corr-eco" make --no-print-directory scan-naryn_corr \
    SCAN_NETLIST_naryn_corr=build/signoff_run/naryn_corr-eco/layout/final.v \
    SCAN_NETLIST_corr_band=build/signoff_run/corr_band-eco/layout/final.v SCAN_DIR=build/scan/eco
step "four-state reset check" make --no-print-directory xcheck XCHECK_DESIGN=designs/naryn_corr-eco.json

if ((failed)); then
    printf 'failed: %s\n' "${failures[@]}"
fi
echo "${passed} passed, ${failed} failed in $((SECONDS - start)) s"
((failed == 0))
