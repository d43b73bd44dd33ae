=============
Design review
=============

The plan was reviewed twice before the RTL, each time by working concrete
cases through it. R1 to R13 are the findings of the first review and S1 to
S6 those of the second, each with the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At NUM_MULT = 4 an update takes 12 cycles while a sample comes every
       8, so one sample in three is lost and the rest wait about 160 cycles.
       The old sizing rule could pick 4.
     - high
     - Only 6 and 8 are allowed. The first synthesis counts both and keeps
       the one nearer 31,000 cells.
     - Elaboration check on NUM_MULT in ``sfm_chip``. ``+test=workload``
       (cycles per update at most 8, no drop).
   * - R2
     - At equal rates a backlog never drains, so samples queued before the
       core left reset, or after a clock pause, miss 96 cycles for good. A
       lost sample or an extra frame also pairs one channel's sample with
       another channel's state.
     - high
     - FIFO entries are the port registers and carry a channel tag. Slots
       run on a fixed grid. More than two waiting samples are dropped oldest
       first and counted. The write side stays closed until the core is out
       of reset.
     - ``+test=ppm`` (``smp_clk`` fast and slow, a missing and an extra
       frame) and ``+test=clocks`` (``smp_clk`` before ``core_clk``,
       ``core_clk`` paused), checking latency, channel and drop count.
       Assertion on FIFO occupancy at each slot (planned).
   * - R3
     - A reset synchronizer on ``spi_sclk`` ends the reset only inside the
       first frame, which then loses two bits. A read without turnaround
       returns stale data.
     - high
     - Frame logic reset by ``rst_n`` or ``spi_cs_n`` high, released by
       ``spi_cs_n`` falling. Three turnaround bits in a read. ``spi_cs_n``
       high at least 35 ns between frames.
     - ``+test=resets`` (first allowed frame after reset, ``rst_n`` at each
       bit of a frame) and ``+test=spi`` (20 MHz writes and reads over swept
       core phases). Recovery check on ``spi_cs_n`` in sign-off timing.
   * - R4
     - Gating each memory enable by channel enable blocks table load and
       noise writes while all channels are off. After BIST the noise word
       is zero and S can reach zero.
     - medium
     - The channel condition applies to update accesses only. BIST clears
       the enables and TABLE_VALID. S is clamped before the reciprocal.
     - ``+test=bringup`` (load and noise writes with all channels off,
       channels with R = 0, with a zero noise word and with an all-ones
       noise word). Assertion that each host write reaches the macro's
       enable and write enable (planned).
   * - R5
     - ``res_data`` launched by ``core_clk`` leaves 8.7 ns against a 14 ns
       output budget and needs a multicycle exception resting on a counter
       phase.
     - medium
     - The result registers run on ``res_clk`` itself and load on its
       falling edge. No exception.
     - Func-mode sign-off timing of ``res_data`` and ``res_frame``. The
       bench receiver samples on rising ``res_clk`` in every run and fails
       on any change away from a falling edge.
   * - R6
     - θ taken at the slot moves by up to 7 cycles between power-ups,
       about 2.8% of A in h at 28 kHz.
     - medium
     - θ is taken when the sample becomes visible in the core, plus a
       register offset.
     - ``+test=phase`` (the workload vectors at another slot phase and
       ``smp_clk`` phase, same expected records).
   * - R7
     - The first latency budget left out a port register and the second
       issue cycle of wide product levels, about 82 cycles instead of 73.
     - medium
     - Samples are captured straight into the FIFO, and the slot grid is
       aligned to the record grid. Budget rebuilt from the real schedule.
     - Sequencer assertion of one issue per multiplier and cycle.
       ``FIGURE latency_cycles`` in every run with samples, with random
       phases in ``+test=phase``, held to 96 by the sign-off goal.
   * - R8
     - The 10 pF board load exceeds the output pad's own 2.1 pF limit, so
       the electrical check fails on all outputs.
     - medium
     - The pads' outside pins are listed as macro pins and held to the pad
       tables' 15 pF. The pad delay at 10 pF is in each port budget.
     - Sign-off timing and electrical checks, func mode, all corners.
   * - R9
     - No I/O supply pads on the west and east sides, so 18 switching
       outputs draw about 0.28 A over a millimetre of ring rail.
     - medium
     - I/O supply pads on each side, two pairs on the east, beside the
       clock pad.
     - CI floorplan check of the pad order and supply pads per side.
   * - R10
     - BIST collars beside ``u_ctrl`` would run about 200 nets per macro
       over up to 2.5 mm.
     - low
     - Each collar sits in its wrapper at the macro's pin edge.
     - Placed design and the layout picture.
   * - R11
     - Slot grid, result bus and ``smp_clk`` run at one rate, so a sample
       clock 100 ppm fast loses about 22 updates per channel every second.
     - high
     - ``smp_clk`` must be ``core_clk`` / 8 from the same reference, any
       phase, as an interface condition.
     - ``+test=phase`` (nominal rate, random phase, wander, no drop) and
       ``+test=ppm``.
   * - R12
     - On ``core_clk`` / 4 the result registers shift once every four core
       edges, or not at all, in scan.
     - high
     - A test-mode multiplexer in the divider wrapper replaces ``res_clk``
       (see S6). The result registers end the ``core_clk`` chains.
     - Scan shift simulation through every chain.
   * - R13
     - A core-wide Metal5 strap pitch can miss a macro's 19 µm VDDARRAY!
       strip.
     - medium
     - The strap is placed by query over each macro, shared across
       back-to-back seams, and VDDARRAY! is in the global connections.
     - Unconnected-supply check in CI, sign-off grid check and LVS.
   * - S1
     - At II = 8 an idle record for a dropped sample has no slot on the
       result bus, so each drop delays every later record by 8 cycles and
       two drops break the 96-cycle bound.
     - high
     - No record for a dropped sample. Word 0 carries the channel and
       ``res_frame`` marks only valid records.
     - ``+test=ppm``, checking latency and the channel of each record
       across drops.
   * - S2
     - After a drop the engine holds data prefetched for the dropped
       channel. Waiting for the offered one keeps the backlog at three, so
       each later slot drops again and no channel is updated again.
     - high
     - The engine rejects a sample whose tag differs from the prefetched
       channel, counts it, and prefetches the channel after the offered tag.
     - ``+test=ppm`` (drops under a fast ``smp_clk``, all later records
       checked against the model).
   * - S3
     - Saturating one gain component alone makes P indefinite, later gains
       change sign and the channel never recovers. A model written from the
       same plan would agree with the RTL.
     - high
     - On overflow all three gain components shift right together. The
       covariance diagonal has a positive floor.
     - Reference model self-test against a floating-point filter.
       ``+test=bringup`` channels with R = 0 and a zero noise word. A
       directed model case from the failing numbers (planned).
   * - S4
     - An extra ``smp_frame`` four samples after the real one starts a
       second update of a channel before the first has written back, which
       then reads stale or uninitialized state.
     - high
     - A sample whose channel still has an update in flight is rejected and
       counted, with no memory write.
     - ``+test=ppm`` (extra frame four samples after a real one, rejects
       counted, later records checked).
   * - S5
     - ``rst_n`` rising during an SPI frame releases the frame logic in
       mid-frame. An address bit is taken as the read/write bit and the
       remaining clocks can complete a false write.
     - medium
     - The core ignores SPI requests until its synchronized copy of
       ``spi_cs_n``, reset low, has been high once.
     - ``+test=resets`` (``rst_n`` released after each of the first eight
       bits of a frame whose tail looks like a write, no register changes).
   * - S6
     - With the falling-edge result register after a rising-edge one, the
       last captured bit of every chain is overwritten before it reaches
       the pin. A shift simulation still passes.
     - high
     - ``res_clk`` is inverted ``core_clk`` in test mode. Lock-up latches
       join the ``smp_clk`` and ``spi_sclk`` chains to their result
       register.
     - Scan shift simulation through every chain, extended with a capture
       that checks the captured bit of each result register at its pin
       (planned).
