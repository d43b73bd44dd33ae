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

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Final layout of ``sfm_chip`` with seal ring and fill
   * - LEF
     - Abstract of the die with its pad pins
   * - Liberty
     - Timing model of the die at slow_1p08V_125C, typ_1p20V_25C and
       fast_1p32V_m40C
   * - Netlist
     - Routed Verilog netlist, with and without supply pins
   * - SPEF
     - Extracted parasitics at the max and min RC corners
   * - SDC
     - Constraints of the func and shift modes

The Makefile builds the views from a clean checkout with the installed
tools.
The figures that come with them (timing, power, IR drop) are listed in the
README against the targets, each with the run that gave it.

.. note::

   **Open.** The make targets and output paths of the views are entered here
   once the flow writes them.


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
