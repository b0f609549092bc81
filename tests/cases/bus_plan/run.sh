#!/usr/bin/env bash
# Bus plan on bad inputs

set -u
cd "$(dirname "$0")/../../.."

cases=tests/cases/bus_plan
work=build/check/bus_plan
mkdir -p "$work"
rm -f "$work"/*.rst
failed=0

# Run the bus plan on one input; a bad one must fail with the expected line and write nothing
measure() {
    local name=$1
    local expected=$2
    shift 2
    echo "case $name: running"
    if env "$@" BUS_PLAN_OUT="$work/$name.rst" make --no-print-directory bus-plan > "$work/$name.log" 2>&1; then
        status=pass
    else
        status=fail
    fi
    if [ -z "$expected" ]; then
        if [ $status = pass ] && grep -q 'Top-level buses' "$work/$name.rst"; then
            echo "case $name: measured as expected"
        else
            echo "case $name: FAILED, no bus plan from the routed top, see $work/$name.log"
            failed=$((failed + 1))
        fi
        return
    fi
    if [ $status = pass ] || [ -e "$work/$name.rst" ]; then
        echo "case $name: FAILED, the bus plan took a bad input"
        failed=$((failed + 1))
    elif ! grep -qF -- "$expected" "$work/$name.log"; then
        echo "case $name: FAILED, no line '$expected' in $work/$name.log"
        failed=$((failed + 1))
    else
        echo "case $name: rejected as expected"
        grep -F -- "$expected" "$work/$name.log" | head -n 1 | sed 's/^/    /'
    fi
}

sed -f "$cases/missing_bus.sed" flow/bus_plan_buses.tcl > "$work/missing_bus.tcl"

measure missing_database "FAIL: missing database build/rtt_top/no_such_stage.odb" \
    BUS_PLAN_DB=build/rtt_top/no_such_stage.odb

measure missing_bus "FAIL: register request, register block to station: sink 'flop g_csr*.u_request_stage.*' matches nothing" \
    BUS_PLAN_BUSES="$work/missing_bus.tcl"

measure routed_top "" BUS_PLAN_BUSES=flow/bus_plan_buses.tcl

echo "$((3 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
