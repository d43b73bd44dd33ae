Where idle power goes
=====================

With every channel off and SPI active, release 1.0's standard cells drew 5.47 mW, 14.8% of
their full-load power. We split that figure by clock branch and tree level before changing
the design. ``scripts/power_breakdown.py`` (``make power-breakdown POWER_RUN=idle``) traces
the core_clk, smp_clk and spi_sclk trees from their pads through buffers, inverters, clock
gates and the divider's test mux. It puts each tree cell under the gate nearest above it,
splits the buffers above every gate by what they feed, and charges each logic cell to the
toggling registers and ports that drive it. The figures below are the power script's idle
table on the signoff-4 layout of commit a3c1597.

============================================================ ===== ========
Group (idle run)                                             Cells mW
============================================================ ===== ========
Logic                                                        40690 1.472
core_clk buffers above every gate, feeding free registers     274  1.431
core_clk free-running registers                               444  1.139
core_clk buffers above every gate, feeding both                31  0.806
core_clk buffers above every gate, feeding gates only          12  0.211
smp_clk and spi_sclk trees and registers                      342  0.258
Clock gates, all 121                                          121  0.072
Registers and buffers behind gates                          13012  0.083
All cells                                                   51998  5.472
============================================================ ===== ========

The tree's 15 levels hold 2,745 buffers, and the three unit gates sit at levels 4 to 6 with
4,200 registers behind them. Those gates and the 38 other root-level gates are closed in
idle, so everything behind them draws 0.08 mW together. Raising the gates further up the
tree cannot save more than the 0.21 mW of buffers that feed only gates.

Two groups carry nearly all of the rest.

Free-running registers (2.57 to 3.4 mW). The 444 registers on the ungated clock draw 1.14 mW
at their own clock pins, and the 274 buffers that reach only them draw another 1.43 mW. Part
of the 0.81 mW of shared buffers is theirs too. Only about half of them have to see every
edge. The rest load on events that do not happen in idle:

=========================================================== =========
Registers on the free clock that load only on events        Count
=========================================================== =========
BIST collar control and compare, 10 in each of 9 wrappers    90
SRAM wrapper control (request, enables, read pending)         45
Sequencer fresh flags, one per channel                        64
Offered sample and theta                                      24
Drop counter                                                  16
=========================================================== =========

Their loads follow from state that is already at hand: BIST running or its pipeline not
empty, a request or a read on its way, any channel enabled or a flag still clear, an offer
that the sequencer can accept, a drop or a clear. The synchronizers, the slot and grid
counters, the theta accumulator, the FIFO read side, the channel tag and prefetch registers
and the result port's registers must keep running.

Logic on the slot phase (1.23 of the 1.47 mW of logic). The operand multiplexers in front of
the six multipliers decode the slot phase alone, so in idle they still step through the
delay-line taps every cycle and pass them to operand registers whose gates stay closed. With
the taps holding data from earlier updates (random at power-up), their outputs toggle at the
slot rate. The rest of the logic (FIFO pointers, theta, the divider, the sample pads) is
under 0.03 mW per source.

The smp_clk and spi_sclk domains draw 0.26 mW and stay as they are, since the sample port
must keep accepting words and the host interface must answer.

Decision
--------

The release 1.1 change follows the table. It gates the five groups of event-loaded registers
above with enables built from the conditions that load them, and it selects a product's
operands only while its update is in flight, on the sequencer's own valid bits. Raising the
unit gates is left out, since they are already closed in idle and the buffers ahead of them
draw 0.21 mW.

Seen to fail: given a power table with one instance removed, the script stops with
``power breakdown: 1 cells have no power, first _42887_`` and exit code 1.
