#!/bin/bash
# Scan shift run
# Usage: tests/scan/run.sh LEVEL [NETLIST]
set -euo pipefail
cd "$(dirname "$0")/../.."

level=${1:?usage: tests/scan/run.sh LEVEL [NETLIST]}
# Take the last netlist that the flow wrote
last_netlist() {
  for stage in 6_final 4_cts 3_place; do
    if [ -f "build/$1/$stage.v" ]; then
      echo "build/$1/$stage.v"
      return
    fi
  done
  echo "build/$1/3_place.v"
}
netlist=${2:-$(last_netlist "$level")}
out=build/scan/$level
mkdir -p "$out"

# Pick the level's chains; the top also carries each partition's chains between its own ports
case $level in
  rtt_partition)
    scan_bits=8
    netlists=("$netlist")
    chain_sets=(build/rtt_partition/3_scan_chains.txt "" 0)
    ;;
  rtt_top)
    scan_bits=40
    netlists=("$netlist" "$(last_netlist rtt_partition)")
    chain_sets=(build/rtt_top/3_scan_chains.txt "" 0)
    for partition in 0 1 2 3; do
      chain_sets+=(build/rtt_partition/3_scan_chains.txt "u_partition_$partition." $((8 + 8 * partition)))
    done
    ;;
  *)
    echo "no scan chains known for level '$level'"
    exit 1
    ;;
esac
for file in "${netlists[@]}" build/rtt_partition/3_scan_chains.txt "build/$level/3_scan_chains.txt" tb/models/*.v; do
  if [ ! -f "$file" ]; then
    echo "missing $file (make place and make equiv write it)"
    exit 1
  fi
done

# Copy the kit's typical models once for each threshold flavour of the netlist; the kit ships them
# for RVT only, and the LVT cells differ in name alone
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
models=build/scan/models
mkdir -p "$models"
models_found=0
for model in "$stdcell"/asap7sc7p5t_*_RVT_TT_*.v; do
  [ -f "$model" ] || continue
  name=$(basename "$model")
  cp "$model" "$models/$name"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$models/${name/_RVT_/_LVT_}"
  models_found=$((models_found + 1))
done
if [ "$models_found" -eq 0 ]; then
  echo "no cell models in $stdcell"
  exit 1
fi
echo "cell models from $stdcell, $models_found files for each of RVT and LVT"

# Write the chain table for the testbench
tclsh tests/scan/chains.tcl "$out/scan_chains.svh" "${chain_sets[@]}"

# Shift through every chain, within ten minutes
echo "scan shift of $level from ${netlists[0]}"
status=0
timeout 600 tools/sim_four_state.sh scan_tb +define+DUT="$level" +define+SCAN_BITS="$scan_bits" +incdir+"$out" \
  "$models"/*.v tb/models/*.v "${netlists[@]}" tests/scan/scan_tb.sv \
  2>&1 | tee "$out/run.log" || status=$?

# Pass only on a clean exit and a summary with no failure
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1 || true)
if [ "$status" -ne 0 ] || [ -z "$summary" ] || [ "${summary#* passed, }" != "0 failed" ]; then
  echo "scan shift of $level failed: run exit $status, ${summary:-no summary}"
  exit 1
fi
echo "scan shift of $level passed: $summary"
