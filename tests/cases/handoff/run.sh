#!/usr/bin/env bash
# Hand-off GDS check on a bad input

set -u
cd "$(dirname "$0")/../../.."

folder=build/handoff
work=build/check/handoff
mkdir -p "$work"

# Give the top without its partitions' layout as the merged file; the check must refuse it
for input in "$folder/rtt_top_own.gds" "$folder/rtt_partition.gds"; do
    if [ ! -f "$input" ]; then
        echo "missing $input; run make handoff first"
        exit 1
    fi
done
echo "case unmerged_top: running"
if python3 flow/handoff_gds.py merged="$folder/rtt_top_own.gds" partition="$folder/rtt_partition.gds" > "$work/unmerged_top.log" 2>&1; then
    echo "case unmerged_top: FAILED, the check passed a top without its partitions"
    exit 1
fi
expected="FAIL: rtt_partition in $folder/rtt_top_own.gds is empty, so the partitions' layout was not merged"
if ! grep -qF -- "$expected" "$work/unmerged_top.log"; then
    echo "case unmerged_top: FAILED, no line '$expected' in $work/unmerged_top.log"
    exit 1
fi
echo "case unmerged_top: rejected as expected"
echo "    $expected"
