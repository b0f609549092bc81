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

source tests/cases/reject.sh

reject scan_inverter 'FAIL: 8 scan chains from scan_out back to scan_in {chain 0: odd inverters after' \
    make --no-print-directory DESIGN_NAME=rtt_partition CHECK_STAGE=3_place CHECK_EDIT="$cases/scan_inverter.tcl" \
    NUM_CORES="${NUM_CORES:-4}" check-edited

echo "$((1 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
