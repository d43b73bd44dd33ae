Runs
====

Each row is one build of sfm_chip at NUM_MULT = 6, named by what changed. Setup is at the slow
corner and hold at the fast corner unless a figure names another, overflow counts the gcell
edges over capacity that global routing left, and DRC counts the router's markers after
detailed routing (sign-off's own DRC is in the sign-off records). Area is the standard-cell area
without fillers. A short record of each run that decided something lies beside this file.

======================================= ============== ========= ======== ================ =========== ===== ============ ===============================
Run                                     Stage reached  WNS (ns)  TNS (ns) Hold WNS (ns)    Overflow    DRC   Area (um2)   Record
======================================= ============== ========= ======== ================ =========== ===== ============ ===============================
trial, 100 um bands                     6_final        +0.534 GR 0        -0.353 no wires  66 edges    0     952,257      route-overflow, extracted-timing
trial, timed on its own SPEF            6_final        -0.172    n/a      -0.148           66 edges    0     952,257      extracted-timing
140 um bands, 24 um channel             6_final        +0.312    0        +0.053           0           0     941,131      route-overflow
same, north and south pad straps        5_global_route n/a       n/a      n/a              22 edges    n/a   n/a          route-overflow, pad-straps
48 um channel, repair stage             6_final        +0.164    0        +0.100           0           0     943,827      extracted-timing
pin-edge port budgets, shift repair     6_final        -0.047    -0.05    +0.075 (ideal)   0           0     940,902      sdc-ports
propagated clocks, pad straps in slots  6_final        +0.692    0        +0.096           0           0     954,989      signoff
freeze RTL (44ed201), signoff-3         6_final        +0.610    0        +0.067           0           0     952,760      signoff, idle-power
gap fill in blocks under 50%, drc-4     GDS            +0.610    0        +0.067           0           0     952,760      fill-density
gap fill under 35%, rule-clean pieces   GDS            +0.610    0        +0.067           0           0     952,760      fill-density, supply-sources
netlist against RTL alone, rtl-1        6_final        n/a       n/a      n/a              0           0     952,760      rtl-check
clean checkout, signoff-4               GDS            +0.610    0        +0.067           0           0     952,761      closing
release run on a3c1597                  GDS            +0.610    0        +0.067           0           0     952,761      release-1.0
event gates, per-product selects        6_final        +0.394    0        +0.096           0           0     957,228      idle-gating
parked select phase, leaves at 0.13 ns  GDS            +0.009    0        +0.068           0           0     954,055      idle-gating
clean checkout of 76bf206, signoff-5    GDS            +0.009    0        +0.068           0           0     954,055      release-1.1
release run on 76bf206                  GDS            +0.009    0        +0.068           0           0     954,055      release-1.1
corner copies of the extraction, trial  6_final        +0.264    0        +0.085           0           0     955,984      rc-correlation
clean checkout of 9a56b62, signoff-6    GDS            +0.264    0        +0.085           0           0     955,984      rc-correlation, shift-recovery
spare islands, first base (1.3 RTL)     GDS            +0.631    0        +0.105           0           0     962,124      spare-cells
spare islands, tied flop clocks         GDS            +0.617    0        +0.099           0           0     964,439      spare-cells
base of 185e2c6, signoff-7 (stopped)    GDS            +0.617    0        +0.099           0           0     964,439      signoff-7
metal-only change on it, eco-1          GDS            +0.617    0        +0.099           0           0     964,439      metal-eco, signoff-7
clean checkout of d420f48, signoff-8    GDS            +0.617    0        +0.099           0           0     964,439      release-1.3
metal-only change of d420f48, eco-2     GDS            +0.617    0        +0.099           0           0     964,439      release-1.3
revision 3 on spare_5_1, trial          6_final        +0.544    0        +0.100           0           0     964,439      metal-revision-3
revision 3 on spare_6_1, spare_read     6_final        +0.551    0        +0.100           0           0     964,439      metal-revision-3
same, partial sign-off rev3-p1          GDS            +0.618    0        +0.099           0           0     964,439      metal-revision-3
same, whole sign-off rev3-1             GDS            +0.618    0        +0.099           0           0     964,439      metal-revision-3
clean checkout of f1da0a5, signoff-9    GDS            +0.617    0        +0.099           0           0     964,439      release-1.4
revision 3 of f1da0a5, rev3-2           GDS            +0.618    0        +0.099           0           0     964,439      release-1.4
clean checkout of 4e62a17, 115 MHz      GDS            n/a       n/a      n/a              0           0     964,439      grade-120
revision 3 at 120 MHz, rev3-120-1       GDS            +0.256    0        +0.099           0           0     964,439      grade-120
revision 3 of 849e1c6, rev3-3           GDS            +0.618    0        +0.099           0           0     964,439      grade-120
revision 4 on spare_5_1, trial          6_final        n/a       n/a      n/a              0           0     964,439      metal-revision-4
revision 4 on spare_6_2                 6_final        +0.549    0        +0.100           0           0     964,439      metal-revision-4
same, partial sign-off rev4-p1          GDS            +0.618    0        +0.099           0           0     964,439      metal-revision-4
revision 4 at 120 MHz, rev4-120-1       GDS            +0.256    0        +0.099           0           0     964,439      metal-revision-4
revision 4 of 25a53d7, rev4-2           GDS            +0.618    0        +0.099           0           0     964,439      metal-revision-4
revision 4 of 2099577, rev4-3           GDS            +0.618    0        +0.099           0           0     964,439      metal-revision-4
revision 4 at 120 MHz, rev4-120-2       GDS            +0.256    0        +0.099           0           0     964,439      metal-revision-4
revision 4 at 120 MHz, rev4-120-3       GDS            +0.256    0        +0.099           0           0     964,439      metal-revision-4
revision 4 at 120 MHz, rev4-120-4       GDS            +0.256    0        +0.099           0           0     964,439      metal-revision-4
supply grid floorplan settings, trial   GDS            n/a       n/a      n/a              n/a         n/a   n/a          top-stack
supply corrections, rev4-4              GDS            +0.618    0        +0.099           0           0     964,439      top-stack
same at 120 MHz, rev4-120-5 and -6      GDS            +0.256    0        +0.099           0           0     964,439      top-stack
======================================= ============== ========= ======== ================ =========== ===== ============ ===============================

The rows from "freeze RTL (44ed201), signoff-3" to "release run on a3c1597" share the freeze
layout's DEF, since after signoff-3 only the metal fill of the GDS changed, and their WNS and
hold are sign-off's (func, slow setup and fast hold). signoff-3 timed the freeze row. The two
gap fill rows carry its figures, because drc-4 ran only DRC and LVS and the fill moved no wire.
rtl-1 ran the netlist-against-RTL check alone and has no timing. signoff-4 and the release run
timed the layout again and gave the same figures.

The WNS and hold of "pin-edge port budgets, shift repair" and "propagated clocks, pad straps in
slots" are the flow's own extraction. The first was timed with ideal clocks behind the tree (a
fault of that build, see the record "Sign-off runs of the first full layout"), and its worst
paths are the ``rst_n`` bound. The second is the layout of signoff-2, whose sign-off figures are
in the same record (func setup +0.630 ns slow, hold +0.070 ns fast), with 0 router violations
and a clean LVS. signoff-2 still failed the crossing check and the fill rules of DRC.

The row "event gates, per-product selects" carries the flow's own figures. The row "parked
select phase, leaves at 0.13 ns" is the release 1.1 layout (commit fac92ca) with sign-off's
figures from its record run (``--record`` on the bench, size, routing, slack, power,
constrained, exceptions and sdc checks). Its func setup slack of +0.009 ns lies on the SPI read
crossing from ``request_addr`` to ``spi_read_data``, which the flow's own extraction times at
+0.580 ns. The other builds of that record, which tried the clock tree's cluster size and leaf
slew, are listed in the record alone.

signoff-5 and the release run on 76bf206 rebuilt the release 1.1 layout from empty build folders
on fresh clones. signoff-5's DEF is the one of "parked select phase, leaves at 0.13 ns", and the
release run gave the same sign-off figures; the WNS and hold of both rows are sign-off's. "corner copies of the extraction, trial" repaired the routed database of
that layout with each corner on sign-off's wire RC, and its WNS and hold are sign-off's slack
check alone; commit ae62575 made it the flow. signoff-6, ``make signoff`` on a fresh clone of
9a56b62 with an empty build folder, rebuilt the same DEF and passed every check.

The two "spare islands" rows are the release 1.3 base layers of review findings E1 to E3, with
a fixed outline, spare islands and repair to 0.5 ns of setup (the second also holds the SPI read
crossing 0.3 ns tighter in its eco repair); their WNS and hold are
sign-off's slack check alone (func, slow setup and fast hold), and their DRC counts the router's
markers other than the 11 TopMetal2 shorts at the VDD pads that every build lists. The first
base had the spare flops' clocks open and net names that stopped sign-off's netlist reader.

signoff-6's shift-mode ``rst_n`` recovery, +0.502 ns against signoff-5's +0.628 ns at the slow
corner, lost its 0.125 ns to one buf_4 that the func repair stage added on the reset tree, in
``repair_design``'s check of reset nets that switching neighbours could flip. The check fires
there only on the corner copies of the extraction. No build was made for that record: it times
both layouts again with sign-off's inputs and runs the repair again on the routed database.

signoff-7 and eco-1 ran side by side on the builds of commit 185e2c6. signoff-7 was stopped by
the kernel for want of memory after 12 checks had passed, so its row carries the base's slack
check alone; eco-1 is the whole run of the metal-only change, whose cells and area are the
base's (record "Sign-off of the release 1.3 base and its metal-only change").

The four revision 3 rows of the record "Metal revision 3: the table-restart fix on spare cells" edit revision 2's final database (the layout of eco-2, rebuilt byte
for byte). The two layout rows carry the ECO stage's own figures on its extraction with
sign-off's corner factors, and their DRC counts the router's markers that the base does not
have. rev3-p1 ran sign-off's layout, logic and timing checks without the testbench, and rev3-1
every check with revision 3's testbench copies; their WNS and hold are sign-off's (func, slow
setup and fast hold).

signoff-9 and rev3-2 are the release 1.4 runs: one ``make signoff SIGNOFF_FLAGS=--release`` on a
fresh clone of f1da0a5, which rebuilt the base, revision 2 and revision 3 byte for byte as the
earlier rows' DEFs and signed off the base and revision 3; their WNS and hold are sign-off's.
"clean checkout of 4e62a17, 115 MHz" rebuilt all three layouts after the constraints were written
from one core period, with no sign-off run, and every final DEF equals release 1.4's. rev3-120-1
is the sign-off run of revision 3's layout at 120 MHz, and probe-8515 and probe-8515-cm ran the
bench, coverage and mutant checks alone at 8.515 ns, the highest core clock at which the
testbench's resets run passes (record "120 MHz grade of metal revision 3").

The first revision 4 row is the trial on island ``spare_5_1``, whose wires to the north went
round memory st1 (record "Metal revision 4: three faults at the pins, on spare cells"); only its
acceptance report was read, so it has no WNS. The second row's figures are the ECO stage's own
extraction, and rev4-p1, rev4-120-1 (timing files of a run stopped in its rtl check), rev4-2
(stopped in its rtl check) and rev4-3 give sign-off's. rev4-3 is the whole sign-off of revision 4
at 115 MHz on a fresh build of commit 2099577, whose final DEF hashes to 0cb95aff where rev4-2's
record quotes 234623c0 (the record gives what was compared). rev4-120-2 to rev4-120-4 are whole
sign-off runs of revision 4 at 120 MHz: rev4-120-2 and rev4-120-3 on the build of rev4-3, and
rev4-120-4 on a fresh build of commit d69f94c with the same final DEF.

The last three rows are of the record "Top metal stack against the pad cells". The trial set the
ring spacing and the pad vias in the grid generator's floorplan settings; its base changed in
repair and routing below the top metals, so only its top metal stack check was read. rev4-4 is
the whole sign-off of revision 4 at 115 MHz on the corrected layout (final DEF e9604a3f);
rev4-120-5 (grid, routing, power, ir, frozen and goals, with ``--record``) and rev4-120-6 (slack)
ran at 120 MHz on the same build.
