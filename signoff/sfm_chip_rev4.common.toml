# Sign-off settings of metal revision 4 that hold at every speed grade, included by the
# configuration of each grade (signoff/sfm_chip_rev4.toml at 115 MHz, signoff/sfm_chip_rev4_120.toml
# at 120 MHz): the layout and its frozen layers, the goals, the macros and pad views, the extra
# benches, the allowed latches, the inserted scan, the power window and the crossings.

# revision 4's change list on revision 3's final layout (make rev4-layout), and revision 4's
# patched RTL synthesized by the base's script (make rev4-synth)
[files]
synth = "build/sfm_chip_rev4/1_synth.v"
odb = "build/sfm_chip_rev4/6_final_signoff.odb"
def = "build/sfm_chip_rev4/6_final.def"
gds = "build/sfm_chip_rev4/6_final.gds"

# The start is the base's own sign-off database, not revision 2's, so that the base layers of
# the die that ships are compared with the base. Metal1 to Metal5 and Via1 to Via4 are free; the
# cut to the cells and the top layers are not. The base's final stage corrects its supply grid in
# TopVia2 and TopMetal2 (flow/supply_eco.tcl), and the base held here carries that correction.
[frozen]
start = "build/sfm_chip/6_final_signoff.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# changes in metal and vias alone
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Against the base, every change list counts. Revisions 2 and 3 touch 51 nets together.
# Revision 4's touches 27: the 8 it creates, the 7 base nets that it taps or moves pins from
# (net10047, net9099, _29064_, net7319, net4466, _29075_ and the clock leaf
# clknet_leaf_81__00685_), 6 spare tie and reset nets of its island and the 6 nets of revision
# bits 0 to 2. net10047, net7319 and the 4 nets of bits 0 and 1 are among the 51, so the three
# lists touch 72 nets. Each ECO stage lets a held neighbour go only within 2 um of a router marker
# that its edits cause, and 5 more for each of the three revisions allow for them.
[[goal]]
figure = "nets_rerouted"
max = 87

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# pad ring views, with the 3.3 V I/O supply at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_res_data_*/pad", "u_pad_res_frame/pad", "u_pad_res_clk/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "The 10 pF board load is above the 16 mA output pad's own Liberty limits (2.1 pF and 1.2 ns at the slow corner); its delay tables reach 15 pF and the port budgets use the delay at 10 pF."

# BIST against a memory with a stuck cell, one run for each macro size and one with none. The
# bench's own model stands in for the kit's SRAM models in this bench alone. The u_harm cell
# (even word, odd bit, stuck at 1) matches the inverted background of every write, so only a
# BIST whose operation bits work finds it.
[[extra_bench]]
top = "bist_fault_tb"
files = ["build/eco/rev4/src/tb/faulty_sram.sv", "build/eco/rev4/src/tb/bist_fault_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+fault=none",
  "+fault=u_noise +fault_address=63 +fault_bit=0 +fault_value=0",
  "+fault=u_bes64 +fault_address=300 +fault_bit=63 +fault_value=1",
  "+fault=u_bes32 +fault_address=511 +fault_bit=31 +fault_value=0",
  "+fault=u_harm +fault_address=200 +fault_bit=37 +fault_value=1",
]

# The edges of the clock enables, from the pins: a channel's first sample swept across the
# moment its enable write takes effect with every other channel off, the last channels disabled
# and BIST started with updates in flight, a table load from idle followed by enables, and enable
# writes placed 60 to 370 ns after the capture of a load's last word (channel 0 alone, then
# channels 0 to 15), which must count no reject. It uses the kit's SRAM models, as the chip bench
# does.
[[extra_bench]]
top = "edge_tb"
files = ["build/eco/rev4/src/tb/edge_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+case=enable_edge",
  "+case=disable_bist",
  "+case=table_idle",
  "+case=load_enable",
  "+case=load_enable +enable_mask=ffff",
]

# The edge bench also runs at NUM_MULT = 8 (edge_tb_mult8 in tb/edge_tb_mult8.runs), in the
# simulator alone, through make edge-bench: sign-off builds its mutant and gate models of sfm_chip
# at the design's NUM_MULT = 6, with no parameter to set.

# scan lock-up latches
[[allow]]
what = "latch"
names = ["scan_lockup_14", "scan_lockup_15"]
reason = "The smp_clk and spi_sclk scan chains enter their result register through a lock-up latch (sg13g2_dllrq_1), which holds the last scan bit for half a core_clk cycle in shift mode."

# scan stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["smp_data*"]
stage = "layout"
reason = "The layout swaps every flip-flop for its scan twin and stitches sixteen chains from smp_data[k] to the register that drives res_data[k]. With scan_en at 0 every scan flop takes its functional input."

# supply feed points
# One source at each core supply pad, where its core rail meets the strap of its net, in the
# included file that scripts/power_sources.py writes from the final DEF (make power-sources).
[power]
workload = "test=$power_run"
# the sustained full-load window of the workload run, which the testbench prints
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["mod_sync"]
to = ["u_core.u_ctrl.u_mod_sync.meta"]
reason = "mod_sync is an outside pin. It passes a two-flop synchronizer in core_clk, whose output feeds the edge detect."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample.write_gray", "u_core.u_sample.read_gray_core"]
reason = "Gray-coded write and read pointers of the sample FIFO, one bit changing per transfer, each bit through its own two-flop synchronizer in the other clock."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ctrl.u_spi.request_toggle", "u_core.u_ctrl.ack_toggle", "u_core.u_sample.overflow_toggle"]
reason = "Single-bit toggles (SPI request into core_clk, its acknowledge back into spi_sclk, FIFO overflow into core_clk), each through a two-flop synchronizer and an edge detect."

[[crossing]]
scheme = "reset"
from = ["spi_cs_n"]
to = ["u_core.u_ctrl.u_select_sync.meta"]
reason = "spi_cs_n resets the SPI frame logic asynchronously and is taken into core_clk through a two-flop synchronizer that resets low, so the core ignores requests until it has seen spi_cs_n high once."

[[crossing]]
scheme = "reset"
from = ["u_core.u_sample.core_ready"]
reason = "The core-ready flag holds the sample port's write side closed until the core has left reset. It enters smp_clk through the two-flop reset synchronizer of that domain."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_ctrl.u_spi.*"]
modes = ["func"]
reason = "spi_sclk runs only during a frame, so a synchronizer in its domain would release a reset only at the second edge of a frame. The SPI frame logic is held in reset while rst_n is low or spi_cs_n is high and is released by spi_cs_n falling, ahead of the first spi_sclk edge by the recovery time that timing checks; the request toggle and hold registers take rst_n alone, and spi_sclk does not run while it is low."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through two-flop reset synchronizers in core_clk and smp_clk. The SPI request toggles and hold registers are reset by rst_n alone, and spi_sclk does not run while it is low."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample.entry"]
to = ["u_core.u_sample.offer_channel", "u_core.u_sample.offer_sample", "u_core.u_sample.table_entry"]
reason = "FIFO words, written in smp_clk and read in core_clk only after the synchronized Gray write pointer shows them, so each has been stable for two core cycles."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ctrl.u_spi.request_data", "u_core.u_ctrl.u_spi.request_addr", "u_core.u_ctrl.u_spi.request_read"]
to = ["u_core.u_ctrl.write_data", "u_core.u_ctrl.write_addr", "u_core.u_ctrl.write_strobe", "u_core.u_ctrl.spi_read_data"]
reason = "SPI hold registers, loaded before the request toggle changes and held until the acknowledge returns. The core takes them in the cycle after the synchronized request toggle is seen."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ctrl.spi_read_data"]
to = ["u_core.u_ctrl.u_spi.miso_q", "u_core.u_ctrl.u_spi.out_shift"]
reason = "Register read data, held in core_clk from the request until the next request. The SPI shift register loads it after the synchronized acknowledge, three turnaround bits after the address."
