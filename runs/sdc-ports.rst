Port budgets at the pins and hold in shift mode
===============================================

A sign-off run of the timing checks on the routed design (48 um channel, repair stage) passed
slack, electrical, clocks, constrained and exceptions, and failed ``sdc``::

    fail input_delay/func: smp_data[0], ... : [0.9954, 31] ns against the pin edge at
         slow_1p08V_125C (min at most 0, max at least 30); spi_cs_n, spi_mosi: [1.476, 21.48] ns
    fail output_delay/func: spi_miso: [-1.476, 18.52] ns against the pin edge
    fail input_delay/shift: smp_data[0], ...: [2.796, 10.8] ns against the pin edge (max at least 8)
    fail output_delay/shift: res_data[0], ...: [-2.796, 5.204] ns against the pin edge
    figures: setup_slack_ns=0.30889 hold_slack_ns=0.032811

The constraints gave the port budgets from the registers' mean clock arrival. Every port of the
die sits on a pad, and at a pad sign-off holds the budget to the clock's edge at its pin, where
the board and the tester see it. Counted from the mean arrival, the sample bus lost up to
1.0 ns of its 30 ns, the SPI pins 1.5 ns and the scan pins 2.8 ns.

Fix
---

Both SDC files now set the port delays against the clock itself (``-clock smp_clk`` and so on),
which OpenSTA counts from the edge at the clock pin. The minimum input delay of 0 at the pin
then reaches registers whose clock comes 1 to 3 ns later, so the inputs need hold delay. In the
functional mode the layout's repairs see it. The scan inputs only matter in shift mode, which
the layout did not time, so the repair stage now runs twice: once with the functional
constraints and once with the shift constraints.

================================= ============ ============ ============ ============
Stage (flow's extraction)         setup WNS    setup TNS    hold WNS     hold WNS
                                  slow (ns)    slow (ns)    fast (ns)    slow (ns)
================================= ============ ============ ============ ============
5_route, functional               -0.688       -25.55       -0.010       +0.012
5_eco, functional                 -0.038       -0.04        +0.075       +0.214
5_eco, shift                      -1.620       -140.12      +0.107       +0.332
5_eco_shift, shift                -1.440       -90.04       +0.107       +0.332
6_final, functional               -0.047       -0.05        +0.075       +0.214
================================= ============ ============ ============ ============

These figures are not to be trusted. With the sign-off SDC procedures gone from the SDC, the stages
behind the clock tree read the constraints again and left every clock ideal, and the build
went to signoff-1 that way, where hold in shift mode failed at the chain heads by 2.55 ns
(see the sign-off record). Every failing path in this table starts at ``rst_n`` and ends on a
reset pin (the recovery check under the 8.695 ns bound). The flow's extraction puts 2.14 ns on the port itself, the
board driver charging the bond pad plate, which sign-off's extraction does not see. In shift
mode the test-mode bypass of the reset synchronizers sends ``rst_n`` to every register, so the
path is longer there. With propagated clocks and the port nets at their pin loads, the final
build meets it in both modes (sign-off record).
