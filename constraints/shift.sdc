# Prescott-SFM scan shift mode

# tester clocks, driven in phase at 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name smp_clk -period 40.0 [get_ports smp_clk]
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

# test controls
# With test_mode at 1 the divider's mux passes inverted core_clk as res_clk, so the result
# registers shift on the rising edge of core_clk and need no clock of their own.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The pad res_clk then carries inverted core_clk, which is declared as a clock on the port.
create_generated_clock -name res_clk_pin -source [get_ports core_clk] -divide_by 1 -invert [get_ports res_clk]

# The tester holds the sample frame and the SPI pins still while shifting. spi_cs_n stays high,
# and the SPI frame logic is reset by rst_n alone in test mode.
set_case_analysis 0 [get_ports {smp_frame spi_mosi}]
set_case_analysis 1 [get_ports spi_cs_n]

source constraints/common.sdc

# The tester drives and strobes at the pins, so the scan budgets count from core_clk's edge at
# its pin.

# scan in and out
set scan_inputs [get_ports {smp_data[*]}]
set_input_delay -clock core_clk -max 8.0 $scan_inputs
set_input_delay -clock core_clk -min 0.0 $scan_inputs
set scan_outputs [get_ports {res_data[*]}]
set_output_delay -clock core_clk -max 8.0 $scan_outputs
set_output_delay -clock core_clk -min 0.0 $scan_outputs

# res_frame and spi_miso carry no scan data, and the tester does not strobe them while shifting.
# They keep a bound of one tester period.
set unstrobed_outputs [get_ports {res_frame spi_miso}]
set_max_delay -ignore_clock_latency -to $unstrobed_outputs 40.0
set_false_path -hold -to $unstrobed_outputs

# functional crossings
# With scan_en at 1 every scan register takes its scan input, so the data pins of registers fed
# from another clock carry nothing while shifting. Their setup stays timed at the tester period.
foreach clock {core_clk smp_clk spi_sclk} {
    set data_pins($clock) [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "lib_pin_name == D"]
}
set_false_path -hold -from [get_clocks {smp_clk spi_sclk}] -to $data_pins(core_clk)
set_false_path -hold -from [get_clocks core_clk] -to $data_pins(smp_clk)
set_false_path -hold -from [get_clocks core_clk] -to $data_pins(spi_sclk)

# asynchronous pins
# rst_n stays released during shift, and mod_sync and irq pass through synchronizers or to the
# host unclocked. They keep 8.695 ns, one core period of the 115 MHz grade, in both grades: this
# is a scan-test figure, since scan shift runs at 25 MHz whatever the grade, and tying it to the
# 120 MHz period would take shift setup from +0.42 to about +0.06 ns for no test gain.
set asynchronous_inputs [get_ports {rst_n mod_sync}]
set_max_delay -ignore_clock_latency -from $asynchronous_inputs 8.695
set_false_path -hold -from $asynchronous_inputs
set_max_delay -ignore_clock_latency -to [get_ports irq] 8.695
set_false_path -hold -to [get_ports irq]
