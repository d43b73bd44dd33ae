#!/bin/bash
# Equivalence of BUILD_DIR/STAGE.v with the RTL: tools/equiv.sh BUILD_DIR STAGE
set -euo pipefail

build=$(realpath "$1")
stage=$2
work=$build/equiv
root=$(pwd)

platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libraries=("$platform/sg13g2_stdcell_slow_1p08V_125C.lib")
for size in 64x64 512x64 512x32 256x64; do
    libraries+=("$kit/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib")
done
pad_library=$platform/sg13g2_io_slow_1p08V_3p0V_125C.lib

# eqcheck refuses inputs in its working folder and paths through links, so the inputs go one
# folder below the real build folder.
rm -rf "$work"
mkdir -p "$work/ref" "$work/net"
cp "$build/1_synth.v" "$build/$stage.v" "$work/net/"
cp "$root/tools/equiv_pads.v" "$work/net/pads.v"
cp -r "$build/stages" "$work/stages"

mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN_JSON")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$DESIGN_JSON")
(cd "$root" && gatesyn ref --top "$top" -G "NUM_MULT=$NUM_MULT" $(printf -- '--lib %s ' "${libraries[@]}" "$pad_library") \
    -o "$work/ref/ref.v" --findings "$work/ref/findings.txt" "${sources[@]}")

quoted() { printf "'%s', " "$@" | sed 's/, $//'; }

# RTL against the synthesized netlist, guided by the stages that synthesis wrote
cat > "$work/rtl.yaml" <<EOF
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/1_synth.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quoted "${libraries[@]}" "$pad_library")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'smp_clk', 'spi_sclk']
constants: {scan_en: 0}
control_rule: off
hints: ['stages']
threads: 4
budget_wall_s: 3600
log_file: 'rtl.log'
report_json: 'rtl.json'
EOF

# Synthesized netlist against the layout's, which adds scan flops, lock-up latches, buffers and
# resized cells. The pads are read from their logic here, so that scan_en, held at 0, reaches the
# scan flops through its pad.
cat > "$work/layout.yaml" <<EOF
input_paths:
  - ['net/1_synth.v', 'net/pads.v']
  - ['net/$stage.v', 'net/pads.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quoted "${libraries[@]}")]
mode: replace
clock: ['core_clk', 'smp_clk', 'spi_sclk']
constants: {scan_en: 0}
control_rule: off
threads: 4
budget_wall_s: 3600
log_file: 'layout.log'
report_json: 'layout.json'
EOF

cd "$work"
status=0
for job in rtl layout; do
    if eqcheck --config $job.yaml > $job.out 2>&1; then
        echo "$job: $(grep -o 'Verdict: .*' $job.out | cut -c1-160)"
    else
        status=1
        echo "$job: $(grep -o 'Verdict: .*' $job.out | cut -c1-400 || echo 'no verdict')"
    fi
done
exit $status
