#!/bin/sh
# Unit benches of the top-level units
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/rtl-top/unit
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=$root/rtl
gate="$rtl/rtt_clock_gate.sv $cells"

estimator_bank="$rtl/rtt_pkg.sv $gate $rtl/rtt_clear_timer.sv $rtl/rtt_sram_tp.sv $root/tb/models/fakeregfile_128x64.v $rtl/rtt_estimator_bank.sv"
regs="$rtl/rtt_pkg.sv $rtl/rtt_regs.sv"
top="$rtl/rtt_pkg.sv $gate $rtl/rtt_sync.sv $rtl/rtt_reset_tree.sv $rtl/rtt_clear_timer.sv $rtl/rtt_station.sv $rtl/rtt_ungated_station.sv
  $rtl/rtt_parser_stations.sv $rtl/rtt_crossbar.sv $rtl/rtt_sram_tp.sv $root/tb/models/fakeregfile_128x64.v
  $rtl/rtt_estimator_bank.sv $rtl/rtt_estimator.sv $rtl/rtt_regs.sv
  $rtl/rtt_sram_sp.sv $root/tb/models/fakeram_256x64.v $rtl/rtt_mix_line.sv $rtl/rtt_mix_pipeline.sv
  $rtl/rtt_lane.sv $rtl/rtt_lane_queue.sv $rtl/rtt_arbiter.sv $rtl/rtt_table_stage.sv $rtl/rtt_shard.sv
  $rtl/rtt_partition.sv $rtl/rtt_top.sv"

benches=${*:-"estimator_bank regs top"}
failed=0
passed=0

for bench in $benches; do
  eval sources=\"\$$bench\"
  bench_top=rtt_${bench}_tb
  echo "== $bench_top: building"
  mkdir -p "$build/$bench"
  # Build warnings are the lint run's business; keep only the outcome here
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --Mdir "$build/$bench" --top-module "$bench_top" $sources "$root/tests/unit/$bench_top.sv" >"$build/$bench/build.log" 2>&1; then
    echo "== $bench_top: build failed, see $build/$bench/build.log"
    failed=$((failed + 1))
    continue
  fi
  echo "== $bench_top: running"
  status=0
  "$build/$bench/V$bench_top" >"$build/$bench/run.log" 2>&1 || status=$?
  grep -v '^- ' "$build/$bench/run.log" || true
  if [ "$status" -eq 0 ] && grep -q "all cases passed" "$build/$bench/run.log"; then
    passed=$((passed + 1))
  else
    echo "== $bench_top: failed"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
