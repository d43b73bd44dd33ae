Release 1.4 sign-off from a clean checkout
==========================================

signoff-9 and rev3-2 are one ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
f1da0a5. It rebuilt synthesis of the base RTL and of both revisions' patched copies, the base's
layout stages and GDS with seal ring and fill, the metal-only change of revision 2 on the base's
final database and that of revision 3 on revision 2's, with their GDS, and then ran one whole
sign-off of each configuration with the release bars, the base's (signoff-9) first and revision
3's (rev3-2) after it. The project's scripts ran on both layouts beside them.

A first call at 20:28 UTC on 24 December 2026, with ``--release`` alone, was stopped after four
minutes, in the layout stages, and the build folder emptied again so that ``--record`` could be
added. The next call of the target on the empty build folder, at 20:32 UTC, passed ``--release
--record``. It built every stage from nothing (38 minutes, three GDS side by side) and then
stopped at both sign-off commands before any check ran, since the sign-off command refuses to
write the record in a release run ("CI and releases compare figures with the record; write it
in a run of your own"). The scripts on both layouts passed in that call. The target was called
again with ``--release`` alone at 21:11 on the same clone: every build stage found its inputs'
hashes unchanged and reported "up to date", so the two sign-off runs and the scripts read the
builds of the first call. No file of the clone was edited in between.

The builds equal those on which the records were made::

    19a712a6cba8fdb0e40fa3c6d0a2830ecea8a64ef09348c32d67e19aa9f2b2c1  base final DEF
    2dbebe75610a2c75bdec37da1d831a4729566e39b51241fc791c049783ba5e01  revision 2 final DEF
    0cacc607ecbf7332d6beecc56f22ed7f66fd835fd16ac18951aa9ab5d713a1e5  revision 3 final DEF

The base's DEF equals release 1.3's release build (commit d420f48), revision 2's equals release
1.3's eco-2 layout byte for byte, and revision 3's equals the build of commit caa51c7 on which
rev3-1 ran. The synthesized netlists of the base and of revision 3 equal those of that build
too. The GDS files were not compared with earlier builds (their files differ byte for byte); DRC and
LVS ran on them again in both runs below, and the mask comparison below compares the two
revisions' GDS of this build.

signoff-9, base layers
----------------------

The run took 100 minutes, the rtl check 6,059 s of it::

    PASS  slack        39 of 39 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 461 s
    PASS  bench        17 of 17 items passed, 680 s
    PASS  coverage     3 of 3 items passed, 855 s
    PASS  drc          3 of 3 items passed, 1010 s
    PASS  gatesim      24 of 24 items passed, 1101 s
    PASS  mutants      2 of 2 items passed, 1167 s
    PASS  power        5 of 5 items passed, 1200 s
    PASS  ir           2 of 2 items passed, 1277 s
    PASS  lvs          27 of 27 items passed, 1458 s
    PASS  rtl          7 of 7 items passed, 6059 s
            note: not a full proof: 343 of 27487 compare points rest on 20000 random cycles
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sfm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other 19 checks passed as well and are left out above.

rev3-2, metal revision 3
------------------------

The run took 129 minutes, the rtl check 7,673 s of it; revision 3's record run below shared the machine
during its first 22 minutes, and its constrained, bench and lvs checks took longer than
signoff-9's::

    PASS  slack        39 of 39 items passed, 212 s
    PASS  frozen       9 of 9 items passed, 220 s
    PASS  equiv        6 of 6 items passed, 2270 s
    PASS  bench        17 of 17 items passed, 2314 s
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 2375 s
    PASS  gatesim      24 of 24 items passed, 2385 s
    PASS  drc          3 of 3 items passed, 2401 s
    PASS  lvs          27 of 27 items passed, 3108 s
    PASS  power        5 of 5 items passed, 3438 s
    PASS  ir           2 of 2 items passed, 3540 s
    PASS  mutants      2 of 2 items passed, 4108 s
    PASS  rtl          7 of 7 items passed, 7673 s
            note: not a full proof: 339 of 27493 compare points rest on 20000 random cycles
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sfm_chip_rev3: 31 passed; not applicable: rebuilt, levels, faults

The other 19 checks passed as well and are left out above. The frozen check compared revision
3 with the base's final database: base layers, pins, pin order and outline unchanged, Cont and
TopVia1 to TopMetal2 unchanged, no cell added, removed, resized or moved, and 48 nets rerouted
(goal at most 61). rtl compared with revision 3's patched RTL, and equiv with its synthesis.

Figures
-------

============================================= ===================== ===================== =====================
Figure                                        signoff-9 (base)      eco-2 (revision 2)    rev3-2 (revision 3)
============================================= ===================== ===================== =====================
func setup WNS, slow                          +0.617 ns             +0.617 ns             +0.618 ns
worst ``request_addr`` to ``spi_read_data``   +0.828 ns             +0.825 ns             +0.826 ns
func hold WNS, fast                           +0.099 ns             +0.099 ns             +0.099 ns
shift setup WNS, slow                         +0.436 ns             +0.426 ns             +0.423 ns
Cells, cell area                              52,733; 964,439 um2   52,733; 964,439 um2   52,733; 964,439 um2
Sign-off power check                          73.41 mW              73.44 mW              73.44 mW
Static drop VDD, VSS                          3.00, 2.70 mV         3.00, 2.70 mV         3.01, 2.70 mV
Coverage, lines and branches                  99.169%, 97.574%      99.178%, 97.878%      99.178%, 97.878%
Mutants, all and control draw                 27 of 30, 17 of 20    27 of 30, 17 of 20    27 of 30, 17 of 20
rtl points on random cycles                   343 of 27,487         341 of 27,493         339 of 27,493
Latency worst, cycles per update              82, 8.00              82, 8.00              82, 8.00
Nets rerouted against the base (goal)         --                    41 (49)               48 (61)
============================================= ===================== ===================== =====================

Coverage and mutants are those of the chip testbench alone, as the sign-off command counts them
in a release run; revision 3's come from its patched copy, 965 of 973 lines and 369 of 377
branches. Revision 2's column is release 1.3's eco-2, since revision 2 was rebuilt here but not
signed off again. The worst ``request_addr`` to ``spi_read_data`` endpoints are read from each
run's slow-corner timing table (``timing/func/slow_1p08V_125C/sta.tsv`` in the sign-off folder);
revision 3's is bit 6 at +0.8256 ns and every other bit is at +0.863 ns or more.

Record runs
-----------

``signoff run CONFIG --record --only bench,size,routing,slack,power,constrained,exceptions,sdc,placement``
wrote the record of each configuration again, in runs of their own (``--out`` apart, the base's
from 22:16 to 22:28 UTC during signoff-9's rtl check, revision 3's from 22:41 to 23:14, the end
of signoff-9 and the start of rev3-2). They ran in the working checkout at the same commit, on its build folder,
whose final DEFs and synthesized netlists have the hashes above; the release runs in the clone
compared with the committed ``runs/signoff.csv`` and were not touched by them::

    SIGNOFF PARTIAL sfm_chip (not signed off): 9 passed; not applicable: record; ...
    SIGNOFF PARTIAL sfm_chip_rev3 (not signed off): 9 passed; not applicable: record; ...

Each wrote its 17 figures, and ``runs/signoff.csv`` came out byte for byte as committed: the
base's rows as release 1.3's record run wrote them, revision 3's as rev3-1 wrote them.

Project's own scripts and hand-off
----------------------------------

The same ``make signoff`` ran the project's scripts on both layouts, and all passed: the
floorplan and scan check with the 49 spare islands, the base's clock tree report, scan shift
through the 16 chains, scan capture after 3 captures, the four-state reset simulation on the
RTL, the synthesized and the final netlist (revision 3's patched copy on revision 3), and the
power ratios::

    base        idle cells 7.8% (2.817 of 36.142 mW), quarter core 35.2% (estimate)   POWER PASS
    revision 3  idle cells 7.8% (2.829 of 36.156 mW), quarter core 35.3% (estimate)   POWER PASS

``make rev3-handoff`` and ``make rev3-handoff-check`` then ran on the release build and read every
view of revision 3, the die that ships, back::

    PASS  result slow_1p08V_125C: data-valid window of 17 outputs against sign-off's, worst -0.007 ns
          result slow_1p08V_125C: res_clk high for 17.095 ns of 34.780 ns at its pin, outputs
          change -0.057 to +1.396 ns after its falling edge
    handoff read-back: every view read back

with 86 checks passed and 0 failed. ``make rev3-masks`` on the same build then compared revision 3's GDS with
revision 2's layer by layer::

    9 masks differ: Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5

with Activ, GatPoly, Cont, NWell, pSD and TopVia1 to TopMetal2 unchanged, as on rev3-1's build. The windows equal those of rev3-1's hand-off and of release
1.3's hand-off of revision 2, which the integration notes give.

What was not run
----------------

No plain (non-release) whole run was made on f1da0a5. ``make signoff-rev2`` was not run again:
release 1.3's eco-2 stands for revision 2, whose final DEF is unchanged. The unit testbenches,
the restart testbench among them, are not part of ``make signoff``; CI runs them.
