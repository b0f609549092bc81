#!/usr/bin/env bash
# Equivalence of the placed netlist with the RTL

set -euo pipefail

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real folder of the level with its inputs one folder below
work=$(realpath "$RESULTS_DIR")/equiv
rm -rf "$work"
mkdir -p "$work/in"
echo "equivalence of $DESIGN_NAME in $work"

# Unpack the libraries, macros last as in synthesis
libs=()
lib_options=()
for lib in $LIB_FILES $ADDITIONAL_LIBS; do
    name=$(basename "$lib" .gz)
    if [[ $lib == *.gz ]]; then
        gunzip -c "$lib" > "$work/in/$name"
    else
        cp "$lib" "$work/in/$name"
    fi
    libs+=("in/$name")
    lib_options+=(--lib "in/$name")
done

# Write the reference from the RTL, with the hardened blocks as boxes and without the scan outputs
sources=()
for file in $VERILOG_FILES; do
    sources+=("$(realpath "$file")")
done
boxes=()
for box in $SYNTH_BLACKBOXES; do
    boxes+=(--blackbox "$box")
done
echo "writing the reference"
(cd "$work" && gatesyn ref --top "$DESIGN_NAME" "${lib_options[@]}" "${boxes[@]}" \
    --remove-port scan_out --findings in/ref.findings -o in/ref.v "${sources[@]}") > "$work/ref.log" 2>&1 \
    || { tail -n 20 "$work/ref.log"; exit 1; }

# Take the last netlist's copy without scan outputs, and the stages of synthesis as hints
cp "$RESULTS_DIR/${NETLIST_STAGE}_equiv.v" "$work/in/net.v"
cp -r "$RESULTS_DIR/1_synth_stages" "$work/in/stages"

# Hold scan_en low; in mode replace every power-up of the netlist must act as one of the RTL
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $NUM_CORES
budget_wall_s: ${EQUIV_WALL:-1800}
report_json: report.json
log_file: eqcheck.log
EOF

# Only exit 0 is a proof; 1 is a difference and 2 no answer
echo "checking"
start=$SECONDS
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1 || status=$?
tail -n 5 "$work/run.log"
echo "eqcheck exit $status after $((SECONDS - start)) s"
exit $status
