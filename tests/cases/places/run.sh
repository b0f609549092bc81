#!/usr/bin/env bash
# Fixed-place check on bad inputs

set -u
cd "$(dirname "$0")/../../.."

cases=tests/cases/places
work=build/check/places
mkdir -p "$work"
failed=0

source tests/cases/reject.sh

routed=build/rtt_top/5_route.def
final=build/rtt_top/6_final.def
for input in "$routed" "$final"; do
    if [ ! -f "$input" ]; then
        echo "missing $input; run make top-final first"
        exit 1
    fi
done
sed -f "$cases/moved_station.sed" "$final" > "$work/moved.def"

reject moved_station 'FAIL: 2 fixed cells moved or lost their fixed status' python3 flow/check_places.py "$routed" "$work/moved.def"
reject missing_final "FAIL: [Errno 2] No such file or directory: '$work/no_such.def'" python3 flow/check_places.py "$routed" "$work/no_such.def"
head -n 20 "$final" > "$work/cut.def"
reject no_components "FAIL: $work/cut.def: no units or no components" python3 flow/check_places.py "$routed" "$work/cut.def"

echo "$((3 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
