# Prescott-SFM

Prescott-SFM is a complete die in IHP SG13G2 that tracks 64 laser
interferometer heads whose diode current is sine-modulated. For every sample
of every head it runs one extended Kalman filter step on optical phase,
modulation depth and amplitude, and returns the head's unwrapped displacement
on a 16-bit result bus. The core takes one sample every 8 cycles. It runs at
115 MHz (14.375 M updates/s, 224.6 kS/s per head), or at 120 MHz in the faster
speed grade (15.0 M updates/s, 234.4 kS/s per head). The die holds about
38,000 standard cells, nine single-port SRAMs and a ring of 68 pads.

![Layout of sfm_chip](doc/layout.png)

`make ship-layout-picture` draws it from the final DEF of metal revision 4:
standard cells in green (clock buffers and gates in orange), the 49 spare
islands in purple with the spares that metal revisions used in red, the nine
SRAMs in blue, the pad ring in pink and the fuse keep-out hatched.

The plan is in the [Prescott-SFM specification](doc/specification.rst) and
everything seen at the pins in the [Prescott-SFM interface](doc/interface.rst).
The [design review](doc/design_review.rst), [Power and IR drop](doc/power.rst)
and the [integration notes](doc/integration.rst) give the review findings, the
power and drop, and the hand-off with the pad order. Every release, with its
commit, changes, runs and records, is in [doc/releases.rst](doc/releases.rst),
and the runs are in [runs/](runs/README.rst).

## Targets

Both grades are metal revision 4 (ID 0x5F34) on the same masks, with the
supply grid corrected in TopVia2 and TopMetal2 (see Status). The figures come
from the runs named in each column: rev4-4 on the build of commit ebefe0c
(final DEF e9604a3f), and at 120 MHz rev4-120-5 (grid, routing, frozen, power
and ir) and rev4-120-6 (slack) on the same build, with rev4-120-4 on the build
of commit d69f94c (final DEF 0cb95aff, before the correction) for the checks
that those two did not run. The release bars and earlier revisions' figures
are in doc/releases.rst.

| Target (specification) | 115 MHz | Run | 120 MHz |
|---|---|---|---|
| SIGNOFF PASS with the locked limits and testbenches | SIGNOFF PASS: 30 checks passed and none failed (rebuilt, levels, faults and record not applicable), the rtl check (final netlist against the RTL) included | rev4-4 | not met: rev4-120-4, on the 0cb95aff layout, gave SIGNOFF OPEN with 27 checks passed, rtl and record included. Bench, gatesim, coverage and mutants fail on the chip testbench's resets run, as on revision 3; all four stand in `signoff/pending`. Highest passing core clock 117.4 MHz (8.515 ns), measured on revision 3 |
| Core clock of the grade (8.695 ns, 8.333 ns) at slow 1.08 V 125 C, setup uncertainty 0.25 ns, 5% OCV | func setup WNS +0.618 ns, TNS 0. Worst `request_addr` to `spi_read_data` endpoint +0.811 ns | rev4-4 | +0.256 ns and +0.449 ns (rev4-120-6) |
| Hold at slow and fast, uncertainty 0.05 ns | func hold WNS +0.099 ns at the fast corner | rev4-4 | +0.099 ns (rev4-120-6) |
| Scan shift at 25 MHz in both grades | +0.419 ns, at an island reset buffer's unloaded output | rev4-4 | +0.419 ns (rev4-120-6) |
| Sample bus 30 ns input delay, result bus 14 ns output delay, SPI 20 ns both ways | met in the slack check of both modes at every corner; result words valid 16.289 ns before the rising edge at slow (`make rev4-handoff-check`) | rev4-4 | result words valid 15.565 ns before the rising edge at slow (`make rev4-handoff-check-120`) |
| Utilization 52% at RTL freeze, core 1.3 times taller than wide | core 1456.80 x 1893.78 um, die 2217 x 2654 um (5,883,918 um2) | rev4-4, floorplan check | as 115 MHz (same masks) |
| Static IR drop at most 2% per rail at 1.25 times full load | 3.07 mV (0.26%) on VDD and 2.70 mV on VSS at full load, fed at the twelve core supply pads | rev4-4 ir check | 3.20 mV (0.27%) on VDD and 2.82 mV on VSS (rev4-120-5 ir check) |
| Idle standard-cell power at most 15% of full load | 7.8% (2.835 of 36.164 mW) | `make scripts-rev4` (power) | 7.8% (2.953 of 37.731 mW), `make rev4-power-120` |
| Quarter-load core power at most 40% of full load | 35.3%, an estimate (typical-only SRAM energy) | `make scripts-rev4` (power) | 35.3%, an estimate, `make rev4-power-120` |
| Full-load cell power, no specification target | 36.164 mW | `make scripts-rev4` (power) | 37.731 mW, `make rev4-power-120` |
| At most 96 core cycles from sample capture to result | 82 worst over all testbench runs (clocks run), 67 at full load | rev4-4 bench check | 16 of 17 bench runs pass; 82 and 67 cycles (rev4-120-4) |
| One update every 8 cycles (14.375 or 15.0 M updates/s) | 8.00 cycles per update at full load | rev4-4 bench check and goals | as 115 MHz (cycle counts) |
| Signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | routing check passes | rev4-4 | as 115 MHz (same masks) |
| Metal-only change with the base layers of release 1.3 kept | not met in TopVia2 and TopMetal2, which the supply correction changes in the base. Frozen check against the base's final database as built now: 0 cells added, removed, resized or moved, 67 nets rerouted (goal at most 87). Cont and TopVia1 to TopMetal2, pins, pin order and outline kept | rev4-4 | as 115 MHz (same masks) |
| Masks stated | 9 masks differ from revision 3 as built now: Metal1 to Metal5 and Via1 to Via4. Against revision 3 as released (release 1.4), TopVia2 and TopMetal2 differ too, 11 masks in all. Activ, GatPoly, Cont, TopVia1 and TopMetal1 equal the base's | `make rev4-masks`, record "Top metal stack against the pad cells" | as 115 MHz (same masks) |
| Fuse keep-out in the north-east corner, one sixth of each side | 242.8 x 315.6 um, blocked for placement and Metal1 to Metal5 | floorplan check on revision 4 | as 115 MHz (same masks) |
| DRC (no waiver) and LVS | every rule of the kit's deck, fill density included, 0 violations. LVS 27 of 27. The kit's main and extra decks on the top metal stack with the pad cells' own layout: no marker but the kit pads' own Pad.fR and Pad.kR (`make rev4-top-stack-drc`) | rev4-4 | as 115 MHz (same GDS) |
| Coverage of 90% of lines and branches, mutants 26 of 30 and control 14 of 20 | chip testbench alone 99.2% of lines and 97.9% of branches. Mutants 27 of 30 and control 17 of 20 by the chip testbench alone (19 of 20 with all testbenches) | rev4-4 | not measured: the resets run fails at 8.333 ns |
| 16 scan chains, four-state reset | shift through all 16 chains and capture pass on revision 4, four-state reset passes on its patched RTL, its synthesis and its final netlist | `make scripts-rev4` | as 115 MHz (shift constraints and netlist unchanged) |
| Cells, planned about 31,000 | 37,698 at synthesis of revision 4's RTL, 52,733 in the final layout with 1,078 spares | synthesis, final stage | as 115 MHz (same masks) |

## Status

Release 1.4 is commit f1da0a5, the last release, and shipped metal revision 3
at 115 MHz. Revision 4 now ships. It mends three faults that were found at the
pins of revision 3: a channel enabled as a table load ends could have its
first sample rejected and counted, STATUS read 0x0000 for one core cycle at
the end of a load and of BIST, and at NUM_MULT = 8 a slightly fast sample
clock made records late and overflowed the record queue. The first two are
mended in metal and vias on revision 3's layout, from spare island
`spare_6_2`; the third is an RTL change that leaves the NUM_MULT = 6 netlist
byte for byte as it was. `runs/metal-revision-4.rst` holds the record.

The kit's DRC, run on the top metals with the pad cells' own layout, found
three faults in the supply grid of the base layers that every revision
carried and that the sign-off DRC, which holds the kit's pads as black boxes,
does not show: TopVia2 arrays of the core supply pads' VDD straps met the
pads' own cuts (TV2.a, TV2.b), and the ring's TopMetal2 lines ran 3 um apart
along the north and south sides (TM2.bR). The base's final stage now corrects
both after routing, in TopVia2 and TopMetal2 alone, and every layer below is
as before: revision 4's final DEF (e9604a3f) is 0cb95aff's with only those
supply shapes changed. `make rev4-top-stack-drc` finds no marker on it but
the kit pads' own Pad.fR and Pad.kR, where it found 397 on the 0cb95aff
layout (record "Top metal stack against the pad cells").

Revision 4 is signed off at 115 MHz on that layout. rev4-4, its whole
sign-off (`make signoff-rev4 SIGNOFF_FLAGS=--record`) on the build of commit
ebefe0c, gave SIGNOFF PASS with the figures above, 30 checks passed, rtl
included, and its recorded figures equal rev4-3's. Only the static drop on VDD
moved, from 3.01 to 3.07 mV. The project's scripts passed on the same build
(`make scripts-rev4`: floorplan check, scan shift and capture, four-state
reset, power, and the top metal stack check), and `make rev4-handoff`, `make
rev4-handoff-check` and `make rev4-handoff-check-120` wrote revision 4's
hand-off views and read them back at both grades with no failure. rev4-3, on
the 0cb95aff layout, had given SIGNOFF PASS with the same timing.

At 120 MHz, rev4-120-4 (`make signoff-rev4-120` on a fresh build of commit
d69f94c, the 0cb95aff layout) gave SIGNOFF OPEN: 27 checks passed, rtl
included, and its record check matched the 120 MHz rows that rev4-120-3 wrote
with `--record`. Bench, gatesim, coverage and mutants fail only on the resets
run below. On the corrected layout, rev4-120-5 (`--only
grid,routing,frozen,power,ir,goals --record`) passed grid, routing, frozen,
power and ir, with the VDD drop up from 3.14 to 3.20 mV and the recorded
figures unchanged; its goals check failed on the three goals whose figures
come from checks that it did not run (bench and placement), and passed the
five of the frozen check. rev4-120-6 (`--only slack`) gave the slacks of
rev4-120-4. No whole 120 MHz run was made on the corrected layout, so its
bench, function, logic, DRC and LVS checks at 120 MHz are rev4-120-4's on the
0cb95aff layout; DRC, LVS and the logic checks read the same GDS and netlists
at both grades, and rev4-4 passed them on the corrected layout.

No release run was made of revision 4, and no release is named for it yet.

## What is open

`signoff/pending` holds four rows of each 120 MHz configuration (revisions 3
and 4), all caused by one testbench run. These weaknesses remain, each with
its figure:

- At 120 MHz the chip testbench's resets run fails: its 210 SPI settings
  writes at a fixed 20 MHz outlast the table load, which takes 4,096 sample
  periods (273.1 us at 120 MHz), so its plan slips at sample 68. Gatesim fails
  on the same run, and coverage and mutants need every run to pass. On
  revision 3 the run passes down to 8.515 ns (117.4 MHz), where the bench,
  coverage and mutant checks pass as at 115 MHz (`runs/grade-120.rst`).
- CI took 33 min 16 s (1996 s) on a fresh clone of commit 72ccb6c with an
  empty HOME, 36 min 43 s (2203 s) for commit 81fb72d and 60 min 50 s on a
  fresh clone of 25a53d7 on seven cores, all over the 20-minute aim: the
  mutant and coverage checks
  of the shipping revision build the chip testbench three times in Verilator
  (about 30 minutes each on two cores).
- The testbench counts in core cycles, so it cannot see a THETA_STEP that was
  left at the 115 MHz value on a 120 MHz board, which runs the modelled phase
  4.3% fast.
- Revisions 1 and 2 keep the table-restart erratum that revision 3 fixes, and
  revisions 1 to 3 the two STATUS and reject faults that revision 4 fixes.
  `make restart-bench-rev1`, `make restart-bench-rev2` and `make
  restart-sweep-rev3` keep those runs as listed misses outside CI. The
  interface's host workaround stays for revisions 1 and 2.
- The new tests reach their faults only in part: `load_enable` meets the
  reject fault only while the enable lands before the first offer after the
  load (four of its eight offsets on revision 3), `+end_sweep` is a unit test
  that reads internal signals to place its reads, and `fast_clock` accepts any
  loss that DROP_COUNT counts.
- NUM_MULT = 8 is checked in the simulator alone (`make edge-bench`), because
  sign-off builds its mutant and gate models at NUM_MULT = 6. It was not timed
  or laid out, and the chip testbench's races run fails at NUM_MULT = 8 on
  every revision, since it expects a drop that the port at II = 6 never makes.
- Shift-mode setup is +0.419 ns on revision 4, at an island reset buffer's
  unloaded output that ends the `rst_n` bound (`runs/shift-recovery.rst`).
- The SPI read crossing has +0.811 ns at 115 MHz, over the aim of 0.5 ns, and
  +0.449 ns at 120 MHz, under it.
- Revision 4 alters 9 masks (Metal1 to Metal5, Via1 to Via4) against revision
  3 as built now, because the ECO stage draws every touched net again whole.
  Fewer masks would need a step that edits only a net's stubs. The supply
  correction adds TopVia2 and TopMetal2, so 11 masks differ from revision 3 as
  released in release 1.4 (record "Top metal stack against the pad cells").
- The base layers of release 1.3 had the three supply faults that the
  correction mends (TV2.a 45, TV2.b 350 and TM2.bR 2 markers on the top metal
  stack of the 0cb95aff layout), and so did revisions 2 and 3. The base and
  revisions 2 and 3 as built now carry the correction, but their own sign-off
  (`make signoff-base`, `make signoff-rev2`, `make signoff-rev3`) was not run
  again, and their records are from before it.
- No whole 120 MHz sign-off run was made on the corrected layout (final DEF
  e9604a3f): rev4-120-5 and rev4-120-6 ran the layout, power, drop and slack
  checks at 120 MHz, and the bench, function, logic, DRC and LVS checks at
  that grade are rev4-120-4's, on the 0cb95aff layout.
- The top metal stack check (`make top-stack-drc`, `make rev4-top-stack-drc`)
  does not count the markers of two recommended pad rules that lie inside the
  kit's I/O cells and the bond pads on them, and prints them on every run:
  Pad.fR, 68 on TopMetal1 and 101 on TopMetal2 at the bond pads' inner edges,
  and Pad.kR, 576 inside the I/O cells' own bond pad cell. It runs the kit's
  decks on the top metals alone, so rules that join them to the layers below
  are left to the sign-off DRC. The kit's main deck reports no TM2.bR marker
  even on the old ring, so the script measures TM2.bR itself by the kit's rule
  text.
- The change lists in `eco/rev2` to `eco/rev4` name instances and nets of the
  exact base build, so any change to the base's RTL or flow needs new lists.
- The chip testbench's twelve runs took 42 s together in rev4-3 at 115 MHz
  (43 s in rev4-120-1), over the 40 s aim that the bench check notes, because
  of the four chained table loads that revision 3's copy adds.
- The control mutant draw catches 17 of 20 with the chip testbench alone (19
  of 20 with all testbenches). The survivor (the `u_harm` collar's `wen_q`
  inverted) cannot be seen at any pin.
- The rtl check rests some compare points (the multipliers' partial-product
  registers) on 20,000 random cycles: 342 of 27,496 in rev4-3 and rev4-4, with no
  difference in 64 runs.
- Power and the quarter-load ratio rest on the SRAMs' typical-only access
  energy and are estimates, and the sign-off command's cell power is higher
  than the script's by the doubled register clock-pin energy
  (`runs/power-trace.rst`). The 205 registers on the free clock draw about
  1.6 mW in idle (`runs/idle-gating.rst`).
- OpenSTA reads the `res_clk` arcs of the timing model with a warning for each
  (integration notes, section Known limits).

## Building and testing

The test command of every landing is `make ci` (run by `.ci/run`). It runs
the grade settings check, with its copy of the constraints that must fail, the
sign-off command's lock, design, testbench, mutant and coverage checks on the
configuration and patched sources of the revision that ships, the BIST fault
and clock-enable edge benches (the latter also at NUM_MULT = 8) and the unit
restart testbench with its STATUS sweep on that revision in the simulator,
synthesis, floorplan and placement, the floorplan and scan check, the flow
log check, equivalence of the placed netlist with the RTL, and the early
constraint check on the placed design. It passed with an empty HOME on a fresh clone of commit 25a53d7 in 60 min 50 s on seven cores, over the 20-minute aim (see What is open).

`make signoff` rebuilds the die from a clean checkout to the sealed and filled
GDS, then metal revisions 2, 3 and 4 on it, and signs off revision 4, which
ships, at both grades: `signoff/sfm_chip_rev4.toml` at 115 MHz and
`signoff/sfm_chip_rev4_120.toml` at 120 MHz, one after the other (about 2 x
130 minutes after 38 minutes of build; two runs side by side do not fit in
47 GB). Beside them it runs the project's own scripts on revision 4
(floorplan check, scan shift, scan capture, four-state reset, power, and the
kit's decks on the top metal stack with the pad cells' own layout) and the
power script again at 8.333 ns. The base's own sign-off is `make
signoff-base`, whose record is signoff-9 of release 1.4, and `make
signoff-rev2` and `make signoff-rev3` sign off the earlier revisions, whose
scripts and change lists stay in the tree. `make rev4-handoff` writes the
hand-off views of revision 4 into `build/handoff_rev4/` with a manifest and one
functional SDC per grade, and `make rev4-handoff-check` and `make
rev4-handoff-check-120` read them back at each grade (`make handoff` and `make
handoff-check` do the same for the base).

The layout is always built at the 115 MHz grade. `CORE_PERIOD_NS` sets the
grade of the power runs and the read-back, and `make check-grades` (in CI)
holds the functional constraints, limits and sign-off settings of each grade
to its core period.

The project needs these installed tools: the `signoff` command (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout (pictures, GDS merge),
Verilator, Python 3 with NumPy, and the IHP SG13G2 PDK at `$PDK_ROOT` with
OpenROAD-flow-scripts at `$FLOW_HOME`.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `sfm_chip` is the die |
| model/ | bit-accurate reference model and the modulo-schedule generator |
| tb/ | chip testbench (`sfm_chip_tb`), BIST fault bench, clock-enable edge bench, gate-level scan and reset benches, unit testbenches |
| tests/ | vector generator and its generated vectors (tests/cases/) |
| constraints/ | SDC by mode (func, shift) |
| flow/ | floorplan, pad ring, power grid, scan, placement, clock tree, routing, ECO and final stages |
| scripts/ | the project's own checks |
| tools/ | tool commands, synthesis script and tool notes |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | run table and run records |
| doc/ | specification, interface, integration notes, power, design review and release history |
