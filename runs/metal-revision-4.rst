Metal revision 4: three faults at the pins, on spare cells
==========================================================

Revision 4 (ID 0x5F34) mends three faults that were found by driving and checking only the pins
of revision 3, and steps the metal revision from 3 to 4. Two of them are in the die and are
mended in metal and vias alone, on revision 3's final layout. The third exists only at
NUM_MULT = 8 and is an RTL change that leaves the NUM_MULT = 6 netlist as it is.

The faults
----------

A channel enabled as a table load ends had its first sample rejected and counted. The sample
port makes no offer while ``table_busy`` is set, and the sequencer moves its prefetch channel only
at an offer, so the first offer after a load (channel 0) was compared with the channel after the
last offer before it. With channel 0 enabled by then, the mismatch counted as a reject: DROP_COUNT
1, DROP set and ``irq`` with IRQ_ENABLE bit 11, although the clocks met their condition.

STATUS read 0x0000 for one core cycle at the end of a table load and of BIST. The sample port
clears ``table_busy`` in the edge that raises its ``table_done`` pulse, and the register file sets
TABLE_VALID and TABLE_DONE from that pulse one edge later; the BIST controller and its flags do
the same. A host that polls until the busy bit reads 0 took its verdict from that read and saw
TABLE_VALID 0 after a good load, or BIST_FAIL 0 after a BIST that found a failing memory.

At NUM_MULT = 8 (II = 6) a sample clock a little fast at full load made records late and
overflowed the record queue. The four slots of a grid period share three result bus loads, the
drop rule never acts while samples come slower than one per 6 cycles, and so every surplus
sample left one more record in the queue: a record 97 core cycles after its capture, then the
``record queue overflow`` assertion, with no drop counted.

The mend
--------

============================== ===========================================================
Fault                          Change
============================== ===========================================================
Reject after a load            ``prefetch_in_step`` in the sequencer, cleared while
                               TABLE_BUSY holds the offers and set by the next offer;
                               ``reject_pulse`` needs it
STATUS 0x0000                  STATUS bit 1 reads ``table_busy | table_done`` and bit 2
                               ``bist_busy | bist_done``
Records late at NUM_MULT = 8   at II < 8 the sequencer withholds the phase 7 slot strobe
                               after updates in the slots of phases 19 and 1
============================== ===========================================================

A collision cannot hide behind an offer with ``prefetch_in_step`` clear, because a load takes
4,096 samples and outlasts every update in flight; the sequencer asserts it. The third change
sits in a generate branch for II < 8. At NUM_MULT = 6 Yosys proved 47,325 signals of revision 3's
and revision 4's sequencer RTL equal, and synthesis of revision 4's RTL gave a netlist byte for
byte equal to the one without the third change (37,698 cells).

The change list
---------------

``eco/rev4/changes.txt`` builds the first two changes from island ``spare_6_2`` (843.8, 1629.2):
one spare flop on ``clknet_leaf_81__00685_``, whose only load was the sequencer's
``prefetch_fresh`` register, two NOR2, a NAND2 and an inverter for the flag and the reject term,
an O21AI with B1 on the tie-high and an inverter for STATUS bit 1, and a MUX2 for bit 2, whose
select is the BIST controller's inverted done. Three base input pins move: the ``reject_pulse``
register's D, and B1 of the two a22oi gates of the read multiplexer (``_57610_``, ``_57639_``).
Revision bits 0 and 1 move to their tielo and bit 2 to its tiehi. The list has 65 edits and
touches 27 nets.

The first version used island ``spare_5_1`` (661.4, 1440.2), the nearest island with free gates
to the sequencer. It lies south of memory st1, a bar of 784 x 64 um across the core at y = 1469
to 1534 um, while the sequencer and the read multiplexer lie north of it. The router, holding
every other wire, took each new wire round the memory's west end:

============================================ ============================ ======================
Net, routed length                           spare_5_1 (first)            spare_6_2
============================================ ============================ ======================
reject term (to the nor4 or the register)    990 um, and _01292_ 836 um   258 um, _29064_ 266 um
STATUS bit 1 term                            893 um                       177 um
STATUS bit 2 term                            911 um                       169 um
worst setup lost on a reached endpoint       2.08 ns (``reject_pulse``    1.49 ns (``reject_pulse``
                                             D, 3.947 to 1.869 ns)        D, 3.947 to 2.455 ns)
setup lost on the ``fresh`` flags            about 0.77 ns                at most 0.006 ns
============================================ ============================ ======================

``spare_6_2`` lies in the band between st1 and st0, with the sequencer and the read multiplexer,
so no new wire crosses a memory. The first version also lengthened ``_01292_``, which feeds the
``fresh`` flags; the second taps the nor4's output instead, whose only load is ``reject_pulse``.

Acceptance
----------

From ``build/sfm_chip_rev4/reports/6_final_acceptance.txt``: 0 new router markers, 0 antenna
violations, no held net let go. The new flop's D has +5.797 ns of setup (+5.435 ns at 8.333 ns)
and +0.153 ns of hold. ``reject_pulse`` D falls from +3.947 to +2.455 ns of setup (+2.093 ns at
8.333 ns) and its hold from +0.335 to +0.269 ns. The spare flop's clock pin sees the same latency
as ``prefetch_fresh`` on the same leaf (3.034 ns slow, 1.225 ns fast). The read crossing, worst
bit, slow corner:

========== ================== ================== =================== ===================
Grade      bit 6, rev 3       bit 6, rev 4       bit 9, rev 3        bit 9, rev 4
========== ================== ================== =================== ===================
115 MHz    0.793              0.790              0.801               0.795
120 MHz    0.431              0.418              0.439               0.415
========== ================== ================== =================== ===================

These are the ECO stage's own extraction, which reads about 0.03 ns worse than sign-off's on
these paths (rev3-120-1 gave +0.464 ns where the stage gave 0.431).

``make rev4-masks`` compares the GDS of revisions 3 and 4: 9 masks differ, Metal1 (4.0 um2),
Metal2 (115.6), Metal3 (212.0), Metal4 (1,657.4), Metal5 (2,906.2) and Via1 to Via4. Activ,
GatPoly, Cont, the wells and implants and the layers above Metal5 are unchanged.

Partial sign-off, rev4-p1
-------------------------

``signoff run signoff/sfm_chip_rev4.toml --only`` with the 19 layout, timing and equivalence checks
of rev3-p1, on the layout of commit 21f2d67: all 19 passed, equiv 6 of 6 and frozen 9 of 9. Func
setup +0.6175 ns (slow), hold +0.0990 ns (fast), shift setup +0.4194 ns (+0.423 on revision 3).

Tests
-----

Each new test failed on revision 3's sources and passed on revision 4's:

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Test
     - Revision 3
     - Revision 4
   * - ``edge_tb +case=load_enable``, alone and with ``+enable_mask=ffff``
     - DROP_COUNT 1, DROP and ``irq`` at 60, 62.7, 64.1 and 91 ns; later
       offsets pass
     - pass
   * - ``tb_restart +end_sweep``
     - ``A+1=0000`` at the load's end and ``E+1=0000`` at BIST's, with and
       without a failing memory
     - pass
   * - ``edge_tb_mult8 +case=fast_clock``
     - a record 97 cycles after its capture, then ``record queue overflow``
     - pass, worst latency 85

``load_enable`` reaches the fault only while the enable lands before the first offer after the
load, which four of its eight offsets do on revision 3, and no trial gave channel 0's first
sample a record, so that branch is not exercised. ``end_sweep`` is a unit test that reads
internal signals to place its reads. ``fast_clock`` accepts any loss that DROP_COUNT counts, so a
mend that dropped far more than needed would pass it; the losses were compared with NUM_MULT = 6
in simulation instead. The chip testbench's races run fails at NUM_MULT = 8 on revision 3 and
revision 4 alike: it adds extra samples with every channel disabled and expects a drop, which the
port at II = 6 never makes.

120 MHz run, rev4-120-1
-----------------------

``signoff run signoff/sfm_chip_rev4_120.toml`` started on the layout of commit 21f2d67 with the
RTL and testbench copies of that time; the NUM_MULT = 8 change and the new edge bench runs came
into the source copy while it ran, and neither changes the NUM_MULT = 6 design. It was stopped
after 2 h 40 min, in its rtl check, because together with the 115 MHz run it left under 3 GB of
the machine's 47 GB free. The 17 checks that had reported:

================ ============================================================================
Result           Checks
================ ============================================================================
PASS             lock, design, size, structure, grid, frozen, crossings, equiv, lvs,
                 placement, antenna, macros, ir, drc
FAIL             bench (16 of 17, the resets run: "bench step for sample 68 started late"),
                 gatesim (22 of 24, the same run), mutants (needs every run to pass)
no verdict       rtl (stopped), coverage, power, goals, slack and the other timing checks
================ ============================================================================

Its timing files (``timing/func`` and ``timing/shift``) give func setup +0.2555 ns at the slow
corner (+0.2555 ns on revision 3 in rev3-120-1), hold +0.0990 ns at the fast corner, shift setup
+0.4194 ns, and +0.449 ns on the worst ``request_addr`` to ``spi_read_data`` endpoint
(``spi_read_data[6]``; +0.464 ns on revision 3). ``make rev4-power-120`` gave idle 7.8% (2.953
of 37.731 mW of cells) and quarter load 35.3%, with the SRAM energies of revision 3 at 8.333 ns
to the last digit. The 120 MHz drop map of the power page stays revision 3's.

Whole sign-off at 115 MHz, rev4-2
---------------------------------

``make signoff-rev4 SIGNOFF_FLAGS=--record`` on the build of commit 25a53d7 (final DEF 234623c0,
the layout of commit 21f2d67; the later commits change testbenches, tools and documents). A first
start, rev4-1, was stopped after ten minutes, because CI's mutant check on the same sources had
failed to build the edge bench against sign-off's mutant model (PINNOTFOUND on edge_tb's
NUM_MULT override); the bench was mended first (commit 6fff9e2)::

    PASS  frozen       9 of 9 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 2009 s
    PASS  lvs          27 of 27 items passed, 2850 s
    PASS  bench        17 of 17 items passed, 3876 s
    PASS  slack        39 of 39 items passed, 3978 s
    PASS  coverage     3 of 3 items passed, 4362 s
    PASS  drc          3 of 3 items passed, 4672 s
    PASS  gatesim      24 of 24 items passed, 5423 s
    PASS  mutants      2 of 2 items passed, 5745 s
    PASS  power        5 of 5 items passed, 5940 s
    PASS  ir           2 of 2 items passed, 6020 s

================================================ ==================== ====================
Figure                                           rev3-2 (revision 3)  rev4-2 (revision 4)
================================================ ==================== ====================
func setup, slow; hold, fast                     +0.618, +0.099 ns    +0.618, +0.099 ns
shift setup, slow                                +0.423 ns            +0.419 ns
worst ``request_addr`` to ``spi_read_data``      +0.826 ns            +0.811 ns
nets rerouted against the base (goal)            48 (61)              67 (87)
static drop VDD, VSS                             3.01, 2.70 mV        3.01, 2.70 mV
latency worst, full load, cycles per update      82, 67, 8.00         82, 67, 8.00
coverage, chip testbench alone                   99.178%, 97.878%     99.2%, 97.9%
mutants, chip testbench alone                    27 of 30, 17 of 20   27 of 30, 17 of 20
DRC, LVS                                         clean, 27 of 27      clean, 27 of 27
================================================ ==================== ====================

The mutant survivors are revision 3's: a reset input of the smp_clk reset synchronizer's test
mux, the ``u_harm`` collar's read enable and ``wen_q``, and one address bit into ``u_bes32``. The
rtl check (final netlist against revision 4's RTL) was still running when the session that
started it ended, which stopped the run, so rev4-2 has no verdict; rev4-3 below repeats it.

The project's scripts passed on revision 4's layout (``make scripts-rev4``): the floorplan check,
scan shift through 16 of 16 chains, scan capture, the four-state reset on the patched RTL, its
synthesis and the final netlist, and the power runs at 8.695 ns (idle 7.8%, 2.835 of 36.164 mW
of cells; quarter load 35.3%, an estimate), with no testbench error in any window. The new cells
add 0.008 mW to revision 3's 36.156 mW at full load. CI passed on a fresh clone of 25a53d7 with
an empty HOME in 60 min 50 s on seven cores.

Whole sign-off at 115 MHz, rev4-3
---------------------------------

``make signoff-rev4 SIGNOFF_FLAGS=--record`` on a fresh build of commit 2099577: ``make -j3
signoff-build`` rebuilt the base and revisions 2 to 4 into an empty build folder. The final DEFs
of the base, revision 2 and revision 3 hash as before (19a712a6, 2dbebe75, 0cacc607). Revision
4's hashes to 0cb95aff, not the 234623c0 that rev4-2 above quotes; the metal stage run a second
time into another folder gave 0cb95aff again, and the stage's acceptance figures (setup +0.549,
hold +0.100, 52,733 cells, 0 new router markers) and every sign-off figure below equal rev4-2's.
The earlier DEF is gone and the cause of the difference was not found. The 120 MHz run was
started beside it and stopped after six minutes: its rtl check's reader was killed for memory
(both runs' readers held some 15 GB at once), so the two runs went one after the other::

    PASS  frozen       9 of 9 items passed, 266 s
    PASS  slack        39 of 39 items passed, 269 s
    PASS  equiv        6 of 6 items passed, 1745 s
    PASS  bench        17 of 17 items passed, 2364 s
    PASS  coverage     3 of 3 items passed, 2730 s
    PASS  gatesim      24 of 24 items passed, 2730 s
    PASS  lvs          27 of 27 items passed, 3210 s
    PASS  power        5 of 5 items passed, 3647 s
    PASS  ir           2 of 2 items passed, 3760 s
    PASS  mutants      2 of 2 items passed, 4165 s
    PASS  drc          3 of 3 items passed, 5219 s
    PASS  rtl          7 of 7 items passed, 8671 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sfm_chip_rev4: 30 passed; not applicable: rebuilt, levels, faults, record

Revision 4 is signed off at 115 MHz. Its figures equal rev4-2's: func setup +0.6175 ns (slow),
hold +0.0990 ns (fast), shift setup +0.4194 ns, +0.811 ns on ``request_addr[1]`` to
``spi_read_data[6]``, a static drop of 3.01 and 2.70 mV, latency 82 and 67 cycles, 8.00 cycles
per update, coverage 99.2% of lines and 97.9% of branches and mutants 27 of 30 and 17 of 20 by
the chip testbench alone (99.4%, 98.2%, 90% and 95% with all testbenches), and 67 nets rerouted
against the base (goal 87). The rtl check proved 8,026 of 8,368 registers' next states, every
output, clock, reset and macro input, and rested 342 of 27,496 compare points (the multipliers'
partial-product registers) on 64 random runs of 20,000 cycles, with no difference. The record
check wrote revision 4's 17 figures to ``runs/signoff.csv``, its first rows there.

On the same build ``make signoff-scripts`` passed (floorplan check, scan shift and capture,
four-state reset, power at 8.695 ns and 8.333 ns, with figures equal to those above), and ``make
rev4-handoff`` wrote the hand-off views, which ``make rev4-handoff-check`` read back with 87
passes and no failure. Its result bus figures at 115 MHz equal revision 3's to the picosecond:
words valid from 16.289 ns before to 17.037 ns after the rising ``res_clk`` edge at the slow
corner, within 0.007 ns of sign-off's.

120 MHz run, rev4-120-2
-----------------------

``make signoff-rev4-120`` on the same build as rev4-3, started when rev4-3 ended and run alone. It
was started without ``SIGNOFF_FLAGS=--record``, so its record check found no row for
``sfm_chip_rev4_120`` in ``runs/signoff.csv`` and failed; that miss now stands in
``signoff/pending`` until the next whole 120 MHz run writes the row::

    OPEN  bench        16 of 17 items passed, 2460 s
    OPEN  coverage     1 of 2 items passed, 2492 s
    OPEN  mutants      0 of 1 items passed, 2788 s
    OPEN  gatesim      22 of 24 items passed, 4078 s
    PASS  rtl          7 of 7 items passed, 8362 s
    PASS  goals        8 of 8 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL sfm_chip_rev4_120 (not signed off): 26 passed; failed: record; open: bench,
    coverage, mutants, gatesim; not applicable: rebuilt, levels, faults

Bench, coverage, mutants and gatesim fail only on the chip testbench's resets run ("bench step for
sample 68 started late"), as on revision 3 in rev3-120-1, and stand in ``signoff/pending``. Every
other check passed: func setup +0.2555 ns at the slow corner, hold +0.0990 ns at the fast corner,
shift setup +0.4194 ns, +0.449 ns on the worst ``request_addr`` to ``spi_read_data`` endpoint, a
static drop of 3.14 and 2.82 mV, latency 82 and 67 cycles and 8.00 cycles per update, with the rtl
check resting the same 342 compare points on random cycles. ``make rev4-handoff-check-120`` read
the hand-off views back against this run's timing with 87 passes and no failure: words valid from
15.565 ns before to 16.313 ns after the rising ``res_clk`` edge at the slow corner, as on
revision 3. ``make ship-power-doc-120`` wrote the 120 MHz power tables, and its drop map step,
which needs the run's report, was run with the same arguments once the run had ended.

120 MHz runs, rev4-120-3 and rev4-120-4
---------------------------------------

rev4-120-3 was ``make signoff-rev4-120 SIGNOFF_FLAGS=--record`` on the build of rev4-3, run alone.
Its record check wrote revision 4's 17 figures at 8.333 ns to ``runs/signoff.csv``: setup slack
+0.2555 ns, hold slack +0.0990 ns, latency 67 cycles at full load, 8 cycles per update, 37,744
cells at synthesis, 36,697 timed endpoints and 33 exceptions over 2,445 endpoints. 26 checks
passed, rtl included (6,830 s), and bench, coverage, mutants and gatesim failed only on the resets
run, as in rev4-120-2. The record check itself failed, because the pending row that stood for the
missing record row no longer matched a failure, and the sign-off command asks for such a row to be
removed. It was removed, so rev4-120-3 gave SIGNOFF FAIL; the run's log and report were on the
build machine and were not kept.

rev4-120-4 was ``make signoff-rev4-120`` without ``--record`` on a fresh build of commit d69f94c,
whose final DEF hashes to 0cb95aff as in rev4-3, run alone. Its record check compared the 19
figures with those rows and passed, and the four open checks are those of ``signoff/pending``::

    OPEN  coverage     1 of 2 items passed, 2155 s
    OPEN  bench        16 of 17 items passed, 2169 s
    OPEN  mutants      0 of 1 items passed, 2325 s
    OPEN  gatesim      22 of 24 items passed, 3236 s
    PASS  rtl          7 of 7 items passed, 7601 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN sfm_chip_rev4_120 (not signed off): 27 passed; open: bench, coverage, mutants,
    gatesim; not applicable: rebuilt, levels, faults

The resets run failed at the same time as before ("bench step for sample 68 started late" at
762,942.920 ns), on the RTL, in the mutant check's run with no mutant on, and on the synthesized
and the final netlist from every start. Every figure equals rev4-120-2's: func setup +0.2555 ns
at the slow corner, hold +0.0990 ns at the fast corner, shift setup +0.4194 ns, +0.449 ns on
``request_addr[1]`` to ``spi_read_data[6]``, a static drop of 3.14 mV (0.26%) on VDD and 2.82 mV
on VSS, latency 82 and 67 cycles, and 342 of 27,496 compare points of the rtl check resting on
20,000 random cycles.

Supply corrections
------------------

The runs above are of the 0cb95aff layout. Its supply grid broke TV2.a, TV2.b and TM2.bR where
it meets the core supply pads and along the ring, in the base layers that every revision
carries. The base's final stage now corrects both in TopVia2 and TopMetal2, and revision 4 was
signed off again on that layout (final DEF e9604a3f) as rev4-4 at 115 MHz, with rev4-120-5 and
rev4-120-6 at 120 MHz (record "Top metal stack against the pad cells").
