Release 1.1 sign-off from a clean checkout
==========================================

signoff-5 is ``make signoff`` on a fresh clone of commit 76bf206 with an empty build folder:
synthesis, the layout stages, the GDS with seal ring and fill, one whole run of the sign-off
command with every check, the locked limits and the locked testbenches, and then the project's
own scripts on the same layout. The synthesized netlist and the final DEF came out byte for
byte equal to the working build of commit fac92ca, whose power and timing figures the records
"Event gates and a parked operand select" and the run table give.

Sign-off run
------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  placement    3 of 3 items passed, 38 s
    PASS  antenna      1 of 1 items passed, 81 s
    PASS  crossings    12 of 12 items passed, 114 s
    PASS  grid         11 of 11 items passed, 160 s
    PASS  parasitics   3 of 3 items passed, 367 s
    PASS  electrical   19 of 19 items passed, 368 s
    PASS  corners      12 of 12 items passed, 368 s
    PASS  slack        39 of 39 items passed, 392 s
    PASS  equiv        6 of 6 items passed, 724 s
    PASS  constrained  19 of 19 items passed, 1133 s
    PASS  clocks       22 of 22 items passed, 1133 s
    PASS  sdc          22 of 22 items passed, 1133 s
    PASS  exceptions   3 of 3 items passed, 1133 s
    PASS  bench        17 of 17 items passed, 1234 s
    PASS  coverage     3 of 3 items passed, 1318 s
    PASS  gatesim      24 of 24 items passed, 1328 s
    PASS  macros       19 of 19 items passed, 1345 s
    PASS  power        5 of 5 items passed, 1380 s
    PASS  routing      6 of 6 items passed, 1470 s
    PASS  ir           2 of 2 items passed, 1479 s
    PASS  mutants      2 of 2 items passed, 1570 s
    PASS  lvs          27 of 27 items passed, 2006 s
    PASS  drc          3 of 3 items passed, 3241 s
    PASS  rtl          7 of 7 items passed, 6454 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sfm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures that moved since release 1.0 are in the README's release 1.1 table. The worst
func setup slack (+0.009 ns at the slow corner) lies on the SPI read crossing from
``request_addr`` to ``spi_read_data`` under its one-period maximum delay. The flow's own
extraction times that path at +0.580 ns, and its nets carry slews up to 2.1 ns at the slow
corner, so the flow's repair did not see it as critical.

Project's own scripts
---------------------

After the sign-off run, ``make signoff`` ran the project's scripts on the same build, and
each passed: the floorplan and scan check, the clock tree report, scan shift (``SCAN SHIFT
PASS: 16 of 16 chains``), scan capture (``SCAN CAPTURE PASS: 16 of 16 chains pass after 3
captures``), the four-state reset on the RTL and both netlists (``RESET PASS``) and power
(``POWER PASS``, idle 7.9%, quarter load 35.3%).

Coverage over all testbenches is 99.4% of lines and 98.1% of branches, and 99.2% and 97.6% by
the chip testbench alone. One new branch is not reached: the else arm of the offer load's guard
inside its gated clock (``rtl/sample_port.sv``), which the gate's own enable makes unreachable
outside scan shift. The netlist-against-RTL check passed, with 339 of 27,487 compare points
resting on 20,000 random cycles (the multipliers' partial-product registers), in 6,454 s.

Release run
-----------

The release run (``signoff run signoff/sfm_chip.toml --release``) first ran beside signoff-5 in
the session that made it, and the kernel's out-of-memory killer ended it after thirteen checks,
because the two runs' RTL checks each held about 17 GB. It then ran alone on a new fresh clone of
commit 76bf206, after ``make gds`` had rebuilt the die there from an empty build folder. The
synthesized netlist and the layout came out as signoff-5's, and so did every figure of the run.
It printed SIGNOFF PASS with nothing open::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  placement    3 of 3 items passed, 23 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  grid         11 of 11 items passed, 60 s
    PASS  antenna      1 of 1 items passed, 62 s
    PASS  crossings    12 of 12 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 149 s
    PASS  parasitics   3 of 3 items passed, 188 s
    PASS  electrical   19 of 19 items passed, 188 s
    PASS  corners      12 of 12 items passed, 189 s
    PASS  slack        39 of 39 items passed, 189 s
    PASS  constrained  19 of 19 items passed, 376 s
    PASS  sdc          22 of 22 items passed, 376 s
    PASS  clocks       22 of 22 items passed, 376 s
    PASS  exceptions   3 of 3 items passed, 426 s
    PASS  routing      6 of 6 items passed, 892 s
    PASS  bench        17 of 17 items passed, 906 s
    PASS  coverage     3 of 3 items passed, 922 s
    PASS  macros       19 of 19 items passed, 924 s
    PASS  power        5 of 5 items passed, 955 s
    PASS  ir           2 of 2 items passed, 1033 s
    PASS  gatesim      24 of 24 items passed, 1072 s
    PASS  drc          3 of 3 items passed, 1094 s
    PASS  mutants      2 of 2 items passed, 1342 s
    PASS  lvs          27 of 27 items passed, 1624 s
    PASS  rtl          7 of 7 items passed, 6031 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sfm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release the extra testbenches (the BIST fault bench and the clock-enable edge bench) do not
count for coverage and mutants, so these rest on the chip testbench alone and use the release
bars:

================= =============================== ==========================
Item              Release run                     Bar
================= =============================== ==========================
Lines             99.168% (954 of 962)            at least 90%
Branches          97.561% (360 of 369)            at least 90%
Mutants, all      27 of 30 (90%), 2 more proved   at least 85%
                  equivalent
Mutants, control  17 of 20 (85%), 1 more proved   at least 70%
                  equivalent
================= =============================== ==========================

The three control survivors are the ``u_harm`` collar's ``wen_q`` inverted (also a survivor of
signoff-5, see the specification's test plan), the ``DRAIN`` case match of the BIST controller
inverted and ``bist_op[0]`` stuck at 1 in the ``u_harm`` collar's background inversion. The same
draw in signoff-5, which counts the extra testbenches, caught the last two (19 of 20). The DRC check took
1,094 s against signoff-5's 3,241 s, since at a release of over 10,000 cells sign-off leaves out
the kit's extra rules (its note says so); every rule of the kit's main deck and the fill density
ran in both.

Same build: hand-off and power
------------------------------

``make handoff`` and ``make handoff-check`` ran on the release run's build after it, with the
release run's parasitics and timing. The read-back passed 86 of 86 checks, and the manifest names
commit 76bf206 with a clean tree. The result bus timed from ``res_clk`` in the model agreed with
sign-off's own windows within 0.006 ns at every corner; the integration notes give the windows.
The pad table of the integration notes, written again from the same final DEF, is unchanged but
for the layout that it names.

``make power-doc`` on the same build, with the release run's drop analysis, wrote the generated
tables and the drop map of the power document: idle 7.9% (2.845 of 36.128 mW) and quarter load
35.3% (16.687 of 47.216 mW), the figures of signoff-5, and a drop of 3.05 mV on VDD and 2.89 mV on
VSS. The power script itself (``POWER PASS``) ran again as part of that target.
