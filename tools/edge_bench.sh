#!/bin/bash
# Edge-of-enable bench in four states: tools/edge_bench.sh WORK_DIR [RTL_DIR] [CONFIG]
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
runs = [run for bench in benches if bench["top"] == "edge_tb" for run in bench["plusargs"]]
if not runs:
    sys.exit(f"edge bench: {sys.argv[1]} has no extra bench edge_tb")
print("\n".join(runs))
EOF

# The kit's SRAM models stand in for the macros, as in sign-off's bench check.
python3 -c 'import json, sys; print("\n".join(json.load(open("design.json"))["files"]))' \
    | sed "s#^rtl/#$rtl/#" > "$work/rtl.f"
while read -r source; do
    [ -f "$source" ] || { echo "edge bench: $source is missing"; exit 1; }
done < "$work/rtl.f"

status=0
while read -r -a plusargs; do
    name=${plusargs[0]#+case=}
    log=$work/edge_$name.log
    start=$SECONDS
    if "$simulator" sim -f tb/kit_models.f -f "$work/rtl.f" tb/edge_tb.sv \
            --top edge_tb -nospecify --threads 4 "${plusargs[@]}" > "$log" 2>&1 < /dev/null \
            && [ "$(grep -v warning "$log" | tail -1)" = "BENCH PASS" ]; then
        verdict=PASS
    else
        verdict=FAIL
        status=1
    fi
    echo "edge bench: $name $verdict in $((SECONDS - start)) s, log in $log"
    if [ $verdict = FAIL ]; then
        grep -E "ERROR|error|Fatal|fatal" "$log" | head -5 || tail -5 "$log"
    fi
done < "$work/runs.txt"
exit $status
