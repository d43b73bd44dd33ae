Power measurement traced against the sign-off command
======================================================

Release 1.0 gave two different cell powers for one layout and one workload window. The
power script (``make power``) reported 36.99 mW at full load, and the sign-off command's power
check reported 43.15 mW of standard-cell power (its 74.58 mW less 11.85 mW of SRAM and 19.58 mW
of pads). Both ratios of the specification rest on the script, so we traced the difference
cell by cell before changing the design.

Method
------

Both measurements read the signoff-4 layout of commit a3c1597 at the typical corner. The
script now writes a per-instance table for each run (``RUN_instances.tsv``, in the columns of
the command's ``power/instances.tsv``), and ``scripts/power_compare.py`` sums both tables by
cell group and lists the largest differences. The command's power check was run a second
time on the idle window, under its own output folder, with
``signoff run signoff/sfm_chip.toml --only power -D power_run=idle``. The configuration's
``power_run`` entry names the bench run whose activity the power check reads, and defaults to
the workload run.

To separate the analysis from its inputs, we also read the script's own activity and
parasitics into the analysis that the sign-off command uses (OpenROAD from a database that it
wrote). That run gave 21.54 mW of sequential power at full load, within 0.5 mW of the
command's figure, so nearly all of the gap lies in how the two analyses turn the same
activity into power.

Full-load window (307,126 to 355,122 ns of the workload run), mW::

    group           A internal A switching  A total B internal B switching  B total   B - A
    clock gates          0.329       0.076    0.405      0.368       0.075    0.443   0.038
    clock tree           3.756       4.631    8.388      3.716       4.505    8.221  -0.167
    combinational        4.035       9.472   13.513      4.104       9.316   13.426  -0.087
    sequential          12.508       2.170   14.684     18.910       2.143   21.058   6.374

Idle window (53,809 to 180,049 ns of the idle run), mW::

    group           A internal A switching  A total B internal B switching  B total   B - A
    clock gates          0.071       0.000    0.072      0.071       0.000    0.072   0.000
    clock tree           1.170       1.415    2.587      1.167       1.390    2.559  -0.028
    combinational        0.341       1.132    1.478      0.160       0.462    0.628  -0.850
    sequential           1.296       0.032    1.334      2.370       0.032    2.407   1.073

A is the script, B the command. Pads and SRAM pins are left out of both ratios and are
discussed below.

Causes
------

Register clock pins (full load +6.37 mW, idle +1.07 mW). Every register whose clock runs
shows about 2.5 uW more in the command's table, whatever its data does. A free-running flag
that never changes (``u_core.u_ctrl.u_regs.irq``) reads 2.60 uW in the script and 5.11 uW in
the command. The kit's scan flip-flop carries seven state-dependent ``internal_power`` groups
on its CLK pin and one default group without a ``when`` condition. Liberty applies the default
group only to the states that no condition covers, but the command's analysis weights the
conditional groups by their probability and then adds the default group in full. For a
register that holds its state the covered states have a probability of one, so the clock
pin's energy is counted twice. The script's analysis counts it once, at 0.0105 pJ a rising
and 0.0104 pJ a falling edge, which matches the table for that state. The script is right
here, and the command's power figure is high by about 2.1 uW per register per 100 MHz of
clock. The clock buffers and gates, whose internal power hangs on their outputs, agree within
0.2 mW.

Power-up state of unwritten registers (idle combinational +0.85 mW in the script). The delay
line taps are written only during updates and have no reset. The script's netlist simulation
starts every register from a random value, as silicon does, while the command's starts them
at zero. In idle the operand multiplexers still switch with the slot phase, and with random
taps their outputs toggle, for example ``_42887_`` (an a22oi whose second inputs are a
covariance tap and an amplitude tap). With zero taps they do not. Random contents are the
case that matters, because a channel that has run and been disabled leaves data in the taps.
The script stays as it is. This logic is the largest item of the idle breakdown and is held
still in release 1.1.

Smaller differences (full load, under 0.3 mW each). The script's activity comes from a
netlist run with clock-to-output delays on the registers, and its wires from the layout's
own extraction. The command simulates without delays and extracts its own parasitics. The
clock tree reads 0.17 mW and the logic 0.09 mW higher in the script. Neither analysis counts
glitches.

Pads (full load +2.72 mW in the script). The command loads the outputs with the board's 10 pF
through its own port constraints, and the script with the functional constraints. Pads lie
outside both ratios.

Corner, window and coverage agree. Both read the typical corner, both count the bench's
sustained window, and both annotate every pin (the script 100.0%, the command with an empty
list of unannotated pins).

Release 1.0 on the traced measurement
-------------------------------------

No cause lies in the script, so release 1.0's ratios stand as the script gave them. On the
command's own figures the idle ratio would read 13.1% (5.666 of 43.15 mW), lower only
because the doubled clock-pin energy swells full load more than idle.

================================== ========== ========== ==========
Release 1.0, signoff-4 layout      idle cells full cells ratio
================================== ========== ========== ==========
power script (traced measurement)  5.470 mW   36.989 mW  14.8%
sign-off command                   5.666 mW   43.15 mW   13.1%
================================== ========== ========== ==========

The quarter-load core ratio stays at 38.5% (18.487 of 48.079 mW).

What was not checked
--------------------

We did not check the script's analysis against a circuit simulation of the flip-flop, only
against the Liberty tables. The comparison of the two analyses on the same inputs was run on
the full-load window only.

Seen to fail: ``power_compare.py`` given a table cut after 1,000 rows stops with
``the tables hold different instances (0 only in ours, 151737 only in sign-off's, such as
ANTENNA_1)`` and exit code 1.
