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

The release run (``signoff run signoff/sfm_chip.toml --release``) was started on the same
checkout and build while signoff-5 ran. The two runs' RTL checks each held about 17 GB. The
release run's processes had been given the highest out-of-memory score so that signoff-5 would
be kept, and the kernel's out-of-memory killer ended the release run about 27 minutes in, after its
lock, design, size, placement, structure, grid, antenna, crossings, equiv, parasitics,
electrical, slack and corners checks had passed. It was not run again in this session, because
it takes about 95 minutes alone. Release 1.1 therefore rests on signoff-5, and the release run
is open.
