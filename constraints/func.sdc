# Prescott-SFM functional mode

# speed grade
# Every clock and bound of this mode follows from one core_clk period in ns: CORE_PERIOD_NS, taken
# as a Tcl variable or from the environment, else 8.695 for the 115 MHz grade. The 120 MHz grade
# sets 8.333. The layout is built at the default.
if {[info exists ::CORE_PERIOD_NS]} {
    set core_period $::CORE_PERIOD_NS
} elseif {[info exists ::env(CORE_PERIOD_NS)]} {
    set core_period $::env(CORE_PERIOD_NS)
} else {
    set core_period 8.695
}
if {![string is double -strict $core_period] || $core_period <= 0.0} {
    error "func.sdc: core period '$core_period' is not a positive number of ns"
}
# one sample period, and the SPI pin budget on top of one core period
set sample_period [expr {8.0 * $core_period}]
set spi_select_bound [expr {$core_period + 20.0}]

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# sample clock, one eighth of core_clk from the same board reference at an unknown phase
create_clock -name smp_clk -period $sample_period [get_ports smp_clk]

# SPI clock, running only during a frame
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# result clock
# It is created on the test-mode mux behind the divider register, since a generated clock on the
# register's own output stops the tree builder. With test_mode at 0 the mux passes only the divider.
set res_clock_mux [get_cells *u_divider.u_clk_mux]
create_generated_clock -name res_clk -source [get_ports core_clk] -divide_by 4 \
    [get_pins -of_objects $res_clock_mux -filter "direction == output"]

# The forwarded copy on the pad is its own clock, so that result data counts from the pin.
# Both are propagated from the start, so that the result data and the forwarded clock each
# see their pad's delay before the clock tree is built.
create_generated_clock -name res_clk_pin -master_clock res_clk -divide_by 1 \
    -source [get_pins -of_objects $res_clock_mux -filter "direction == output"] [get_ports res_clk]
set_propagated_clock [get_clocks {res_clk res_clk_pin}]

# test controls, static in this mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# Every port sits on a pad, so its budget counts from the clock's edge at the clock pin, where
# the board sees it, and not from the registers' clock.

# sample bus
set sample_inputs [get_ports {smp_data[*] smp_frame}]
set_input_delay -clock smp_clk -max 30.0 $sample_inputs
set_input_delay -clock smp_clk -min 0.0 $sample_inputs

# result bus, launched on the falling edge of res_clk and taken by the receiver on the rising edge
set result_outputs [get_ports {res_data[*] res_frame}]
set_output_delay -clock res_clk_pin -max 14.0 $result_outputs
set_output_delay -clock res_clk_pin -min 0.0 $result_outputs

# SPI, with spi_miso launched on the rising edge
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -max 20.0 $spi_inputs
set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# spi_cs_n also enters the core through a two-flop synchronizer. Its bound is the pin's budget
# plus one core period.
set_max_delay -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk] $spi_select_bound
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks core_clk]

# sample FIFO crossing
# The Gray write pointer passes through two-flop synchronizers, and each FIFO entry is read
# only after the synchronized pointer shows it, so the entry has been stable for two core cycles.
# One core period bounds the pointer skew and the entry's settling.
set_max_delay -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]

# The core-ready flag and the Gray read pointer go back through two-flop synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]

# The sample pins reach core_clk and spi_sclk registers only through the scan inputs of the first
# register in each chain, which are read only in shift mode. They keep a bound of one sample period.
set_max_delay -ignore_clock_latency -from $sample_inputs -to [get_clocks {core_clk spi_sclk}] $sample_period
set_false_path -hold -from $sample_inputs -to [get_clocks {core_clk spi_sclk}]

# SPI crossing
# The request toggle and the synchronized copy of spi_cs_n pass through two-flop synchronizers,
# and the address and data stay held until the acknowledge returns.
set_max_delay -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]

# The acknowledge toggle goes back through a two-flop synchronizer, and the read data stay held
# until the next request.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

# scan lock-up latches
# Only the scan path joins the smp_clk and spi_sclk chains to the result registers, through a
# lock-up latch, and the result register takes it only in shift mode.
set_max_delay -ignore_clock_latency -from [get_clocks {smp_clk spi_sclk}] -to [get_clocks res_clk] $core_period
set_false_path -hold -from [get_clocks {smp_clk spi_sclk}] -to [get_clocks res_clk]

# asynchronous inputs
# rst_n asserts asynchronously and is released through reset synchronizers, and mod_sync enters
# through a two-flop synchronizer. Both are bounded to one core period.
set asynchronous_inputs [get_ports {rst_n mod_sync}]
set_max_delay -ignore_clock_latency -from $asynchronous_inputs $core_period
set_false_path -hold -from $asynchronous_inputs

# asynchronous output
# irq is a level that the host reads at any time. It is bounded to one core period.
set_max_delay -ignore_clock_latency -to [get_ports irq] $core_period
set_false_path -hold -to [get_ports irq]
