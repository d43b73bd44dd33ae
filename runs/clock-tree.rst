Clock tree and the cost of gating
=================================

The tree is built on the placed design with sink clusters of at most eight registers (the
kit's fanout limit), clusters at most 60 um across and a skew bound of 0.3 ns. The core clock
has three levels of gating in the RTL: a gate per unit near the root, a gate per pipeline stage
group, and gates per SRAM wrapper for its macro, its input registers and its read registers.
``scripts/clock_tree.py`` (``make clock-tree``) reads the clock stage's sink table and its
setup paths with both clock paths written out, and reports the figures below.

Insertion delay and skew (final run, clock tree stage, placement wires):

========= ====== ================== =============== ================== ================
Clock     Sinks  Late insertion     Late skew (ns)  Early insertion    Early skew (ns)
                 slow corner (ns)                   fast corner (ns)
========= ====== ================== =============== ================== ================
core_clk  8,064  3.073 to 3.321     0.248           1.381 to 1.521     0.140
res_clk   17     5.326 to 5.385     0.059           2.206 to 2.235     0.029
smp_clk   213    1.034 to 1.112     0.078           0.382 to 0.446     0.064
spi_sclk  73     1.639 to 1.702     0.063           0.695 to 0.721     0.026
========= ====== ================== =============== ================== ================

The tree of core_clk has 14 levels. The result registers' clock is the core clock divided by
four, taken from the falling edge, so their insertion counts from that edge and includes the
divider register and the test-mode mux.

Registers by the gates above them (core_clk): 941 free, 198 behind a unit gate only, 1,158
behind a stage group gate only, 4,002 behind a unit gate and a stage group gate, and 1,765
behind an SRAM wrapper's gate. The tree balances all five branches to within 0.11 ns of mean
insertion, so the depth of gating itself costs little skew.

Where gating costs setup margin, among the 300 worst setup paths within 1 ns of the worst
(0.770 ns)::

    core_clk  stage  -> unit > stage         139 paths  worst 0.810  mean skew +0.173  largest +0.220
    core_clk  stage  -> stage                102 paths  worst 0.770  mean skew +0.085  largest +0.200
    core_clk  root   -> enable of stage gate   2 paths  worst 1.030  mean skew +0.800  largest +0.830
    core_clk  sram   -> sram                  20 paths  worst 0.870  mean skew -0.124

The largest cost is at the clock gates' enables. A stage group gate samples its enable on its
own clock pin, which sits about 0.8 ns higher in the tree than the registers behind it, so the
enable logic (the sequencer's slot phase into each multiplier's gate) loses 0.8 ns of the
period. These paths still meet by 1.03 ns. The second cost is between stage groups. Paths from
a stage group that hangs straight off the root into one behind a unit gate lose about 0.17 ns,
because the tree clocks the deeper branch slightly early. The SRAM paths gain 0.12 ns, since
the macro clock comes late through its own gate.

Seen to fail: with a sink table cut short in the middle of a line the script stops with
``clock tree: bad_sinks.txt:32: expected 7 fields, found 3`` and exit code 1.
