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

`make ship-layout-picture` draws it from the final DEF of metal revision 3:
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

Both grades are metal revision 3 (ID 0x5F33) on the same masks. The run
column names the runs of release 1.4 at 115 MHz, and the release bars and
revision 2's figures are in doc/releases.rst.

| Target (specification) | 115 MHz (release 1.4) | Run | 120 MHz (release 1.5) |
|---|---|---|---|
| SIGNOFF PASS with the locked limits and testbenches | SIGNOFF PASS, 31 checks, frozen included | rev3-2 | not met: 26 checks pass and bench, gatesim, coverage and mutants fail on the testbench's resets run (rev3-120-1, in `signoff/pending`). Highest passing core clock 117.4 MHz (8.515 ns) |
| Core clock of the grade (8.695 ns, 8.333 ns) at slow 1.08 V 125 C, setup uncertainty 0.25 ns, 5% OCV | func setup WNS +0.618 ns, TNS 0. Worst `request_addr` to `spi_read_data` endpoint +0.826 ns | rev3-2 | +0.256 ns, TNS 0, and +0.464 ns (rev3-120-1) |
| Hold at slow and fast, uncertainty 0.05 ns | func hold WNS +0.099 ns at the fast corner | rev3-2 | +0.099 ns (rev3-120-1) |
| Scan shift at 25 MHz in both grades | +0.423 ns, at an island reset buffer's unloaded output | rev3-2 | +0.423 ns (rev3-120-1) |
| Sample bus 30 ns input delay, result bus 14 ns output delay, SPI 20 ns both ways | met in the slack check of both modes at every corner | rev3-2 | met (rev3-120-1); result words valid 15.565 ns before the rising edge at slow (read-back) |
| Utilization 52% at RTL freeze, core 1.3 times taller than wide | core 1456.80 x 1893.78 um, die 2217 x 2654 um (5,883,918 um2) | rev3-2, floorplan check | as 115 MHz (same masks) |
| Static IR drop at most 2% per rail at 1.25 times full load | 3.01 mV (0.25%) on VDD and 2.70 mV on VSS at full load, fed at the twelve core supply pads | rev3-2 ir check | 3.14 mV (0.26%) and 2.82 mV (rev3-120-1) |
| Idle standard-cell power at most 15% of full load | 7.8% (2.829 of 36.156 mW) | power script on revision 3's layout in the release run | 7.8% (2.946 of 37.723 mW), `make rev3-power-120` |
| Quarter-load core power at most 40% of full load | 35.3%, an estimate (typical-only SRAM energy) | power script on revision 3's layout in the release run | 35.3%, an estimate, `make rev3-power-120` |
| Full-load cell power, no specification target | 36.156 mW | power script on revision 3's layout in the release run | 37.723 mW, `make rev3-power-120` |
| At most 96 core cycles from sample capture to result | 82 worst over all testbench runs, 67 at full load | rev3-2 bench check | 82 and 67 (rev3-120-1), with the resets run failing |
| One update every 8 cycles (14.375 or 15.0 M updates/s) | 8.00 cycles per update at full load | rev3-2 bench check and goals | 8.00 (rev3-120-1 goals) |
| Signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | routing check passes | rev3-2 | as 115 MHz (same masks) |
| Metal-only change with the base layers of release 1.3 kept | frozen check against the base's final database: 0 cells added, removed, resized or moved, 48 nets rerouted (goal at most 61). Cont and TopVia1 to TopMetal2, pins, pin order and outline kept | rev3-2 | as 115 MHz (same masks) |
| Masks stated | 9 masks differ from revision 2: Metal1 to Metal5 and Via1 to Via4. Activ, GatPoly, Cont and the layers above Metal5 equal the base's | `make rev3-masks` on the release build | as 115 MHz (same masks) |
| Fuse keep-out in the north-east corner, one sixth of each side | 242.8 x 315.6 um, blocked for placement and Metal1 to Metal5 | floorplan check on revision 3 | as 115 MHz (same masks) |
| DRC (no waiver) and LVS | every rule of the kit's deck, fill density included, 0 violations. LVS 27 of 27 (152,017 instances, 53,336 nets) | rev3-2 | as 115 MHz (same masks) |
| Coverage of 90% of lines and branches, mutants 26 of 30 and control 14 of 20 | chip testbench alone 99.178% of lines (965 of 973) and 97.878% of branches (369 of 377), 99.383% and 98.143% with all testbenches (rev3-1). Mutants 27 of 30 and control 17 of 20 by the chip testbench alone (19 of 20 with all, rev3-1) | rev3-2 | not met: the resets run fails at 8.333 ns, so no coverage or mutants were measured (rev3-120-1). At 8.515 ns as at 115 MHz (probe-8515-cm) |
| 16 scan chains, four-state reset | shift through all 16 chains and capture pass on revision 3, four-state reset passes on its patched RTL, its synthesis and its final netlist | project scripts on revision 3 in the release run | as 115 MHz (shift constraints and netlist unchanged) |
| Cells, planned about 31,000 | 37,786 at synthesis of revision 3's RTL, 52,733 in the final layout with 1,078 spares | synthesis, final stage | as 115 MHz (same masks) |

## Status

Release 1.4 is commit f1da0a5, the last signed-off release, and ships metal
revision 3 at 115 MHz. One `make signoff SIGNOFF_FLAGS=--release` on a fresh
clone of it printed **SIGNOFF PASS** for the base (signoff-9, 30 checks
passed) and for revision 3 (rev3-2, 31 checks passed, frozen included), and
`make rev3-handoff-check` read every hand-off view of revision 3 back (86
checks passed). `runs/release-1.4.rst` holds the release record.

Release 1.5, in preparation, adds the 120 MHz grade of the same die on the
same masks. The 115 MHz figures above are release 1.4's, and a clean build of
commit 4e62a17 gave every release 1.4 DEF byte for byte. The 120 MHz figures
come from rev3-120-1, the sign-off run of revision 3's layout at 8.333 ns on
the working build of commit 4e62a17 (final DEF 0cacc607), from the power
script at 8.333 ns and from the hand-off read-back at both grades (87 checks
passed at each). That run fails on one testbench run, so the 120 MHz grade is
not signed off. The release run of release 1.5 has not been made.
`runs/grade-120.rst` holds the record.

## What is open

`signoff/pending` holds four rows of the 120 MHz configuration, all caused by
one testbench run. These weaknesses remain, each with its figure:

- At 120 MHz the chip testbench's resets run fails: its 210 SPI settings
  writes at a fixed 20 MHz outlast the table load, which takes 4,096 sample
  periods (273.1 us at 120 MHz), so its plan slips at sample 68. Gatesim fails
  on the same run, and coverage and mutants need every run to pass. The run
  passes down to 8.515 ns (117.4 MHz), where the bench, coverage and mutant
  checks pass as at 115 MHz. The die meets every other check at 8.333 ns
  (`runs/grade-120.rst`).
- The testbench counts in core cycles, so it cannot see a THETA_STEP that was
  left at the 115 MHz value on a 120 MHz board, which runs the modelled phase
  4.3% fast.
- Revisions 1 and 2 keep the table-restart erratum that revision 3 fixes: a
  TABLE_LOAD within two core cycles of the running load's last acknowledge
  leaves TABLE_VALID and TABLE_DONE set (about 6e-5 of random restarts). `make
  restart-bench` passes on revision 3 in CI, and `make restart-bench-rev1` and
  `make restart-bench-rev2` fail (10 of 70 restarts, 18 of 51 sweep steps) as
  the erratum's listed miss. The interface's host workaround stays for them.
- On every revision a restart written in cycle A leaves TABLE_BUSY at 0 for
  the one core cycle A+1. No STATUS read can see it and no sample is offered
  in it. The unit testbench counts it, and `+strict_busy` fails on it.
- Shift-mode setup is +0.423 ns on revision 3, at an island reset buffer's
  unloaded output that ends the `rst_n` bound (`runs/shift-recovery.rst`).
- The SPI read crossing has +0.826 ns at 115 MHz, over the aim of 0.5 ns, and
  +0.464 ns at 120 MHz, under it.
- Revision 3 alters 9 masks (Metal1 to Metal5, Via1 to Via4), because the ECO
  stage draws every touched net again whole and `net7319` has wire on all five
  metals. Fewer masks would need a step that edits only a net's stubs.
- The change lists in `eco/rev2` and `eco/rev3` name instances and nets of the
  exact base build, so any change to the base's RTL or flow needs new lists.
- Revision 3's chip testbench runs its twelve runs in 42.2 s together at RTL
  by sign-off's figure in rev3-2 (38.1 s at 120 MHz in rev3-120-1), over the
  40 s aim, because its four chained table loads add about 5 s.
- The control mutant draw catches 17 of 20 with the chip testbench alone (19 of
  20 with all testbenches). The survivor (the `u_harm` collar's `wen_q`
  inverted) cannot be seen at any pin.
- The rtl check rests 339 of 27,493 compare points of revision 3 (the
  multipliers' partial-product registers) on 20,000 random cycles.
- Power and the quarter-load ratio rest on the SRAMs' typical-only access
  energy and are estimates, and the sign-off command's cell power is higher
  than the script's by the doubled register clock-pin energy
  (`runs/power-trace.rst`). The 205 registers on the free clock draw about
  1.6 mW in idle (`runs/idle-gating.rst`).
- OpenSTA reads the `res_clk` arcs of the timing model with a warning for each
  (integration notes, section Known limits).

## Building and testing

The test command of every landing is `make ci` (run by `.ci/run`, about 15
minutes; it passed with an empty HOME on a fresh clone of commit 72ef3bd in
12 min 58 s). It runs the grade settings check, with its copy of the constraints
that must fail, the sign-off command's lock, design, testbench and
mutant checks, the BIST fault and clock-enable edge benches and the unit
restart testbench on revision 3's RTL in the simulator, synthesis, floorplan
and placement, the floorplan and scan check, the flow log check, equivalence
of the placed netlist with the RTL, and the early constraint check on the
placed design.

`make signoff` rebuilds the die from a clean checkout to the sealed and filled
GDS, then metal revisions 2 and 3 on it, and signs off revision 3, which
ships, at both grades: `signoff/sfm_chip_rev3.toml` at 115 MHz and
`signoff/sfm_chip_rev3_120.toml` at 120 MHz, one after the other (about 2 x
130 minutes after 38 minutes of build). Beside them it runs the project's own
scripts on revision 3 (floorplan check, scan shift, scan capture, four-state
reset and power) and the power script again at 8.333 ns. The base's own
sign-off is `make signoff-base`, whose record is signoff-9 of release 1.4, and
`make signoff-rev2` signs off revision 2. `make rev3-handoff` writes the
hand-off views of revision 3 into `build/handoff_rev3/` with a manifest and one
functional SDC per grade, and `make rev3-handoff-check` and `make
rev3-handoff-check-120` read them back at each grade (`make handoff` and `make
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
