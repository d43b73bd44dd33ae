Result bus arcs in the timing model
===================================

The hand-off's timing model of release 1.0 could not time the result bus. The model writer
referred ``res_data`` and ``res_frame`` to the falling edge of ``core_clk``, the port behind the
divided clock that launches them, and gave ``res_clk``, an output, no arc at all. A board that clocks its receiver from ``res_clk`` then has nothing to time against, and one
that uses ``core_clk`` places the bus half a core period off.

Fix
---

``flow/views.tcl`` now rewrites each corner's model in the session that wrote it, with only that
corner loaded. The result outputs lose the writer's arcs and get an early and a late arc from the
falling edge of the ``res_clk`` pin, and ``res_clk`` gets an arc from the rising edge of
``core_clk``. The session times each output's data-valid window at the rising edge of ``res_clk``
with the derates and reconvergence credit that sign-off uses, sweeping the data load and the
clock load over 0 to 15 pF one at a time. The late arc is the low time of ``res_clk`` at its pin
less the time before the edge, and the early arc the time after the edge less the high time, so a
board with a generated clock on the model's pin gets the window back.

``make handoff-check`` now checks that every result output has these two arcs and no other, and
that ``res_clk`` has its arc. It then times the bus in the model and compares each output's window
with sign-off's own slacks, output delays and uncertainty, read from sign-off's ``timing/func``
folder of the same run. The tolerance is 0.03 ns. The model's window is the layout tool's timing
of sign-off's SPEF, and its slews differ a little from sign-off's (0.143 against 0.127 ns at the
divider's mux at the slow corner).

Runs
----

``make handoff`` and ``make handoff-check`` ran at commit eedd77b with a clean tree, on a copy of
the signoff-4 build and with ``SIGNOFF_DIR`` at that run's folder. The manifest holds 15 files,
and the read-back passed 86 checks and failed none. It took 13 s and 46 s on four cores::

    PASS  liberty slow_1p08V_125C: 17 of 17 result outputs with an early and a late arc from the
          falling edge of res_clk, and no other
    PASS  result slow_1p08V_125C: data-valid window of 17 outputs against sign-off's, worst +0.014 ns
          result slow_1p08V_125C: res_clk high for 17.155 ns of 34.780 ns at its pin, outputs change
          -0.014 to +1.429 ns after its falling edge, valid from 16.196 ns before to 17.141 ns after
          its rising edge
    PASS  result typ_1p20V_25C: data-valid window of 17 outputs against sign-off's, worst +0.008 ns
    PASS  result fast_1p32V_m40C: data-valid window of 17 outputs against sign-off's, worst +0.004 ns

Some of the outputs, with the data-valid time before and after the rising ``res_clk`` edge in the
model and in sign-off, at 10 pF (ns):

=============== ================ ============= ================ ============ ===============
Corner          Output           Before, model Before, sign-off After, model After, sign-off
=============== ================ ============= ================ ============ ===============
slow_1p08V_125C ``res_data[0]``  16.387        16.383           17.177       17.163
slow_1p08V_125C ``res_data[7]``  16.449        16.454           17.174       17.170
slow_1p08V_125C ``res_data[14]`` 16.196        16.191           17.340       17.326
slow_1p08V_125C ``res_frame``    16.437        16.442           17.202       17.198
fast_1p32V_m40C ``res_data[0]``  16.954        16.951           17.080       17.076
fast_1p32V_m40C ``res_data[7]``  16.988        16.988           17.072       17.072
fast_1p32V_m40C ``res_data[14]`` 16.880        16.877           17.144       17.140
fast_1p32V_m40C ``res_frame``    16.981        16.981           17.083       17.082
=============== ================ ============= ================ ============ ===============

Before and after the change, for a board that times the bus from the model:

================================== ============================== ==============================
Item                               Release 1.0 views              Views of eedd77b
================================== ============================== ==============================
Result outputs referred to         falling edge of ``core_clk``   falling edge of ``res_clk``
``res_clk`` arc                    none                           from ``core_clk``
Window against sign-off, slow      -20.804 ns worst               +0.014 ns worst
Read-back with the new checks      77 passed, 9 failed            86 passed
================================== ============================== ==============================

The model-against-netlist comparison lost its four arcs of the result bus, which now has the
comparison with sign-off instead, and gained the arc and window checks, so the count stays at 86.

Seen to fail
------------

* The read-back of the release 1.0 hand-off, whose models lack the arcs, failed 9 checks and
  exited with 1. At each corner the arc checks failed, and the board, timing the bus from
  ``core_clk``'s falling edge with an ideal ``res_clk``, missed sign-off's window by -20.804,
  -17.816 and -16.278 ns.
* With ``--signoff`` at a folder that does not exist, the three window checks failed with "no
  sign-off timing of the result bus" and the read-back exited with 1.

OpenSTA reads each arc from ``res_clk`` to a data output with warning 1212 (timing group from
output port), 34 in each model, and times it as written. It also ended with a segmentation fault
when a pin's arrival behind the generated clock was read before any timing report, so the
read-back runs ``report_worst_slack`` first.

Not checked
-----------

Only the functional mode is modelled. The load tables were compared with sign-off at 10 pF only,
and the two sweeps are assumed to add, which holds while the data and clock pads share nothing
but the common clock path. No board-level timing used the model beyond the read-back's own board.
