#!/bin/bash
# Fixed-latency run
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/bench/latency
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

echo "building the latency bench"
verilator --binary --timing -j 4 --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module latency_tb --Mdir "$out/obj" -o latency_tb \
  $files tb/models/*.v "$cell_model" tb/rtt_parser_pins.sv tests/latency/latency_tb.sv > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "latency bench did not build"
  exit 1
}

# Run it, and drop the simulator's own closing lines
echo "running the latency bench"
status=0
"$out/obj/latency_tb" +verilator+quiet "$@" > "$out/run.log" 2>&1 || status=$?
grep -v '^- ' "$out/run.log" || true

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1 || true)
if [ "$status" -ne 0 ] || [ -z "$summary" ] || [ "${summary#* passed, }" != "0 failed" ]; then
  echo "latency bench failed: run exit $status, ${summary:-no summary}"
  exit 1
fi
