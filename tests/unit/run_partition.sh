#!/bin/bash
# Partition unit benches
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/rtl-partition/unit
mkdir -p "$out"
cell_model=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cell_model" ]; then
  echo "clock-gate cell model not found: $cell_model"
  exit 1
fi
if [ ! -x tools/sim_four_state.sh ]; then
  echo "simulator hook tools/sim_four_state.sh not found"
  exit 1
fi

# Sources of each bench
lane="rtl/rtt_pkg.sv rtl/rtt_clock_gate.sv rtl/rtt_mix_line.sv rtl/rtt_mix_pipeline.sv rtl/rtt_lane.sv"
shard="rtl/rtt_pkg.sv rtl/rtt_clock_gate.sv rtl/rtt_sram_sp.sv tb/models/fakeram_256x64.v rtl/rtt_mix_line.sv
  rtl/rtt_mix_pipeline.sv rtl/rtt_lane_queue.sv rtl/rtt_arbiter.sv rtl/rtt_table_stage.sv rtl/rtt_shard.sv"
declare -A sources=(
  [rtt_mix_line_tb]="$lane"
  [rtt_shard_tb]="$shard"
  [rtt_partition_tb]="$shard rtl/rtt_lane.sv rtl/rtt_partition.sv"
)

benches=${*:-"rtt_mix_line_tb rtt_shard_tb rtt_partition_tb"}
passed=0
failed=0

for bench in $benches; do
  echo "$bench: running"
  status=0
  tools/sim_four_state.sh "$bench" ${sources[$bench]:-} "$cell_model" "tests/unit/$bench.sv" >"$out/$bench.log" 2>&1 || status=$?

  # Pass only on a clean exit and a summary with no failure
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$bench.log" | tail -1 || true)
  if [ "$status" -eq 0 ] && [ -n "$summary" ] && [ "${summary#* passed, }" = "0 failed" ]; then
    echo "$bench: $summary"
    passed=$((passed + 1))
  else
    tail -n 20 "$out/$bench.log"
    echo "$bench: failed (exit $status)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
