========
Releases
========

sfm_chip ships as metal revision 4 (ID 0x5F34), a change in metal and vias
alone on the base layers of release 1.3, whose supply grid is now corrected in
TopVia2 and TopMetal2. Each release is one commit, and its
sign-off runs are ``make signoff`` on a fresh clone of that commit. The run
table and the run records named below are in ``runs/``. The newest release
comes first.


Release 1.5 (in preparation)
============================

Release 1.5 will ship metal revision 4 (ID 0x5F34) at 115 MHz and at 120 MHz.
It has no commit and no release run yet.

Revision 4 mends three faults found at the pins of revision 3 (record
"Metal revision 4: three faults at the pins, on spare cells"):

* The first sample offered after a table load is never rejected. A channel
  enabled as a load ends could have that sample rejected and counted in
  DROP_COUNT, with DROP and ``irq``, although the clocks met their condition.
* The end of a table load or of BIST is one change in STATUS. Revision 3 read
  0x0000 for one core cycle between 0x0002 and 0x0101 (load) or 0x0004 and
  0x0200 or 0x0600 (BIST).
* At NUM_MULT = 8 the sequencer withholds one slot strobe where two records
  would share a result bus load, so a fast sample clock costs counted drops
  instead of late records and a record queue overflow. This is an RTL change
  with no effect on the NUM_MULT = 6 netlist.

``eco/rev4/changes.txt`` builds the first two from island ``spare_6_2`` (one
spare flop and seven gates), moves three base input pins and steps the
revision bits, in 65 edits touching 27 nets, on revision 3's final layout. The
new tests are ``edge_tb +case=load_enable``, ``tb_restart +end_sweep`` and
``edge_tb_mult8 +case=fast_clock``, each failing on revision 3 and passing on
revision 4. CI now runs the sign-off command's lock, design, bench, mutants
and coverage checks, and the BIST fault, edge and restart benches, on the
revision that ships, and the power runs fail on a testbench error in their
window.

rev4-3, the whole sign-off of revision 4 at 115 MHz on a fresh build of
commit 2099577 (final DEF 0cb95aff), gave SIGNOFF PASS, with func setup
+0.618 ns, hold +0.099 ns, shift setup +0.419 ns, the SPI read crossing
+0.811 ns, a static drop of 3.01 mV, latency 82 and 67 cycles, 8.00 cycles
per update, coverage 99.2% of lines and 97.9% of branches and mutants 27 of
30 and 17 of 20 by the chip testbench alone. The project's scripts and the
hand-off read-back at 115 MHz passed on the same build. The record is
``runs/metal-revision-4.rst``.

The kit's DRC, run on the final GDS with the pad cells' own layout, found
three faults in the supply grid of the base layers, which every revision
carried and the sign-off DRC, holding the pads as black boxes, did not show:
the VDD straps of the six core supply pads ended in TopVia2 arrays whose cuts
met the pads' own (TV2.a, TV2.b), and the ring's TopMetal2 lines ran 3 um
apart along the north and south sides (TM2.bR). The base's final stage now
removes those via arrays and narrows the outer ring line there to 8 um,
after routing, so that only TopVia2 and TopMetal2 change: revision 4 alters
11 masks against revision 3 as released in release 1.4. ``make
top-stack-drc`` and ``make rev4-top-stack-drc`` run the kit's decks on the top
metal stack with the pad cells, and the latter is one of revision 4's
scripts. rev4-4 signed revision 4 off again at 115 MHz on that layout
(SIGNOFF PASS, the VDD drop 3.07 mV where it was 3.01 mV, every other figure
as rev4-3's). At 120 MHz rev4-120-5 and rev4-120-6 ran the layout, power,
drop and slack checks on it (VDD drop 3.20 mV), and no whole run was made
(record "Top metal stack against the pad cells").

The 120 MHz grade of the same masks came with this release's preparation:

* The functional constraints write every clock and bound from one core
  period, ``CORE_PERIOD_NS`` (8.695 ns by default). The design description of
  the 120 MHz run, the power runs and the hand-off read-back's test board
  take the same period, and ``make check-grades`` in CI holds each grade's
  bounds, limits and configurations to it.
* ``signoff/sfm_chip_rev4_120.toml`` (and revision 3's
  ``signoff/sfm_chip_rev3_120.toml``) sign off at 120 MHz with the grade's
  locked limits, and ``make signoff`` signs off the shipping revision at both
  grades. The base's own sign-off is ``make signoff-base``, with signoff-9 as
  its record.
* The metal ECO stage times each change at both periods, the hand-off holds
  one functional SDC per grade, and the power page gives both grades.

At 120 MHz the chip testbench's resets run fails, because its fixed-rate SPI
writes outlast the shorter table load below 8.515 ns: rev3-120-1 (revision 3)
passed 26 checks and failed bench, gatesim, coverage and mutants on that run,
and so did rev4-120-4 (revision 4), which gave SIGNOFF OPEN with 27 checks
passed, its record check against revision 4's 120 MHz rows included. Those
items stand in ``signoff/pending``, and 117.4 MHz
is the highest core clock at which every check that was run passes on
revision 3. ``runs/grade-120.rst`` holds the record of the grade.


Release 1.4
===========

Release 1.4 is commit f1da0a5, the last signed-off release. It makes metal
revision 3 (ID 0x5F33) on revision 2's routed database, with the base layers
of release 1.3 kept, and signs it off for shipping. Revision 3 fixes the
table-restart erratum in metal and vias alone.

One ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of f1da0a5
rebuilt the base, revision 2 and revision 3. All three final DEFs came out
byte for byte as before, revision 2's as in release 1.3. It printed SIGNOFF
PASS for the base (signoff-9, 30 checks passed) and for revision 3 (rev3-2,
31 checks passed, frozen included), with the locked limits, the locked
testbenches and nothing open. The project's scripts passed on both layouts in
the same run, and ``--record`` runs on both configurations then left
``runs/signoff.csv`` unchanged. ``runs/release-1.4.rst`` holds the release
record, ``runs/metal-revision-3.rst`` the record of the change and
``runs/table-restart.rst`` that of the erratum.

``make rev3-handoff`` and ``make rev3-handoff-check`` on the release build
read every hand-off view of revision 3 back (86 checks passed, 0 failed), with
the result bus within 0.007 ns of sign-off's windows. The read-back windows
equal those of release 1.3's hand-off of revision 2 (at the slow corner the
outputs change −0.057 to +1.396 ns after ``res_clk`` falls), which the
integration notes give. The power document (Power and IR drop) and its drop
map show revision 3 (``make ship-power-doc``, drop from rev3-1, equal to
rev3-2's).

What changed:

- The fix. A table load's completion counts only when neither
  ``table_busy`` nor ``table_start`` is high, and that gated completion sets
  TABLE_VALID and the sticky TABLE_DONE. A restart up to cycle A now cancels
  the load cleanly (TABLE_VALID 0, no TABLE_DONE or interrupt until the new
  load ends), and TABLE_VALID is never 1 under TABLE_BUSY or BIST_BUSY (the
  interface, sections COMMAND and STATUS).
- ``eco/rev3/changes.txt`` builds the gated completion from the last free
  NOR of island ``spare_6_1`` and two inverters and a NOR of ``spare_read``.
  It moves the ``table_done`` inputs of the two next-state gates
  (``_58046_`` A1 and ``_58249_`` A_N) onto it with the change list's new
  move edit, and moves revision bit 0 back to its tie-high, in 26 edits
  touching 13 nets. Against the base, both revisions together reroute 48
  nets and alter 9 masks, Metal1 to Metal5 and Via1 to Via4. A first version
  on island ``spare_5_1``, 180 µm away, routed two of its nets over 850 µm
  with slews up to 1.9 ns and was dropped.
- Each revision has its own patch folder (``eco/rev2``, ``eco/rev3``),
  source copy and layout folder, and revision 3's copy applies revision 2's
  patches and then its own. The change-list reader refuses base output pins,
  targets that no spare drives and spares that an earlier revision used,
  except the revision tie pairs (``make eco-reader-test``, 8 lists). The ECO
  stage writes ``used_spares.txt``, which the reader and the picture read,
  and a revision's GDS takes the base's own Activ and GatPoly fill.
- Revision 3's testbench copies expect 0x5F33, and the chip testbench's
  bringup run chains restarts in A-2, A-1, A and A+1. The unit restart
  testbench runs in CI on revision 3.

Release 1.4's targets, as signed off in rev3-2, with revision 2's figures
from release 1.3's eco-2 in brackets. The first column gives the
specification's target and, where there is one, the release 1.4 bar.

.. list-table::
   :header-rows: 1

   * - Target (specification; release 1.4 bar)
     - Measured on revision 3 [revision 2]
     - Run
   * - 115 MHz (8.695 ns) at slow 1.08 V 125 C, setup uncertainty 0.25 ns, 5%
       OCV (release 1.4: func setup at least +0.58 ns, every ``request_addr``
       to ``spi_read_data`` endpoint at least +0.80 ns)
     - func setup WNS +0.618 ns [+0.617], TNS 0; worst ``request_addr`` to
       ``spi_read_data`` endpoint +0.826 ns [+0.825]
     - rev3-2
   * - Hold at slow and fast, uncertainty 0.05 ns (release 1.4: at least
       +0.09 ns fast)
     - func hold WNS +0.099 ns at the fast corner [+0.099]
     - rev3-2
   * - Scan shift at 25 MHz (release 1.4: shift setup at least +0.40 ns)
     - +0.423 ns [+0.426], at an island reset buffer's unloaded output
     - rev3-2
   * - Sample bus 30 ns input delay, result bus 14 ns output delay, SPI 20 ns
       both ways
     - met in the slack check of both modes at every corner
     - rev3-2
   * - Utilization 52% at RTL freeze, core 1.3 times taller than wide
       (release 1.4: die 5,883,918 µm², core as at freeze)
     - core 1456.80 × 1893.78 µm, die 2217 × 2654 µm (5,883,918 µm²)
     - rev3-2, floorplan check
   * - Static IR drop at most 2% per rail at 1.25 times full load (release
       1.4: no more than 0.1 mV above revision 2's)
     - 3.01 mV (0.25%) on VDD and 2.70 mV on VSS at full load [3.00, 2.70],
       fed at the twelve core supply pads
     - rev3-2 ir check
   * - Idle standard-cell power at most 15% of full load (release 1.4: at
       most 9.0%)
     - 7.8% (2.829 of 36.156 mW) [7.8%, 2.828 of 36.155 mW]
     - power script on revision 3's layout in the release run
   * - Quarter-load core power at most 40% of full load (release 1.4: at most
       36.0%)
     - 35.3% [35.3%], an estimate (typical-only SRAM energy)
     - power script on revision 3's layout in the release run
   * - Full-load cell power, no specification target (release 1.4: at most
       36.6 mW)
     - 36.156 mW [36.155]
     - power script on revision 3's layout in the release run
   * - At most 96 core cycles from sample capture to result (release 1.4: no
       worse than 82)
     - 82 worst over all testbench runs [82], 67 at full load
     - rev3-2 bench check
   * - One update every 8 cycles (14.375 M updates/s)
     - 8.00 cycles per update at full load [8.00]
     - rev3-2 bench check and goals
   * - Signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2
     - routing check passes
     - rev3-2
   * - Metal-only change with the base layers of release 1.3 kept (release
       1.4: no cell added, removed, resized or moved; rerouted nets bounded
       by both change lists)
     - frozen check against the base's final database: 0 cells added,
       removed, resized or moved, 48 nets rerouted (goal at most 61); Cont
       and TopVia1 to TopMetal2, pins, pin order and outline kept
     - rev3-2
   * - Masks stated
     - 9 masks differ from revision 2: Metal1 to Metal5 and Via1 to Via4.
       Activ, GatPoly, Cont and the layers above Metal5 equal the base's
     - ``make rev3-masks`` on the release build
   * - Fuse keep-out in the north-east corner, one sixth of each side
     - 242.8 × 315.6 µm, blocked for placement and Metal1 to Metal5
     - floorplan check on revision 3
   * - DRC (no waiver) and LVS
     - every rule of the kit's deck, fill density included, 0 violations; LVS
       27 of 27 (152,017 instances, 53,336 nets)
     - rev3-2
   * - Coverage of 90% of lines and branches, mutants 26 of 30 and control 14
       of 20 (release 1.4: no lower than revision 2's 99.178%, 97.878%, 27 of
       30, 17 of 20)
     - chip testbench alone 99.178% of lines (965 of 973) and 97.878% of
       branches (369 of 377) [99.178%, 97.878%]; 99.383% and 98.143% with all
       testbenches (rev3-1). Mutants 27 of 30 and control 17 of 20 by the
       chip testbench alone (19 of 20 with all, rev3-1) [27 of 30, 17 of 20]
     - rev3-2
   * - 16 scan chains, four-state reset
     - shift through all 16 chains and capture pass on revision 3, four-state
       reset passes on its patched RTL, its synthesis and its final netlist
     - project scripts on revision 3 in the release run
   * - Cells, planned about 31,000
     - 37,786 at synthesis of revision 3's RTL, 52,733 in the final layout
       with 1,078 spares
     - synthesis, final stage


What it cost against revision 2, from eco-2 and rev3-2 (timing and checks)
and from the power script on each layout (power):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 2 (eco-2)
     - Revision 3 (rev3-2)
   * - func setup WNS, slow
     - +0.617 ns
     - +0.618 ns
   * - func hold WNS, fast
     - +0.099 ns
     - +0.099 ns
   * - shift setup WNS, slow
     - +0.426 ns
     - +0.423 ns
   * - Worst ``request_addr`` to ``spi_read_data`` endpoint, slow
     - +0.825 ns
     - +0.826 ns
   * - Cells, cell area
     - 52,733; 964,439 µm²
     - 52,733; 964,439 µm²
   * - Nets rerouted against the base
     - 41
     - 48
   * - Idle / full-load cells
     - 7.8% (2.828 of 36.155 mW)
     - 7.8% (2.829 of 36.156 mW)
   * - Quarter / full-load core
     - 35.3%
     - 35.3%
   * - Chip testbench's twelve runs at RTL, wall time (sign-off's figure)
     - 23.9 s
     - 42.2 s
   * - Sign-off power check, whole die
     - 73.44 mW
     - 73.44 mW
   * - Static drop at full load, VDD and VSS
     - 3.00, 2.70 mV
     - 3.01, 2.70 mV
   * - Coverage, lines and branches (chip testbench)
     - 99.178%, 97.878%
     - 99.178%, 97.878%
   * - Mutants, all and control draw (chip testbench)
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20



Figures of the base and of revision 2 in the same runs: shift-mode setup
+0.436 ns on the base and +0.426 ns on revision 2 (the ``rst_n`` recovery had
fallen from +0.628 to +0.502 ns in release 1.2, when the func repair stage put
a buf_4 on the reset tree), the SPI read crossing +0.828 and +0.825 ns, and
343 of 27,487 and 341 of 27,493 rtl compare points on random cycles. The chip
testbench of revision 3 took 39.9 s at RTL in rev3-1, and revision 2's 23.9 s
in eco-2.

Until commit 6778d9f, after release 1.3, the control unit testbench failed at
some seeds (5 and 8, and 25 of seeds 1 to 100). The simulator's random start
could leave the reset synchronizer's output low from time zero, and flops with
an asynchronous reset on a closed clock gate then never saw a reset edge (on
silicon the reset acts on its level). The testbench now bypasses the
synchronizer until ``rst_n`` first falls, and seeds 1 to 30 pass.


Release 1.3
===========

Release 1.3 is commit d420f48. It readies the base layers for a fix in metal
and vias alone and makes the first such fix. The function, the pins and the
outline of the base are release 1.2's, and ID still reads 0x5F31 on the base
layout. Its base layers carry spare cells, a metal revision and hooks, and the
die that ships is the base with the first such fix on it (the ECO die, ID
0x5F32). The records are ``runs/spare-cells.rst``, ``runs/metal-eco.rst``,
``runs/shift-recovery.rst``, ``runs/signoff-7.rst`` and
``runs/release-1.3.rst``, which holds the release record.

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of d420f48 with an
empty build folder rebuilt the base to the sealed and filled GDS, applied the
change list, and ran every check of the sign-off command on both
configurations, one after the other, with the locked limits, the locked
testbenches and the release bars. These were signoff-8 on
``signoff/sfm_chip.toml`` and eco-2 on ``signoff/sfm_chip_eco.toml``. Both
printed SIGNOFF PASS with nothing open (30 checks passed on the base and 31
on the ECO die, frozen included), the record check compared each run with the
recorded figures, and the project's own scripts then passed on both layouts.
``signoff/pending`` is empty. Both final DEFs came out byte for byte equal to
the builds of commit 185e2c6, on which eco-1 and the base's record run were
made.

Release 1.3's targets, as signed off in eco-2 (ECO die) and signoff-8 (base).
The figures are the ECO die's from eco-2 unless a row names another run.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Measured
     - Run
   * - 115 MHz (8.695 ns) at slow 1.08 V 125 C, setup uncertainty 0.25 ns, 5%
       OCV
     - func setup WNS +0.617 ns at the slow corner (release target at least
       +0.25 ns), TNS 0; the worst ``request_addr`` to ``spi_read_data``
       endpoint is +0.825 ns (aim 0.5 ns)
     - eco-2
   * - Hold at slow and fast, uncertainty 0.05 ns
     - func hold WNS +0.099 ns at the fast corner (release target at least
       +0.07 ns)
     - eco-2
   * - Scan shift at 25 MHz
     - shift setup WNS +0.426 ns (slow, at an island reset buffer's unloaded
       output)
     - eco-2
   * - Sample bus 30 ns input delay, result bus 14 ns output delay, SPI 20 ns
       both ways
     - met in the slack check of both modes at every corner. ``make eco-
       handoff-check`` on the release build timed the result bus from
       ``res_clk`` within 0.007 ns of eco-2's windows
       (integration notes)
     - eco-2; hand-off of the ECO die
   * - Utilization 52% at RTL freeze, core 1.3 times taller than wide
     - core 1456.80 × 1893.78 µm (aspect 1.300) and die 2217 × 2654 µm
       (5,883,918 µm²), fixed at the freeze figures
     - eco-2, floorplan check
   * - Static IR drop at most 2% per rail at 1.25 times full load (1.6% at
       full load)
     - 3.00 mV (0.25%) on VDD and 2.70 mV on VSS at full load, fed at the
       twelve core supply pads
     - eco-2 ir check, power document
   * - Idle standard-cell power at most 15% of full load (release 1.3: at
       most 9.0%)
     - 7.8% (2.828 of 36.155 mW); the spares draw leakage only
     - power script on the ECO layout
   * - Quarter-load core power at most 40% of full load (release 1.3: at most
       36.0%)
     - 35.3%, an estimate (typical-only SRAM energy)
     - power script on the ECO layout
   * - Full-load cell power, no specification target (release 1.3: at most
       36.6 mW)
     - 36.155 mW
     - power script on the ECO layout
   * - At most 96 core cycles from sample capture to result (release 1.3: no
       worse than 82)
     - 82 worst over all testbench runs, 67 at full load
     - eco-2 bench check
   * - One update every 8 cycles (14.375 M updates/s)
     - 8.00 cycles per update at full load
     - eco-2 bench check and goals
   * - Signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2
     - routing check passes (no signal above Metal5, 0 router violations)
     - eco-2
   * - Metal-only change with the base layers kept
     - frozen check: no cell added, removed, resized or moved, 41 nets
       rerouted (goal at most 49), Cont and TopVia1 to TopMetal2, pins, pin
       order and outline kept
     - eco-2
   * - Fuse keep-out in the north-east corner, one sixth of each side
     - 242.8 × 315.6 µm, blocked for placement and Metal1 to Metal5
     - floorplan check on both layouts
   * - DRC (no waiver) and LVS
     - every rule of the kit's deck, fill density included, on both layouts;
       LVS 27 of 27 on each
     - signoff-8, eco-2
   * - Coverage of 90% of lines and branches, mutants 26 of 30 and control 14
       of 20 (release 1.3: no lower than release 1.2's, chip testbench alone:
       99.168% of lines, 97.561% of branches, 27 of 30, control 17 of 20)
     - base 99.169% and 97.574%, 27 of 30, control 17 of 20; ECO die 99.178%
       and 97.878%, 27 of 30, control 17 of 20 (patched chip testbench)
     - signoff-8, eco-2
   * - 16 scan chains, four-state reset
     - shift through all 16 chains and capture pass on both layouts, four-
       state reset passes on the RTL and both netlists (patched testbench on
       the ECO)
     - project scripts after both runs
   * - Cells, planned about 31,000
     - 37,729 at synthesis, 52,733 in the final layout with 1,078 spares
     - synthesis, final stage


The cell count is over the plan because the engine carries the prefetched
state and covariance of every update in flight (about 2,900 registers that the
plan did not count). NUM_MULT is 6, the size nearer the plan (43,567 cells at
8), and the design was neither padded nor cut.

The project's own scripts ran on both layouts after the two runs: the
floorplan and scan check, the clock tree report (base only, since the change
has no tree stage), scan shift through all 16 chains, the scan capture check
at the result registers, the four-state reset simulation on the RTL and both
netlists, and the power ratios. ``make eco-handoff`` with ``make
eco-handoff-check`` on the release build after the runs read every hand-off
view of the ECO die back (86 checks passed, 0 failed), with the result bus
within 0.007 ns of eco-2's windows. ``.ci/run`` passes with an empty HOME on
commit 185e2c6 (about 16 minutes). It was not run again on d420f48.

What changed in the base (configuration ``signoff/sfm_chip.toml``):

- The outline is fixed at the RTL freeze figures (core 1456.80 × 1893.78 µm,
  die 2217 × 2654 µm) instead of being derived from each synthesis.
- 49 spare islands of 22 cells each, 1,078 cells and 13,603 µm² (2.0% of the
  52,733 cells), stand on a grid of 182 × 189 µm where the logic is, with one
  beside the register file's read multiplexer. Each holds two reset flops, a
  mux2, nand2, nor2, two inverters, and-or-invert and or-and-invert cells, an
  xor2, two buf_4 for long nets, an antenna diode and its own tie cells. Their
  inputs are tied, at most eight pins a tie net, and their outputs are open.
  Clock sink clusters take at most seven registers and each island's reset
  buffer sits on a reset-tree net of at most seven loads, so a used spare flop
  stays within the fanout limit. This choice costs about 0.008 mW in idle,
  against about 0.29 mW for a free-running leaf of each island's own.
- ID bits 3:0 are the metal revision, each bit a pair of kept tie cells, and
  read data bit 12 and the interrupt register's input each pass an OR gate
  with a kept, tied-low input (the hooks). Every metal-only change steps the
  revision by one (the interface, section ID).
- The repair stages keep 0.5 ns of setup and hold the SPI read crossing
  0.3 ns tighter, which takes it from +0.264 to +0.828 ns at its worst
  endpoint at the slow corner (aim 0.5 ns).

The metal-only change (configuration ``signoff/sfm_chip_eco.toml``, ID
0x5F32) adds STATUS bit 12 ENABLE_IGNORED, set by a channel-enable write that
is ignored (TABLE_VALID at 0) and cleared by writing 1, with IRQ_ENABLE bit 12
as its interrupt enable. ``eco/changes.txt`` (now ``eco/rev2/changes.txt``)
makes it from 18 spare cells of islands ``spare_6_1`` and ``spare_read`` and
six hook ties in 120 pin edits, touching 44 nets, and ``flow/metal_eco.tcl``
routes it on the base's final database. The RTL and the five testbenches that
read the changed registers are patched copies (then ``eco/*.patch``, now
``eco/rev2/``). The integration notes' section on metal-only ECOs gives the
spare map, the change list's form and the checks.

What it cost, from signoff-8 and eco-2 (timing, cells) and from the power
script on each layout (power):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-6)
     - Base of 1.3 (signoff-8)
     - ECO die (eco-2)
   * - func setup WNS, slow
     - +0.264 ns
     - +0.617 ns
     - +0.617 ns
   * - func hold WNS, fast
     - +0.085 ns
     - +0.099 ns
     - +0.099 ns
   * - shift setup WNS, slow
     - +0.502 ns
     - +0.436 ns
     - +0.426 ns
   * - Worst ``request_addr`` to ``spi_read_data`` endpoint, slow
     - +0.264 ns
     - +0.828 ns
     - +0.825 ns
   * - Cells, cell area
     - 51,746; 955,984 µm²
     - 52,733; 964,439 µm²
     - 52,733; 964,439 µm² (none added, removed, resized or moved)
   * - Idle / full-load cells
     - 7.9% (2.849 of 36.142 mW)
     - 7.8% (2.817 of 36.142 mW)
     - 7.8% (2.828 of 36.155 mW)
   * - Quarter / full-load core
     - 35.3%
     - 35.2%
     - 35.3%
   * - Sign-off power check, whole die
     - 73.40 mW
     - 73.41 mW
     - 73.44 mW
   * - Static drop at full load, VDD and VSS
     - 3.05, 2.89 mV
     - 3.00, 2.70 mV
     - 3.00, 2.70 mV
   * - Coverage, lines and branches (chip testbench)
     - 99.168%, 97.561%
     - 99.169%, 97.574%
     - 99.178%, 97.878%
   * - Mutants, all and control draw (chip testbench)
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20


Against release 1.2 the base gained 0.353 ns of func setup and 0.014 ns of
hold, for 987 more cells (1,078 spares, with fewer repair buffers). Shift
setup fell by 0.066 ns, to the output of an island reset buffer that has no
load, which ends the ``rst_n`` bound. Against the base, the change costs
0.010 ns of shift setup and 0.003 ns on the read crossing, and 0.011 mW at
idle from the two used spare flops and the new register's clock.


Release 1.2
===========

Release 1.2 is commit 9a56b62. It changes only the layout stages, and
restores the setup margin that release 1.1 had lost on the SPI read crossing.
It was signed off in signoff-6, ``make signoff`` on a fresh clone of 9a56b62
with an empty build folder (records ``runs/rc-correlation.rst`` and
``runs/shift-recovery.rst``).

- Release 1.1's +0.009 ns came from the extraction. The layout stages timed
  both corners on their nominal SPEF, while sign-off times the slow corner
  with 1.12 times the capacitance. On sign-off's SPEF the layout tool gives
  sign-off's own slack (``make rc-probe``, ``runs/rc-correlation.rst``).
- ``extract_corners`` in ``flow/setup.tcl`` gives the cut layers sign-off's
  resistances and each corner a copy of the extraction with sign-off's
  capacitance factor, for the repair stages and the final stage (commit
  ae62575). The repair margins are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-5)
     - Release 1.2 (signoff-6)
   * - func setup WNS, slow
     - +0.009 ns (``request_addr[1]`` to ``spi_read_data[0]``)
     - +0.264 ns (``request_addr[4]`` to ``spi_read_data[10]``)
   * - func hold WNS, fast and slow
     - +0.068, +0.206 ns
     - +0.085, +0.199 ns
   * - shift setup WNS (``rst_n`` recovery), slow
     - +0.628 ns
     - +0.502 ns
   * - shift hold WNS, fast
     - +0.068 ns
     - +0.101 ns
   * - Cells, cell area after the final stage
     - 51,494; 954,055 µm²
     - 51,746; 955,984 µm²
   * - Idle cells over full-load cells
     - 7.9% (2.845 of 36.128 mW)
     - 7.9% (2.849 of 36.142 mW)
   * - Quarter-load core over full-load core
     - 35.3% (16.687 of 47.216 mW)
     - 35.3% (16.693 of 47.231 mW)
   * - Sign-off power check, whole die
     - 73.38 mW
     - 73.40 mW
   * - Lowest 800 µm fill window, Metal2 and Metal3
     - 38.2%, 32.2%
     - 38.1%, 32.2%


The static drop (3.05 and 2.89 mV), the clock tree, coverage (99.4% of lines
and 98.1% of branches with all testbenches), the mutant draws (27 of 30 and 19
of 20), latency and throughput are as in release 1.1. The release run, which
counts the chip testbench alone, gave the same coverage and mutant figures as
release 1.1's release run (99.168%, 97.561%, 27 of 30, 17 of 20).

Release 1.2's targets, as signed off in signoff-6:

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Measured
     - Run
   * - 115 MHz (8.695 ns) at slow 1.08 V 125 C, setup uncertainty 0.25 ns, 5%
       OCV
     - func setup WNS +0.264 ns at the slow corner, on the SPI read crossing
       (``request_addr[4]`` to ``spi_read_data[10]``) under its one-period
       maximum delay (+2.501 typical, +2.691 fast), TNS 0
     - signoff-6
   * - Hold at slow and fast, uncertainty 0.05 ns
     - func hold WNS +0.085 ns fast, +0.199 ns slow
     - signoff-6
   * - Scan shift at 25 MHz
     - shift setup WNS +0.502 ns (the ``rst_n`` recovery bound, slow), hold
       +0.101 ns fast
     - signoff-6
   * - Sample bus 30 ns input delay, result bus 14 ns output delay, SPI 20 ns
       both ways
     - met in the slack check of both modes at every corner (result bus
       output setup +2.111 ns slow). The pad table and the result-bus windows
       of the integration notes were then still those of the release 1.1 layout;
       on signoff-6's build ``make handoff-check`` timed the result bus
       within 0.006 ns of signoff-6's windows
     - signoff-6; integration notes: release run on 76bf206
   * - Utilization 52% at RTL freeze, core 1.3 times taller than wide
     - core 1456.80 × 1893.78 µm (aspect 1.300), die 2217 × 2654 µm
       (5,883,918 µm², goal at most 5,884,000), unchanged since release 1.0
     - signoff-6, floorplan check
   * - Static IR drop at most 2% per rail at 1.25 times full load (1.6% at
       full load)
     - 3.05 mV (0.25%) on VDD and 2.89 mV (0.24%) on VSS at full load, fed at
       the twelve core supply pads, each on a strap of its own net.
       The power document and its drop map then still showed the release 1.1 layout,
       with the same figures
     - signoff-6 ir check; power document: release run on 76bf206
   * - Idle standard-cell power at most 15% of full load (release 1.1: at
       most 12%)
     - 7.9% (2.849 of 36.142 mW). The power document then still gave the release
       1.1 layout's 7.9% (2.845 of 36.128 mW)
     - power script on the signoff-6 layout; power document: release run on
       76bf206
   * - Quarter-load core power at most 40% of full load (release 1.1: no
       higher than 38.5%)
     - 35.3% (16.693 of 47.231 mW), an estimate (typical-only SRAM energy)
     - power script on the signoff-6 layout
   * - Full-load cell power no higher than release 1.0's 36.989 mW
     - 36.142 mW
     - power script on the signoff-6 layout
   * - At most 96 core cycles from sample capture to result
     - 82 worst over all testbench runs, 67 at full load
     - signoff-6 bench check
   * - One update every 8 cycles (14.375 M updates/s)
     - 8.00 cycles per update at full load
     - signoff-6 bench check and goals
   * - Signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2
     - routing check passes (no signal above Metal5, 0 router violations)
     - signoff-6
   * - Fuse keep-out in the north-east corner, one sixth of each side
     - 242.8 × 315.6 µm, blocked for placement and Metal1 to Metal5
     - signoff-6, floorplan check
   * - DRC (no waiver) and LVS
     - every rule of the kit's deck, fill density included (lowest 800 µm
       window 38.1% Metal2, 32.2% Metal3, from the density table of the same
       build); LVS 27 of 27
     - signoff-6
   * - Cells, planned about 31,000
     - 37,799 at synthesis (22% over), 51,746 after scan, tree and repair
     - synthesis, final stage (signoff-6)



Release 1.1
===========

Release 1.1 is commit 76bf206. It restores the margin on idle power without
changing the function, the pins, the outline or the locked testbenches. It
was signed off in signoff-5 on a fresh clone of 76bf206, with a release run on
the same commit (``runs/release-1.1.rst``).

- The power measurement was traced cell by cell against the sign-off
  command's power check (``runs/power-trace.rst``). The check counts every
  register clock pin's default internal-power group on top of its
  state-dependent groups, which explains its 6.2 mW more at full load. The
  power script counts it once and stays the measurement of both ratios, so
  release 1.0 is restated unchanged at 14.8% idle and 38.5% quarter load.
- The idle breakdown (``runs/idle-breakdown.rst``) put 2.57 mW of release
  1.0's 5.47 mW in 444 free-running registers and the buffers that reach only
  them, and 1.23 mW in operand multiplexers stepping with the slot phase. The
  unit gates were already closed in idle.
- Five new clock gates hold about 240 event-loaded registers (BIST collars,
  SRAM wrapper control, fresh flags, offered sample and theta, drop counter),
  and the operand select phase is parked between updates
  (``runs/idle-gating.rst``). The clock tree's leaves aim at 0.13 ns instead
  of 84 ps.
- Every core supply pad has a strap of its own net into the ring, and the
  source script fails otherwise (``runs/pad-straps.rst``). The hand-off
  timing model times the result bus from ``res_clk``
  (``runs/result-clock-arcs.rst``).
- A new testbench at the edges of the clock enables (``tb/edge_tb.sv``) runs
  as an extra testbench of sign-off. On RTL with per-slot unit gates all
  three of its runs fail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-4)
     - Release 1.1 (signoff-5)
   * - Idle cells over full-load cells
     - 14.8% (5.470 of 36.989 mW)
     - 7.9% (2.845 of 36.128 mW)
   * - Quarter-load core over full-load core
     - 38.5%
     - 35.3%
   * - Sign-off power check, whole die
     - 74.58 mW
     - 73.38 mW
   * - core_clk tree levels, buffers, skew (tree stage)
     - 15, 2,745, 331 ps
     - 12, 2,780, 138 ps
   * - func setup WNS, slow
     - +0.610 ns
     - +0.009 ns
   * - func hold WNS, fast
     - +0.067 ns
     - +0.068 ns
   * - shift setup WNS, slow
     - +0.166 ns
     - +0.628 ns
   * - Worst static drop VDD, VSS
     - 3.14, 2.81 mV
     - 3.05, 2.89 mV
   * - Mutants, all and control draw
     - 26 of 30, 20 of 20
     - 27 of 30, 19 of 20
   * - Coverage, lines and branches, all testbenches
     - 99.4%, 98.1%
     - 99.4%, 98.1%
   * - Latency worst, cycles per update
     - 82, 8.00
     - 82, 8.00



Release 1.0
===========

Release 1.0 is commit a3c1597. ``make signoff`` from a clean checkout of it
gave signoff-4, and ``signoff run signoff/sfm_chip.toml --release`` on that
checkout then printed SIGNOFF PASS, with nothing open
(``runs/release-1.0.rst``).


RTL freeze
==========

RTL freeze is declared at commit 44ed201. At freeze the scan-inserted netlist
has 808,336 µm² of standard cells and the nine SRAMs take 625,938 µm², so 52%
utilization gives a core of 2.759 mm², 1456.80 µm wide and 1893.78 µm tall
(aspect 1.300). The pad ring and seal ring then give a die of 2217 × 2654 µm.
After freeze an RTL change needs a reason from a report, a review or a failing
test. Since freeze these have landed: assertion code for review findings R2
and R4 (commit 539666a), which left the synthesized netlist byte for byte the
same, and release 1.1's event gates and parked operand select, whose reason is
the idle breakdown record.
