Extraction in the layout stages against sign-off's
==================================================

Release 1.1's worst func setup slack is +0.009 ns at the slow corner (signoff-5 and the release
run on commit 76bf206), on the SPI read crossing from ``request_addr`` to ``spi_read_data``
under its one-period maximum delay. The layout's own extraction times the same path at
+0.580 ns, and the repair stage, whose setup margin is 0.1 ns, therefore left it alone. This
record finds where the 0.57 ns come from.

The path
--------

The read multiplexer of the register file spans the control block, and single-strength cells
drive its long nets: an ``a22oi_1`` drives 0.165 pF with a 2.13 ns slew, a ``buf_1`` 0.162 pF
and an ``or2_1`` 0.146 pF (sign-off's report, slow corner). On such nets a few per cent of
capacitance move the slew, and the slew moves every later stage.

Sign-off's parasitics
---------------------

Sign-off's parasitics check extracts with the same rules file as the layout stages (the two
files are byte for byte equal), after giving each cut layer a resistance (22 ohm on Cont, 20 on
Via1 to Via4, 4 and 2.2 on the top vias), and writes the slow corner's SPEF with a capacitance
unit of 1.12 pF and the fast corner's with 0.88 pF: the rules are nominal only, and sign-off
takes its largest and smallest RC as the capacitance times 1.12 and 0.88 (a note of its corners
check says so). The layout stages extract once, nominally, and time both corners on that SPEF.

Probe
-----

``make rc-probe`` (``flow/rc_probe.tcl``, ``scripts/rc_probe_table.py``) times the final
layout at the slow corner in three sessions of the layout tool: on sign-off's slow SPEF, on the
layout stages' nominal extraction, and on a copy of that extraction whose capacitance unit is
1.12 pF. It takes the ten worst endpoints of the first session and reports the slack of each in
all three. The table script stops on an unparsed line or a changed endpoint list; it failed on a
copy of the results with one slack replaced by text, and on one with an endpoint line removed.

Run on the build of the release run of commit 76bf206 (the probe of commit 9ec8462, which changes no
layout), slack in ns:

==================================================== ======== ======== ===========
Endpoint                                             Sign-off Nominal  Times 1.12
==================================================== ======== ======== ===========
worst                                                0.009    0.580    -0.031
``u_ctrl.spi_read_data[0]``                          0.009    0.580    -0.031
``u_ctrl.spi_read_data[10]``                         0.155    0.672    0.095
``u_state.u_covariance.g_tap[0].stored[177]``        0.268    0.647    0.208
``u_ctrl.spi_read_data[6]``                          0.327    0.885    0.269
``u_ctrl.spi_read_data[7]``                          0.403    0.985    0.378
``u_ctrl.spi_read_data[3]``                          0.412    0.999    0.404
``u_ctrl.spi_read_data[5]``                          0.477    1.057    0.428
``u_state.u_covariance.g_tap[0].stored[185]``        0.554    0.878    0.472
``u_state.u_covariance.g_tap[0].stored[178]``        0.572    0.892    0.496
``u_ctrl.spi_read_data[1]``                          0.588    1.203    0.575
==================================================== ======== ======== ===========

On sign-off's SPEF the layout tool gives sign-off's own +0.009 ns, so the timers agree and the
whole difference lies in the parasitics. The capacitance factor alone accounts for it: the
scaled copy lands within 0.08 ns of sign-off on every endpoint, slightly on the pessimistic
side. The nominal extraction is 0.3 to 0.6 ns optimistic on these paths, which is far more than
the repair stage's 0.1 ns setup margin was meant to cover.

Trial: each corner on sign-off's parasitics
-------------------------------------------

A trial build started from the routed database of the same build and changed only the repair
stages: each extraction gives the cut layers sign-off's resistances, writes the nominal SPEF as
before (the power script reads it at the typical corner), and writes and reads a slow copy with
a capacitance unit of 1.12 pF and a fast copy with 0.88 pF, each for its own corner. The repair
margins stayed as they were.

============================== ================ ================
Figure                         Release 1.1      Trial
============================== ================ ================
Setup, func repair stage       +0.580 (nominal) +0.166 (slow copy)
Hold fast, func repair stage   +0.092 (nominal) +0.087 (fast copy)
Cells after the repair stages  51,379           51,605
Cell area after func repair    952,259 um2      953,970 um2
Sign-off setup, worst          +0.009 ns        +0.264 ns
Sign-off hold, worst           +0.068 ns        +0.085 ns
============================== ================ ================

The sign-off figures of the trial come from ``signoff run --only
parasitics,slack,electrical,corners`` on it (its own folder), which passed those four checks;
the rest of sign-off was not run on the trial.

Change
------

Commit ae62575 puts the trial into the layout stages: ``extract_corners`` in
``flow/setup.tcl``, called by the repair stages and the final stage, and the clock-gate enable
report reads the final stage's two corner copies. Rebuilt from the floorplan with that commit's
scripts, the final DEF came out byte for byte equal to the trial's. ``make rc-probe`` on that
build, against the trial's sign-off parasitics (the same layout), adds a column for the slow
copy that the final stage timed with:

==================================================== ======== ======== =========== ==========
Endpoint                                             Sign-off Nominal  Times 1.12  Stage copy
==================================================== ======== ======== =========== ==========
worst                                                0.263    0.644    0.205       0.161
``u_ctrl.spi_read_data[10]``                         0.263    0.794    0.242       0.213
``u_state.u_covariance.g_tap[0].stored[177]``        0.264    0.644    0.205       0.161
``u_ctrl.spi_read_data[6]``                          0.306    0.866    0.250       0.234
``u_ctrl.spi_read_data[3]``                          0.388    0.976    0.380       0.344
``u_ctrl.spi_read_data[7]``                          0.389    0.965    0.358       0.330
``u_ctrl.spi_read_data[1]``                          0.493    1.120    0.481       0.460
``u_ctrl.spi_read_data[5]``                          0.499    1.076    0.449       0.429
``u_ctrl.spi_read_data[0]``                          0.541    1.112    0.504       0.477
``u_state.u_covariance.g_tap[0].stored[185]``        0.552    0.876    0.470       0.435
``u_state.u_covariance.g_tap[0].stored[178]``        0.570    0.892    0.494       0.462
==================================================== ======== ======== =========== ==========

The stage's slow copy now reads 0.04 to 0.1 ns less slack than sign-off on every endpoint, so the
repair errs on the safe side. The final stage reports +0.161 ns setup at the slow corner and
+0.087 ns hold at the fast corner on its copies; ``make gate-enables`` gives 1.177 ns as the
worst clock-gate enable slack on them (release 1.1: 1.582 ns on the nominal SPEF).

Sign-off from a clean checkout (signoff-6)
------------------------------------------

signoff-6 is ``make gds`` and then ``make signoff`` on a fresh clone of commit 9a56b62 (the
change, this record and the sign-off record renewed for its layout), starting from an empty build
folder. Its final DEF is byte for byte the trial's. Sign-off printed SIGNOFF PASS (30 passed; not
applicable: frozen, rebuilt, levels, faults) with the locked limits and testbenches, and the
project's scripts then passed on the same build: the floorplan and scan check, the clock tree
report, ``SCAN SHIFT PASS: 16 of 16 chains``, ``SCAN CAPTURE PASS: 16 of 16 chains pass after 3
captures``, ``RESET PASS`` on the RTL and both netlists, and ``POWER PASS``.

======================================== ================= =================
Figure (sign-off unless named)           Release 1.1       signoff-6
======================================== ================= =================
func setup, slow                         +0.009 ns         +0.264 ns
func setup, typical and fast             +3.565, +5.319 ns +3.562, +5.319 ns
func hold, fast and slow                 +0.068, +0.206 ns +0.085, +0.199 ns
shift, worst (rst_n recovery, slow)      +0.628 ns         +0.502 ns
shift hold, fast                         +0.068 ns         +0.101 ns
Power check, whole die                   73.38 mW          73.40 mW
Static drop VDD, VSS                     3.05, 2.89 mV     3.05, 2.89 mV
Idle cells over full-load cells (script) 7.9% (2.845 of    7.9% (2.849 of
                                         36.128 mW)        36.142 mW)
Quarter-load core over full (script)     35.3%             35.3%
Cells, cell area after the final stage   51,494; 954,055   51,746; 955,984
                                         um2               um2
Mutants, all and control draw            27/30, 19/20      27/30, 19/20
Coverage, lines and branches             99.4%, 98.1%      99.4%, 98.1%
rtl check on random cycles               339 of 27,487     339 of 27,487
======================================== ================= =================

The worst func setup path is now ``request_addr[4]`` to ``spi_read_data[10]`` on the same SPI
read crossing. The clock tree is the one of release 1.1 (the change acts after routing): core_clk
latency 2.688 to 2.833 ns over 8,064 sinks, 0.145 ns late skew. The shift-mode recovery of
``rst_n`` lost 0.126 ns and keeps +0.502 ns; where it lost them was not traced.

``make handoff`` and ``make handoff-check`` on signoff-6's build, with signoff-6's parasitics and
timing, passed 86 of 86 checks; the manifest names commit 9a56b62 with a clean tree, and the result
bus in the timing model agreed with sign-off's windows within 0.006 ns at every corner.

Release run of 9a56b62
----------------------

``signoff run signoff/sfm_chip.toml --release`` ran alone on the signoff-6 checkout and build
after signoff-6 and printed SIGNOFF PASS with nothing open (30 passed; not applicable: frozen,
rebuilt, levels, faults), with the figures of signoff-6. With the chip testbench alone, as a
release counts them, coverage was 99.168% of lines and 97.561% of branches and the mutant draws
caught 27 of 30 and 17 of 20, as in the release run of release 1.1. The rtl check took 5,834 s
and DRC 995 s. Commit 9a56b62 is release 1.2.
