#!/bin/bash
# BIST fault bench in four states: tools/bist_fault.sh WORK_DIR [RTL_DIR] [CONFIG]
set -euo pipefail

work=$1
rtl=${2:-rtl}
config=${3:-signoff/sfm_chip.toml}
simulator=${SIM_EXE:-poppy}
mkdir -p "$work"

# The runs and the bench files are those of the bench's [[extra_bench]] entry in the sign-off
# configuration or a file it includes, so a revision's configuration brings its patched bench.
python3 - "$config" "$work" <<'EOF'
import sys, tomllib
config, work = sys.argv[1:]

# the configuration with its included files
def extra_benches(path):
    settings = tomllib.load(open(path, "rb"))
    included = settings.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        yield from extra_benches(name)
    yield from settings.get("extra_bench", [])

benches = [bench for bench in extra_benches(config) if bench["top"] == "bist_fault_tb"]
if len(benches) != 1:
    sys.exit(f"bist fault: {config} has {len(benches)} extra benches bist_fault_tb, not one")
open(f"{work}/runs.txt", "w").write("\n".join(benches[0]["plusargs"]) + "\n")
open(f"{work}/bench.f", "w").write("\n".join(benches[0]["files"]) + "\n")
EOF

# The kit's SRAM models are left out, since tb/faulty_sram.sv stands in for all four macros.
grep -v RM_IHPSG13 tb/kit_models.f > "$work/cells.f"
python3 -c 'import json, sys; print("\n".join(json.load(open("design.json"))["files"]))' \
    | sed "s#^rtl/#$rtl/#" > "$work/rtl.f"
while read -r source; do
    [ -f "$source" ] || { echo "bist fault: $source is missing"; exit 1; }
done < <(cat "$work/rtl.f" "$work/bench.f")

status=0
while read -r -a plusargs; do
    name=${plusargs[0]#+fault=}
    log=$work/bist_fault_$name.log
    start=$SECONDS
    if "$simulator" sim -f "$work/cells.f" -f "$work/rtl.f" -f "$work/bench.f" \
            --top bist_fault_tb -nospecify --threads "${SIM_THREADS:-4}" "${plusargs[@]}" > "$log" 2>&1 < /dev/null \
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
