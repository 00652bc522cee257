#!/usr/bin/env bash
# Routed DEFs of the base against release 1.2's
# usage: check_base.sh SUMS [ROOT]
set -uo pipefail

sums=$(realpath -e "$1") || { echo "FAIL base_defs: no file $1"; exit 1; }
cd "${2:-.}" || { echo "FAIL base_defs: no folder $2"; exit 1; }
count=$(grep -c . "$sums")
if [[ $count -eq 0 ]]; then
    echo "FAIL base_defs: $sums lists no DEF"
    exit 1
fi
if sha256sum --check --strict "$sums"; then
    echo "PASS base_defs: $count routed DEFs byte-identical to release 1.2's"
else
    echo "FAIL base_defs: a routed DEF differs from release 1.2's or is missing"
    exit 1
fi
