Global route overflow at the wrapper bands
==========================================

The first routed layout had 100 um wrapper bands and the filter stack flush with the west
core edge. Its global route ended with overflow, and the incremental route after hold repair
left 830 tracks over capacity near (1109, 1742) um, the east mouth of the ``u_st0``/``u_st1``
band. Detailed routing still finished clean, but the route was not one we could trust to
repeat.

Diagnosis
---------

We took the layer adjustments away first. With the placement of that run and no adjustment at
all, the global router still left 23 gcell edges over their real capacity, all of them at the
mouth of the ``u_st0``/``u_st1`` band and at the west end of ``u_st1``. Routability-driven
placement halved the overflow but did not end it::

    adjustments 0.8/0.65/0.5/0.15/0.15   12212 tracks over the adjusted capacity
    adjustments 0.5/0.3/0.2/0.1/0.1       5737 tracks, 366 edges with more wires than tracks
      + routability-driven placement      1878 tracks,  55 edges
    no adjustment                           25 tracks,  25 edges
    tightest area (1123.2, 1641.6) (1152.0, 1670.4) um: 132% of what detailed routing can fill

The band holds both wrappers' registers, their BIST collars and about 500 hold cells on the
SRAM inputs (68% of its area is cells). Each wrapper's data and address leave the band at its
east mouth, which at 100 um has 476 horizontal tracks on Metal3 and Metal5 for about 600 nets.

With 140 um bands the mouths cleared. What was left sat at the corners of ``u_st1``, the
bottom macro of the stack: wires from the main band to the ``u_st0``/``u_st1`` band go round
its west end, through the gap between core and pads, and overflowed the gcells at its corners
(9 edges, each at a capacity of 0 or 1 track).

Fix
---

* Wrapper bands of 140 um (``flow/macros.tcl``). The main band shrinks from 797 to 637 um.
* The filter stack keeps a channel of 48 um from the west core edge. A 24 um channel routed
  clean once, but the next floorplan, which differed only in the power grid, overflowed 22
  edges at the same corner.
* Routability-driven timing placement, judged with some tracks held back.
* Global routing with the full track capacity on every layer, and a fresh global route after
  the repairs in place of the incremental update. The route stage stops when the router's
  congestion report lists any gcell.

========================================== ============== ============== =========== ==========
Run                                        first route    after repair   GR setup    DRC after
                                                                         WNS (ns)    routing
========================================== ============== ============== =========== ==========
trial, 100 um bands, stack flush west      4368 edges     66 edges       +0.534      0
100 um bands, routability placement        55 edges       not run        not run     not run
140 um bands, stack flush west             0              9 edges        not run     not run
140 um bands, 24 um channel                0              0              +0.554      0
140 um bands, 24 um channel, pad straps    0              22 edges       not run     not run
140 um bands, 48 um channel (final)        0              0              +0.674      0
========================================== ============== ============== =========== ==========

Edges are gcell edges over the adjusted capacity, as the router reports them. The channel and
the wider bands are floorplan changes, so the specification's floorplan section has to follow
them. What was not checked is how far the 48 um channel is from overflowing again. The router
gives no figure for the room that is left.
