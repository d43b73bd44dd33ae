Clock tree and the cost of gating
=================================

The tree is built on the placed design with sink clusters of at most eight registers (the
kit's fanout limit), clusters at most 60 um across and a skew bound of 0.3 ns. The tree
builder's own figure for core_clk is 2.64 to 2.93 ns of latency, 290 ps of skew and at most
85 ps of slew at a register. The core clock
has three levels of gating in the RTL: a gate per unit near the root, a gate per pipeline stage
group, and gates per SRAM wrapper for its macro, its input registers and its read registers.
``scripts/clock_tree.py`` (``make clock-tree``) reads the clock stage's sink table and its
setup paths with both clock paths written out, and reports the figures below.

Insertion delay and skew of the final build (the layout of signoff-2, clock tree stage,
placement wires):

========= ====== ================== =============== ================== ================
Clock     Sinks  Late insertion     Late skew (ns)  Early insertion    Early skew (ns)
                 slow corner (ns)                   fast corner (ns)
========= ====== ================== =============== ================== ================
core_clk  8,064  2.780 to 3.086     0.306           1.139 to 1.311     0.172
res_clk   17     5.203 to 5.281     0.078           2.081 to 2.127     0.046
smp_clk   213    1.031 to 1.119     0.088           0.387 to 0.442     0.055
spi_sclk  73     1.558 to 1.604     0.046           0.686 to 0.705     0.019
========= ====== ================== =============== ================== ================

The tree of core_clk has 15 levels. The result registers' clock is the core clock divided by
four, taken from the falling edge, so their insertion counts from that edge and includes the
divider register and the test-mode mux.

Registers by the gates above them (core_clk): 427 free, 198 behind a unit gate only, 1,672
behind a stage group gate only, 4,002 behind a unit gate and a stage group gate, and 1,765
behind an SRAM wrapper's gate. The tree balances all five branches to within 0.01 ns of mean
insertion, so the depth of gating itself costs no skew on average.

Where gating costs setup margin, among the 300 worst setup paths within 1 ns of the worst
(0.980 ns)::

    core_clk  stage        -> unit > stage    83 paths  worst 0.990  mean skew +0.190  largest +0.280
    core_clk  unit > stage -> stage           15 paths  worst 1.100  mean skew +0.209  largest +0.260
    core_clk  stage        -> stage          101 paths  worst 0.980  mean skew +0.070  largest +0.170
    core_clk  sram         -> sram            57 paths  worst 1.000  mean skew -0.079

Between stage groups the tree costs about 0.2 ns, on 144 paths up to 0.28 ns, most where one
side hangs off a unit gate and the other off the root. Inside one stage group it costs 0.07 ns,
and the SRAM paths gain 0.08 ns, since the macro clock comes late through its own gate. In the
build before (48 um channel, first repair stage), two paths into the stage group gates of the
multipliers also came within the window. A gate samples its enable on its own clock pin, about
0.8 ns higher in the tree than its registers, so those paths (the sequencer's slot phase into
each multiplier's gate) lost 0.83 ns. They met by 1.03 ns.

Seen to fail: with a sink table cut short in the middle of a line the script stops with
``clock tree: bad_sinks.txt:32: expected 7 fields, found 3`` and exit code 1.

Release 1.1 tree
----------------

Release 1.1 aims the leaves at a 0.13 ns slew and adds five event gates (record "Event gates
and a parked operand select"). On its layout (commit fac92ca, clock tree stage, placement
wires) ``make clock-tree`` gives:

========= ====== ================== =============== ================== ================
Clock     Sinks  Late insertion     Late skew (ns)  Early insertion    Early skew (ns)
                 slow corner (ns)                   fast corner (ns)
========= ====== ================== =============== ================== ================
core_clk  8,064  2.688 to 2.833     0.145           1.091 to 1.224     0.133
res_clk   17     5.139 to 5.231     0.092           2.060 to 2.132     0.072
smp_clk   213    1.031 to 1.110     0.079           0.396 to 0.426     0.030
spi_sclk  73     1.670 to 1.707     0.037           0.722 to 0.744     0.022
========= ====== ================== =============== ================== ================

The core_clk tree has 12 levels and 2,780 buffers (release 1.0: 15 and 2,745), and core_clk
skew fell from 0.306 to 0.145 ns. 188 registers stay on the root. Between registers behind
different gating the tree now costs up to 0.21 ns of setup margin, on 116 paths within 1 ns
of the worst (0.780 ns at this stage).
