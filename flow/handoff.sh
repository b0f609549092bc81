#!/usr/bin/env bash
# Hand-off views of both levels

set -eu
cd "$(dirname "$0")/.."

folder=${1:-build/handoff}
mkdir -p "$folder"

# Link a large file into the hand-off, or copy it across file systems
place() {
    ln -f "$1" "$2" 2>/dev/null || cp -f "$1" "$2"
}

# Copy the layouts and the partition's abstract and timing views
echo "handoff: layouts and partition views"
place build/rtt_top/6_final.gds "$folder/rtt_top.gds"
place build/rtt_partition/6_final.gds "$folder/rtt_partition.gds"
cp -f build/rtt_partition/rtt_partition.lef "$folder/"
for corner in ss tt ff; do
    cp -f "build/rtt_partition/rtt_partition_$corner.lib" "$folder/"
done

# Check the merged top and write the top alone
echo "handoff: checking the merged GDS"
python3 flow/handoff_gds.py merged="$folder/rtt_top.gds" partition="$folder/rtt_partition.gds" own="$folder/rtt_top_own.gds"

# Write each level's netlists, and its constraints in each mode
for level in rtt_partition rtt_top; do
    for mode in func shift; do
        echo "handoff: $level netlists and $mode constraints"
        HANDOFF_DIR="$folder" make --no-print-directory DESIGN_NAME=$level MODE=$mode tcl SCRIPT=flow/handoff_views.tcl \
            > "$folder/${level}_$mode.log" 2>&1 || { tail -n 20 "$folder/${level}_$mode.log"; exit 1; }
        grep "^$level: wrote" "$folder/${level}_$mode.log"
    done
done

# Take each level's parasitics from the sign-off extraction, the one that its timing is judged
# on. A whole sign-off run newer than the layout serves; otherwise extract them alone, two timing
# sessions at a time, because each of the top's holds about 11 GB.
for level in rtt_partition rtt_top; do
    source_dir=build/signoff/$level/parasitics
    if [ ! -f "$source_dir/SS.spef" ] || [ "$source_dir/SS.spef" -ot "build/$level/6_final.def" ]; then
        source_dir=$folder/signoff/$level/parasitics
        if [ ! -f "$source_dir/SS.spef" ] || [ "$source_dir/SS.spef" -ot "build/$level/6_final.def" ]; then
            echo "handoff: extracting $level for its parasitics"
            signoff run "signoff/$level.toml" --only parasitics --out "$folder/signoff/$level" -j "${HANDOFF_SIGNOFF_JOBS:-2}" \
                > "$folder/${level}_parasitics.log" 2>&1 || true
            grep -E '^ *(PASS|FAIL|SIGNOFF)' "$folder/${level}_parasitics.log" | sed 's/^ */    /'
        fi
    fi
    for corner in SS TT FF; do
        if [ ! -f "$source_dir/$corner.spef" ]; then
            echo "handoff: FAIL: no $corner parasitics of $level in $source_dir, see $folder/${level}_parasitics.log"
            exit 1
        fi
        place "$source_dir/$corner.spef" "$folder/${level}_${corner,,}.spef"
    done
    echo "handoff: $level parasitics from $source_dir"
done

ls -l "$folder" | grep -v '^total\|^d'
