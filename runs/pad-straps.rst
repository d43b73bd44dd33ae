Core ring joined to the pads on every side
==========================================

While we placed the supply sources for the drop analysis, we found that the core ring was
joined to the pad ring only on the west and east sides. There, pdngen had laid a TopMetal2
strap from the ring onto the core supply rails of every pad (20 to 22 straps a side). The north
row, which holds eight of the twelve core supply pads, and the south row had none::

    VDD  TopMetal2/W 20  TopMetal2/E 22  (no strap reaches a north or south pad)
    VSS  TopMetal2/W 21  TopMetal2/E 21

Every pad carries the core rails along the row, vss nearest the core (2 to 20 um from the
pad's core edge) and vdd behind it (22 to 40 um), both on TopMetal1. In the north and south
rows a TopMetal1 strap of VDD would have to cross the vss rail, so pdngen left those pads out.
The supply of the north pads then reached the core only through the pad rails round the
corners, which the drop analysis does not see.

Fix
---

``flow/power_grid.tcl`` now adds two straps in front of every north and south pad. VDD runs on
TopMetal2, 12 um wide, from the outer ring over the vss rail onto the vdd rail, with a
5 x 5 TopVia2 array there. VSS runs on TopMetal1 from the inner ring, under the outer one, into
the vss rail, with its via array on the inner ring. That joins 24 pads. The sign-off
configuration feeds VDD and VSS at the core supply pads.

What was not checked: the straps were read back in the database and the GDS, but the only
rule check on them is the sign-off run's DRC.

A strap of its own for every core supply pad
--------------------------------------------

In the west row pdngen lays one VDD and one VSS strap on TopMetal2 in front of every pad.
In front of ``u_pad_vdd_w`` it laid a single VSS strap, 20 um wide (y = 1534 to 1554 um), and
no VDD strap. The pad's VDD current then had to run along its TopMetal1 rail into the
neighbouring signal pad, to the VDD strap of ``u_pad_smp_data_8`` at y = 1625 um, and the
drop analysis took its source on that strap, 24 um beyond the pad's edge.

``flow/power_grid.tcl`` now checks every ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``
instance once the other straps are in. A pad passes when a strap of its net covers its core
rail (its TopMetal1 pin of that net nearest the core) and crosses the ring of that net on the
pad's side. A pad that fails gets a 12 um strap across the ring and the rail, in the first
slot in front of the pad that keeps 5 um from every other supply shape and from the pad's
pins of other nets. TopMetal2 is tried first, then TopMetal1, and a 5 x 5 TopVia2 array goes
wherever the strap meets the rail or the ring on the other layer. The 5 um is the kit's
spacing for lines over 5 um wide side by side for more than 50 um (TM2.bR). Only
``u_pad_vdd_w`` needed a strap, and the floorplan log reads::

    Power grid: VDD strap for u_pad_vdd_w on TopMetal2 at 1565.28 um
    Power grid: 12 core supply pads, 1 given a strap of their own net

The strap covers x = 280 to 362.16 um and y = 1559.28 to 1571.28 um, 5.28 um above the VSS
strap, with via arrays on the pad's VDD rail (x = 289 um) and on the VDD ring
(x = 357.16 um). check_power_grid finds both nets connected.

``scripts/power_sources.py`` no longer falls back to a neighbour's strap, and its
``--reach`` option is gone. A core supply pad whose rail no strap of its net covers now
stops it with exit 1. On the release 1.0 DEF it stops with::

    power sources: u_pad_vdd_w has no VDD strap of its own over its rail

On the final DEF of the new layout it passes, and ``make power-sources`` moves the source of
``u_pad_vdd_w`` from (289, 1624.995) to (289, 1565.28) um. The other eleven sources are
unchanged.

Results
~~~~~~~

The layout was built with ``make gds`` and checked with ``signoff run --only
grid,routing,ir,power`` in its own folder. The release figures are those of the release run
of commit a3c1597. The signal wiring has the release's length and via count (3,743,335 um and
406,342 vias), and the power is the same, so the drop changes through the pad strap and its
source alone::

    drop/VDD  0.25858 % (at most 1.6), 3.1 mV at _43353_ (1497.74, 1201.68)
    drop/VSS  0.23442 % (at most 1.6), 2.81 mV at clkbuf_leaf_2__00621_ (1517.64, 1198.64)

================================ ======================== ========================
Figure                           Release 1.0              Own pad straps
================================ ======================== ========================
Source of ``u_pad_vdd_w``        (289, 1624.995) um       (289, 1565.28) um
Worst VDD drop                   3.141 mV (0.262%)        3.103 mV (0.259%)
Worst VSS drop                   2.81 mV (0.234%)         2.81 mV (0.234%)
Mean VDD drop of all pins        2.113 mV                 2.075 mV
Worst VDD drop, west core [#]_   2.241 mV                 2.177 mV
Power of the workload window     74.58 mW                 74.58 mW
Sign-off routing violations      0                        0
Sign-off shorts                  0                        0
Sign-off DRC markers             0 (591 rules)            0 (863 rules)
================================ ======================== ========================

.. [#] Cell supply pins with 380 < x < 700 um and 1300 < y < 1900 um, read from
   ``ir/VDD.voltage.csv`` of both runs.

The worst nodes stay where they were, in the east half of the core, so the gain there is
small. VSS does not change, since no VSS strap was added. No pin's VDD drop grew by more
than 0.034 mV, and the largest gain was 0.36 mV.

The router's own report after detailed routing lists 11 markers where the release had 10. All
of them are a VDD strap over the TopMetal2 obstruction that ``sg13g2_IOPadVdd`` draws over its
own VDD pin, one for the new strap and two for each of the five north and south VDD pads,
as in the release. Sign-off's router check counts none of them.

A separate ``signoff run --only drc`` on the new GDS ran 863 rules of the kit's deck with
density, the extra rules and TM2.bR among them, and found no marker outside the 879 that
sign-off leaves out where the bond pads meet their I/O cells. The release run had left out
the extra rules and ran 591.

Not checked: the path from each bond pad to its rail is still outside the drop analysis.
The power document's section on feed points and the README's list of known limits still
describe the old source of ``u_pad_vdd_w``.
