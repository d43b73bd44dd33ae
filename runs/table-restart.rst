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

Not checked
-----------

The chip testbench, the other benches, synthesis and timing were not run with the fix, and we
did not look at whether spare cells near the register file could make it in metal. The bench
runs ``smp_clk`` at exactly an eighth of the core clock with one phase, writes only
CHANNEL_ENABLE0, and restarts by COMMAND only. A restart by ``smp_frame`` or a BIST command at
the end of a load was not simulated.
