Hand-off views read back
========================

``make handoff`` and ``make handoff-check`` ran in the clean checkout of commit a3c1597 after
signoff-4, on its build and with the parasitics of that run. The manifest records the commit
and a clean tree. The read-back passed 86 checks and failed none, with the same figures as
the first trial of the two targets on the signoff-3 layout, whose DEF the final layout shares.
``make handoff`` took about a minute and ``make handoff-check`` under two, beside the release
run of the sign-off command.

What was read
-------------

=========================== ============================ ===================================================
View                        Read with                    Checked
=========================== ============================ ===================================================
GDS                         KLayout                      one top cell ``sfm_chip``, die 2217 x 2654 um, one
                                                         seal ring over the die, 68 bond pads, fill on
                                                         Metal1, Metal5, TopMetal2 and Activ, a layout for
                                                         each of the netlist's 58 cell types
Abstract LEF                OpenROAD                     size, 46 signal pins on Metal5, VDD and VSS with 6
                                                         ports and IOVDD and IOVSS with 5 on TopMetal2, each
                                                         of the 68 ports on a bond pad of the GDS
Netlist with supplies       OpenROAD                     52,066 cells as in the plain netlist, no supply pin
                                                         open
Netlist, SPEF, SDC          the timer (sta)              each corner with each mode: clocks, WNS and TNS, and
                                                         every net without parasitics accounted for
Liberty                     the timer (sta)              46 pins as in the abstract, 15 port arcs at each
                                                         corner against the full netlist on the same SPEF
Manifest                    the read-back script         size and SHA-256 of all 15 files
=========================== ============================ ===================================================

Every check passed::

    PASS  gds: layouts of the netlist's 58 cell types
    PASS  lef: 68 of 68 ports on a GDS bond pad
    PASS  func slow_1p08V_125C: 52 nets without parasitics, 46 port nets and 6 with no load
    PASS  liberty slow_1p08V_125C: setup smp_frame fall against smp_clk: model 4.497 ns (rise smp_clk),
          netlist 4.230 ns (rise smp_clk), +0.268 ns
    PASS  supply netlist: 0 supply pins open, VDD 52075 pins, VSS 52066 pins, IOVDD 68 pins, IOVSS 68 pins
    handoff read-back: every view read back

Sign-off's extraction has no entry for the 46 port nets, which the timer then takes at their pin
loads. The other six nets without parasitics are the outputs of the clock gates on the first tap of
six delay lines in ``u_model`` and ``u_array.u_reciprocal``, whose registers synthesis removed as
unused. The gates drive nothing, so their outputs have no wire.

The timer's figures on the handed-off netlist, SPEF and SDC (ns):

====== ================= ================= =================
Mode   slow_1p08V_125C   typ_1p20V_25C     fast_1p32V_m40C
====== ================= ================= =================
func   setup +0.610      setup +2.399      setup +2.627
       hold +0.224       hold +0.143       hold +0.067
shift  setup +0.166      setup +3.313      setup +5.002
       hold +0.297       hold +0.175       hold +0.067
====== ================= ================= =================

TNS was 0 in every case.

Timing model against the netlist
--------------------------------

Each corner's model was placed in a board netlist of its own, with propagated clocks on its clock
pins, so that the model's own tree delays count, and 10 pF on every output, and timed at the 15
arcs. The full netlist was timed on the same SPEF,
from the model's SDC with derates and clock uncertainty taken off, each input from 0 ns at its
pin. Output arcs must agree within 0.02 ns. A setup or hold arc may ask for up to 0.3 ns more than
the netlist and at most 0.02 ns less.

================== ======================== ========================
Corner             Output arcs, model       Setup and hold arcs,
                   minus netlist (ns)       model minus netlist (ns)
================== ======================== ========================
slow_1p08V_125C    -0.002 to +0.007         +0.106 to +0.268
typ_1p20V_25C      -0.001 to +0.005         +0.066 to +0.166
fast_1p32V_m40C    -0.001 to +0.002         +0.044 to +0.107
================== ======================== ========================

The output arcs match to a few picoseconds. Every setup and hold arc of the model is pessimistic,
by most on ``smp_frame`` setup at the slow corner. The model gives each clock pin one early and one
late tree delay (0.659 and 0.732 ns on ``smp_clk`` at the slow corner), and the timer takes the
early one for a setup capture and the late one for a hold capture, where the netlist has one
arrival at the register that the check ends on.

The model refers ``res_data`` and ``res_frame`` to the falling edge of ``core_clk``. In the netlist
they are launched by the falling edge of ``res_clk``, which comes from a rising ``core_clk`` edge
through the divider. The delays agree, but a board timed from the model alone would place the
result bus half a core period off, and ``res_clk`` has no arc in the model. The integration notes
therefore time the result bus from its pin figures.

Seen to fail
------------

Each of these was run on a copy of the hand-off folder with one file changed:

* The typical SPEF cut at 30 MB, in the middle of a net. The timer stops on it
  (``Error: 1670 ... line 1233419, syntax error``), and all 15 arcs and both modes of that corner
  fail, with the manifest check.
* The typical SPEF cut before its 30,000th net, so that it parses. 22,590 nets are then without
  parasitics, most of them loaded, and the check of both modes fails. The func hold WNS read
  -0.355 ns there.
* The fast corner's Liberty saved as the slow one. Every arc of the slow corner fails, the output
  arcs by about -4 to -5 ns and the checks by -0.69 to -2.50 ns on setup.

The pad table script failed on a DEF without the ``irq`` pad cell (``67 pads ... not 68``),
on one without the ``rst_n`` pin (``u_pad_rst_n (sg13g2_IOPadIn) has no pin on its bond pad``) and
on a pad order with IOVSS and VSS swapped on the west side.

What was not read
-----------------

The GDS was not taken through DRC or LVS, which sign-off does. The supply netlist was read by
OpenROAD, not by an LVS tool. The SPEF was read without its coupling capacitances kept apart.
Only the functional mode's model was written and compared, and no board-level timing used the
model. The model's arcs of ``irq``, ``mod_sync`` and ``rst_n`` and its clock pulse width checks
were not compared.
