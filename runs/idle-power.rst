Idle power and the registers on the root clock
===============================================

The first routed layout missed both power ratios of the specification. With every
channel off and SPI active, the standard cells still drew 19.5% of their full-load
power, against a limit of 15%, and quarter-load core power was 41.1% of full load,
against 40%. Both figures come from the power script on the routed netlist with the
flow's own extraction, at the typical corner::

    run       cells mW  SRAMs mW   core mW
    idle         7.691     0.009     7.700
    quarter     17.842     2.924    20.766
    workload    39.496    11.089    50.585
    idle cells / full-load cells       19.5%   <= 15%  fail
    quarter core / full-load core      41.1%   <= 40%  fail (estimate)

All 116 clock gates of the engine and the SRAM wrappers were closed in idle, so we
looked at what hung on the root of the core_clk tree instead. The idle report split
as 3.6 mW in clock buffers, 2.6 mW in registers and 1.5 mW in logic. Counting the
sinks of the root tree's leaf buffers showed about 520 registers that load only on
host events but were clocked every cycle:

==================================================== =========
Registers                                            Count
==================================================== =========
register file settings, enables and noise staging    277
BIST sequencer                                       66
sample port table path (word, entry, address)        102
sample port theta snapshots                          64
SPI request address, data and read data              39
==================================================== =========

Fix
---

Each group now sits behind its own clock gate (the kit's latch gate with its scan
enable), opened only by the events that load it: a register write, a table or BIST
start, a table-done or noise-load pulse for the settings; start, busy or the done
pulse for the BIST sequencer; a table word moving for the table path; a FIFO entry
becoming visible for the theta snapshots; a pending SPI request for the request
registers. The function is unchanged, and the chip testbench and the unit
testbenches pass as before.

============================== ============ ============
Figure                         before       after
============================== ============ ============
idle cell power                7.691 mW     5.387 mW
full-load cell power           39.496 mW    37.604 mW
quarter-load core power        20.766 mW    18.602 mW
idle / full-load cells         19.5%        14.3%
quarter / full-load core       41.1%        38.2%
============================== ============ ============

The "after" column is the power script on the layout rebuilt from the commit
"Clock gates on registers that idle between host events". SRAM and core figures
are estimates, because the SRAM Liberty gives one typical energy per access. The
margin on the idle ratio is small (0.7 points); the clock buffers ahead of the
remaining gates are now most of what is left.
