#!/bin/bash
# Edge-of-enable bench in four states: tools/edge_bench.sh WORK_DIR [RTL_DIR] [CONFIG] [MORE_RUNS]
set -euo pipefail

work=$1
rtl=${2:-rtl}
config=${3:-signoff/sfm_chip.toml}
more_runs=${4:-}
simulator=${SIM_EXE:-poppy}
mkdir -p "$work"

# The runs and the bench file are those of the edge_tb entry of [[extra_bench]] in the sign-off
# configuration or a file it includes, so a revision's configuration brings its patched bench.
# MORE_RUNS adds runs of wrapper tops in files beside the bench, such as edge_tb_mult8 at
# NUM_MULT = 8, which sign-off cannot build. Each line of runs.txt is the top and its plusargs.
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

benches = [bench for bench in extra_benches(config) if bench["top"] == "edge_tb"]
if len(benches) != 1 or len(benches[0]["files"]) != 1:
    sys.exit(f"edge bench: {config} needs one extra bench edge_tb with one file")
open(f"{work}/runs.txt", "w").write("".join(f"edge_tb {run}\n" for run in benches[0]["plusargs"]))
open(f"{work}/bench.f", "w").write(benches[0]["files"][0] + "\n")
EOF
if [ -n "$more_runs" ]; then
    grep -q . "$more_runs" || { echo "edge bench: $more_runs holds no run"; exit 1; }
    grep . "$more_runs" >> "$work/runs.txt"
fi

# The kit's SRAM models stand in for the macros, as in sign-off's bench check.
python3 -c 'import json, sys; print("\n".join(json.load(open("design.json"))["files"]))' \
    | sed "s#^rtl/#$rtl/#" > "$work/rtl.f"
while read -r source; do
    [ -f "$source" ] || { echo "edge bench: $source is missing"; exit 1; }
done < <(cat "$work/rtl.f" "$work/bench.f")

status=0
while read -r -a words; do
    top=${words[0]}
    plusargs=("${words[@]:1}")
    name=$(printf '%s' "${top#edge_tb} ${plusargs[*]}" | sed 's/+case=//; s/[+ =]/_/g; s/^_*//; s/__*/_/g')
    log=$work/edge_$name.log
    start=$SECONDS
    wrapper=()
    [ "$top" = edge_tb ] || wrapper=("$(dirname "$(cat "$work/bench.f")")/$top.sv")
    if "$simulator" sim -f tb/kit_models.f -f "$work/rtl.f" -f "$work/bench.f" "${wrapper[@]}" \
            --top "$top" -nospecify --threads "${SIM_THREADS:-4}" "${plusargs[@]}" > "$log" 2>&1 < /dev/null \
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
