Supply feed points at the core supply pads
==========================================

The drop analysis fed each rail at four points typed into the sign-off
configuration. Read against the pad ring of the final DEF, six of the eight
lay in signal pads near the ends of the west and east rows. Of the twelve core
supply pads, only ``u_pad_vss_w`` had a point of its own, and the point next to
``u_pad_vdd_w`` lay in the neighbouring signal pad. The four north VDD pads,
the four north VSS pads and both south pads fed nothing in the analysis,
although the specification wants the grid fed at the core supply pads.

============ ======================= ==============================================
Rail         Point (um), TopMetal2   Pad it lay in
============ ======================= ==============================================
VDD          (282, 1625.0)           ``u_pad_smp_data_8``, next to ``u_pad_vdd_w``
VDD          (282, 2262.0)           ``u_pad_smp_data_15``
VDD          (1935, 2262.0)          ``u_pad_res_data_15``
VDD          (282, 442.0)            ``u_pad_smp_data_1``
VSS          (302, 1196.7)           ``u_pad_vss_w``
VSS          (302, 2197.7)           ``u_pad_smp_data_14``
VSS          (1915, 2197.7)          ``u_pad_res_data_14``
VSS          (1915, 394.4)           ``u_pad_res_data_0``
============ ======================= ==============================================

Every point was on the right net, because the pad rails run through every pad
of the ring and the grid generator strapped them to the core ring on the west
and east sides. They fit the grid of that time: the configuration's comment
still described the ring as joined to the pads on those two sides only, as it
was before the north and south pad straps came (run record "Core ring joined
to the pads on every side").

Fix
---

``scripts/power_sources.py`` now finds the sources in the final DEF. It takes
every ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss`` instance, places its
TopMetal1 core rail from the pad LEF, and takes the strap of the pad's net that
overlaps that rail. The source is the centre of the overlap, on the strap's
layer: TopMetal2 for VDD in the north and south rows and for both rails in the
west row, TopMetal1 for VSS in the north and south rows. Sign-off takes the
TopMetal1 sources (the run's note reads "VSS at the 6 points of
power.sources"). The script writes the lines as a TOML file that the
configuration includes, with each pad's name beside its point.

``u_pad_vdd_w`` is the one pad with no strap of its own: the grid generator
laid a 20 um VSS strap in front of it and no VDD strap. The script then takes
the nearest strap of the net that meets the same rail within 40 um along the
row, and marks the line::

    ["TopMetal2", 289.0, 1624.995],  # u_pad_vdd_w, no strap of its own, nearest 24 um along the pad rail

That is the old point moved onto the middle of the rail, so the west VDD pad
is fed as before.

Results
-------

Both runs are ``signoff run --only ir`` on the layout of commit 2cb5dde, each
with its own output folder, at the power of the workload's sustained window
(63.93 mW, of which 44.35 mW is cells and SRAMs and feeds the drop). The
first (ir-before) has the typed-in points, the second (ir-after) the
generated ones::

    ir-before  drop/VDD  0.27 % (at most 1.6), 3.24 mV at _45334_ (1584.27, 1005.14)
               drop/VSS  0.21475 % (at most 1.6), 2.58 mV at clkbuf_leaf_2__00621_ (1517.64, 1198.64)
    ir-after   drop/VDD  0.23817 % (at most 1.6), 2.86 mV at _43353_ (1497.74, 1201.68)
               drop/VSS  0.2135 % (at most 1.6), 2.56 mV at _43833_ (1503.89, 1197.93)

======================= ============================ ============================
Figure                  ir-before                    ir-after
======================= ============================ ============================
Feed points per rail    4                            6
VDD worst drop          3.24 mV (0.270%)             2.86 mV (0.238%)
VSS worst drop          2.58 mV (0.215%)             2.56 mV (0.214%)
VDD worst node          (1584, 1005) um              (1498, 1202) um
VSS worst node          (1518, 1199) um              (1504, 1198) um
ir check time           601 s                        643 s
======================= ============================ ============================

The worst drop of both rails stays in the east half of the core a little below
mid-height, which is as far from the north, south and west supply pads as the
core reaches. VDD improves by 0.38 mV because six pads now feed it instead of
four points. VSS barely moves: its old points at the ends of the east row lay
about as far from the worst node as the new north and south pads.

The script was seen to fail on two broken copies of the final DEF. With
``u_pad_vdd_n2`` taken out of the components it stops with "power sources:
bond pads of VDD with no core supply pad under them: u_pad_vdd_n2", and with
that pad's VDD strap taken out with "power sources: no strap of its net meets
the rail of u_pad_vdd_n2 within 40 um". Both exit with 1.

Not checked: the source of ``u_pad_vdd_w`` sits on the strap, so the 24 um of
pad rail that its current crosses to get there adds nothing to the drop, and
at every pad the path from bond pad to rail is outside the analysis, which
starts at ideal sources on the straps.
The missing VDD strap in front of ``u_pad_vdd_w`` has not been mended in the
grid script.

The committed configuration also adds the SRAMs' counted access power to each
SRAM instance (``macro_mw``, 10.6 mW in all against the 1.2 mW that the duty-weighted
analysis gives). With it, the whole sign-off run signoff-4 gives 3.14 mV (0.26%) on VDD
at (1498, 1202) um and 2.81 mV (0.23%) on VSS at (1518, 1199) um, against 19.2 mV.
