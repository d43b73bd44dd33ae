#!/bin/bash
# Scan capture simulation of a layout netlist: tools/scan_capture.sh NETLIST CHAIN_LIST WORK_DIR
set -euo pipefail

netlist=$1
chains=$2
work=$3
simulator=${SIM_EXE:-poppy}
mkdir -p "$work"

for input in "$netlist" "$chains"; do
    [ -f "$input" ] || { echo "scan capture: $input is missing"; exit 1; }
done

python3 scripts/register_delays.py "$netlist" "$work/registers.sdf"
python3 scripts/check_scan_capture.py --netlist "$netlist" --chains "$chains" --probes "$work/scan_capture_cells.sv"

start=$SECONDS
if ! "$simulator" sim -f tb/kit_models.f "$netlist" "$work/scan_capture_cells.sv" tb/scan_capture_tb.sv \
        --top scan_capture_tb -sdf "typ:scan_capture_tb.dut=$work/registers.sdf" --threads 4 \
        > "$work/scan_capture.log" 2>&1; then
    grep -v warning "$work/scan_capture.log" | tail -20
    echo "scan capture: the simulation failed, log in $work/scan_capture.log"
    exit 1
fi
echo "scan capture: simulated in $((SECONDS - start)) s"

python3 scripts/check_scan_capture.py --log "$work/scan_capture.log" --chains "$chains" --netlist "$netlist" \
    | tee "$work/scan_capture.txt"
