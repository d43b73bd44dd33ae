#!/bin/sh
# Runs one periphery unit testbench in Verilator: cells, sram, sample, control or restart
set -e
bench=$1
[ $# -gt 0 ] && shift
here=$(cd "$(dirname "$0")" && pwd)
rtl=${RTL:-$here/../../rtl}
out=${BUILD_DIR:-$here/../../build/unit}/$bench
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

kit_cells="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
kit_srams="$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for size in 64x64 512x64 512x32 256x64; do
  kit_srams="$kit_srams $srams/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
done
wrappers="$rtl/clock_gate.sv $rtl/revision_tie.sv $rtl/spare_or_input.sv $rtl/sram_access.sv $rtl/bist_collar.sv $rtl/sram_64x64.sv $rtl/sram_512x64.sv $rtl/sram_512x32.sv $rtl/sram_256x64.sv"

case $bench in
  cells)
    files="$rtl/clock_gate.sv $rtl/reset_sync.sv $rtl/sync_2ff.sv $kit_cells"
    ;;
  sram)
    files="$wrappers $kit_cells $kit_srams"
    ;;
  sample)
    files="$rtl/sample_port.sv $rtl/sync_2ff.sv $rtl/reset_sync.sv $rtl/clock_gate.sv $kit_cells"
    ;;
  control)
    files="$rtl/control_unit.sv $rtl/spi_slave.sv $rtl/register_file.sv $rtl/bist_controller.sv $rtl/sync_2ff.sv $rtl/reset_sync.sv $wrappers $kit_cells $kit_srams"
    ;;
  restart)
    files="$rtl/control_unit.sv $rtl/spi_slave.sv $rtl/register_file.sv $rtl/bist_controller.sv $rtl/sample_port.sv $rtl/sync_2ff.sv $rtl/reset_sync.sv $wrappers $kit_cells $kit_srams"
    ;;
  *)
    echo "usage: $0 cells|sram|sample|control|restart [plusargs]" >&2
    exit 2
    ;;
esac

mkdir -p "$out"
# The SRAM models need FUNCTIONAL, their timing branch is driven through specify blocks
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --Mdir "$out" --top-module "tb_$bench" -o "tb_$bench" \
  "$here/tb_$bench.sv" $files > "$out/build.log" 2>&1 || { grep -A4 Error "$out/build.log" | head -40; exit 1; }
"$out/tb_$bench" +verilator+seed+${SEED:-1} +verilator+rand+reset+2 "$@"
