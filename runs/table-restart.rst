Table load restarted at its last word
=====================================

A TABLE_LOAD command restarts a load that is still waiting or running, and a CHANNEL_ENABLE
write is ignored while TABLE_BUSY is set. Both hold except in a window of two core cycles at the
end of a load. If the restart reaches the register file there, STATUS shows TABLE_VALID,
TABLE_BUSY and TABLE_DONE together for the whole of the new load, and channel-enable writes are
taken. The base (metal revision 1) and the ECO die (revision 2) behave the same. The RTL is not
changed in this release.

What was seen
-------------

The unit testbench ``restart`` runs the control unit and the sample port with the three table
memories. It loads a full table once, then starts a second load and, while word 4095 of that
load is written, sends a restart whose COMMAND write reaches the register file at a chosen core
cycle. After the load the host reads STATUS and writes 0xBEEF to CHANNEL_ENABLE0. We name the
cycles from A, the core cycle in which the memory acknowledges the last table word (5 cycles
after ``smp_clk`` captures word 4095 at the bench's phase). The figures below come from bench
``tb_restart`` at commit 75e138d, seed 1. Seeds 2, 5 and 8 give the same, and the ECO RTL from
``make eco-sources`` differs only in the ID and ENABLE_IGNORED.

================ =========== ================= ===== ==== ==== =============== ==============
Restart write in table_start Final acknowledge VALID BUSY DONE CHANNEL_ENABLE0 ENABLE_IGNORED
================ =========== ================= ===== ==== ==== =============== ==============
A-3              A-2         suppressed        0     1    0    ignored         1
A-2              A-1         suppressed        0     1    0    ignored         1
A-1              A           A                 1     1    1    taken           0
A                A+1         A                 1     1    1    taken           0
A+1              A+2         A                 0     1    1    ignored         1
A+2              A+3         A                 0     1    1    ignored         1
A+3              A+4         A                 0     1    1    ignored         1
================ =========== ================= ===== ==== ==== =============== ==============

VALID, BUSY and DONE are STATUS as read after the restart. They read the same 20 us later, while
the new load waits for its frame. ENABLE_IGNORED is the ECO die's bit after the enable write (the
base has no such bit). The bench ends with the failure, as intended::

    RESULT A-1: enable write TAKEN under TABLE_BUSY, STATUS shows VALID=1 BUSY=1 DONE=1, then IGNORED=0
    RESULT A0: enable write TAKEN under TABLE_BUSY, STATUS shows VALID=1 BUSY=1 DONE=1, then IGNORED=0
    [2592854000] %Error: tb_restart.sv:384: Assertion failed in tb_restart.unnamedblk3: FAIL tb_restart: 2 of 7 restarts took a CHANNEL_ENABLE0 write under TABLE_BUSY, 0 other errors

With ``+sweep`` the bench moves edge 24 of the restart frame from 10 ns before to 40 ns after
the ``smp_clk`` edge that captures word 4095, in 1 ns steps. The write lands in A-1 or A for
edge 24 at +5 to +22 ns, 18 of the 51 steps, which matches the two core cycles (17.4 ns).

Cause
-----

In ``sample_port`` the final acknowledge clears ``table_busy`` and pulses ``table_done`` one
cycle later, while a ``table_start`` in the same cycle sets ``table_busy`` again, and the start
wins. ``register_file`` sets ``table_valid`` on ``table_done`` without looking at
``table_busy``, and the enables take a write whenever ``table_valid`` is high. A write in A-1
clears ``table_valid`` at once, but its ``table_start`` in A meets the acknowledge, so
``table_done`` arrives in A+1 with ``table_busy`` already high. A write in A puts
``table_start`` and ``table_done`` both in A+1. From A+1 on, the restart's clear coincides with
or follows ``table_done`` and wins, and up to A-2 the start clears ``table_final`` before the
acknowledge. The ECO die sets ENABLE_IGNORED from ``~table_valid``, so it does not flag these
writes either.

Reachability
------------

The host cannot see the acknowledge, but nothing stops it either. Edge 24 of the COMMAND frame
must fall in a 17.4 ns span about 5 to 22 ns after word 4095 is captured. A restart sent at a
random time during a load of 284.9 us hits it about 6e-5 of the time (17.4 ns over 284.9 us).
The consequence is a STATUS that claims valid tables while they are being overwritten, and
channel enables accepted (and not flagged) where the interface says they are ignored. No sample
is processed while TABLE_BUSY is set, so the enables act only after the new load ends.

Host workaround
---------------

The host treats a load as finished only when STATUS shows TABLE_VALID at 1 with TABLE_BUSY at 0,
and writes the channel enables only then. TABLE_DONE alone is not enough, because in the window
it is set by the load that was cut short. Once the new load ends, STATUS is correct again.

Suggested fix
-------------

For a later base or metal change, ``register_file`` should set ``table_valid`` on
``table_done`` only when neither ``table_busy`` nor ``table_start`` is high. ``table_busy``
covers a write in A-1 and ``table_start`` a write in A. On a scratch copy of the RTL with that
one line changed the bench passes (0 of 7 offsets, 0 of 51 sweep steps), STATUS reads VALID=0
BUSY=1 DONE=1 in the window, and with the ECO patch on top ENABLE_IGNORED is set at every offset.
The control unit testbench passes at seed 1 on that copy. Gating the enable writes with
``~table_busy`` instead also passes the bench, but leaves STATUS at VALID=1 BUSY=1, so we prefer
the first.

Metal revision 3
----------------

Metal revision 3 (ID 0x5F33) makes the suggested fix in metal. A load's completion counts only
when neither ``table_busy`` nor ``table_start`` is high, and that gated completion sets both
TABLE_VALID and TABLE_DONE. We test it against the outcome below, where a write is named by the
cycle in which it reaches the register file.

========== ========================================================= ==============================================
Command    Write in A-3 to A                                         Write in A+1 or later
========== ========================================================= ==============================================
TABLE_LOAD The running load is cancelled. TABLE_VALID stays 0, the   The load has finished. TABLE_DONE is set and
           cancelled load sets no TABLE_DONE and raises no irq, and  irq rises, then the restart clears TABLE_VALID.
           TABLE_BUSY stays 1. TABLE_DONE and irq come only at the
           end of the new load.
BIST       Ignored, because TABLE_BUSY is still set. The load ends   BIST starts, and its request clears
           as it would without the command.                          TABLE_VALID.
========== ========================================================= ==============================================

In every case TABLE_VALID must never be 1 while TABLE_BUSY or BIST_BUSY is set. A CHANNEL_ENABLE
write is ignored while TABLE_VALID is 0 or either busy bit is set, and an enable write with
TABLE_VALID at 0 sets ENABLE_IGNORED (revisions 2 and 3).

Testbench
---------

The bench now plays every restart from the host's side and checks the whole sequence, not only
the enable write. It runs five clock settings, each after a reset of its own. In each it first
lets one load finish, which gives the cycles from the capture of word 4095 to A (5 in every
setting), and then runs TABLE_LOAD and BIST commands at A-3 to A+3. It predicts A from the
``smp_clk`` edge that will capture word 4095, so the same placement works for any phase and
frequency, and it checks the prediction after every load.

A TABLE_LOAD case reads STATUS after the restart and then writes CHANNEL_ENABLE0 to 3 (0xBEEF,
0x1357, 0xA5C3, 0x8001), each after clearing ENABLE_IGNORED, reading back the register and
STATUS after each write. The host then clears TABLE_DONE and streams the new load, whose final
acknowledge we call B, reads STATUS and writes the four enables again, which must now be taken. A
BIST case reads STATUS, writes the enables, and for a BIST that started polls STATUS every 10 us
until BIST_BUSY falls and writes the enables once more. IRQ_ENABLE is 0x0100, so ``irq`` follows
TABLE_DONE alone.

An event log keeps the cycles in which TABLE_VALID, TABLE_DONE, BIST_BUSY and ``irq`` rise and
TABLE_BUSY falls, and the bench compares them with the table above. The completion must raise
``irq`` within four cycles (it rises in A+3 and B+3). Every STATUS read is asserted not to show
TABLE_VALID with a busy bit, and so is the register's STATUS word in every core cycle. The ID's
revision nibble decides whether ENABLE_IGNORED must follow the enable writes (revisions 2 and 3) or
read 0 (revision 1). STATUS also shows DROP (0x0800) in the logs, because without slot strobes the
sample FIFO overflows between loads. DROP is not checked.

======= ==========================================================================================
Setting ``smp_clk`` in the default run
======= ==========================================================================================
0       Rises 3.912 ns after a rising ``core_clk`` edge (the 30 ns shift of the first runs),
        exactly an eighth of ``core_clk``
1       Rises 0.5 ns after ``core_clk``, exactly an eighth
2       Rises 6.0 ns after ``core_clk``, exactly an eighth
3       Rises 8.2 ns after ``core_clk`` (0.5 ns before the next edge), exactly an eighth
4       Starts at 3.912 ns with a period of eight core periods plus or minus 0.1% (1000 ppm). The
        sign changes each time the phase has moved by 50 ns, which keeps it inside the 60 ns of
        wander that the interface allows (section Clocks). Word 4095 was captured between 1.135
        and 8.208 ns after ``core_clk`` over the 14 cases.
======= ==========================================================================================

Plusargs choose other runs. ``+sweep`` runs the 51 steps of the sweep with the full checks at
setting 0. ``+smp_phase=NS``, ``+smp_ppm=PPM`` and ``+smp_wander=NS`` run one clock setting of
their own instead of the five (a wander of 0 keeps the offset constant), and ``+strict_busy``
turns the TABLE_BUSY gap described below into an error.

Results on revision 3
---------------------

The runs below were made on commit da26f85, with the working tree holding the uncommitted
revision 3 patch, the patch script and this bench. ``COPIES`` is a scratch folder under
``/var/cache``. The patched copies were made with::

    PYTHON=python3 scripts/patch_sources.sh $COPIES/rev2/src eco/rev2
    PYTHON=python3 scripts/patch_sources.sh $COPIES/rev3/src eco/rev2 eco/rev3

and each run was::

    SEED=1 RTL=$COPIES/rev3/src/rtl BUILD_DIR=$COPIES/unit-rev3 taskset -c 0-3 tb/unit/run.sh restart [plusargs]

with ``RTL=rtl`` for revision 1 and ``RTL=$COPIES/rev2/src/rtl`` for revision 2. Wall times are
for the whole command on four CPUs. The first run of each revision started from an empty build
folder, and the Verilator build takes about 22 s of it.

============================ ===== ======================================================== =========
Run (plusargs)               Seed  Result                                                   Wall time
============================ ===== ======================================================== =========
default                      1     PASS, 70 restarts on 5 settings, 835 STATUS reads        30.8 s
default                      2     PASS, the same log                                       9.0 s
default                      5     PASS, the same log                                       13.8 s
default                      8     PASS, the same log                                       11.4 s
``+sweep``                   1     PASS, 51 steps                                           7.8 s
``+strict_busy``             1     FAIL, 5 of 70 (TABLE_BUSY low in A+1, one per setting)   9.3 s
``+smp_ppm=100``             1     PASS, 14 restarts, constant 100 ppm fast                 1.9 s
``+smp_ppm=-125000``         1     PASS, 14 restarts, ``smp_clk`` at a ninth                2.0 s
``+smp_ppm=125000``          1     PASS, 14 restarts, ``smp_clk`` at a seventh              2.2 s
============================ ===== ======================================================== =========

The default run is the one for CI. It simulates 38 ms in 9.0 s and takes 30.8 s with the build.
The last three rows lie outside the clock condition of the interface. They show only that the
bench and the load itself cope with such a clock. The default run ends with::

    PASS tb_restart: 70 restarts on 5 clock settings, every enable write under TABLE_BUSY or BIST_BUSY ignored, 835 STATUS reads and 4373007 cycles with TABLE_VALID apart from the busy bits, TABLE_BUSY low in A+1 after 5 writes in A

In the sweep the command write landed in A-3 for edge 24 at -10 to -4 ns, A-2 for -3 to +4 ns,
A-1 for +5 to +13 ns, A for +14 to +22 ns, A+1 for +23 to +30 ns, A+2 for +31 to +39 ns and A+3
for +40 ns, and all 51 steps passed.

The same commands fail on revisions 1 and 2, which stay in as the erratum's listed miss:

========== ============ ========================================================================= =========
Revision   Run          Result                                                                    Wall time
========== ============ ========================================================================= =========
1          default      FAIL, 10 of 70 (A-1 and A in every setting), 40 enable writes taken       35.0 s
1          ``+sweep``   FAIL, 18 of 51 (edge 24 at +5 to +22 ns)                                  12.3 s
2          default      FAIL, 10 of 70 as on revision 1, ENABLE_IGNORED not set by the 40 writes  33.4 s
2          ``+sweep``   FAIL, 18 of 51                                                            9.1 s
========== ============ ========================================================================= =========

On revision 1 the first failing case reports, among others::

    ERROR 1923720424: TABLE_VALID with TABLE_BUSY or BIST_BUSY from A+2 on, STATUS 0903
    ERROR 1926471188: STATUS after a TABLE_LOAD restart in A-1 reads 0903
    ERROR 1926471188: irq 1 after a TABLE_LOAD restart in A-1
    ERROR 1942784884: CHANNEL_ENABLE1 under TABLE_BUSY reads 1357 after a write of 1357 (busy=1 valid=1 at the write)
    ERROR 2281067980: TABLE_DONE set in A+2 A+37034, expected only after the new load

To see the BIST and A-cycle checks fail as well, we ran the default bench on two scratch copies of
revision 3. With BIST no longer blocked by TABLE_BUSY, 25 of 70 cases failed. With the completion
gated by ``table_busy`` alone, without ``table_start``, the 5 cases with the write in A failed
(enable writes taken, TABLE_VALID with TABLE_BUSY).

Before and after
----------------

The cases that the first runs left out, on revision 1 (before) and revision 3 (after), from the
default run at seed 1. The enable writes are those under TABLE_BUSY or BIST_BUSY.

BIST command at the end of a load, setting 0. Both revisions behave the same, apart from
ENABLE_IGNORED, which revision 1 does not have.

======== ========== ============================== ========= ============================== =================
Write in bist_start STATUS after the command       irq       CHANNEL_ENABLE0 to 3           ENABLE_IGNORED
                    (VALID BUSY BIST_BUSY DONE)              (both revisions)               revision 1 / 3
======== ========== ============================== ========= ============================== =================
A-3      none       1 0 0 1                        A+3       taken                          0 / 0
A-2      none       1 0 0 1                        A+3       taken                          0 / 0
A-1      none       1 0 0 1                        A+3       taken                          0 / 0
A        none       1 0 0 1                        A+3       taken                          0 / 0
A+1      A+2        0 0 1 1                        A+3       ignored                        0 / 1
A+2      A+3        0 0 1 1                        A+3       ignored                        0 / 1
A+3      A+4        0 0 1 1                        A+3       ignored                        0 / 1
======== ========== ============================== ========= ============================== =================

After a BIST that started, STATUS reads VALID 0, BUSY 0, BIST_BUSY 0, DONE 1, BIST_DONE 1 and
BIST_FAIL 0 on both revisions, and the enable writes are ignored. TABLE_VALID was never 1 with a
busy bit. For a BIST write in A+1 the request meets the completion and TABLE_VALID does not rise
at all. For writes in A+2 and A+3 TABLE_VALID is 1 from A+2 until the request clears it, while
both busy bits are still 0, and BIST_BUSY rises two cycles after the write.

TABLE_LOAD restart at the other ``smp_clk`` phases and at the 0.1% frequency (settings 1 to 4).

=========== ============================================================= ==========================
Setting     Revision 1                                                    Revision 3
=========== ============================================================= ==========================
1 (0.5 ns)  A-1 and A fail: STATUS VALID 1 BUSY 1 DONE 1, irq in A+3,     7 of 7 pass
            all four enable writes taken. The other five pass.
2 (6.0 ns)  the same                                                      7 of 7 pass
3 (8.2 ns)  the same                                                      7 of 7 pass
4 (0.1%)    the same, with word 4095 at 5.136 and 1.582 ns                7 of 7 pass
=========== ============================================================= ==========================

CHANNEL_ENABLE1 to 3 (0x1357, 0xA5C3, 0x8001) after a TABLE_LOAD restart, setting 0. They behave as
CHANNEL_ENABLE0 in every case.

========== ======================================== ====================================================
Write in   Revision 1                               Revision 3
========== ======================================== ====================================================
A-3, A-2   ignored                                  ignored, ENABLE_IGNORED set by each
A-1, A     taken, each reads back its value         ignored, ENABLE_IGNORED set by each
A+1 to A+3 ignored                                  ignored, ENABLE_IGNORED set by each
After B    taken                                    taken, ENABLE_IGNORED stays 0
========== ======================================== ====================================================

TABLE_BUSY in A+1
-----------------

Revision 3 meets every rule above except one, in a single core cycle. With the TABLE_LOAD write
in A, STATUS shows TABLE_BUSY at 0 in A+1, although the load is restarted::

    A0  command_write=1 table_start=0 bist_start=0 final_ack=1 | busy=1 done=0 valid=0 bist_busy=0 STATUS=0802 irq=0 enable0=0000
    A+1  command_write=0 table_start=1 bist_start=0 final_ack=0 | busy=0 done=1 valid=0 bist_busy=0 STATUS=0800 irq=0 enable0=0000
    A+2  command_write=0 table_start=0 bist_start=0 final_ack=0 | busy=1 done=0 valid=0 bist_busy=0 STATUS=0802 irq=0 enable0=0000

The final acknowledge in A clears ``table_busy`` at the end of A, and the ``table_start`` of the
write in A only arrives in A+1, so TABLE_BUSY is set again in A+2. Revision 3 changes only the
register file, so revisions 1 and 2 do the same. TABLE_VALID stays 0 and TABLE_DONE is not set in
that cycle, and no host read can see it, because a read samples STATUS more than 300 ns after
the previous write has taken effect. The enables were cleared by the write in A. We did not
simulate the engine, so whether a sample offered in that cycle does anything is not known from a
run. The bench counts the gap (5 in the default run, 9 in the sweep) and passes, and
``+strict_busy`` makes it fail.

Not checked
-----------

A restart by ``smp_frame`` in the middle or at the end of a load was not simulated. The bench ties
``engine_busy`` low and sends no slot strobes, so a BIST that waits for the engine, the engine in
the A+1 cycle above, the drop counter and DROP were not checked, and neither were a BIST that finds
a failing memory or a noise transfer during the window. The sweep runs at setting 0 only, and the
phase and frequency cases run the seven offsets of each command. Seeds other than 1, 2, 5 and 8
were not run on revision 3, and revisions 1 and 2 only at seed 1. The chip testbench, the other
benches, synthesis, timing and the layout of revision 3 are not part of this record.
