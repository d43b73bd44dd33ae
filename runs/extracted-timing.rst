Timing on extracted wires and the repair stage
===============================================

The trial's final stage reported 20 SRAM data pins missing hold after extraction (-0.35 ns at
the fast corner, -0.85 ns at the slow one) although the global route estimate had shown
+0.08 ns. We found that those figures were timed without any wires. The stage ran
``extract_parasitics`` but never read the result back, and the router hands an extraction to
the timer only through ``write_spef`` and ``read_spef``. Timed on its own SPEF, the same trial
database met hold on that path by 0.45 ns::

    u_core.u_cov2.u_access.din_q[31] -> u_core.u_cov2.u_sram/A_DIN[31], fast corner
    no wires                 -0.35  slack (VIOLATED)
    placement estimate        0.26  slack (MET)
    extracted                 0.45  slack (MET)

On the extracted trial, one SRAM pin still missed hold (``u_st1`` ``A_DIN[28]``, -0.15 ns) and
the reset recovery group missed setup by 0.17 ns.

Fix
---

The final stage now writes its views, extracts, and reads the SPEF back before it reports. A
repair stage (``flow/eco.tcl``) sits between routing and the final stage. It extracts the
routed design, repairs limits, setup (0.1 ns in hand) and hold (0.05 ns in hand) on the
extracted wires inside an incremental global route, and routes the changed nets again. The
margins cover the step from one nominal extraction to sign-off, which reads the slow corner
with the largest RC and the fast corner with the smallest.

The worst path after routing was the asynchronous assertion of ``rst_n`` into the recovery
checks of the register resets, a chain of small buffers behind the pad::

    rst_n (in)                    2.14 ns   port driver into the bond pad, 1.86 pF
    ... 28 buffers ...
    u_cov2.u_access.read_pending/RESET_B   8.44 ns arrival, 8.37 ns required
    slack -0.06 ns (VIOLATED)

Note that 2.14 ns of it is the board driver charging the bond pad. The router's extraction
counts the pad's 70 x 70 um stacked plate as wire, and the estimates before it do not.

======================== ============ ============ ============ ============ =========
Stage (final run)        setup WNS    setup TNS    hold WNS     hold WNS     cells
                         slow (ns)    slow (ns)    fast (ns)    slow (ns)
======================== ============ ============ ============ ============ =========
4_cts, placement wires   +0.769       0            +0.100       +0.188       49,304
5_global_route           +0.674       0            +0.054       +0.097       50,367
5_route, extracted       -0.065       -0.51        +0.005       +0.031       50,377
5_eco, extracted         +0.164       0            +0.100       +0.227       50,560
6_final, extracted       +0.164       0            +0.100       +0.227       50,560
======================== ============ ============ ============ ============ =========

The repair added 183 hold buffers and resized three cells, and the changed nets routed with no
violation in two seconds. Hold at global route was judged with a margin of 0.1 ns, which put
832 hold buffers in at that stage, on top of 2,451 from the clock tree stage. We did not try a
smaller margin there. The trial figures come from its own build, the others from the final
build of this change.
