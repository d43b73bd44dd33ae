#!/bin/bash
# BIST fault bench in four states: tools/bist_fault.sh WORK_DIR [RTL_DIR] [CONFIG]
set -euo pipefail

work=$1
rtl=${2:-rtl}
config=${3:-signoff/sfm_chip.toml}
simulator=${SIM_EXE:-poppy}
mkdir -p "$work"

# The runs are those of the bench's [[extra_bench]] entry in the sign-off configuration.
python3 - "$config" > "$work/runs.txt" <<'EOF'
import sys, tomllib
benches = tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", [])
runs = [run for bench in benches if bench["top"] == "bist_fault_tb" for run in bench["plusargs"]]
if not runs:
    sys.exit(f"bist fault: {sys.argv[1]} has no extra bench bist_fault_tb")
print("\n".join(runs))
EOF

# The kit's SRAM models are left out, since tb/faulty_sram.sv stands in for all four macros.
grep -v RM_IHPSG13 tb/kit_models.f > "$work/cells.f"
python3 -c 'import json, sys; print("\n".join(json.load(open("design.json"))["files"]))' \
    | sed "s#^rtl/#$rtl/#" > "$work/rtl.f"
while read -r source; do
    [ -f "$source" ] || { echo "bist fault: $source is missing"; exit 1; }
done < "$work/rtl.f"

status=0
while read -r -a plusargs; do
    name=${plusargs[0]#+fault=}
    log=$work/bist_fault_$name.log
    start=$SECONDS
    if "$simulator" sim -f "$work/cells.f" tb/faulty_sram.sv -f "$work/rtl.f" tb/bist_fault_tb.sv \
            --top bist_fault_tb -nospecify --threads 4 "${plusargs[@]}" > "$log" 2>&1 < /dev/null \
            && [ "$(grep -v warning "$log" | tail -1)" = "BENCH PASS" ]; then
        verdict=PASS
    else
        verdict=FAIL
        status=1
    fi
    echo "bist fault: $name $verdict in $((SECONDS - start)) s, log in $log"
    if [ $verdict = FAIL ]; then
        grep -E "ERROR|error" "$log" | head -5 || tail -5 "$log"
    fi
done < "$work/runs.txt"
exit $status
