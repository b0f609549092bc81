#!/bin/bash
# Four-state reset run
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/bench/xstate
mkdir -p "$out"
cell_model=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cell_model" ]; then
  echo "clock-gate cell model not found: $cell_model"
  exit 1
fi

# Take the design's files in their stated order
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/rtt_top.json"))["files"]))')
for file in $files; do
  if [ ! -f "$file" ]; then
    echo "design file missing: $file"
    exit 1
  fi
done

echo "four-state run of rtt_top from an unknown start"
status=0
tools/sim_four_state.sh xstate_tb $files tb/models/*.v "$cell_model" tb/rtt_parser_pins.sv tests/xstate/xstate_tb.sv "$@" \
  2>&1 | tee "$out/run.log" || status=$?

# Pass only on a clean exit and a summary with no failure
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1 || true)
if [ "$status" -ne 0 ] || [ -z "$summary" ] || [ "${summary#* passed, }" != "0 failed" ]; then
  echo "four-state run failed: run exit $status, ${summary:-no summary}"
  exit 1
fi
