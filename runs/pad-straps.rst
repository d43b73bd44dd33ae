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
