Event gates and a parked operand select
=======================================

The idle breakdown of release 1.0 (record "Where idle power goes") left two things to fix:
about 240 registers that load only on events but took every core clock edge, together with
the buffers that reached only them, and the operand multiplexers that stepped through the
delay-line taps with the slot phase while no update was in flight. Release 1.1 gates the
registers (BIST collar control, SRAM wrapper control, the sequencer's fresh flags, the offered
sample and theta, the drop counter) and parks the operand select phase between updates. The
specification's power section lists each gate with its enable.

Builds
------

Every build below starts from the same placement flow and is measured with ``make power`` on
its final stage at the typical corner. WNS and hold are the flow's own figures on its
extraction (slow setup, fast hold).

========================================== ====== ====== ====== ====== ======== ======== =========
Build                                      Idle   Full   Idle   Quarter WNS (ns) Hold     Tree
                                           (mW)   (mW)   ratio  ratio           (ns)     levels
========================================== ====== ====== ====== ====== ======== ======== =========
release 1.0 (a3c1597)                      5.470  36.989 14.8%  38.5%  +0.748   +0.099   15
event gates, selects qualified per product 2.888  37.213 7.8%   35.2%  +0.394   +0.096   15
same, sink clusters of 100 um              3.015  37.565 8.0%   35.5%  +0.777   +0.081   15
same, sink clusters of 40 um               2.841  38.409 7.4%   35.2%  +0.928   +0.101   15
same, leaves aimed at 0.13 ns              2.720  37.136 7.3%   34.7%  +0.584   +0.106   13
event gates, no operand change             4.509  36.648 12.3%  37.7%  +0.827   +0.086   15
parked select phase, leaves at 0.13 ns     2.845  36.128 7.9%   35.3%  +0.580   +0.092   12
========================================== ====== ====== ====== ====== ======== ======== =========

The last row is the layout of commit fac92ca and of release 1.1.

The first build met the idle target at once, but its full-load cell power was 0.22 mW over
release 1.0's, which the release may not exceed. Its logic drew 1.0 mW more at full load,
although the registers toggled exactly as before, and the total net capacitance of the
extraction was 4% higher. The build without any operand change showed where it came from:
with each product's select qualified by its own stage valid bit, synthesis built different
multiplexers, and full load rose by 0.57 mW on otherwise equal RTL. Parking the select phase
on a value that matches no product keeps release 1.0's multiplexers and adds one 4-bit
multiplexer ahead of them. That recovered full-load power and kept the idle saving.

The clock tree's leaves had aimed at the libraries' 84 ps, well under the 0.15 ns limit at
the clock pins, with 2,757 buffers and a skew of 401 ps. Wider clusters took fewer buffers but
more leaf wire, and cost clock power, and narrower clusters cost more still. Aiming the
leaves at 0.13 ns took smaller buffers and fewer levels and brought skew to 135 ps. The final
tree has 2,780 buffers in 12 levels, with 138 ps of skew and at most 130 ps of slew at a
register in the flow's timing.

Before and after
----------------

========================================== ================ ================ =================
Group of the idle run (mW)                 release 1.0      release 1.1      change
========================================== ================ ================ =================
Logic                                      1.472            0.278            -1.194
Buffers above every gate, free registers    1.431            0.560            -0.871
Free-running registers                     1.139            0.538            -0.601
Buffers above every gate, both             0.806            0.502            -0.304
Buffers above every gate, gates only       0.211            0.547            +0.336
All cells                                  5.472            2.845            -2.627
========================================== ================ ================ =================

The buffers that feed only gates grew, because the 21 new gates hang on the trunk. The gate
enables have 1.58 ns or more of setup slack at the slow corner (``make gate-enables``), the
least on a multiplier gate that release 1.0 already had, and 2.56 ns on the new gates.

What was not done
-----------------

No gate was raised up the tree, and no trunk was built by hand. The breakdown showed the
unit gates already closed in idle, with 0.21 mW in the buffers ahead of them, so raising
them could not give the margin. The 205 registers that stay on the free clock (the slot and
grid counters, theta, the synchronizers, the FIFO read side, the channel tag and prefetch
registers, and the result port's registers on the divided clock) and the buffers that reach
them still draw about 1.6 mW in idle.
