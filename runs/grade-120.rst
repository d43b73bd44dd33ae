120 MHz grade of metal revision 3
=================================

Metal revision 3 (ID 0x5F33) was signed off at 115 MHz in release 1.4 with
+0.618 ns of func setup at the slow corner. This record covers the runs that
sign off the same layout at 120 MHz (``core_clk`` 8.333 ns) and the changes that
let the constraints, the design description, the power runs and the hand-off
follow one core period.

Constraints from one period
---------------------------

``constraints/func.sdc`` now writes its two clocks and nine ``set_max_delay``
bounds from ``core_period``, taken from ``CORE_PERIOD_NS`` and 8.695 ns by
default. The layout is always built at the default. A clean clone of commit
4e62a17 was built from an empty build folder with ``make -j3 signoff-build``
(37 min 36 s), and all three final DEFs came out as in release 1.4:

========== ========================== ==============
Layout     sha256 of the final DEF    Release 1.4
========== ========================== ==============
base       19a712a6cba8fdb0…          same
revision 2 2dbebe75610a2c75…          same
revision 3 0cacc607ecbf7332…          same
========== ========================== ==============

The GDS files are not compared byte for byte, because the writer stamps each
one with its time.

On that build ``make signoff-scripts`` of commit 8733fe5 then passed in
3 min 9 s: the floorplan check, scan shift through 16 of 16 chains, scan
capture, the four-state reset on revision 3's RTL, synthesis and final netlist,
and the power runs at 8.695 ns, with release 1.4's figures to the last digit
(2.829, 13.735 and 36.156 mW of cells), and at 8.333 ns, with the figures
below.

``make check-grades`` evaluates the functional SDC with tclsh at each grade
and checks every clock and bound against P, P + 20 ns or 8P of that grade, the
limits files against the grade's clocks and the longest bound, and the
sign-off configurations against their grade. It passes on the committed files.
On a copy with the irq bound left at 8.695 ns it fails, as the target requires::

    FAIL  8.333 ns: bound 8.695 ns at build/sfm_chip/check_grades/stale_bound.sdc line 117 is none of P, P + 20 ns and 8P for P = 8.333 ns
    1 checks failed

The metal ECO stage of each revision now also times its change at 8.333 ns,
before and after, in its acceptance report. For revision 3 the worst
``request_addr`` to ``spi_read_data`` endpoint there is ``spi_read_data[6]``
at +0.431 ns before and after the change (flow extraction, slow corner).

Power at 8.333 ns
-----------------

``make rev3-power-120`` ran the three testbench runs on revision 3's final
netlist at 8.333 ns. Each window is 4.2% shorter for the same work, and power
rises by about the clock ratio.

======================== ========== ==========
Figure                   115 MHz    120 MHz
======================== ========== ==========
Idle cells               2.829 mW   2.946 mW
Quarter-load core        16.659 mW  17.378 mW
Full-load cells          36.156 mW  37.723 mW
Full-load core           47.242 mW  49.290 mW
Idle / full-load cells   7.8%       7.8%
Quarter / full core      35.3%      35.3%
======================== ========== ==========

The counted SRAM clock power of the workload window, the mean over each
macro's instances, gives the 120 MHz configuration's ``macro_mw``: 1.217,
1.033, 0.54 and 2.234 mW for the 64x64, 512x64, 512x32 and 256x64 macros,
against 1.166, 0.99, 0.518 and 2.141 mW at 115 MHz.

Sign-off at 120 MHz, rev3-120-1
-------------------------------

``signoff run signoff/sfm_chip_rev3_120.toml --record`` ran on the working
build (final DEF 0cacc607) in 120 min 41 s. 26 checks passed, ``frozen``,
``goals``, ``slack``, ``power`` and ``ir`` among them, and four failed: bench,
coverage, mutants and gatesim. All four fail on one testbench run, below. The
record rows of ``sfm_chip_rev3_120`` were written to ``runs/signoff.csv``.

================================================ ============ ==========
Figure                                           rev3-2       rev3-120-1
================================================ ============ ==========
core_clk period                                  8.695 ns     8.333 ns
func setup, slow                                 +0.618 ns    +0.256 ns
worst request_addr to spi_read_data, slow        +0.826 ns    +0.464 ns
func hold, fast                                  +0.099 ns    +0.099 ns
shift setup, slow                                +0.423 ns    +0.423 ns
result bus valid before the rising edge, slow    16.296 ns    15.572 ns
power (sign-off's check)                         73.44 mW     76.64 mW
static drop VDD / VSS                            3.01/2.70 mV 3.14/2.82 mV
worst latency, cycles per update                 82, 8.00     82, 8.00
nets rerouted against the base                   48           48
================================================ ============ ==========

The result bus figure at 115 MHz is rev3-1's, on the same layout as rev3-2.

The limiting path at the slow corner is ``slot_phase[0]`` of the update
sequencer into ``b_register[17]`` of multiplier 3, +0.2555 ns. The next is
``init_var_depth[1]`` into tap 0 of the covariance delay line, +0.266 ns. The
path therefore needs 8.333 − 0.256 = 8.077 ns, so the layout's timing would
allow 123.8 MHz. At the fast corner the worst setup is +1.945 ns and the worst
hold is +0.099 ns, at ``u_bes64``'s ``A_BIST_REN`` from its collar, the same
endpoint and figure as at 115 MHz.

The resets run of the chip testbench
------------------------------------

At 8.333 ns the run ``test=resets`` stops with::

    ERROR at 762942.920 ns: bench step for sample 68 started late
    ERROR at 764182.920 ns: bench step for sample 87 started late
    ERROR at 764780.991 ns: channel 0 episode 0 starts at sample 371, the vectors expect 128

In that run the testbench writes the case's 210 settings over SPI at its fixed
20 MHz while a table load streams in, and then waits for sample 68 after the
load for its first enable write. The load takes 4,096 sample periods, which
is 273.1 us at 120 MHz against 284.9 us at 115 MHz, while the SPI writes take
the same time at both grades. At 8.333 ns the writes end after sample 68, and
every later step of the run's plan slips. The run fails on the plan, not on
anything the die does, and the same run fails on both netlists in gatesim.
Coverage and mutants need every run to pass, so they measured nothing at
8.333 ns. The testbench is held as it is, so the four items stand in
``signoff/pending``. rev3-120-1 had started before the rows were written and
printed SIGNOFF FAIL. A run of the four checks alone with the rows in place
(``--only bench,coverage,mutants,gatesim``, pending-120) reported each as
OPEN, so a whole run now ends in SIGNOFF OPEN, and a release run, which allows
nothing open, fails.

The resets run was swept in the simulator on revision 3's RTL:

========== ========== ========== ========== ========== ========== ==========
Period     8.333 ns   8.5 ns     8.505 ns   8.510 ns   8.515 ns   8.52 ns
========== ========== ========== ========== ========== ========== ==========
resets run fail       fail       fail       fail       pass       pass
========== ========== ========== ========== ========== ========== ==========

The highest core frequency at which the die passes every check that was run
is therefore 117.4 MHz (8.515 ns). At that period the sign-off command's
bench check passes all 17 items (probe-8515), and its coverage and mutant
checks pass as in rev3-2 (probe-8515-cm): the chip testbench alone reaches
99.2% of lines and 97.9% of branches and catches 27 of 30 mutants and 17 of 20
control mutants, and with every testbench 99.383% and 98.143% (967 of 973,
370 of 377) and 19 of 20. The timing, power and drop checks were run at
8.333 ns and not again at 8.515 ns, where every period-bound slack is
0.182 ns larger. The BIST fault and clock-enable edge testbenches pass at
8.333 ns in the simulator (5 and 3 runs).

Hand-off read-back at both grades
---------------------------------

The hand-off views of revision 3, written from the working build with rev3-1's
parasitics, now hold ``sfm_chip_func_115.sdc`` and ``sfm_chip_func_120.sdc``.
The read-back passed 87 checks at each grade, against rev3-1 at 115 MHz and
rev3-120-1 at 120 MHz. At the slow corner and 120 MHz it gives ``res_clk`` high
for 16.371 ns of 33.332 ns, the outputs changing −0.057 to +1.396 ns after the
falling edge, and each word valid 15.565 ns before and 16.313 ns after the
rising edge (sign-off 15.572 and 16.312 ns). At 115 MHz the same figures are
17.095, 16.289 and 17.037 ns, so the windows move by 0.724 ns.

The read-back was seen to fail twice on a wrong grade. With the 115 MHz board
against the 120 MHz sign-off run, every corner's result window is 0.725 ns
off (``FAIL  result slow_1p08V_125C: data-valid window of 17 outputs against
sign-off's, worst +0.725 ns``). With ``--grade 120 --period 8.695`` the grade's
SDC check fails as well (``FAIL  sfm_chip_func_120.sdc sets core_clk to
8.333 ns, the grade's 8.695 ns``).

Revision 3 at 115 MHz on the same commit
----------------------------------------

A whole sign-off of ``signoff/sfm_chip_rev3.toml``, with no flags, ran on the
clean build of commit 849e1c6 (rev3-3, 108 min). It printed SIGNOFF PASS with
31 checks passed, the record check among them, so the settings split into
``signoff/sfm_chip_rev3.common.toml`` and the constraints written from one
period sign off as release 1.4 did: func setup +0.618 ns at slow, hold
+0.099 ns at fast, shift setup +0.423 ns, 73.44 mW and a VDD drop of 3.01 mV.
It was not a release run.

Not run or not met
------------------

* The resets run, gatesim on it, coverage and mutants at 8.333 ns, as above.
  The 120 MHz grade cannot be signed off with the locked testbench.
* The hand-off and read-back above ran on the working build, not on a release
  build.
* Timing, power and drop at 8.515 ns were not run.
