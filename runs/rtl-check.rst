Netlist against RTL
===================

The sign-off command's ``rtl`` check compares the final netlist with the RTL register by
register. In signoff-1 it ran 55 minutes at the command's own time-outs and stopped without a
verdict, and the two later runs left it out. The configuration now sets ``patience = 4``,
which multiplies every tool time-out by four.

signoff-rtl-1 ran the check alone (``--only rtl``) on the freeze layout, whose netlist is the
one of the final layout, since only the fill changed after it. It passed in 5,229 s
(87 minutes), and failed only on the pending row that still named it::

    FAIL  rtl          7 of 8 items passed, 5229 s
            fail pending/*: nothing fails under the pending row sfm_chip:rtl: remove the row
            note: compared only with scan_en = 0
            note: not a full proof: 341 of 27487 compare points rest on 20000 random cycles

By the check's logs, reading both designs took about 9 minutes and an ABC sweep 3, and the
rest of the time went to the points that the proof left open. Synthesis keeps the RTL's
register names, so every other register was paired by name and proved.

======================================================== ========= ======================
Registers                                                Points    Verdict
======================================================== ========= ======================
``u_array.g_multiplier[0..5].u_multiplier.high_partial`` 161       random runs
``u_array.g_multiplier[0..5].u_multiplier.low_partial``  168       random runs
``u_model.u_amplitude.g_tap[0].stored``                  12        random runs
``u_core.grid_phase[3]``, ``[4]``                        2         only in the RTL
======================================================== ========= ======================

The partial product registers hold the two halves of each 24 x 18 multiplier's product,
which synthesis restructures, so the proof does not close on them and they rest on 64 random
runs of 20,000 cycles. The 12 amplitude delay-line bits are fed by such a product. The two
``grid_phase`` bits are never read (the slot and record logic uses bits 2 to 0) and were
dropped by synthesis. The pending row was
removed, and the whole sign-off run of the closing commit runs the check again.
