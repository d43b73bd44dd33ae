# Prescott-SFM

Prescott-SFM is a complete die in IHP SG13G2 that tracks 64 laser
interferometer heads whose diode current is sine-modulated. For every sample
of every head it runs one extended Kalman filter step on optical phase,
modulation depth and amplitude, and returns the head's unwrapped displacement
on a 16-bit result bus. The core runs at 115 MHz and takes one sample every
8 cycles (14.375 M updates/s, 224.6 kS/s per head). The die holds about 38,000
standard cells, nine single-port SRAMs and a ring of 68 pads.

![Layout of sfm_chip](doc/layout.png)

The plan is in [doc/specification.rst](doc/specification.rst), everything seen
at the pins and registers in [doc/interface.rst](doc/interface.rst), the review
findings in [doc/design_review.rst](doc/design_review.rst) and the hand-off
notes in [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/README.rst).

## Status

The design is **not signed off**. The last full set of sign-off checks
(signoff-3, recorded in `runs/signoff.rst`) ran on the layout built from commit 2cb5dde, whose RTL is
that of commit 44ed201; its open items stand in `signoff/pending` with their
figures. The RTL was frozen at commit 44ed201 (see RTL freeze). Figures below
name the run that gave them; the run records are in `runs/`.

| Target (specification) | Measured | Run |
|---|---|---|
| 115 MHz (8.695 ns) at slow 1.08 V 125 C, setup uncertainty 0.25 ns, 5% OCV | func setup WNS +0.610 ns at the slow corner (+2.399 typical, +2.627 fast) | signoff-3 |
| Hold at slow and fast, uncertainty 0.05 ns | func hold WNS +0.067 ns fast, +0.224 ns slow | signoff-3 |
| Scan shift at 25 MHz | shift setup WNS +0.166 ns, hold +0.067 ns | signoff-3 |
| Sample bus 30 ns input delay, result bus 14 ns output delay, SPI 20 ns both ways | met in the slack check of both modes at every corner | signoff-3 |
| Utilization 52% at RTL freeze, core 1.3 times taller than wide | 52.0% by the synthesis count with every register as a scan flop (51.7% by the floorplan check's own count), core 1456.80 x 1893.78 um (aspect 1.300), die 2217 x 2654 um | layout of signoff-3, floorplan check |
| Static IR drop at most 2% per rail at 1.25 times full load (1.6% at full load) | 3.24 mV (0.27%) worst rail at 63.9 mW, the workload's sustained full-load window (pads included) | signoff-3 power and IR run |
| Idle standard-cell power at most 15% of full load | 14.3% (5.387 of 37.604 mW) | power script on the routed layout, runs/idle-power.rst |
| Quarter-load core power at most 40% of full load | 38.2% (18.602 of 48.690 mW), an estimate (typical-only SRAM energy) | same |
| At most 96 core cycles from sample capture to result | 82 worst over all testbench runs, 67 at full load | testbench, signoff bench check |
| One update every 8 cycles (14.375 M updates/s) | 8.00 cycles per update at full load | testbench workload run |
| Signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | routing check passes (no signal above Metal5, no violation) | signoff-3 |
| Fuse keep-out in the north-east corner, one sixth of each side | 242.7 x 315.6 um, blocked for placement and Metal1 to Metal5 | floorplan check |
| DRC (no waiver) and LVS | LVS passes (27 of 27); DRC fails only on Metal2 and Metal3 fill density in the core's densest 800 um windows (pending) | signoff-3 |
| Cells, planned about 31,000 | 37,773 at synthesis (22% over), 51,989 after scan, tree and repair | synthesis, final stage |

The cell count is over the plan because the engine carries the prefetched
state and covariance of every update in flight (about 2,900 registers that the
plan did not count). NUM_MULT is 6, the size nearer the plan (43,567 cells at
8); the design was neither padded nor cut.

### What is open

- DRC of the final GDS fails only on fill density: two 800 um windows in the
  core's densest logic stay under 25% of Metal2, and one under 25% of Metal3.
  Routing and the via pads of the cell rows leave no room there for tiles of
  the least filler width. Listed in `signoff/pending`.
- The sign-off command's `rtl` check (netlist against RTL) gave no verdict in 55
  minutes and was left out of the later runs. Equivalence of the final netlist
  with the synthesized one passes, and `make equiv` proves the placed netlist
  equal to the RTL. Listed in `signoff/pending`.
- `runs/signoff.csv` was recorded by signoff-3 before the power window changed
  to the sustained window (18.4 mW then, 63.9 mW now), so the record check will
  see the power figure move until it is recorded again.
- Scan shift and the four-state reset simulation last ran on the layout before
  the final clock gates (both passed there). The review table in
  `doc/design_review.rst` lists four planned checks that are not built.
- Coverage passes (90% of lines and branches required); mutants 27 of 30 and 18 of
  20 (three survivors in all modules cannot be reached from the pins, see the
  specification's test plan).


### RTL freeze

RTL freeze is declared at commit 44ed201. At freeze the scan-inserted netlist
has 808,336 um2 of standard cells and the nine SRAMs take 625,938 um2, so 52%
utilization gives a core of 2.759 mm2, 1456.80 um wide and 1893.78 um tall
(aspect 1.300). The pad ring and seal ring then give a die of 2217 x 2654 um.
After freeze an RTL change needs a reason from a report, a review or a failing
test.


## Building and testing

The test command of every landing is `make ci` (run by `.ci/run`). It runs the
sign-off command's lock, design, testbench and mutant checks, synthesis,
floorplan and placement, the floorplan and scan check, the flow log check,
equivalence of the placed netlist with the RTL, and the early constraint check
on the placed design.

`make signoff` rebuilds the die from a clean checkout to the sealed and filled
GDS and runs the sign-off command and the project's own scripts.

The project needs these installed tools: the `signoff` command (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout (pictures, GDS merge),
Verilator, Python 3 with NumPy, and the IHP SG13G2 PDK at `$PDK_ROOT` with
OpenROAD-flow-scripts at `$FLOW_HOME`.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `sfm_chip` is the die |
| model/ | bit-accurate reference model and the modulo-schedule generator |
| tb/ | chip testbench (`sfm_chip_tb`) and unit testbenches |
| tests/ | vector generator and its generated vectors (tests/cases/) |
| constraints/ | SDC by mode (func, shift) |
| flow/ | floorplan, pad ring, power grid, scan, placement, clock tree, routing, ECO and final stages |
| scripts/ | the project's own checks |
| tools/ | tool commands, synthesis script and tool notes |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | run table and run records |
