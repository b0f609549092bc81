#!/usr/bin/env bash
# Floorplan check on bad inputs: the placed partition, changed in memory before the checks

set -u
cd "$(dirname "$0")/../../.."

cases=tests/cases/floorplan
work=build/check/floorplan_cases
mkdir -p "$work"
failed=0

if [ ! -f build/rtt_partition/3_place.def ]; then
    echo "missing build/rtt_partition/3_place.def; run make partition-place first"
    exit 1
fi

# Run the check after an edit; the case passes when the check fails with the expected line
reject() {
    local name=$1
    local expected=$2
    echo "case $name: running"
    if make --no-print-directory DESIGN_NAME=rtt_partition CHECK_STAGE=3_place CHECK_EDIT="$cases/$name.tcl" \
        NUM_CORES="${NUM_CORES:-4}" check-edited > "$work/$name.log" 2>&1; then
        echo "case $name: FAILED, the check passed a bad input"
        failed=$((failed + 1))
    elif ! grep -qF -- "$expected" "$work/$name.log"; then
        echo "case $name: FAILED, no line '$expected' in $work/$name.log"
        failed=$((failed + 1))
    else
        echo "case $name: rejected as expected"
        grep '^FAIL' "$work/$name.log" | sed 's/^/    /'
    fi
}

reject scan_inverter 'FAIL: 8 scan chains from scan_out back to scan_in {chain 0: odd inverters after'

echo "$((1 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
