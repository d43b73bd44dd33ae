=============
Design review
=============

The plan was reviewed twice before the RTL, each time by working concrete
cases through it. R1 to R13 are the findings of the first review and S1 to
S6 those of the second. The last column gives the check that covers each
finding as the project has it now: a run of the chip testbench (``+test=NAME``),
an assertion in the RTL, one of the project's own scripts (``make TARGET``) or
a sign-off check. A check that is still only planned is marked as not built.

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
       (64 channels sustained, no drop), whose cycles per update are held
       to 8 by the sign-off goal.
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
     - ``+test=ppm`` (``smp_clk`` 4,000 ppm fast, then slow, a missing and
       an extra frame, DROP_COUNT equal to the lost samples),
       ``+test=clocks`` (``smp_clk`` 1.5 µs ahead of ``core_clk``,
       ``core_clk`` stopped for 3 µs in traffic) and ``+test=phase``
       (wander, no drop), checking latency, channel and drop count. An
       assertion in ``sample_port`` checks the FIFO occupancy at each slot
       in every run: at most eight samples wait, and after the drops and
       the offer at most one is left. A sample port that lets a third
       sample wait passes ppm and clocks with 89 and 90 cycles of latency,
       and in the chip testbench only this assertion catches it.
   * - R3
     - A reset synchronizer on ``spi_sclk`` ends the reset only inside the
       first frame, which then loses two bits. A read without turnaround
       returns stale data.
     - high
     - Frame logic reset by ``rst_n`` or ``spi_cs_n`` high, released by
       ``spi_cs_n`` falling. Three turnaround bits in a read. ``spi_cs_n``
       high at least 35 ns between frames.
     - ``+test=resets`` (first frame 100 ns after reset, ``rst_n`` at each
       of edges 1 to 27, ``spi_cs_n`` aborts with the next frame 35 ns
       later) and ``+test=spi`` (20 MHz writes and reads over 13 core
       phases, a read at once after each write, long and short frames).
       Recovery of the frame logic after ``spi_cs_n`` falls, in the func-mode
       sign-off timing. A frame between 10 ns and 100 ns after reset is
       tested at 10 ns only.
   * - R4
     - Gating each memory enable by channel enable blocks table load and
       noise writes while all channels are off. After BIST the noise word
       is zero and S can reach zero.
     - medium
     - The channel condition applies to update accesses only. BIST clears
       the enables and TABLE_VALID. S is clamped before the reciprocal.
     - ``+test=bringup`` (load and noise writes with all channels off,
       then channels with R = 0, with R = Q = 0 and with every code at
       0xFFF, bit-exact against the model) and ``+test=bist`` (BIST, then
       load, noise and channels). An assertion in ``sram_access`` checks in
       every run that each host write taken drives the macro's A_MEN and
       A_WEN in the next cycle, whatever the channel enables. The BIST
       fault bench (``bist_fault_tb``, an extra bench of sign-off and
       ``make bist-fault``) puts a stuck cell into one memory of each size
       while channels run, and checks that BIST clears the enables and
       TABLE_VALID, ignores enable writes, and flags exactly that memory in
       BIST_RESULT, twice in a row.
   * - R5
     - ``res_data`` launched by ``core_clk`` leaves 8.7 ns against a 14 ns
       output budget and needs a multicycle exception resting on a counter
       phase.
     - medium
     - The result registers run on ``res_clk`` itself and load on its
       falling edge. No exception.
     - Every bench run. The receiver samples on rising ``res_clk`` and
       fails on any change of ``res_data`` or ``res_frame`` away from a
       falling edge. Func-mode sign-off timing of both, counted from the
       ``res_clk`` edge at its pin.
   * - R6
     - θ taken at the slot moves by up to 7 cycles between power-ups,
       about 2.8% of A in h at 28 kHz.
     - medium
     - θ is taken when the sample becomes visible in the core, plus a
       register offset.
     - ``+test=phase`` against ``+test=workload``: the same vectors with
       ``rst_n`` at another slot phase and a random ``smp_clk`` phase give
       the same records.
   * - R7
     - The first latency budget left out a port register and the second
       issue cycle of wide product levels, about 82 cycles instead of 73.
     - medium
     - Samples are captured straight into the FIFO, and the slot grid is
       aligned to the record grid. Budget rebuilt from the real schedule.
     - Sequencer assertion of one issue per multiplier and cycle. Every
       bench run fails a record later than 96 core cycles, and the worst
       ``FIGURE latency_cycles`` over the runs, which release ``rst_n`` at
       slot phases 0 to 7, is held to 96 by the sign-off goal.
   * - R8
     - The 10 pF board load exceeds the output pad's own 2.1 pF limit, so
       the electrical check fails on all outputs.
     - medium
     - The pads' outside pins are listed as macro pins and held to the pad
       tables' 15 pF. The pad delay at 10 pF is in each port budget.
     - Sign-off timing and electrical checks, func mode, all corners, with
       the output pads' outside pins listed as macro pins.
   * - R9
     - No I/O supply pads on the west and east sides, so 18 switching
       outputs draw about 0.28 A over a millimetre of ring rail.
     - medium
     - I/O supply pads on each side, two pairs on the east, beside the
       clock pad.
     - Floorplan check (``make check-floorplan``, part of ``make ci``) of
       the pad order and the supply pads per side.
   * - R10
     - BIST collars beside ``u_ctrl`` would run about 200 nets per macro
       over up to 2.5 mm.
     - low
     - Each collar sits in its wrapper at the macro's pin edge.
     - Placed design and its picture (``make picture``). No script checks
       where the collars are placed.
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
     - ``make scan-shift`` on the routed netlist: every chain shifts with
       its listed length and ends on the result register behind its pin.
       ``+test=testmode`` checks ``res_clk`` against inverted ``core_clk``
       with ``test_mode`` high.
   * - R13
     - A core-wide Metal5 strap pitch can miss a macro's 19 µm VDDARRAY!
       strip.
     - medium
     - The strap is placed by query over each macro, shared across
       back-to-back seams, and VDDARRAY! is in the global connections.
     - Log check of the floorplan and placement (``make check-log``, part
       of ``make ci``), which fails on an unconnected supply. Sign-off grid
       check and LVS.
   * - S1
     - At II = 8 an idle record for a dropped sample has no slot on the
       result bus, so each drop delays every later record by 8 cycles and
       two drops break the 96-cycle bound.
     - high
     - No record for a dropped sample. Word 0 carries the channel and
       ``res_frame`` marks only valid records.
     - ``+test=ppm`` and ``+test=clocks``, checking latency and the
       channel of each record across drops, and that a lost sample leaves
       no record and no placeholder.
   * - S2
     - After a drop the engine holds data prefetched for the dropped
       channel. Waiting for the offered one keeps the backlog at three, so
       each later slot drops again and no channel is updated again.
     - high
     - The engine rejects a sample whose tag differs from the prefetched
       channel, counts it, and prefetches the channel after the offered tag.
     - ``+test=ppm`` (drops under a fast ``smp_clk``, all later records
       checked against the model, DROP_COUNT counting drops and rejects
       exactly).
   * - S3
     - Saturating one gain component alone makes P indefinite, later gains
       change sign and the channel never recovers. A model written from the
       same plan would agree with the RTL.
     - high
     - On overflow all three gain components shift right together. The
       covariance diagonal has a positive floor.
     - The reference model's self-test, which is run on its own and is not
       part of ``make ci`` or sign-off. Besides tracking a floating-point
       filter, it runs the directed case on phase and depth with
       P = [1 1; 1 1] in turns and radians, R = Q = 0, H = (1, 0) and then
       H = (1, −2), where the phase gain overflows and the depth gain does
       not. Each update must give the floating-point P Hᵀ / S under one
       common shift and leave P positive, with its diagonal at the floor or
       above. A copy of the model that clamps each gain component alone
       fails the case but passes the tracking. The engine's unit testbench
       runs the same case on the RTL from loaded channel memories and
       matches gains, shifts and write-backs to the model bit for bit. It
       also has a saturating channel. ``+test=bringup`` channels with
       R = 0, R = Q = 0 and every code at 0xFFF.
   * - S4
     - An extra ``smp_frame`` four samples after the real one starts a
       second update of a channel before the first has written back, which
       then reads stale or uninitialized state.
     - high
     - A sample whose channel still has an update in flight is rejected and
       counted, with no memory write.
     - ``+test=ppm`` (extra frame four samples after a real one, the
       second updates of channels 0 to 3 rejected and counted, later
       records checked against the model).
   * - S5
     - ``rst_n`` rising during an SPI frame releases the frame logic in
       mid-frame. An address bit is taken as the read/write bit and the
       remaining clocks can complete a false write.
     - medium
     - The core ignores SPI requests until its synchronized copy of
       ``spi_cs_n``, reset low, has been high once.
     - ``+test=resets`` (``rst_n`` released after each of edges 1 to 8 of
       a frame whose tail forms a write, the read returns 0 and no register
       changes).
   * - S6
     - With the falling-edge result register after a rising-edge one, the
       last captured bit of every chain is overwritten before it reaches
       the pin. A shift simulation still passes.
     - high
     - ``res_clk`` is inverted ``core_clk`` in test mode. Lock-up latches
       join the ``smp_clk`` and ``spi_sclk`` chains to their result
       register.
     - ``make scan-capture`` on the routed netlist: three captures, each
       with ``scan_en`` low for one cycle while ``test_mode`` is high, after
       loads of 640 cycles. The bit that each chain's last two cells take at
       the capture edge, or hold behind a closed clock gate, must reach
       ``res_data[k]`` one and two cycles later. ``core_clk`` lags the other
       two scan clocks by 2 ns in that run, and the ``smp_clk`` and
       ``spi_sclk`` chains must enter their result register through a
       lock-up latch on their last register's clock. A netlist whose
       ``res_clk`` test multiplexer takes the non-inverted clock fails all
       16 chains, and one with the chain 14 latch bypassed fails chain 14,
       where a plain shift still passes. ``+test=testmode`` (``res_clk`` is
       inverted ``core_clk`` while ``test_mode`` is high, and
       ``core_clk`` / 4 again after it). ``make scan-shift``, whose chains
       end on their result registers and shift through the lock-up latches
       with no extra cycle.

The FIFO occupancy assertion (R2), the host-write assertion (R4), the directed
gain overflow case (S3) and the scan capture check (S6) were each seen to fail
on a bad input: a copy of the sample port that lets a third sample wait, a copy
of ``sram_access`` whose host writes leave A_WEN low, copies of the model and of
the RTL that clamp each gain component alone, and the two netlists named in the
S6 row. Every planned check is now built.

Release 1.1
-----------

The idle-power change of release 1.1 was reviewed against the requirements, the
clock gating, the clock tree and the power records. P1 to P5 are its findings.
Release 1.1 raises no gate up the tree (the unit gates were already closed in
idle, see the idle breakdown record), so the raised-gate hazards of P2 and P3
do not arise. The new gates sit where the registers that they clock are, and
each takes its enable from the state that loads those registers.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Table words arrive through the FIFO while every enable is 0, and the
       sequencer prefetches after every offered sample, disabled ones
       included. Holding the sample path for disabled channels would stall
       the prefetch after channel 15 at quarter load, or stop a table load.
     - high
     - Only the offered sample and theta are held, on the sequencer's own
       prefetch decision (an offer loads them only if the prefetched channel
       was enabled at the last offer). A table load never uses them. The FIFO
       pointers, the channel tag and the offers move as before.
     - ``+test=quarter``, ``+test=bringup`` and ``+test=idle``, and the edge
       testbench (``tb/edge_tb.sv``): ``+case=table_idle`` loads the tables
       from idle, and ``+case=enable_edge`` sweeps a first sample across its
       enable write at all eight sample-clock phases. A copy of the RTL that
       holds the theta snapshots and the offer whenever no channel is
       enabled fails ``enable_edge`` at phase 4 only, and passes
       ``table_idle``.
   * - P2
     - A unit gate enabled from the slot's channel freezes ``stage_valid``
       and the record queue when the last channel is disabled with updates in
       flight, so ``engine_busy`` never falls and BIST waits forever.
     - high
     - The unit gates keep their enable (any stage valid, record queue busy or
       any channel enabled) and stay where they are.
     - ``+test=quarter`` and the edge testbench's ``+case=disable_bist``
       (channels 9 to 15 disabled with updates in flight, then BIST with one
       update in flight). A copy of the RTL whose unit gates take the slot's
       channel enable fails all three edge cases (``BIST not done within 250
       us of its command`` in ``disable_bist``).
   * - P3
     - The gates that draw idle power open on host events (SPI, FIFO pointer
       crossings, table load, BIST). Enables taken from the slot schedule
       would drop host, table and BIST accesses.
     - high
     - Every new gate is opened by the conditions that load its registers
       (BIST running or its pipeline busy, a request or a read on its way,
       any channel enabled or a flag clear, an acceptable offer, a drop or a
       clear). No gate was raised, so no enable comes from an early flop.
     - ``+test=idle``, ``+test=spi``, ``+test=bist`` and ``+test=bringup``,
       the BIST fault testbench, and ``make gate-enables``, which reports the
       setup slack into each of the 142 gate enable pins (worst 1.582 ns at
       the slow corner).
   * - P4
     - The power trace was planned at full load only. The clock tree is
       about half of idle power and a quarter of full-load power, so a cause
       in the clock nets can move the idle ratio either way.
     - medium
     - The cell-by-cell comparison was run on both windows, and release
       1.0's ratios were restated on the traced measurement before any
       design change.
     - The power trace record (both windows) and ``make power-compare``.
   * - P5
     - The locked testbenches keep a first sample 300 ns from an enable
       write, so they cannot show P1 or P2.
     - medium
     - A new testbench at the enable edges runs as an extra testbench of
       sign-off and in ``make edge-bench``.
     - ``tb/edge_tb.sv``, seen to fail on the P2 copy of the RTL as above.

Release 1.3
-----------

The spare cells, the metal revision and the first metal-only change were
reviewed against the requirements, the register file and top RTL, the
floorplan, scan, clock tree and ECO scripts, the constraints and the sign-off
configuration. E1 to E5 are its findings. One further weakness was found
later by reading the RTL and is listed in the README's open items: a table load
restarted as its last word is acknowledged holds TABLE_VALID at 1 under
TABLE_BUSY, so channel-enable writes are taken then, and ENABLE_IGNORED does
not flag them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The floorplan derived the core from the synthesized area at 52% on
       every build. About 45 islands (13,000 to 17,000 um2) make the die
       about 2225 x 2666 um, and one extra site column already gives 2218 um,
       against a die goal that leaves 82 um2. Spare flops in the netlist would
       also become scan flops and break the chain stitching.
     - high
     - The outline is fixed at the RTL freeze figures (core 1456.80 x
       1893.78 um, die 2217 x 2654 um). The spares are placed by the spare
       script after the outline and after the scan swap, as plain reset flops.
     - The goals and placement checks on the base layout, ``make
       check-floorplan`` (which holds the core and die to those figures), and
       scan shift through 16 chains.
   * - E2
     - STATUS bit 12 and IRQ_ENABLE bit 12 enter read data bit 12 on the SPI
       read crossing, the worst path of release 1.2 (+0.264 ns at the slow
       corner), whose multiplexer had single-strength drivers on 0.15 to
       0.17 pF with 2.1 ns slews. A tap and up to 140 um of wire to an island
       that the ECO cannot buffer would fail setup or slew.
     - high
     - The repair stages keep 0.5 ns of setup on the whole chip and hold the
       crossing 0.3 ns tighter in the functional repair, an island is placed
       beside the read multiplexer, and a kept OR gate with a tied-low input
       sits ahead of read data bit 12 (and ahead of the interrupt register).
     - Sign-off's slack and electrical checks on both configurations, and the
       crossing's endpoints before and after the change in the ECO's
       acceptance report.
   * - E3
     - Sign-off holds every net to the kit's fanout of 8. One tie cell for an
       island's 40 tied pins fails on the base, and a used spare flop's clock
       or reset that joins a leaf or reset net already at eight loads cannot
       be repaired by a metal-only change.
     - high
     - At most eight pins on a spare tie net. Clock leaves are built of at
       most seven sinks (the cheaper of the two choices in idle power), and
       each island's reset buffer hangs on a reset-tree net of at most seven
       loads.
     - Sign-off's electrical check on both configurations, ``make
       check-floorplan``, and the clock pin slew of the used spare flops in
       the ECO's acceptance report.
   * - E4
     - The four-state reset testbench, the clock-enable edge testbench, the
       BIST fault testbench and the control unit testbench all expect ID
       0x5F31 and fail on the ECO die. A spare scan flop would also fail the
       scan shift script, which counts every scan cell.
     - high
     - The patch in ``eco/`` changes a copy of each testbench that reads the
       identifier or the changed registers, and the ECO configuration names
       the copies. Spare flops are plain reset flops.
     - The ECO configuration's bench and extra bench runs, and the reset
       simulation and scan scripts on the ECO layout.
   * - E5
     - The event (an ignored channel-enable write) and the clear (a STATUS
       write) both come through the one host write strobe, so a run for their
       coincidence cannot be built, and a set-wins rule would be logic that a
       mutant could flip unseen.
     - medium
     - The interface document says that they never coincide. The chip
       testbench copy tests a clear in the frame right after an ignored write
       and an ignored write in the frame right after a clear.
     - Those two runs of the chip testbench copy.

Release 1.4
-----------

The plan for metal revision 3 was reviewed against the requirements, the
landed RTL, change list, ECO script and make fragments. M1 to M5 are its
findings. The review also worked the restarts at A-3 to A+3 through the fixed
register file and found them sound, but it had no tap lengths, hold figures or
gate-level run times, which the revision's acceptance report and record give.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The fix moves the table_done input of TABLE_VALID's next-state gate, a
       base cell. The ECO script stops on any cell outside the spare map, and
       TABLE_VALID has no hook.
     - high
     - The change-list reader gains one edit, ``move``: an input pin of a
       base cell that the list names may move onto a net that spares drive.
       Base output pins and every other base cell stay untouchable.
     - ``make eco-reader-test``: ``move_base_input`` must be accepted,
       ``base_output`` and ``move_not_spare_driven`` refused; the frozen check
       of ``signoff/sfm_chip_rev3.toml``.
   * - M2
     - Revision 2 moved revision bit 0 by reconnecting both ties of its pair,
       and revision 3 must move it back with the same two pins, so a rule that
       refuses every spare pin an earlier revision used refuses the ID change.
     - high
     - The reader refuses an edit of a spare that an earlier revision used,
       and exempts the revision tie pairs, which every revision moves.
     - ``make eco-reader-test``: ``reused_spare`` refused; ID 0x5F33 in
       revision 3's benches on the RTL and the netlists.
   * - M3
     - With TABLE_VALID fixed alone, a restart in A-1 still sets the sticky
       TABLE_DONE from the cancelled load's table_done in A+1, and ``irq``
       rises about 285 us before the new load ends.
     - medium
     - The gated completion also sets TABLE_DONE. The settings clock gate
       keeps the raw table_done. The interface gives the outcome at each
       offset.
     - The unit restart testbench (``make restart-bench``) at A-3 to A+3 and
       revision 3's chip testbench copy with its chained restarts.
   * - M4
     - make applied every ``eco/*.patch`` in name order to one copy, so a
       revision 3 patch either fails to apply or turns revision 2's copy into
       revision 3.
     - medium
     - Each revision has its own patch folder, source copy and layout folder.
       Revision 3's copy applies revision 2's patches and then its own.
     - Revision 2's final DEF compared byte for byte with release 1.3's
       build.
   * - M5
     - The floorplan check unpacks exactly five fields of each spare map line
       and the picture drops other lines, so a revision column in the map
       fails CI and hides the spares.
     - medium
     - The base's spare map stays as it is. The ECO stage writes
       ``used_spares.txt`` with the revision that used each spare, which the
       reader and the layout picture read.
     - CI's floorplan check on the base, ``make rev3-check-floorplan`` and the
       layout picture.

Release 1.5
-----------

The plan for the 120 MHz grade of metal revision 3 was reviewed against the
requirements, the proposed limits of the grade and the landed constraints,
sign-off configurations, testbench, hand-off scripts and documents. G1 to G4
are its findings. The review ran no flow. It found the grade table, the
margins at 8.333 ns and the unchanged shift mode sound.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan ran the benches of the 120 MHz configuration at 115 MHz.
       Sign-off gives every bench run the period of the design description's
       first clock (8.695 ns), and its power check needs the workload at the
       SDC's period within 1%, so the period item fails, the drop check has
       no power to apply and the grade fails.
     - high
     - The 120 MHz configuration reads a design description generated at
       8.333 and 66.664 ns, so every bench, gate-level and power run is at
       the grade. The drop bar is the specification's 1.6%, and the SRAM
       access power is measured again from the 120 MHz workload.
     - The sign-off run of ``signoff/sfm_chip_rev3_120.toml`` with its power
       and ir checks at 8.333 ns.
   * - G2
     - The functional SDC holds eleven period literals, and the design
       description, the read-back's test board and the power runs fix the
       clock as well. A func bound left at 8.695 ns passes every sign-off
       check, since none compares a bound with the period.
     - medium
     - One core period variable reaches the functional SDC, the design
       description, the read-back's board and the power runs. The shift
       SDC's two 8.695 ns bounds stay, with their reason. The grade's limits
       cap the longest bound at 66.664 ns.
     - ``make check-grades`` in CI, seen to fail on a copy with the irq
       bound left at 8.695 ns, and the hand-off read-back at both grades.
   * - G3
     - Result words launch on the falling res_clk edge, two core periods
       before the receiver's rising edge, so at 120 MHz res_clk's high time
       and each word's valid times shrink by about 0.72 ns. The integration
       notes said the high time holds at any core_clk rate.
     - medium
     - Internal hold stays as it is. The integration notes give the result
       bus windows for each grade from the read-back, and the sentence is
       corrected.
     - The output items of the slack check at 120 MHz and
       ``make rev3-handoff-check`` and ``rev3-handoff-check-120``.
   * - G4
     - The interface gave 115 MHz figures only, among them the 28 kHz
       THETA_STEP example 0x000F_F4E3. A host at 120 MHz that keeps it runs
       the modelled phase 4.3% fast, and the testbench, which counts in core
       cycles, cannot see it.
     - medium
     - The interface gives every clock-dependent figure for each grade, and
       THETA_STEP as a formula with both examples.
     - The interface's tables per grade, with the THETA_STEP examples
       printed by the reference model (``--theta-step``). No testbench
       covers a THETA_STEP that is wrong in hertz.
