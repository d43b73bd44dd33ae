#!/bin/bash
# Pin activity and SRAM clock edges of a netlist in chip testbench runs:
# tools/power_activity.sh NETLIST WORK_DIR RUN...
# CHIP_BENCH names another chip testbench, such as a patched copy. CORE_PERIOD_NS is the grade's
# core_clk period, which the testbench also takes as +period_ns.
set -euo pipefail

netlist=$1
work=$2
shift 2
simulator=${SIM_EXE:-poppy}
bench=${CHIP_BENCH:-tb/sfm_chip_tb.sv}
period=${CORE_PERIOD_NS:?activity: CORE_PERIOD_NS is not set}
period_ps=$(awk -v period="$period" 'BEGIN { if (period + 0 <= 0) exit 1; printf "%d", period * 1000 + 0.5 }') \
    || { echo "activity: core period '$period' is not a positive number of ns"; exit 1; }
mkdir -p "$work"
for input in "$netlist" "$bench"; do
    [ -f "$input" ] || { echo "activity: $input is missing"; exit 1; }
done

python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}" \
    > "$work/rtl.f"

# The testbench wants res_clk, the result words, spi_miso and irq to change exactly on their clock
# edges, so those registers and the res_clk divider keep zero delay.
python3 scripts/register_delays.py "$netlist" "$work/registers.sdf" \
    --keep-zero 'u_core\.u_state\.(u_divider\.count|res_data|res_frame)|u_spi\.miso_q|u_regs\.irq\$'

for run in "$@"; do
    # window
    # The RTL run gives the run's sustained window, which the netlist run repeats cycle for cycle.
    rtl_log=$work/${run}_rtl.log
    "$simulator" sim -f tb/kit_models.f -f "$work/rtl.f" "$bench" --top sfm_chip_tb -nospecify \
        --threads 4 "+test=$run" "+period_ns=$period" > "$rtl_log" 2>&1 || true
    if ! grep -q "^BENCH PASS" "$rtl_log"; then
        echo "activity: the RTL run $run failed, log in $rtl_log"
        exit 1
    fi
    start_ns=$(awk '$1 == "FIGURE" && $2 == "sustained_start_ns" { print $3 }' "$rtl_log")
    end_ns=$(awk '$1 == "FIGURE" && $2 == "sustained_end_ns" { print $3 }' "$rtl_log")
    if [ -z "$start_ns" ] || [ -z "$end_ns" ] || [ "$end_ns" -le "$start_ns" ]; then
        echo "activity: no sustained window in $rtl_log"
        exit 1
    fi

    # netlist run
    # Registers start from random values, as in silicon, because an X that the testbench never
    # overwrites masks every toggle behind it, which in idle hid two thirds of the combinational
    # power. The run stops at the window's end, which the simulator reports as a time-out
    # (exit 1), so the activity file's own duration tells a finished window.
    log=$work/${run}_netlist.log
    rm -f "$work/${run}_nets.saif"
    begin=$SECONDS
    "$simulator" sim -f tb/kit_models.f "$netlist" "$bench" tb/sram_access_counter.sv \
        --top sfm_chip_tb --top sram_access_counter -sdf "typ:sfm_chip_tb.dut=$work/registers.sdf" \
        -initreg random:1 --threads "${SIM_THREADS:-4}" \
        "+test=$run" "+period_ns=$period" "+count_from_ns=$start_ns" "+count_to_ns=$end_ns" \
        --activity "$work/${run}_nets.saif" --activity-scope sfm_chip_tb.dut \
        --activity-from "${start_ns}000" -timeout "${end_ns}000" > "$log" 2>&1 || true
    duration=$(grep -o '(DURATION [0-9]*)' "$work/${run}_nets.saif" 2>/dev/null | tr -dc '0-9' || true)
    # It ends with the last event before the time-out, so it may fall short by under a core cycle.
    if [ -z "$duration" ] || [ $(( (end_ns - start_ns) * 1000 - duration )) -gt "$period_ps" ]; then
        grep -v warning "$log" | tail -10
        echo "activity: the netlist run $run did not cover $start_ns to $end_ns ns, log in $log"
        exit 1
    fi

    # testbench errors of the netlist run
    # The testbench prints "ERROR at 1234.567 ns: text". Any other ERROR line, such as the
    # simulator's own, fails the run. An error outside the window is listed and passes, because the
    # figures take the window's activity alone and sign-off's gate-level check judges the netlist.
    errors=$work/${run}_bench_errors.txt
    stamped='^ERROR at [0-9]+([.][0-9]+)? ns: '
    grep "^ERROR" "$log" > "$errors" || [ $? -eq 1 ]
    counts=$(awk -v stamped="$stamped" -v start="$start_ns" -v end="$end_ns" '
        $0 !~ stamped { unread++; next }
        $3 + 0 >= start + 0 && $3 + 0 <= end + 0 { inside++; next }
        { outside++ }
        END { print inside + 0, outside + 0, unread + 0 }' "$errors")
    read -r inside outside unread <<< "$counts"
    if [ "$unread" -ne 0 ]; then
        awk -v stamped="$stamped" '$0 !~ stamped && shown++ < 5' "$errors"
        echo "activity: $unread error lines of the netlist run $run cannot be read, log in $log"
        exit 1
    fi
    if [ "$inside" -ne 0 ]; then
        awk -v start="$start_ns" -v end="$end_ns" '$3 + 0 >= start + 0 && $3 + 0 <= end + 0 && shown++ < 5' "$errors"
        echo "activity: the netlist run $run printed $inside testbench errors in its window," \
            "$start_ns to $end_ns ns, log in $log"
        exit 1
    fi
    if [ "$outside" -ne 0 ]; then
        awk 'shown++ < 5' "$errors"
        echo "activity: the netlist run $run printed $outside testbench errors outside its window, in $errors"
    fi

    python3 scripts/saif_pins.py "$netlist" "$work/${run}_nets.saif" "$work/$run.saif"
    grep "^SRAM " "$log" > "$work/${run}_sram_edges.txt" || true
    echo "activity: $run at $period ns from $start_ns to $end_ns ns in $((SECONDS - begin)) s," \
        "$outside testbench errors outside the window"
done
