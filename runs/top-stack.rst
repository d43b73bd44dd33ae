Top metal stack against the pad cells
=====================================

The kit's DRC, run on the final GDS of revision 4 (final DEF 0cb95aff) with the pad cells' own
layout, found three rules broken where the supply grid meets the pad ring or runs round it,
which the sign-off command's DRC does not report, since it holds the kit's pad cells as black
boxes:

- TV2.a and TV2.b: the VDD straps of the six core supply pads ``u_pad_vdd_n0`` to ``_n3``,
  ``u_pad_vdd_s`` and ``u_pad_vdd_w`` each ended in a 5 x 5 TopVia2 array on the pad's VDD
  rail. The pad (``sg13g2_IOPadVdd``) carries its VDD pin on TopMetal2 right over that rail and
  joins the two with a TopVia2 array of its own, so the two sets of cuts met: at
  ``u_pad_vdd_w`` they overlapped into cut shapes that are not 0.9 um squares, and on the five
  pads of the north and south rows they came closer than 1.06 um.
- TM2.bR: the core ring's two 10 um TopMetal2 lines ran 3 um apart along the north and south
  sides, over about 1,490 um, where the kit asks 5 um between lines over 5 um wide that run together
  for more than 50 um. TopMetal1 has no such rule, and its ring lines stay 3 um apart.

The pad straps came in with the record "Core ring joined to the pads on every side", whose
only rule check was the sign-off DRC.

The check
---------

``scripts/top_stack_drc.py`` (``make top-stack-drc`` on the base, ``make rev4-top-stack-drc``
on a revision, also part of ``make scripts-rev4``) copies the die's top metal stack, TopVia1
to TopMetal2 with every datatype, and the marker layers that the kit's rules on it read, with
every cell below the top, pad cells included, and runs the kit's DRC runner on the copy: the main
deck with every table and the extra deck, density left to the sign-off DRC. The rules of the
layers below TopVia1 meet empty inputs there. The kit's main deck runs TM2.bR but reports no
marker on the old ring either, so the script also measures TM2.bR by the text of the kit's
table. It fails on any marker except those of the recommended pad rules Pad.fR (exit metal of
a bond pad) and Pad.kR (TopVia2 under a pad opening) that lie inside the kit's I/O cells and
bond pads, which it prints with their count.

On the GDS of the 0cb95aff layout it fails, as it must (4 cores, 6 min 31 s)::

    top_stack_drc: TM2.bR (measured): 2 markers, at (1108.56, 2292.06); (1108.56, 365.28)
    top_stack_drc: TV2.a: 45 markers, at (287.02, 1565.14); (290.98, 1561.18); (287.02, 1567.12); (285.04, 1569.10) and more
    top_stack_drc: TV2.b: 350 markers, at (1627.50, 2362.04); (1628.50, 2363.02); (1626.52, 2362.04); (1630.48, 2368.96) and more
    top_stack_drc: FAIL, 397 markers of 3 rules on the top metal stack of sfm_chip in old_rev4/6_final.gds

On every layout it also prints, and does not count, 68 Pad.fR markers on TopMetal1 and 101 on
TopMetal2 at the bond pads' inner edges, and 576 Pad.kR markers inside the I/O cells' own bond
pad cell.

The mend
--------

A first try changed the grid generator's settings in the floorplan (ring spacing 5 um on
TopMetal2, no via where a pad's TopMetal2 pin lies under the strap). It cleared the faults, but
since the floorplan feeds every later stage, the rebuilt base differed below the top metals:
repair resized two buffers (``fanout9391``, ``rebuffer6148``) and the router drew a few nets
near the west ring again. That would have changed Activ and GatPoly, so it was dropped.

``flow/supply_eco.tcl`` now makes both corrections at the end of the base's final stage, on the
routed database, and the metal revisions take them over from the base:

- it removes every TopVia2 array of a supply net that lies on a pad's TopMetal2 pin of that
  net, after checking that a TopMetal2 strap of the net covers the pin (6 arrays);
- where a TopMetal2 ring line of one net runs within 5 um of a wider line of the other over
  more than 50 um, it narrows the outer line on its inner side to 5 um from the inner one
  (VDD, north and south, from 10 to 8 um), gives the TopVia2 arrays on it the rows that still
  fit with 0.5 um of TopMetal2 round them (52 arrays, from 5 rows to 4), and ends the 24
  TopMetal2 pad straps that ran into it at its new edge;
- it then checks both nets with ``check_power_grid``.

The base's final DEF, and so revision 4's, changes in TopVia2 and TopMetal2 alone. Revision 4's
rebuilt final DEF hashes to e9604a3f and differs from 0cb95aff only in those special-net shapes
and two new via definitions; the layers below, the cells and every signal wire are unchanged.

Masks
-----

``scripts/mask_compare.py`` compared revision 4's rebuilt GDS with a GDS built by the same
steps from the 0cb95aff DEF (``flow/gds.py``, then ``flow/base_fill.py`` on the rebuilt base,
whose cells and Activ and GatPoly fill are the old base's)::

    133    TopVia2           218.958         132551      yes
    134    TopMetal2        6067.520          22401      yes
    2 masks differ: TopVia2 TopMetal2

Every other layer, TopMetal1 included, is equal: the shorter via arrays' TopMetal1 lies inside
the straps and ring lines that they join. Against revision 3 as released in release 1.4, revision 4
therefore alters 11 masks: Metal1 to Metal5 and Via1 to Via4 for its change list (``make
rev4-masks``, against revision 3 as rebuilt), and TopVia2 and TopMetal2 for the supply
corrections. That count joins the two comparisons; no GDS of the released revision 3 was
compared with the new one directly.

Sign-off of the corrected layout
--------------------------------

rev4-4 is ``make signoff-rev4 SIGNOFF_FLAGS=--record`` on the build of commit ebefe0c (final DEF
e9604a3f), in 2 h 7 min::

    PASS  drc          3 of 3 items passed, 3517 s
    PASS  lvs          27 of 27 items passed, 2804 s
    PASS  ir           2 of 2 items passed, 2944 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sfm_chip_rev4: 30 passed; not applicable: rebuilt, levels, faults, record

Its 17 recorded figures left ``runs/signoff.csv`` as rev4-3 wrote it, and its slacks are
rev4-3's to the picosecond: func setup +0.618 ns, hold +0.099 ns, shift setup +0.419 ns. The
static drop on VDD rose from 3.01 to 3.07 mV (0.256%), at the same cell, with the outer ring
line 2 um narrower along two sides; VSS stays at 2.70 mV. DRC, LVS, routing, grid and the frozen
check (67 nets rerouted against the base, as before) passed. ``make scripts-rev4`` passed on the
same build, the top metal stack check included, with power unchanged (36.164 mW of cells at full
load, idle 7.8%, quarter load 35.3%), and ``make rev4-handoff`` with ``make rev4-handoff-check``
read the hand-off views back at 115 MHz with no failure (result words valid 16.289 ns before the
rising edge at slow, as before).

At 120 MHz no whole run was made on the corrected layout. rev4-120-5 is ``signoff run
signoff/sfm_chip_rev4_120.toml --only grid,routing,power,ir,frozen,goals --record`` on the same
build::

    PASS  grid         11 of 11 items passed, 61 s
    PASS  frozen       9 of 9 items passed, 78 s
    PASS  routing      6 of 6 items passed, 260 s
    PASS  power        5 of 5 items passed, 1515 s
    PASS  ir           2 of 2 items passed, 1578 s
    N/A   record       2 figures were written to runs/signoff.csv, not compared

The static drop at 120 MHz is 3.20 mV (0.267%) on VDD, against 3.14 mV before, and 2.82 mV on
VSS, as before; the two recorded figures (wire length and power, 76.65 mW) left
``runs/signoff.csv`` unchanged. Its goals check passed the five goals of the frozen check (no
cell added, removed, resized or moved, 67 nets rerouted) and failed on the three whose figures
come from the bench and placement checks, which that run left out, so the run ended in SIGNOFF
FAIL as a partial run. rev4-120-6 (``--only slack``) gave func setup +0.2555 ns at the slow
corner, hold +0.0990 ns at the fast corner and shift setup +0.4194 ns, rev4-120-4's, and +0.449 ns
on ``request_addr`` to ``spi_read_data[6]``; ``make rev4-handoff-check-120`` read the views back
against it with no failure (result words valid 15.565 ns before the rising edge at slow). The
bench, function, logic, DRC and LVS checks at 120 MHz stand on rev4-120-4, on the 0cb95aff
layout.
