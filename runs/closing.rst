Closing sign-off run from a clean checkout
==========================================

signoff-4 is ``make signoff`` on a fresh clone of commit a3c1597 with an empty build folder:
synthesis, the layout stages, the GDS with seal ring and fill, one whole run of the sign-off
command with every check, and then the project's own scripts on the same layout. Synthesis
and every layout stage came out byte for byte equal to the working build (the synthesized
netlist, the placed and final DEF, and the fill step's window count), so the layout is the
freeze layout of signoff-3 with the new metal fill.

What changed since signoff-3
----------------------------

=================================== ============================== =================================
Item                                signoff-3                      signoff-4
=================================== ============================== =================================
Metal fill                          fixed tiles only               tiles, then pieces cut from the
                                                                   free lanes (record "Metal fill
                                                                   density in the densest logic")
Lowest 800 um window, Metal2        22.6% (fail)                   38.2%
Lowest 800 um window, Metal3        24.7% (fail)                   32.6%
Highest die density (Metal5)        56.1%                          55.9%
Netlist against RTL                 no verdict (signoff-1)         pass, patience 4
Drop analysis feed points           four typed-in points a rail,   one at each of the six core
                                    six of them in signal pads     supply pads of each rail
SRAM power in the drop              1.2 mW (duty-weighted)         10.6 mW (counted accesses)
Worst drop VDD, VSS                 3.24 mV, 2.58 mV               3.14 mV, 2.81 mV
Extra bench                         none                           BIST fault bench, five runs
Mutants                             27 of 30, 18 of 20             26 of 30, 20 of 20
=================================== ============================== =================================

Report
------

The sign-off command's summary, with its notes left out::

    signoff 1.6d: sfm_chip (block, ihp-sg13g2); logs in /var/cache/sfm-clean/signoff/sfm_chip
    PASS  slack        39 of 39 items passed, 136 s
    PASS  bench        17 of 17 items passed, 740 s
    PASS  coverage     3 of 3 items passed, 806 s
    PASS  gatesim      24 of 24 items passed, 857 s
    PASS  power        5 of 5 items passed, 873 s
    PASS  ir           2 of 2 items passed, 933 s
    PASS  mutants      2 of 2 items passed, 1029 s
    PASS  lvs          27 of 27 items passed, 1207 s
    PASS  drc          3 of 3 items passed, 2233 s
    PASS  rtl          7 of 7 items passed, 5123 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=74.577 period_ns=8.695 setup_slack_ns=0.16584 hold_slack_ns=0.067111 ...
    SIGNOFF PASS sfm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other 18 checks (lock, design, size, placement, structure, antenna, grid, crossings,
equiv, parasitics, electrical, corners, constrained, clocks, exceptions, sdc, routing, macros)
passed as well. ``make signoff`` took 108 minutes in all: about 14 for synthesis, layout and
GDS, 86 for the sign-off command, nearly all of it the rtl check (85 minutes), which ran
beside the others, and 7 for the project's scripts. The run's main figures:

============================== ===================================================
Figure                         signoff-4
============================== ===================================================
func setup, slow / typ / fast  +0.610 / +2.399 / +2.627 ns
func hold, slow / typ / fast   +0.224 / +0.143 / +0.067 ns
shift setup, slow              +0.166 ns (``rst_n`` recovery at 25 MHz)
shift hold, fast               +0.067 ns
power, workload window         74.58 mW (cells 43.15, SRAMs 11.85, pads 19.58)
static drop VDD / VSS          3.14 mV (0.26%) / 2.81 mV (0.23%)
mutants, all / control         26 of 30 / 20 of 20
coverage, lines / branches     99.4% / 98.1% with the BIST fault bench
DRC / LVS                      every rule of the kit's deck / 27 of 27
die area                       5,883,918 um2 (goal at most 5,884,000)
============================== ===================================================

Project scripts on the same layout
----------------------------------

``make signoff`` then ran the project's scripts on the same build, and each passed::

    floorplan and scan targets met
    SCAN SHIFT PASS: 16 of 16 chains
    SCAN CAPTURE PASS: 16 of 16 chains pass after 3 captures
    RESET PASS                      (RTL, synthesized and routed netlist)
    ratio                             figure   target  result
    idle cells / full-load cells       14.8%   <= 15%  pass
    quarter core / full-load core      38.5%   <= 40%  pass (estimate)
    POWER PASS

The clock tree report gives core_clk 8,064 sinks with a late insertion delay of 2.69 to
3.04 ns at the slow corner. Fast-corner hold kept its 67 ps in both modes, since no layout
stage changed.

Idle power is the tightest target. The power script had given 14.3% on the layout that first
carried the host-event clock gates, and gives 14.8% on this one, 0.2 points under the limit.
The freeze layout was built after that measurement, with the reset bypass multiplexers and
a longer testbench in between, and the difference was not traced further. The clock tree in
front of the gates (2.66 mW of the 5.47 mW idle cell power) is most of what is left. Moving the gates up the tree would give their enable paths
the tree's 3 ns of insertion delay less time, and was not tried on the signed-off layout.

Not checked
-----------

Sign-off treats the SRAMs, pads, fillers and bond pads as black boxes in DRC and LVS, and it
does not count 879 markers where a bond pad meets its I/O cell inside those boxes. The drop
analysis is static, starts at ideal sources on the straps and leaves out the pad ring's own
current. The rtl check rests 341 of its 27,487 compare points on random runs (record
"Netlist against RTL").
