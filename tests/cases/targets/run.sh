#!/usr/bin/env bash
# Target checks on bad inputs

set -u
cd "$(dirname "$0")/../../.."

cases=tests/cases/targets
work=build/check/targets
mkdir -p "$work"
failed=0

source tests/cases/reject.sh

# Make the bad inputs from the placed layouts and the partition view
for input in build/rtt_partition/3_place.def build/rtt_top/3_place.def build/rtt_partition/rtt_partition_ss.lib; do
    if [ ! -f "$input" ]; then
        echo "missing $input; run make place first"
        exit 1
    fi
done
sed -f "$cases/partition_def.sed" build/rtt_partition/3_place.def > "$work/partition.def"
sed -f "$cases/top_def.sed" build/rtt_top/3_place.def > "$work/top.def"
sed -f "$cases/partition_view.sed" build/rtt_partition/rtt_partition_ss.lib > "$work/rtt_partition_ss.lib"

reject partition_slvt_feedthrough "FAIL: SLVT
FAIL: 1 feedthroughs in the netlist: csr_req -> csr_ack" \
    make --no-print-directory partition-check-targets TARGETS_DEF="$work/partition.def"

reject top_outline_instances_view "FAIL: die 600.00 x 600.00 um
FAIL: four partition instances
FAIL: 1 feedthroughs in the view" \
    make --no-print-directory top-check-targets TARGETS_DEF="$work/top.def" TARGETS_VIEW="$work/rtt_partition_ss.lib"

reject flat_missing_netlist "FAIL: missing top netlist build/rtt_top/no_such_stage.v" \
    make --no-print-directory flat-timing FLAT_STAGE=no_such_stage

echo "$((3 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
