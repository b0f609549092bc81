#!/usr/bin/env bash
# Project checks

set -u
cd "$(dirname "$0")/.."

logs=build/check
mkdir -p "$logs"
rm -f "$logs"/*.result

# Run one named check, keeping its log and its result
run() {
    local name=$1
    shift
    local start=$SECONDS
    echo "check $name: running"
    if "$@" > "$logs/$name.log" 2>&1; then
        echo pass > "$logs/$name.result"
        echo "check $name: passed in $((SECONDS - start)) s"
    else
        echo fail > "$logs/$name.result"
        echo "check $name: FAILED in $((SECONDS - start)) s, last lines of $logs/$name.log:"
        tail -n 15 "$logs/$name.log" | sed 's/^/    /'
    fi
}

# Group the function checks, which need only the sources
function_checks() {
    run model_tests python3 -m pytest -q tests/model
    run vectors python3 model/cases.py --check
    run unit_partition tests/unit/run_partition.sh
    run unit_top tests/unit/rtt_top_units.sh
    run latency tests/latency/run.sh
    run four_state tests/xstate/run.sh
    run signoff_function_top signoff run signoff/rtt_top.toml --only lock,design,bench,mutants,coverage --out build/check/signoff_top
    run signoff_function_partition signoff run signoff/rtt_partition.toml --only lock,design,bench,mutants,coverage --out build/check/signoff_partition
}

# Group the layout checks, which build both levels through placement
layout_checks() {
    run macro_views make macro-views
    run flow_partition tests/flow.sh rtt_partition partition-gds partition-abstract
    run flow_top tests/flow.sh rtt_top top-gds
    run early_partition signoff run signoff/rtt_partition.toml --early build/rtt_partition/3_place.def --out build/check/early_partition
    run early_top signoff run signoff/rtt_top.toml --early build/rtt_top/3_place.def --out build/check/early_top
    run floorplan make check-floorplan
    run floorplan_bad_inputs tests/cases/floorplan/run.sh
    run targets make check-targets
    run targets_bad_inputs tests/cases/targets/run.sh
    run bus_plan tests/cases/bus_plan/run.sh
    run fixed_places_partition python3 flow/check_places.py build/rtt_partition/5_route.def build/rtt_partition/6_final.def
    run fixed_places_top python3 flow/check_places.py build/rtt_top/5_route.def build/rtt_top/6_final.def
    run fixed_places_bad_inputs tests/cases/places/run.sh
    run flow_slack python3 flow/check_slack.py build/rtt_partition/reports/3_place.rpt build/rtt_partition/reports/5_3_eco_drc.rpt build/rtt_partition/reports/6_final.rpt build/rtt_top/reports/3_place.rpt build/rtt_top/reports/5_3_eco_drc.rpt build/rtt_top/reports/6_final.rpt
    run equivalence make equiv
    run scan_partition tests/scan/run.sh rtt_partition
    run scan_top tests/scan/run.sh rtt_top
}

function_checks > "$logs/function.out" 2>&1 &
function_pid=$!
layout_checks
wait "$function_pid"
cat "$logs/function.out"

passed=$(grep -l pass "$logs"/*.result 2>/dev/null | wc -l)
failed=$(grep -l fail "$logs"/*.result 2>/dev/null | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
