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

benches=${*:-"estimator_bank regs"}
failed=0
passed=0

for bench in $benches; do
  eval sources=\"\$$bench\"
  top=rtt_${bench}_tb
  echo "== $top: building"
  mkdir -p "$build/$bench"
  # Build warnings are the lint run's business; keep only the outcome here
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --Mdir "$build/$bench" --top-module "$top" $sources "$root/tests/unit/$top.sv" >"$build/$bench/build.log" 2>&1; then
    echo "== $top: build failed, see $build/$bench/build.log"
    failed=$((failed + 1))
    continue
  fi
  echo "== $top: running"
  status=0
  "$build/$bench/V$top" >"$build/$bench/run.log" 2>&1 || status=$?
  grep -v '^- ' "$build/$bench/run.log" || true
  if [ "$status" -eq 0 ] && grep -q "all cases passed" "$build/$bench/run.log"; then
    passed=$((passed + 1))
  else
    echo "== $top: failed"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
