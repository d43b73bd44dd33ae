#!/bin/bash
# Scan shift simulation of a layout netlist: tools/scan_shift.sh NETLIST CHAIN_LIST WORK_DIR
set -euo pipefail

netlist=$1
chains=$2
work=$3
simulator=${SIM_EXE:-poppy}
mkdir -p "$work"

for input in "$netlist" "$chains"; do
    [ -f "$input" ] || { echo "scan shift: $input is missing"; exit 1; }
done

python3 scripts/register_delays.py "$netlist" "$work/registers.sdf"

# The netlist runs from X in four states with the kit's cell models, timed only by the register
# delays, so that no register shifts twice on one edge.
start=$SECONDS
if ! "$simulator" sim -f tb/kit_models.f "$netlist" tb/scan_shift_tb.sv --top scan_shift_tb \
        -sdf "typ:scan_shift_tb.dut=$work/registers.sdf" --threads 4 > "$work/scan_shift.log" 2>&1; then
    grep -v warning "$work/scan_shift.log" | tail -20
    echo "scan shift: the simulation failed, log in $work/scan_shift.log"
    exit 1
fi
echo "scan shift: simulated in $((SECONDS - start)) s"

python3 scripts/check_scan_shift.py --log "$work/scan_shift.log" --chains "$chains" --netlist "$netlist" \
    | tee "$work/scan_shift.txt"
