Metal revision 3: the table-restart fix on spare cells
======================================================

Release 1.4 fixes the table-restart erratum (record "Table load restarted at its last word") on
the die that ships, in metal and vias alone, and steps the metal revision from 2 to 3 (ID
0x5F33). A load's completion now counts only when neither ``table_busy`` nor ``table_start`` is
high, and that gated completion sets both TABLE_VALID and the sticky TABLE_DONE. The change list
``eco/rev3/changes.txt`` is applied by ``flow/metal_eco.tcl`` to revision 2's final database in
``build/sfm_chip_rev3``. This record covers the build of revision 2 under the new per-revision
rules, the reader's new edit, the choice of islands and the acceptance figures.

Revision 2 rebuilt
------------------

Revision 2's patches and change list moved to ``eco/rev2``, its source copy to
``build/eco/rev2/src`` and its layout to ``build/sfm_chip_rev2``, and the ECO stage gained the
move edit, the used-spare rule and a longer acceptance report. Rebuilt with all of that, the
final DEF of revision 2 is byte for byte the one of release 1.3's release build::

    2dbebe75610a2c75bdec37da1d831a4729566e39b51241fc791c049783ba5e01  build/sfm_chip_rev2/6_final.def
    2dbebe75610a2c75bdec37da1d831a4729566e39b51241fc791c049783ba5e01  (release 1.3 build of d420f48)

The stage now also writes ``used_spares.txt``: 24 entries for revision 2 (18 spare cells and 6
hook ties), which revision 3's stage reads.

The change
----------

The three inputs are ``core_clk`` register outputs. ``table_busy`` leaves the sample port near
(690, 896) and reaches the register file on ``net10047``, whose wire ends at the read
multiplexer beside island ``spare_6_1``. ``table_start`` is the register file's own command
register, and ``table_done`` reaches the two next-state gates on ``net7319`` through
``rebuffer7319``.

============== ============================================= ==========================================
Island         Cells used                                    Function
============== ============================================= ==========================================
spare_6_1      nor1                                          neither ``table_busy`` nor ``table_start``
spare_read     inv0, inv1, nor1                              gated completion, as a NOR of the inverses
base           ``_58046_`` A1, ``_58249_`` A_N               moved from ``net7319`` onto the completion
hook           ``g_revision[0]`` ties                        revision bit 0 back to its tie-high
============== ============================================= ==========================================

``_58046_`` (o21ai) and ``_58249_`` (nand2b) are the next-state gates of ``table_valid`` and
``table_done_flag``, found from the registers' D cones in the final netlist. The settings clock
gate's enable (``_30634_``) stays on ``net7319``, so the gate still opens on every completion.
The gates are exact for every input, so no invariant is assumed. The list has 26 edits and
touches 13 nets: the 4 it creates, ``net7319``, ``net10047``, ``table_start``, 4 spare tie nets
and the 2 nets of revision bit 0. These are the last free NOR and inverters of the two islands.

Choice of island
----------------

The first version used island ``spare_5_1`` (640, 1436), 180 um south of the gates, with a nor2
and a mux2 whose A0 stayed on its tie-low, on the way of ``net7319`` and ``net10047`` from the
sample port. The router, holding every other wire, took ``table_start`` 270 um west to the core
edge on Metal5 and back, 853 um for a 200 um connection. The second version builds the term from
``spare_6_1`` and ``spare_read``, whose taps are all within 75 um of the nets they join.

========================================= ====================== ======================
Net, slow corner                          spare_5_1 (first)      spare_6_1, spare_read
========================================= ====================== ======================
``table_start`` load, slew                0.198 pF, 1.271 ns     0.035 pF, 0.236 ns
gated completion load, slew               0.231 pF, 1.514 ns     0.032 pF, 0.426 ns
``net7319`` load, slew (0.197, 1.264)     0.293 pF, 1.924 ns     0.219 pF, 1.441 ns
``net10047`` load, slew (0.228, 0.772)    0.304 pF, 1.081 ns     0.274 pF, 1.018 ns
flow read crossing worst (0.793)          0.776 ns               0.793 ns
flow func setup worst (0.553)             0.544 ns               0.551 ns
========================================= ====================== ======================

Revision 2's figures are in brackets. ``net7319`` and ``net10047`` are long nets of the base
whose whole wire is routed again. Both stay below the 2.5 ns slew limit.

Acceptance
----------

From ``build/sfm_chip_rev3/reports/6_final_acceptance.txt`` (the ECO stage's own extraction,
with sign-off's corner factors). The new and moved paths, worst over their endpoints:

========================================================= ========== ========== ========== ==========
Endpoint                                                  setup was  setup      hold was   hold
========================================================= ========== ========== ========== ==========
``table_valid`` D                                         3.488      3.495      0.409      0.411
``table_done_flag`` D                                     3.992      3.990      0.285      0.285
settings clock gate GATE                                  3.918      3.919      1.236      1.305
``bist_start`` D                                          3.243      3.220      0.832      0.876
``table_started`` D                                       5.828      5.706      0.254      0.254
``u_st0`` ``rdata[26]`` SCD (``table_start``'s scan load) 7.367      7.246      0.225      0.258
========================================================= ========== ========== ========== ==========

The report lists 152 endpoints reached through the touched nets. None lost more than 0.122 ns of
setup, and no hold slack fell by more than 0.006 ns. Hold through the new nets at the fast corner
is +0.430 ns (idle term and completion) and +0.711 ns (inverted ``table_done``).

The read crossing, ``request_addr`` to ``spi_read_data``, at the slow corner. The ECO stage's
figures come from its report; sign-off's from the partial run below and from eco-2:

======== ============= ============= ================ ================
Bit      stage, rev 2  stage, rev 3  sign-off eco-2   sign-off rev3-p1
======== ============= ============= ================ ================
0        1.476         1.476         1.511            1.510
1        1.214         1.220         1.273            1.279
2        1.213         1.214         1.283            1.284
3        0.869         0.864         0.932            0.928
4        1.258         1.258         1.305            1.306
5        1.116         1.071         1.191            1.147
6        0.793         0.793         0.825            0.826
7        1.022         1.021         1.119            1.119
8        1.303         1.302         1.351            1.350
9        0.808         0.801         0.871            0.863
10       1.215         1.207         1.310            1.302
11       1.154         1.151         1.238            1.234
12       1.163         1.157         1.200            1.194
13       1.312         1.312         1.369            1.368
14       1.216         1.216         1.249            1.249
15       1.436         1.438         1.519            1.521
======== ============= ============= ================ ================

Every endpoint stays at or above +0.80 ns. Bit 5 loses 0.044 ns to coupling from the rerouted
``net10047``.

The reader
----------

``make eco-reader-test`` reads eight lists against revision 2's final layout, as revision 3's
list is read::

    eco/tests/base_output.txt: stopped with 'only input pins of base cells may move'
    eco/tests/move_base_input.txt: accepted
    eco/tests/move_not_spare_driven.txt: stopped with 'not by a spare'
    eco/tests/not_spare.txt: stopped with 'is not in the spare map'
    eco/tests/reused_spare.txt: stopped with 'was used by revision 2, so it may not be edited again'
    eco/tests/unknown_instance.txt: stopped with 'unknown instance spare_9_9_nand0'
    eco/tests/unknown_net.txt: stopped with 'unknown net u_core.u_ctrl.u_regs.eco_table_completed'
    eco/tests/unknown_pin.txt: stopped with 'unknown pin C of spare_6_2_nand0'
    8 passed, 0 failed

``unknown_net`` and ``unknown_pin`` used ``spare_read_nand0``, which revision 2 used, so the
reuse rule stopped them first; they now use ``spare_6_2_nand0``, and ``unknown_net`` names a net
that does not exist on revision 2 (the old name is revision 2's flag, and the list then ran
through). Each new test was seen to fail on a scratch copy of the stage with its rule taken out:
without the output-pin rule ``base_output`` stopped on the spare-driver rule instead ("driven by
_58047_, not by a spare"), so the test's message did not match; without the reuse rule
``reused_spare`` was accepted; and without the move edit ``move_base_input`` stopped with
"unknown edit 'move'".

Partial sign-off, rev3-p1
-------------------------

``signoff run signoff/sfm_chip_rev3.toml --only
lock,design,size,structure,crossings,frozen,placement,grid,routing,antenna,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,equiv,goals``
on commit d634680's layout, before revision 3's testbench patch. Every check passed but goals,
which failed only on the two bench figures that the partial run does not measure::

    PASS  equiv        6 of 6 items passed, 62 s
    PASS  frozen       9 of 9 items passed, 95 s
    PASS  electrical   19 of 19 items passed, 102 s
    PASS  slack        39 of 39 items passed, 102 s
    ERROR goals        6 of 8 items passed, 0 s
            error bench_cycles_per_update: this run measured no figure bench_cycles_per_update; ...

======================================== ============ ============
Figure                                   eco-2 (rev 2) rev3-p1
======================================== ============ ============
func setup, slow                         +0.617 ns    +0.618 ns
func hold, fast                          +0.099 ns    +0.099 ns
shift setup, slow                        +0.426 ns    +0.423 ns
cells added, removed, resized, moved     0            0
nets rerouted against the base           41           48 (goal at most 61)
synthesized cells of the patched RTL     37,770       37,786
======================================== ============ ============

The frozen check starts from the base's final database, so the 48 nets cover both revisions.

Masks
-----

``make rev3-masks`` compares the GDS of revisions 2 and 3 layer by layer
(``scripts/mask_compare.py``, which stops on a missing or unreadable GDS: it exited 1 on a
missing file and on 1,000 random bytes). The first comparison found 10 layers, one of them
GatPoly: a single fill square of 2.56 um2 at (375.01, 1578.45), west of the core edge, that only
revision 3 had. ``flow/gds.py`` keeps its Activ and GatPoly fill away from every instance of the
top cell, and the routing vias of the DEF are instances, so a via of a rerouted net near the
core edge had moved the square. The revision GDS stage now puts the base's own Activ and GatPoly
fill into the revision's GDS (``flow/base_fill.py``). For revision 2 that changed nothing (0 um2
differed); for revision 3 it removed the square, and the front-end layers of both revisions now
equal the base's.

================ ================= =================
Layer            rev 3 against 2   rev 2 against base
================ ================= =================
Metal1           0.762 um2         2.774 um2
Via1             0.731             3.014
Metal2           138.279           300.154
Via2             1.769             6.872
Metal3           335.376           225.785
Via3             3.574             6.281
Metal4           1680.568          1826.056
Via4             4.549             5.415
Metal5           3870.043          2952.692
================ ================= =================

Revision 3 alters 9 masks, Metal1 to Metal5 and Via1 to Via4, as revision 2 did. Activ,
GatPoly, Cont, the wells and implants, TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged.
Most of the changed area on Metal4 and Metal5 is metal fill made anew around the rerouted wires.
Fewer masks were not reachable with this flow: ``net7319`` has to lose two pins and carries wire
on Metal1 to Metal5, and the ECO stage draws every touched net again whole, so each layer that
the old wire used changes. Keeping a net's trunk and editing only its stubs would need a router
step that the flow does not have.

Testbench
---------

Revision 3's chip testbench copy chains the four restarts into its bringup run. In the sign-off
run below the run printed::

    restart in A-2, edge 24 -0.2 ns after word 4095: STATUS 0002, load cancelled (write in A or before)
    restart in A-1, edge 24 8.5 ns after word 4095: STATUS 0002, load cancelled (write in A or before)
    restart in A, edge 24 17.2 ns after word 4095: STATUS 0002, load cancelled (write in A or before)
    restart in A+1, edge 24 25.9 ns after word 4095: STATUS 0102, load finished (write in A+1 or later)

On revision 2's RTL the same run fails with STATUS 0103 at A-1 and A (the erratum). The chained
loads add 1.14 ms of simulated time to bringup: its wall time went from about 2 s to 7.5 s, and
the twelve runs took 40.3 s together in rev3-1, against the 40 s that the testbench aims at. The
simulation is bound by the design's own update sequencer, not by the testbench.

At gate level in rev3-1's gatesim check the chained bringup run printed the same four lines on
every start and took 10.9, 14.2, 18.5 and 15.3 s on the final netlist (seeds 1 to 3 and all
ones) and 3.5 to 5.4 s on the synthesized one; the workload run took 5.1 s on the final netlist.

Whole sign-off, rev3-1
----------------------

``make signoff-rev3 SIGNOFF_FLAGS=--record`` on the build of commit caa51c7 (revision 3's layout,
GDS and testbench copies; the later commits add records and documents) took 7,540 s, most of it
the rtl check, while other runs shared the machine::

    PASS  frozen       9 of 9 items passed, 238 s
    PASS  bench        17 of 17 items passed, 2124 s
    PASS  mutants      2 of 2 items passed, 2986 s
    PASS  lvs          27 of 27 items passed, 3110 s
    PASS  gatesim      24 of 24 items passed, 3893 s
    PASS  drc          3 of 3 items passed, 4743 s
    PASS  rtl          7 of 7 items passed, 7536 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS sfm_chip_rev3: 30 passed; not applicable: rebuilt, levels, faults, record

Its 17 main figures went into ``runs/signoff.csv`` as the record of ``sfm_chip_rev3``.

================================================ ==================== ====================
Figure                                           eco-2 (revision 2)   rev3-1 (revision 3)
================================================ ==================== ====================
func setup, slow; hold, fast                     +0.617, +0.099 ns    +0.618, +0.099 ns
shift setup, slow                                +0.426 ns            +0.423 ns
worst ``request_addr`` to ``spi_read_data``      +0.825 ns            +0.826 ns
nets rerouted against the base (goal)            41 (49)              48 (61)
static drop VDD, VSS                             3.00, 2.70 mV        3.01, 2.70 mV
sign-off power check                             73.44 mW             73.44 mW
latency worst, cycles per update                 82, 8.00             82, 8.00
coverage, chip testbench alone                   99.178%, 97.878%     99.2%, 97.9%
coverage, all testbenches                        not printed          99.383%, 98.143%
mutants, chip testbench alone                    27 of 30, 17 of 20   27 of 30, 17 of 20
rtl points on random cycles                      341 of 27,493        339 of 27,493
DRC, LVS                                         clean, 27 of 27      clean, 27 of 27
================================================ ==================== ====================

A run without ``--release`` prints the chip testbench's own coverage to one decimal, so the
comparison with revision 2's three decimals waits for the release run. The project's scripts on
revision 3's layout passed: floorplan check, scan shift and capture through 16 chains, the
four-state reset on the patched RTL, its synthesis and the final netlist, and the power ratios
(idle 7.8%, 2.829 of 36.156 mW; quarter load 35.3%, an estimate). ``make rev3-handoff`` and
``make rev3-handoff-check`` then read the hand-off views back: 86 checks passed, 0 failed, and
the result bus lay within 0.007 ns of rev3-1's windows.

Not run
-------

The clean-checkout ``make signoff SIGNOFF_FLAGS=--release`` of release 1.4 and the record runs
after it are not part of this record; they are in "Release 1.4 sign-off from a clean checkout"
(signoff-9 and rev3-2, SIGNOFF PASS on both). ``make signoff-rev2`` was not run again; release 1.3's eco-2
stands for revision 2, whose final DEF is unchanged.
