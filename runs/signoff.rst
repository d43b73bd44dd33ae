Sign-off runs of the first full layout
======================================

signoff-1 was the first full run, on the layout with the 48 um channel, the repair stage and
the first fill (both modes, all three corners). It stopped without a verdict during the ``rtl``
proof, 55 minutes into it. Every other check had reported::

    FAIL  crossings    10 of 11   reset/rst_n: rst_n to u_core.u_array.g_multiplier[0].u_multiplier.busy[0]
    FAIL  slack        39 of 42   hold/shift/slow_1p08V_125C: -2.553 ns, smp_data[9] to
                                  u_core.u_st0.u_access.rdata[1]$_DFF_P_/SCD; 15 of 16777 endpoints miss
    FAIL  lvs          26 of 27   shorts: VDD [ANTENNA_1/VDD (388.08, 701.19)] with VSS
    FAIL  routing       4 of 6    shorts: VDD to VSS on TopMetal1 at 408.160 2292.060 um
                                  top_layer: 46 nets above Metal5: core_clk on TopMetal2 at 1052.000 105.000 um
    FAIL  mutants       1 of 2    all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  drc           3 of 16   M2Fil.h (4 windows), M3Fil.h (1), NBL.c, NBL.d, NW.b1 at (1164.80, 556.02),
                                  TM1.b, TV2.a (45), TV2.b (50), metal1..5 and topmetal2 filler Offgrid
    PASS  lock design size placement structure antenna equiv parasitics electrical corners grid
          exceptions constrained clocks sdc bench macros coverage gatesim power ir

Causes and fixes, each in the layout scripts:

* Hold in shift mode at the 15 chain heads. The stages behind the clock tree read the SDC
  again, which no longer set the clocks propagated once the port budgets stopped using the
  sign-off SDC procedures, so routing and repair timed ideal clocks. The router's extraction also put
  the bond pad's plate on each port net, which hid 2 ns of hold at the scan inputs. Every
  stage behind the tree now propagates its clocks, the port nets are timed at their pin loads,
  and the repair stage runs in shift mode too.
* The VDD-VSS short: a VSS pad strap of the north row ran over a TopMetal1 VDD strap of the
  core between the two rings. LVS named the first cell on the merged net. The straps now take
  a free slot in front of their pad (also TM1.b, TV2.a and TV2.b, where their vias met
  pdngen's).
* Ports above Metal5: the ports lay on the bond pads' TopMetal2 plate. They are now drawn on
  the Metal5 plate of the same bond pad.
* Well rules at x = 1164.8 um: u_bes32 abutted u_bes64, and the two layouts' n-wells and buried
  layers came too close across the seam. u_bes32 now stands eight sites away.
* Off-grid fill: the fill placed each piece's tiles to suit the piece. The tiles are now moved
  down onto the 5 nm grid.

signoff-2 ran all checks but the RTL-level ones (bench, coverage, mutants, rtl) on the layout
with these fixes (``--only`` with its own output folder)::

    PASS  lock design size placement structure grid antenna parasitics electrical corners
          slack clocks constrained sdc exceptions equiv power routing ir macros gatesim lvs
    FAIL  crossings    10 of 11   reset/rst_n (as in signoff-1)

The layout of signoff-2 was synthesized before the reset synchronizers' test-mode bypass
became a kit mux, so its netlist still carried the folded bypass that sends rst_n to 845 core
registers. The mux mends that for the next build, which has not been routed yet.

Worst slack of signoff-2 (ns), read from its timing reports:

====== ================= ================= =================
Mode   slow_1p08V_125C   typ_1p20V_25C     fast_1p32V_m40C
====== ================= ================= =================
func   setup +0.630      setup +2.549      setup +2.716
       hold +0.209       hold +0.137       hold +0.070
shift  setup +0.165      setup +3.417      setup +5.208
       hold +0.305       hold +0.181       hold +0.084
====== ================= ================= =================

Static drop at the sign-off power: VDD 0.904 mV (0.08%), VSS 0.750 mV (0.06%), against the
limit of 1.6%. The drop is this small because every core supply pad now feeds the ring
directly.

The DRC of signoff-2 cleared the well, TopMetal and off-grid rules of signoff-1 and found::

    FAIL  drc   3 of 10 items passed, 2768 s
          rule/M1Fil.a1 .. M5Fil.a1: 140416, 357504, 181349, 297883, 216032 of
                'Min. Metal(n):filler width = 1.00'
          rule/M2Fil.h: 1 of 'coverage ratio for any 800.0 x 800.0 um2 chip area: 25.00' at (1200.00, 1200.00)
          rule/M3Fil.h: 1, at the same window
    SIGNOFF FAIL sfm_chip (not signed off): 22 passed; failed: crossings, drc
    figures: setup_slack_ns=0.16471 hold_slack_ns=0.07037 power_mw=18.445 cell_area_um2=9.5499e+05

The extra rules flagged the last pass of fill tiles, 0.6 um squares, under the least filler
width of 1 um. The fill now draws 1 um squares, and the GDS in the build is that one, but it
has not been through DRC again. The window at the core's centre stays under 25% on Metal2
(22.9% by our own count) and at the limit on Metal3: the routed wires and via pads of the
densest logic leave no room for tiles of the least width. These stand in the pending list.

signoff-3: the layout of the RTL freeze
---------------------------------------

signoff-3 ran on the layout built from commit 2cb5dde, whose RTL is that of the freeze
(44ed201: the reset bypass as a kit mux, and the clock gates on the host-event registers). It
ran every check but ``rtl`` and ``drc`` in one run (``--only``, with ``--record``), and
``drc,lvs`` in a second run with its own output folder, at the same time::

    PASS  lock design size structure placement equiv crossings antenna grid bench power
          parasitics electrical corners slack coverage ir constrained clocks sdc exceptions
          routing macros gatesim goals
    PASS  lvs          27 of 27   (second run)
    FAIL  mutants      2 of 3     pending/all: nothing fails under the pending row: remove the row
    FAIL  lvs          0 of 3     (first run) gds/cells: sg13g2_and4_2 has no layout in the GDS

The crossing check now passes: with the bypass as a kit mux, the functional mode's
``test_mode = 0`` cuts the raw reset from the 845 core registers, and the SPI side, which takes
``rst_n`` directly by design, is listed as a crossing with its reason. The mutant check caught
27 of 30 and 18 of 20 and failed only on a pending row that was left over. The first run's LVS
read a GDS that a concurrent build of the older layout had written into the build folder a few
seconds after the new one was copied there; the second run, on the right GDS, passed. Its DRC
had not finished when these figures were taken, so it stays pending.

========================== ================= ================= =================
Worst slack (ns)           slow_1p08V_125C   typ_1p20V_25C     fast_1p32V_m40C
========================== ================= ================= =================
func setup                 +0.610            +2.399            +2.627
func hold                  +0.224            +0.143            +0.067
shift setup                +0.166            +3.313            +5.002
shift hold                 +0.297            +0.175            +0.067
========================== ================= ================= =================

Other figures of signoff-3: 37,773 cells at synthesis and 51,989 placed, utilization 57.2%
routed, clock skew 0.638 ns and port skew 0.183 ns, and power 18.4 mW averaged over the
whole workload run, most of which is the table load. The IR figure of this run (0.92 mV,
0.077%) rests on that average, so the configuration now takes the run's sustained full-load
window for power and drop.

The DRC of the final GDS then finished: the 1 um fill squares cleared every filler-width
rule, and only the density of two 800 um windows remains (M2Fil.h at (1200, 1200) and
(1200, 1600) um, M3Fil.h at (1200, 1200) um). Power and drop ran again on the workload's
sustained window: 63.9 mW, and a worst static drop of 3.24 mV (0.27%) against 1.6%.
