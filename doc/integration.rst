=================
Integration notes
=================

Prescott-SFM is delivered as a complete die, ``sfm_chip``, with its pad ring,
seal ring and fill. It has no analog blocks and no supply domains beyond the
1.2 V core and the 3.3 V I/O supply. Pins, registers and all timing figures
are in the Prescott-SFM interface. This page covers what is needed to put the
die on a board and bring it up.


Hand-off views
==============

The Makefile builds the layout from a clean checkout with the installed tools,
one stage after another into ``build/sfm_chip/``. A stage runs again only when
its command or one of its inputs has changed. Not every view of the hand-off
has a target yet.

.. list-table::
   :header-rows: 1
   :widths: 14 36 20 30

   * - View
     - Content
     - Target
     - Output
   * - GDS
     - Final layout of ``sfm_chip`` with the cell layouts merged, seal ring
       and fill
     - ``make gds``
     - ``6_final.gds``
   * - DEF
     - Routed design with fillers, signal ports on Metal5 over the bond pads
     - ``make final``
     - ``6_final.def``
   * - Netlist
     - Routed Verilog netlist without supply pins. Bond pads, corner cells
       and fillers carry no logic and are left out
     - ``make final``
     - ``6_final.v``
   * - Netlist with supply pins
     - Not built, no target writes it
     -
     -
   * - SPEF
     - One nominal extraction by the router, in which each bond pad's plate
       counts as wire on its port net. The max and min RC extractions are
       made inside sign-off, and no target writes them as a view
     - ``make final``
     - ``6_final.spef``
   * - SDC
     - Constraints of the func and shift modes, handed over as written, not
       built
     -
     - ``constraints/common.sdc`` with ``func.sdc`` or ``shift.sdc``
   * - LEF
     - Abstract of the die with its pad pins
     - ``make views``
     - ``views/sfm_chip.lef``
   * - Liberty
     - Timing model of the die at each of the three corners, each written in
       a session with only that corner's libraries loaded and timed on the
       nominal extraction. Exceptions with ``-through`` or ``-to`` are left
       out of the model, so it may be tighter than the die
     - ``make views``
     - ``views/sfm_chip_CORNER.lib``

``make gds`` also writes the database that sign-off reads and a picture of
the routed design. ``make signoff`` builds the GDS, runs the full sign-off and
then the project's own checks of the layout (floorplan, clock tree, scan
shift, four-state reset and power), and fails if either part fails. The
figures that come with the views (timing, power, IR drop) are listed in the
README against the targets, each with the run that gave it.


Pad order
=========

The pad order, the pad cells and the sides are given in the Prescott-SFM
interface (section Pins). Each bus has its clock pad in the middle with the
side's I/O supply pads beside it. The east side has no core supply pad. Its
18 outputs switch together on each falling ``res_clk`` edge, so it has two
IOVDD and IOVSS pairs instead. The north side holds four of the six core
supply pairs. The die size, the pad pitch on each side and the seal ring are
derived in the Prescott-SFM specification (section Die and pad ring).


Board
=====

* ``core_clk`` and ``smp_clk`` must come from one reference, with
  ``smp_clk`` at one eighth of ``core_clk``. The phase between them is free.
  A free-running sample clock, even a close one, loses samples in normal
  operation.
* The result bus is source-synchronous. Route ``res_clk`` with its data and
  sample on its rising edge.
* The outputs are specified into 10 pF each.
* ``mod_sync`` comes from the modulation source, rising at modulation phase
  zero. It may be left low, in which case the phase runs free from reset.
* ``test_mode`` and ``scan_en`` must be tied low in the application.
* Connect all twelve core supply pads and all ten I/O supply pads. The static
  drop budget of the core grid assumes that all of them are fed.


Power-up sequence
=================

1. Apply the supplies, start ``core_clk`` and ``smp_clk``, and hold
   ``rst_n`` low for at least its minimum length.
2. Release ``rst_n`` and wait before the first SPI frame, as the interface
   gives.
3. Optionally run BIST (COMMAND bit 1) and wait for BIST_DONE. Check
   BIST_FAIL and BIST_RESULT.
4. Start the table load (COMMAND bit 0), switch the
   converter bank to the table stream with ``smp_frame`` on word 0, and wait
   for TABLE_DONE. The load takes about 285 µs.
5. Write THETA_STEP, THETA_OFFSET and the five INIT registers.
6. For each channel to be used, write the staging registers, NOISE_CHANNEL
   and NOISE_COMMAND bit 0.
7. Set IRQ_ENABLE, then write CHANNEL_ENABLE0 to 3. Records follow from the
   next sample of each enabled channel.

A BIST later on undoes steps 4 to 7, because it overwrites all memories and
clears TABLE_VALID and the channel enables. A new table load undoes step 7
only.


Interrupt service
=================

``irq`` is a level. Read STATUS, act on the sticky bits, and clear them by
writing 1 to each. DROP points to the sample clock: inside the interface's
clock condition no sample is ever dropped, so a count in DROP_COUNT means the
board clocks or the frame signal are wrong.
