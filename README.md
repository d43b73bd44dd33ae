# Prescott-SFM

Prescott-SFM is a complete die in IHP SG13G2 that tracks 64 laser
interferometer heads whose diode current is sine-modulated. For every sample
of every head it runs one extended Kalman filter step on optical phase,
modulation depth and amplitude, and returns the head's unwrapped displacement
on a 16-bit result bus. The core runs at 115 MHz and takes one sample every
8 cycles (14.375 M updates/s, 224.6 kS/s per head). The die holds about 38,000
standard cells, nine single-port SRAMs and a ring of 68 pads.

![Layout of sfm_chip](doc/layout.png)

The picture is drawn from the final DEF by `make layout-picture`: standard
cells in green (clock buffers and gates in orange), the nine SRAMs in blue,
the pad ring in pink and the fuse keep-out hatched. The red frames are the two
800 um windows that failed fill density in the freeze layout's first DRC.

The plan is in [doc/specification.rst](doc/specification.rst), everything seen
at the pins and registers in [doc/interface.rst](doc/interface.rst), the review
findings in [doc/design_review.rst](doc/design_review.rst), power and static
drop in [doc/power.rst](doc/power.rst) and the hand-off notes with the pad order
in [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/README.rst).

## Status

The design is **signed off**. signoff-4, `make signoff` from a clean checkout
of commit a3c1597 with an empty build folder, rebuilt the die to the sealed and
filled GDS, ran every check of the sign-off command in one run with the locked
limits (SIGNOFF PASS, 30 checks passed, 4 not applicable) and then the
project's own scripts on the same layout, which all passed. `signoff/pending`
is empty. The figures below come from that run and that commit; the records
are `runs/closing.rst` and the others in `runs/`.

| Target (specification) | Measured | Run |
|---|---|---|
| 115 MHz (8.695 ns) at slow 1.08 V 125 C, setup uncertainty 0.25 ns, 5% OCV | func setup WNS +0.610 ns at the slow corner (+2.399 typical, +2.627 fast), TNS 0 | signoff-4 |
| Hold at slow and fast, uncertainty 0.05 ns | func hold WNS +0.067 ns fast, +0.224 ns slow | signoff-4 |
| Scan shift at 25 MHz | shift setup WNS +0.166 ns, hold +0.067 ns fast | signoff-4 |
| Sample bus 30 ns input delay, result bus 14 ns output delay, SPI 20 ns both ways | met in the slack check of both modes at every corner (result bus output setup +1.941 ns slow) | signoff-4 |
| Utilization 52% at RTL freeze, core 1.3 times taller than wide | 52.0% by the synthesis count with every register as a scan flop (51.7% by the floorplan check's own count), core 1456.80 x 1893.78 um (aspect 1.300), die 2217 x 2654 um (5,883,918 um2, goal at most 5,884,000) | signoff-4, floorplan check |
| Static IR drop at most 2% per rail at 1.25 times full load (1.6% at full load) | 3.14 mV (0.26%) on VDD and 2.81 mV (0.23%) on VSS at full load, fed at the twelve core supply pads with the SRAMs' counted power; 0.33% and 0.29% at 1.25 times | signoff-4 ir check, doc/power.rst |
| Idle standard-cell power at most 15% of full load | 14.8% (5.470 of 36.989 mW) | power script on the signoff-4 layout |
| Quarter-load core power at most 40% of full load | 38.5% (18.487 of 48.079 mW), an estimate (typical-only SRAM energy) | same |
| At most 96 core cycles from sample capture to result | 82 worst over all testbench runs, 67 at full load | testbench, signoff-4 bench check |
| One update every 8 cycles (14.375 M updates/s) | 8.00 cycles per update at full load | testbench workload run, signoff-4 goals |
| Signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | routing check passes (no signal above Metal5, 0 router violations) | signoff-4 |
| Fuse keep-out in the north-east corner, one sixth of each side | 242.7 x 315.6 um, blocked for placement and Metal1 to Metal5 | floorplan check |
| DRC (no waiver) and LVS | every rule of the kit's deck, fill density included (lowest 800 um window 38.2% Metal2, 32.6% Metal3); LVS 27 of 27 | signoff-4 |
| Cells, planned about 31,000 | 37,773 at synthesis (22% over), 51,989 after scan, tree and repair | synthesis, final stage |

The cell count is over the plan because the engine carries the prefetched
state and covariance of every update in flight (about 2,900 registers that the
plan did not count). NUM_MULT is 6, the size nearer the plan (43,567 cells at
8); the design was neither padded nor cut.

Besides sign-off, the project's own scripts passed on the signoff-4 layout:
the floorplan and scan check, the clock tree report, scan shift through all 16
chains, the scan capture check at the result registers, the four-state reset
simulation on the RTL and both netlists, and the power ratios. `make ci` passes
with an empty HOME, and `make handoff` with `make handoff-check` reads every
hand-off view back (86 checks, `runs/handoff-views.rst`), now with the result
bus timed from `res_clk` in the timing model and checked against sign-off's
timing (`runs/result-clock-arcs.rst`).

### What is open

Nothing is open in `signoff/pending`. These weaknesses remain, each with its
figure:

- Idle power is 0.2 points under its limit (14.8% against 15%). The clock tree
  in front of the clock gates is most of what is left (2.66 of 5.47 mW).
- The rtl check rests 341 of its 27,487 compare points (the multipliers'
  partial product registers) on 64 random runs of 20,000 cycles
  (`runs/rtl-check.rst`).
- Three mutants survive in the draw over all modules (26 of 30 caught), each
  explained in the specification's test plan. One of them holds the sample
  port in reset in test mode, which only the netlist scan checks see.
- Power and the quarter-load ratio rest on the SRAMs' typical-only access
  energy and are estimates. Sign-off's own cell power for the workload window
  is 43.2 mW against the power script's 37.0 mW, a difference that has not
  been traced (`doc/power.rst`).
- The grid generator leaves `u_pad_vdd_w` without a VDD strap of its own; its
  feed point is the nearest strap, 24 um along the pad rail
  (`runs/supply-sources.rst`).
- The hand-off of release 1.0 refers the result bus to `core_clk`, and its
  `res_clk` has no arc. The views of later commits time the bus from
  `res_clk`, and OpenSTA reads those arcs with a warning for each
  (`doc/integration.rst`, known limits).

### Release 1.0

Release 1.0 is commit a3c1597. `make signoff` from a clean checkout of it gave
the figures above (signoff-4), and `signoff run signoff/sfm_chip.toml
--release` on that checkout then printed SIGNOFF PASS, with nothing open
(`runs/release-1.0.rst`). Later commits leave the layout as it is: they change
documents, records and the timing model of the hand-off views.

### RTL freeze

RTL freeze is declared at commit 44ed201. At freeze the scan-inserted netlist
has 808,336 um2 of standard cells and the nine SRAMs take 625,938 um2, so 52%
utilization gives a core of 2.759 mm2, 1456.80 um wide and 1893.78 um tall
(aspect 1.300). The pad ring and seal ring then give a die of 2217 x 2654 um.
After freeze an RTL change needs a reason from a report, a review or a failing
test. The only one since is assertion code for review findings R2 and R4
(commit 539666a), which leaves the synthesized netlist byte for byte the same.


## Building and testing

The test command of every landing is `make ci` (run by `.ci/run`, about 16
minutes). It runs the sign-off command's lock, design, testbench and mutant
checks, the BIST fault bench in the simulator, synthesis, floorplan and
placement, the floorplan and scan check, the flow log check, equivalence of
the placed netlist with the RTL, and the early constraint check on the placed
design.

`make signoff` rebuilds the die from a clean checkout to the sealed and filled
GDS and runs the sign-off command and the project's own scripts (floorplan
check, clock tree, scan shift, scan capture, four-state reset and power).
`make handoff` then writes the hand-off views of that layout into
`build/handoff/` with a manifest, and `make handoff-check` reads them back.

The project needs these installed tools: the `signoff` command (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout (pictures, GDS merge),
Verilator, Python 3 with NumPy, and the IHP SG13G2 PDK at `$PDK_ROOT` with
OpenROAD-flow-scripts at `$FLOW_HOME`.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `sfm_chip` is the die |
| model/ | bit-accurate reference model and the modulo-schedule generator |
| tb/ | chip testbench (`sfm_chip_tb`), BIST fault bench, gate-level scan and reset benches, unit testbenches |
| tests/ | vector generator and its generated vectors (tests/cases/) |
| constraints/ | SDC by mode (func, shift) |
| flow/ | floorplan, pad ring, power grid, scan, placement, clock tree, routing, ECO and final stages |
| scripts/ | the project's own checks |
| tools/ | tool commands, synthesis script and tool notes |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | run table and run records |
