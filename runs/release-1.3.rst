Release 1.3 sign-off from a clean checkout
==========================================

signoff-8 and eco-2 are one ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
d420f48 with an empty build folder. It ran synthesis, the base's layout stages and GDS with seal
ring and fill, the patched sources, the synthesis of the patched RTL, the metal-only change on
the base's final database and its GDS, and then one whole sign-off run of each configuration
with the release bars, the base's (signoff-8) first and the change's (eco-2) after it. The
project's own scripts then ran on both layouts. Both final DEFs came out byte for byte equal to
the builds of commit 185e2c6, on which eco-1 and the base's record run had been made, and the
synthesized netlist too.

A whole run takes 1.7 hours on this machine, and two cannot run side by side (record "Sign-off
of the release 1.3 base and its metal-only change"). So the clean-checkout runs were made with
``--release`` and are also the release runs. Their record checks compared each run's figures
with ``runs/signoff.csv``, whose base rows a ``--record`` run of the bench, size, routing, slack,
power, constrained, exceptions, sdc and placement checks wrote on the 185e2c6 base (committed
in d420f48), and whose ECO rows eco-1 wrote.

signoff-8, base layers
----------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 164 s
    PASS  bench        17 of 17 items passed, 895 s
    PASS  coverage     3 of 3 items passed, 934 s
    PASS  mutants      2 of 2 items passed, 1221 s
    PASS  drc          3 of 3 items passed, 1472 s
    PASS  lvs          27 of 27 items passed, 1638 s
    PASS  rtl          7 of 7 items passed, 5999 s
            note: not a full proof: 343 of 27487 compare points rest on 20000 random cycles
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sfm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other 20 checks passed as well and are left out above. The base is the first layout of
release 1.3 to pass a whole run: signoff-7 had been stopped for want of memory.

eco-2, the metal-only change
----------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  slack        39 of 39 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  frozen       9 of 9 items passed, 188 s
    PASS  bench        17 of 17 items passed, 1682 s
    PASS  drc          3 of 3 items passed, 1817 s
    PASS  lvs          27 of 27 items passed, 2279 s
    PASS  mutants      2 of 2 items passed, 2889 s
    PASS  rtl          7 of 7 items passed, 6320 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sfm_chip_eco: 31 passed; not applicable: rebuilt, levels, faults

The other 19 checks passed as well and are left out above. The frozen check kept the base
layers, pins, pin order and outline, with no cell added, removed, resized or moved and 41 nets
rerouted (goal at most 49). rtl compared with the patched RTL and rested 341 of 27,493 points on
random cycles.

Figures
-------

============================================= ===================== =====================
Figure                                        signoff-8 (base)      eco-2 (ECO die)
============================================= ===================== =====================
func setup WNS, slow                          +0.617 ns             +0.617 ns
func hold WNS, fast                           +0.099 ns             +0.099 ns
shift setup WNS, slow                         +0.436 ns             +0.426 ns
Cells, cell area                              52,733; 964,439 um2   52,733; 964,439 um2
Sign-off power check                          73.41 mW              73.44 mW
Static drop VDD, VSS                          3.00, 2.70 mV         3.00, 2.70 mV
Coverage, lines and branches                  99.169%, 97.574%      99.178%, 97.878%
Mutants, all and control draw                 27 of 30, 17 of 20    27 of 30, 17 of 20
rtl points on random cycles                   343 of 27,487         341 of 27,493
Latency worst, cycles per update              82, 8.00              82, 8.00
============================================= ===================== =====================

Coverage and mutants are those of the chip testbench alone, as the sign-off command counts them
in a release run (release 1.2's release run: 99.168%, 97.561%, 27 of 30, 17 of 20). The ECO's
figures come from the patched chip testbench.

Project's own scripts and hand-off
----------------------------------

After the two runs the same ``make signoff`` ran the project's scripts on both layouts, and
all passed: the floorplan and scan check (with the spare islands), the clock tree report of the
base, scan shift through the 16 chains, scan capture, the four-state reset simulation on the RTL
and both netlists (patched testbench on the ECO) and the power ratios. ``make eco-handoff`` and
``make eco-handoff-check`` then ran on the release build and read every view of the ECO die
back::

    PASS  result slow_1p08V_125C: data-valid window of 17 outputs against sign-off's, worst -0.007 ns
    handoff read-back: every view read back

with 86 checks passed and 0 failed.

What was not run
----------------

No plain (non-release) whole run was made on d420f48 apart from these two, and the base's record
figures come from the 185e2c6 layout, which the release build reproduced byte for byte. The
unit testbenches are not part of ``make signoff``.
