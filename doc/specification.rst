==========================
Prescott-SFM specification
==========================

Prescott-SFM is a complete die in IHP SG13G2 that tracks 64 sine-modulated
laser interferometer heads. A converter bank samples the heads in turn and
sends one 16-bit sample every 8 core cycles. For each sample the chip runs one
extended Kalman filter step on that head's state and returns the unwrapped
displacement 96 core cycles later at most. The core clock is 115 MHz, so the
chip makes 14.375 M updates/s, or 224.6 kS/s per head. The die that ships also
comes in a 120 MHz grade on the same masks (see `Speed grades`_).

The pins, registers and pin timing are given in the Prescott-SFM interface,
which is the reference for verification. This page is the plan behind it.


Signal model
============

After the channel offset is removed, a sample is modelled as

.. math::

   z = A \cos(\varphi + C \sin\theta)

where φ is the optical phase, C the modulation depth, A the amplitude and θ
the modulation phase at the sample time. The Bessel expansion of the
modulation term gives

.. math::

   h &= A\,(u \cos\varphi - v \sin\varphi) \\
   u &= J_0 + 2 J_2 \cos 2\theta + 2 J_4 \cos 4\theta \\
   v &= 2 (J_1 \sin\theta + J_3 \sin 3\theta)

with each J\ :sub:`n` taken at depth C. Each channel carries the state
x = (φ, C, A) and its symmetric 3×3 covariance P. The process model is a
random walk with Q = diag(q\ :sub:`φ`, q\ :sub:`C`, q\ :sub:`A`), and the
measurement noise is R. All four values and the channel offset are set per
channel.

One update is:

.. math::

   P^- &= P + Q \\
   H &= \left(-A\,(u \sin\varphi + v \cos\varphi),\;
              A\,(u' \cos\varphi - v' \sin\varphi),\;
              u \cos\varphi - v \sin\varphi\right) \\
   S &= H P^- H^T + R \\
   K &= P^- H^T / S \\
   x &\leftarrow x + K\,(z - h) \\
   P &\leftarrow P^- - K\,(P^- H^T)^T

Here u′ and v′ are u and v with each J\ :sub:`n` replaced by its depth
derivative, J\ :sub:`n`\ ′ = (J\ :sub:`n-1` − J\ :sub:`n+1`)/2 and
J\ :sub:`0`\ ′ = −J\ :sub:`1`. J\ :sub:`5` is stored only for
J\ :sub:`4`\ ′. The factors of 2 and 1/2 are shifts. The chip keeps φ in
turns rather than radians, so the first term of H carries a factor 2π, which
is formed as 2πA by shifts and adds.

The tables supply everything else. The Bessel tables give J\ :sub:`0` to
J\ :sub:`5` at 512 depths, and the harmonic table gives sin θ, cos 2θ,
sin 3θ and cos 4θ at 256 phases. The sin θ column also gives sin φ and cos φ
when it is read at φ and at φ plus a quarter turn, so one update reads the
harmonic table three times.

Products per update
-------------------

All multiplies go to the shared multiplier array, 45 per update.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Step
     - Products
     - Terms
   * - J or J′ with a harmonic
     - 8
     - Four for u and v, four for u′ and v′
   * - With cos φ or sin φ
     - 6
     - u cos φ, v sin φ, u sin φ, v cos φ, u′ cos φ, v′ sin φ
   * - With A
     - 3
     - h, ∂h/∂φ, ∂h/∂C
   * - P·Hᵀ
     - 9
     - Full 3×3 by 3
   * - S
     - 3
     - H·(P·Hᵀ)
   * - 1/S
     - 4
     - Two Newton steps from a seed
   * - K
     - 3
     - P·Hᵀ · (1/S)
   * - State
     - 3
     - K · (z − h)
   * - Covariance
     - 6
     - The six distinct terms of K·(P·Hᵀ)ᵀ

With NUM_MULT multipliers and an update interval II, the array offers
NUM_MULT × II = 48 issue slots per update, so 45 products fit with three to
spare. Only NUM_MULT = 6 (II = 8) and NUM_MULT = 8 (II = 6) can take a sample
every 8 cycles. NUM_MULT = 4 gives II = 12, which cannot keep up with the
sample bus.

Guards
------

A channel with zero noise settings, or one just after BIST, must not break the
filter. S is clamped to a positive minimum before the reciprocal. When a gain
component would overflow, all three are shifted right by the same amount, so K
stays parallel to P·Hᵀ and P stays a valid covariance. Each diagonal term of P
is held at a positive minimum after the update to absorb rounding.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 17 12 45 13 13

   * - Unit
     - Instance
     - Job
     - Cells, plan
     - Cells, synthesis
   * - ``sample_port``
     - ``u_sample``
     - Eight-entry asynchronous FIFO whose entries are the port registers,
       channel tag, offset binary to signed, drop rule, table-load path
     - 1,200
     - 1,907
   * - ``model_unit``
     - ``u_model``
     - θ accumulator, table addressing, offset removal, h and H from
       products issued to the array
     - 3,500
     - 3,894
   * - ``multiplier_array``
     - ``u_array``
     - NUM_MULT pipelined 24×18 multipliers, operand select, reciprocal,
       update sequencer, in-flight contexts
     - 17,000
     - 18,874
   * - ``state_unit``
     - ``u_state``
     - State and covariance of every update in flight, write-back, unwrap,
       record queue, ``res_clk`` divider, result port registers
     - 2,500
     - 7,606
   * - ``control_unit``
     - ``u_ctrl``
     - SPI slave, register file, interrupt, BIST controller
     - 3,000
     - 2,062
   * - SRAM wrappers
     - ``u_cov0`` to ``u_harm``
     - Macro, pin and read registers, three clock gates, BIST collar
     - 1,500
     - 3,631
   * - Total
     -
     -
     - 28,700
     - 37,974

The synthesis column comes from synthesizing each unit alone at the slow
corner with the 8.695 ns clock, at NUM_MULT = 6, before scan and hold
buffers. The first synthesis of the whole chip gives 37,846 cells (8,356
registers, 116 clock gates) at NUM_MULT = 6 and 43,567 cells at NUM_MULT = 8.
We keep NUM_MULT = 6, the one nearer the planned 31,000. The count is still
22% above the plan, and the plan is corrected to it rather than the design
being cut. Most of the difference sits in ``u_state``, which carries
the prefetched state and covariance of every update in flight until its
write-back (about 2,400 registers at eight stages) that the plan did not
count. The committed RTL adds five clock gates on registers that load only on
host events (see `Power`_). Its synthesis in the build of the landing check
(``make ci``) gives 37,825 cells, 8,356 registers and 121 clock gates.


Number formats
==============

Every product is a 24×18 signed multiply with a 42-bit result. The reference
model in Python does the same integer arithmetic, shift for shift, and is the
definition of the formats below. The formats seen at the pins are listed in
the Prescott-SFM interface (section Number formats).

.. list-table:: Channel state
   :header-rows: 1
   :widths: 18 14 18 50

   * - Quantity
     - Memory
     - Width
     - Unit
   * - Phase φ
     - ``u_st0``
     - 46 bits signed
     - 2\ :sup:`-32` turn, so 14 bits of whole turns
   * - Depth C
     - ``u_st1``
     - 32 bits signed
     - 2\ :sup:`-29` rad
   * - Amplitude A
     - ``u_st1``
     - 32 bits signed
     - 2\ :sup:`-30` of full scale (2\ :sup:`15` sample LSB)
   * - P00, P01
     - ``u_cov0``
     - 32 bits each
     - λ\ :sub:`i` λ\ :sub:`j`, given below
   * - P02, P11
     - ``u_cov1``
     - 32 bits each
     -
   * - P12, P22
     - ``u_cov2``
     - 32 bits each
     -

The displacement in the record is the phase shifted right by 20 bits and
wrapped to 26 bits. A flag per channel, held in registers, marks a channel
whose next update starts from the INIT registers. It is set while the channel
is disabled.

Inside the update the main intermediate values are these (FS is full scale,
2\ :sup:`15` sample LSB):

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Value
     - Bits
     - Unit and rule
   * - Table values, J and harmonics
     - 16 s
     - 2\ :sup:`-15`
   * - Depth slopes J′
     - 17 s
     - 2\ :sup:`-16`, exact from the table row
   * - u, v and their slopes
     - 24 s
     - 2\ :sup:`-21`
   * - h/A and the two Jacobian factors
     - 18 s
     - 2\ :sup:`-16`, saturated
   * - Innovation z − h
     - 18 s
     - 2\ :sup:`-16` FS, saturated
   * - H\ :sub:`φ`, H\ :sub:`C`
     - 18 s
     - 2\ :sup:`-12` FS per turn, 2\ :sup:`-16` FS per rad
   * - P operands
     - 24 s
     - P shifted right by 8
   * - P·Hᵀ
     - 24 s
     - Sum of three products shifted right by 16, saturated
   * - S
     - 36 u
     - 2\ :sup:`-40` FS², clamped to 2\ :sup:`8` to 2\ :sup:`35` − 1
   * - Reciprocal
     - 18 s
     - 32-entry seed on the five bits below the leading one of a 23-bit
       mantissa, then two Newton steps
   * - Gains
     - 18 s
     - One right shift common to all three, the smallest that fits them
   * - Covariance diagonal
     - 32 s
     - Held at 1,024 or more after each update

The covariance is stored in the product of the state units, with
λ\ :sub:`φ` = 2\ :sup:`-24` turn, λ\ :sub:`C` = 2\ :sup:`-20` rad and
λ\ :sub:`A` = 2\ :sup:`-20` FS, so P\ :sub:`ij` counts
λ\ :sub:`i` λ\ :sub:`j`. Right shifts are arithmetic.

A q or R code is a 7-bit mantissa and a 5-bit exponent (held at 24), which
covers the range that a 12-bit linear field could not.


Schedule and latency
====================

The update sequencer in ``u_array`` runs a static modulo schedule. An update
starts every II cycles on a fixed slot grid, and several updates are in
flight at once. The grid never moves, because the schedule is free of
collisions only on that grid, so a slot with no sample carries a bubble.

The products are issued in groups, where all products of one sum leave the
array in the same cycle. A product takes four cycles from issue to a
registered result. The groups are placed on the reservation table of NUM_MULT
multipliers by II cycles, earliest first, and the sequencer asserts that no
multiplier is issued twice in one cycle. The schedule and its SystemVerilog
package are generated by the schedule script of the reference model.

State, covariance, noise word and both Bessel rows of the next expected
channel are read before its sample arrives, because the channel order is
fixed. Everything that depends on θ or on the sample starts when the sample
is offered.

.. list-table:: Schedule at NUM_MULT = 6, II = 8 (cycle 0 is the slot strobe)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - Issue
     - Ready
     - Products
   * - Prefetch: state, covariance and noise read
     - −6
     - −3, −2
     -
   * - Prefetch: Bessel rows and sin φ read, then cos φ
     - −2, 0
     - 1, 3
     -
   * - Sample offered, harmonic row read
     - 1
     - 4
     -
   * - J and J′ with harmonics
     - 4, 5
     - 8, 9
     - 8
   * - Rotation by φ
     - 8, 9
     - 12, 13
     - 6
   * - Times A: h, ∂h/∂φ, ∂h/∂C
     - 13
     - 17
     - 3
   * - P·Hᵀ
     - 18, 19
     - 22, 23
     - 9
   * - S, then normalize and seed
     - 23
     - 29
     - 3
   * - Two Newton steps
     - 29 to 43
     - 47
     - 4
   * - Gain, with the common shift
     - 47
     - 52
     - 3
   * - State and covariance update
     - 54 to 56
     - 58 to 60
     - 9
   * - Record ready, state written
     - 59
     -
     -
   * - Covariance and depth written
     - 59 to 61
     -
     -

.. list-table:: Latency budget at NUM_MULT = 6
   :header-rows: 1
   :widths: 76 24

   * - Step
     - Core cycles
   * - Capture to visible in the core (Gray pointer synchronizer and read)
     - 5
   * - Wait for the slot, with synchronizer jitter
     - 8
   * - Offer to the ``res_clk`` edge that launches word 0
     - 62
   * - Total, against 96
     - 75
   * - With one more sample waiting
     - 83

The slot grid and the record grid share one 24-cycle counter, and the slot
grid takes the offset in it that makes a finished record wait least for its
``res_clk`` edge. At NUM_MULT = 6 the offset is 1 and a record never waits.
Word 0 is staged in grid phase 5 (mod 8) and loaded by the falling ``res_clk``
edge at the end of phase 7, and word 1 is staged in phase 1 and loaded at the
end of phase 3. At NUM_MULT = 8 (II = 6) the same script gives 62 to 68 cycles
from offer to word 0 (70 for a record behind the shared load described under
`Slot grid and sample flow`_), 79 in all and 85 with one more waiting sample.
NUM_MULT = 4 would give 85 and 97, besides not keeping up with the sample
bus. These totals are the schedule's. The engine's unit bench measured 62
cycles from offer to word 0 at NUM_MULT = 6, and the chip bench reports the
worst case of each run as ``FIGURE latency_cycles``.

A channel's last write-back (cycle 61 at II = 8, 63 at II = 6) must come
before the prefetch read of its next update (cycle −6 or −4 of that update's
slot). The collision window is therefore 8 slots at II = 8 and 11 slots at
II = 6, and a sample of a channel that had an update start within the window
is rejected. In normal operation the same channel comes back after 512 core
cycles, which is 64 slots at II = 8.

Slot grid and sample flow
-------------------------

At each slot the sample port first drops the oldest waiting samples while
more than two wait, and then offers the oldest one in the next cycle. The
engine checks the offered channel against the one it prefetched. For an
enabled channel, a mismatch or a channel inside the collision window rejects
the sample with no memory write. After any offer the engine prefetches the
channel after the offered one. Drops and rejects are counted together.

A disabled channel's sample is consumed with no update, no memory access and
no record, and it is never counted as a reject. With all channels disabled it
only moves the engine on.

A table load stops the offers while the converter's channel count runs on, so
the first offer afterwards rarely matches the prefetched channel. The
sequencer keeps a flag, ``prefetch_in_step``, that TABLE_BUSY clears and the
next offer sets again. An offer made with the flag clear counts no reject, and
an enabled channel's sample that does not match is consumed with no record, as
a disabled one is. A collision cannot be missed this way, because a load
outlasts every update in flight.

Records wait in a four-entry queue for their place on the result bus, which
takes one record every 8 cycles at grid phase 5 (mod 8). At NUM_MULT = 6 every
slot has a load of its own. At NUM_MULT = 8 the four slots of a grid period
share three loads, and after updates in the slots of grid phases 19 and 1 the
record of the second waits for the next load. The sequencer then withholds
the slot strobe in phase 7, so that no other record misses its own load and
the queue never holds more than two records. Samples that find no slot meet
the drop rule at the next strobe and are counted, and every record stays
within the latency bound. In simulation at the nominal rate, with up to 68 ns
of phase wander, no sample was dropped and every record left the pins at the
same core edge as without the withheld strobe.


Memories
========

Each SRAM is a single-port IHP macro behind its own wrapper. Reads are
registered at both ends, and read data appears three cycles after the
request. The engine port has priority, and the host port (table load and SPI)
is served in any cycle without an engine request.

.. list-table::
   :header-rows: 1
   :widths: 22 26 34 18

   * - Instance
     - Macro
     - Word
     - Per update
   * - ``u_cov0`` to ``u_cov2``
     - 64×64
     - Two of the six covariance terms
     - 1 read, 1 write
   * - ``u_st0``
     - 64×64
     - φ with its whole turns
     - 1 read, 1 write
   * - ``u_st1``
     - 64×64
     - C and A
     - 1 read, 1 write
   * - ``u_noise``
     - 64×64
     - Offset, R, q\ :sub:`φ`, q\ :sub:`C`, q\ :sub:`A`
     - 1 read
   * - ``u_bes64``
     - 512×64
     - J\ :sub:`0` to J\ :sub:`3` at one depth
     - 1 read
   * - ``u_bes32``
     - 512×32
     - J\ :sub:`4`, J\ :sub:`5` at one depth
     - 1 read
   * - ``u_harm``
     - 256×64
     - sin θ, cos 2θ, sin 3θ, cos 4θ at one phase
     - 3 reads

The macros are ``RM_IHPSG13_1P_<words>x<bits>_c2_bm_bist``. A_MEN is asserted
only in access cycles, and an update access also needs its channel enabled, so
a disabled channel stops every memory. Table-load, SPI and BIST accesses
assert A_MEN and open the wrapper's clock gates on their own. A_DLY is tied
high and writes set all mask bits. A_MEN is also forced low in test
mode, so that scan shift can neither write nor read a macro. The macros are
covered by BIST, not by scan.

Each wrapper has three clock gates: one for the pin registers (a request is
taken), one for the macro clock (an access was registered) and one for the
read register (a read was issued in the previous cycle). A single gate cannot
clock both the macro and the read register without reloading the read
register from stale macro output. No request is taken in the first cycle
after the wrapper leaves reset.

The 512-word macros give read data 6.4 ns after the clock at the slow corner,
which is why their output goes straight into the wrapper register. Their
inputs need about 1.05 ns of hold at the slow corner, so register-driven
inputs get hold buffers.

Each wrapper holds a BIST collar beside its macro that makes the pattern and
compares the read data. Only an address, an operation code and a fail flag
run to the controller in ``u_ctrl``.


Clocks and crossings
====================

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Source
     - Registers
   * - ``core_clk``
     - Pad, 115 or 120 MHz
     - Everything not listed below
   * - ``smp_clk``
     - Pad, ``core_clk`` / 8
     - FIFO entries, Gray write pointer, channel counter
   * - ``spi_sclk``
     - Pad, up to 20 MHz
     - SPI shift register, bit counter, hold registers, request toggles
   * - ``res_clk``
     - Divider, ``core_clk`` / 4
     - Result output registers, falling edge

The divider is a 2-bit counter on ``core_clk`` with ``res_clk`` taken from
its upper bit through the test-mode multiplexer. The multiplexer and the
clock inverter in front of it are kit cells with fixed names (``u_clk_mux``,
``u_clk_inv``), because the constraints create ``res_clk`` on the
multiplexer's output. The same counter sets the record grid. The result
registers load on the falling edge of ``res_clk``, two core periods before
the receiver's rising edge. That gives up to 17.4 ns of data valid time at
115 MHz and 16.7 ns at 120 MHz, against the 14 ns that the interface asks
for. The port is timed on its own clock, and ``core_clk`` to ``res_clk``
are ordinary paths between related clocks with no exception.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 26 74

   * - Path
     - Method
   * - ``smp_clk`` to ``core_clk``
     - Gray write pointer through two-flop synchronizers. FIFO entries are
       read only after the pointer shows them
   * - ``core_clk`` to ``smp_clk``
     - Gray read pointer and the core-ready flag through two-flop
       synchronizers
   * - ``spi_sclk`` to ``core_clk``
     - Request toggle and ``spi_cs_n`` through two-flop synchronizers.
       Address and data held stable while the request is pending
   * - ``core_clk`` to ``spi_sclk``
     - Acknowledge toggle through a two-flop synchronizer, read data held
       stable
   * - ``mod_sync``
     - Two-flop synchronizer and edge detect

The modulation phase of a sample is taken in the core in the cycle in which
the synchronized write pointer first shows the sample. That point lies a
fixed three to four cycles after capture. Taking θ at the slot instead would
move it by up to 7 cycles from one power-up to the next, depending on the
slot grid's phase against ``smp_clk``.

Read frames carry three turnaround bits. Two ``spi_sclk`` edges bring the
acknowledge back, and the third launches D15 on a rising edge. ``spi_miso``
is launched on the rising edge because the 16 mA output pad alone takes about
4.3 ns into 10 pF at the slow corner, and a falling-edge launch would leave
5 ns for the whole path.

Synchronizers, clock gates, the clock divider and the reset synchronizers sit
behind wrapper modules.


Resets
======

``rst_n`` asserts asynchronously everywhere. Its release passes a two-flop
reset synchronizer in the ``core_clk`` and ``smp_clk`` domains. The result
registers are reset with the core, on their own falling-edge clock.

Every control flop is reset asynchronously, and data registers without a
reset (FIFO entries, θ snapshots, memory pin and read registers, pipeline
values) are never used before a control flop marks them valid. No pipeline or
handshake therefore needs a clock edge while ``rst_n`` is low. The minimum low
time of 200 ns is a margin over the flops' own reset pulse width (under 5 ns
at the slow corner). It spans two ``smp_clk`` periods and 23 core cycles, so a
reset at that length, taken at any point of a transfer between clocks, still
meets both clocks, and it is the length at which the bench tests the
resets.

``spi_sclk`` runs only during a frame, so a reset synchronizer on it would end
the reset only at the second edge of the next frame. Instead the SPI frame
logic is held in reset while ``rst_n`` is low or ``spi_cs_n`` is high, and
every frame starts from reset when ``spi_cs_n`` falls. The time from
``spi_cs_n`` falling to the first ``spi_sclk`` edge is timed as a recovery
check. The request toggles and hold registers are reset by ``rst_n`` alone.

If ``rst_n`` rises during a frame, the frame logic leaves reset in the
middle of it and would take an address bit as the read/write bit. To avoid a
false write, the core keeps a synchronized copy of ``spi_cs_n`` that resets
low and ignores SPI requests until that copy has been high once after reset.

The sample port's write side stays closed, with the channel counter waiting
for a frame, until a core-ready flag has crossed into the ``smp_clk`` domain.
No port accepts a transfer while the logic behind it is in reset. The pin
behaviour in reset and the first accepted access are listed in the
Prescott-SFM interface (section Reset).

In test mode all resets come straight from ``rst_n``, past the
synchronizers, through a multiplexer inside each reset synchronizer wrapper.


Power
=====

The targets are idle standard-cell power (all channels off, SPI active) at
most 15% of full load, and quarter-load core power (16 channels, cells and
SRAMs) at most 40% of full load. With no channel enabled, almost nothing but
the clock tree toggles, so the clock is gated in three levels:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Gate
     - Enable
   * - Unit
     - One per unit, near the root
     - Any channel enabled or any update in flight
   * - Stage
     - One per register group of an in-flight value, and one per multiplier
     - Load cycle of the value while its update is valid (clear for a
       disabled channel), or an issue to the multiplier
   * - SRAM
     - Three per wrapper
     - Cycles that take a request, clock the macro or load the read data

Each SRAM also drops A_MEN for a disabled channel, and the result lines do
not toggle when no record is sent. Only the grid and slot counters, the θ
accumulator, the prefetch registers, the result staging and the clock divider
run ungated in the engine.

The periphery has gates of its own on the registers that load only on host
events. Without them these registers hang on the root of the ``core_clk``
tree and take every edge in idle.

.. list-table:: Host-event gates
   :header-rows: 1
   :widths: 30 36 34

   * - Gate
     - Registers
     - Enable
   * - ``u_ctrl.u_regs.u_settings_gate``
     - Settings, channel enables and TABLE_VALID, noise staging
     - A register write, a table or BIST start, the end of a table load, a
       noise read returning
   * - ``u_ctrl.u_bist.u_march_gate``
     - BIST sequencer
     - A BIST start, BIST running, or its done pulse
   * - ``u_ctrl.u_request_gate``
     - Core copy of the SPI request address and data, read data
     - A pending SPI request
   * - ``u_sample.u_table_gate``
     - Table path (word, entry, address, memory word)
     - A table word taken from the FIFO or held for its memory word
   * - ``u_sample.u_theta_gate``
     - θ snapshots of the FIFO entries
     - An entry becoming visible in the core

Release 1.1 adds five more, on registers that release 1.0 left on the free
clock although they load only on events.

.. list-table:: Event gates of release 1.1
   :header-rows: 1
   :widths: 30 36 34

   * - Gate
     - Registers
     - Enable
   * - ``u_collar.u_control_gate`` (one per SRAM)
     - BIST collar control, compare pipeline and fail flag (10)
     - BIST running, its pipeline busy or the fail flag set
   * - ``u_access.u_control_gate`` (one per SRAM)
     - Wrapper control (ready, A_MEN, A_WEN, A_REN, read pending, 5)
     - A request taken, a read on its way, or the wrapper not yet ready
   * - ``u_array.u_sequencer.u_fresh_gate``
     - Fresh flag of each channel (64)
     - Any channel enabled, or any flag clear
   * - ``u_sample.u_offer_gate``
     - Offered sample and θ (24)
     - An offer whose channel the sequencer prefetched as enabled
   * - ``u_ctrl.u_regs.u_drop_gate``
     - Drop counter (16)
     - A drop, a reject, an overflow or a counter clear

The offered channel tag keeps its free clock, so the prefetch walks over
disabled channels as before. The operand multiplexers in front of the
multipliers decode a select phase that is parked on a value matching no
product while no update is in flight, so they no longer pass delay-line taps
in idle. In the periphery the FIFO's core side, the synchronizers, the
commands, sticky status and ``irq`` stay ungated. Clock gates are
``sg13g2_slgcp_1`` with their scan enable on ``scan_en``, so every gate is
open in shift. ``make gate-enables`` reports the setup slack into each of the
142 enable pins.

The extra gating depth adds insertion delay, and ``make clock-tree`` reads
back insertion delay and skew per clock and the setup cost of each kind of
gate after clock tree synthesis. The run record "Clock tree and the cost of
gating" finds the largest cost at the stage gates' enables, whose clock pins
sit about 0.8 ns higher in the tree than the registers behind them.

The power script (``make power``, see `Verification and sign-off`_) measured
the routed layout at the typical corner, with the router's extraction, before
and after the host-event gates, as given in the run record "Idle power and the registers on the root
clock". SRAM and core figures are estimates, because the SRAM Liberty gives
one typical energy per access.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Before
     - After
     - Target
   * - Idle cell power
     - 7.691 mW
     - 5.387 mW
     -
   * - Full-load cell power
     - 39.496 mW
     - 37.604 mW
     -
   * - Quarter-load core power (estimate)
     - 20.766 mW
     - 18.602 mW
     -
   * - Idle cells over full-load cells
     - 19.5%
     - 14.3%
     - 15% at most
   * - Quarter-load core over full-load core (estimate)
     - 41.1%
     - 38.2%
     - 40% at most

Both ratios met their targets. On the release 1.0 layout (signoff-4) the
power script gave 14.8% for idle and 38.5% for quarter load. The run record
"Power measurement traced against the sign-off command" compares that figure
cell by cell with the sign-off command's power check, which reports 6.2 mW
more at full load because it counts the default internal-power group of every
register clock pin on top of its state-dependent groups. The script counts it
once and is the measurement that the ratios use. The record "Where idle power
goes" splits release 1.0's idle power by clock branch, and the event gates and
the parked operand select above follow from it. With them, and a clock tree
whose leaves aim at a 0.13 ns slew (12 levels instead of 15), the layout of
release 1.1 gives:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 1.0
     - Release 1.1
     - Target
   * - Idle cell power
     - 5.470 mW
     - 2.845 mW
     -
   * - Full-load cell power
     - 36.989 mW
     - 36.128 mW
     -
   * - Idle cells over full-load cells
     - 14.8%
     - 7.9%
     - 15% at most
   * - Quarter-load core over full-load core (estimate)
     - 38.5%
     - 35.3%
     - 40% at most

The document "Power and IR drop" gives the figures of each run. The planning
estimates were about 72 mW (60 mA) at full load, idle near 7% and quarter load
near 30% of full load, so the drop estimate below, which uses the planning
current, is on the safe side.

Static IR drop
--------------

The limit is 2% per rail at 1.25 times full-load power. Drop is linear in
current, so the limit at the full-load workload is 2% / 1.25 = 1.6% of 1.2 V,
or 19.2 mV. The IR limit is shared between the levels of a hierarchy because
their drops add. This chip is one flat level, so the whole 1.6% belongs to
``sfm_chip``. The grid is fed only at the twelve core supply pads. The grid
and its estimate are described under `Power grid`_.


Floorplan
=========

The core outline follows from the synthesized area. Core area is standard-cell
area plus SRAM area, over 0.52, and the core is 1.3 times taller than wide:

.. math::

   W = \sqrt{(A_{cells} + A_{SRAM}) / (0.52 \times 1.3)}, \qquad H = 1.3\,W

The nine macros take 0.626 mm² (six 64×64 at 784.48 × 64.36 µm, 512×64 at
784.48 × 191.34 µm, 512×32 at 416.64 × 191.34 µm, 256×64 at 784.48 ×
118.78 µm). The cell area counts each register as a scan flop, because scan
is inserted after synthesis (``sg13g2_sdfrbpq_1`` is 14.52 µm² larger than
``sg13g2_dfrbpq_1``). W is snapped to the 0.48 µm site and H to the 3.78 µm
row.

The first synthesis at NUM_MULT = 6 gives 686,939 µm² of cells, or 808,375 µm²
with its 8,356 registers as scan flops. The core area is then
(808,375 + 625,938) / 0.52 = 2.758 mm², and the core is 1,456.80 × 1,893.78 µm
after snapping (aspect 1.300, utilization 0.517 on the scan netlist). This is
wider than the architecture's estimate of 1,270 to 1,330 µm, because the cell
count is 37,846 and not 31,000.

Until release 1.2 the floorplan stage applied the same rule to every
synthesis. From release 1.3 the core is fixed at the RTL freeze figures, 1,456.80
× 1,893.78 µm, and the die at 2,217 × 2,654 µm (5,883,918 µm², 82 µm² under the
die goal). The spare cells and the few tie cells of the metal revision would
otherwise move the derived core by a site, and one extra site column already
breaks the goal. ``make check-floorplan`` holds the core and die to these
figures.

Spare cells
-----------

Spare islands stand on a grid of about 182 × 189 µm over the standard-cell
area, so no logic cell is more than about 140 µm from one, wherever the first
global placement put logic. Grid points on the macros, their halos, the fuse
keep-out and the empty strips beside the SRAMs and along the east edge are
skipped, and one more island stands beside the register file's read
multiplexer. The release 1.3 base has 49 islands of 22 cells, 1,078 cells and
13,603 µm² (2.0% of the cells). Each island holds two plain reset flops
(``sg13g2_dfrbpq_1``, outside the scan chains), a mux2, two nand2, two nor2, two
inverters, an a21oi, an o21ai, an xor2, two buf_4 for long nets, an antenna
diode, a clock buffer, a reset buffer and its tie cells.

The spare script places the islands as fixed cells after the first global
placement, which comes after the outline and the scan swap, so the spares
change neither the outline nor the chains. Every spare input is tied through
a tie cell of its own island with at most eight pins on a tie net, because
every net is held to the kit's fanout limit of 8. Flop resets are tied
inactive, flop clocks low, and outputs are open, so the spares draw leakage
only. Repair, resizing, buffering, the clock tree and filling leave them and
the hook ties of the metal revision alone, and the final stage fails if any
of them changed. The script writes the spare map (instance, cell, place,
island) into the build.

A used spare flop needs a clock and a reset, and a metal-only change can add
no buffer. Clock sink clusters therefore take at most seven registers, and
each island's reset buffer joins a reset-tree net of at most seven loads. The
other choice, a free-running clock leaf of each island's own, would cost
about 0.29 mW in idle and at full load, because 96% of the core_clk
registers sit behind clock gates and free-running nets are far from most
islands, against about 0.008 mW in idle and 0.075 mW at full load for
clusters of seven (run record "Spare cells").

Macros
------

The macros have all signal pins on one long edge, on Metal2, and block Metal1
to Metal4. Only Metal5 crosses them, horizontally. They sit at the west edge
in two groups, with the pin edges of each facing pair towards a shared
wrapper band of 140 µm that holds the collars and the address and data
registers.

* Filter memories in the north-west, 48 µm from the west core edge, top to
  bottom: ``u_cov0`` (pins down), band, ``u_cov1`` (pins up) back to back
  with ``u_cov2`` (pins down), band, ``u_noise`` (pins up) back to back with
  ``u_st0`` (pins down), band, ``u_st1`` (pins up). The stack is
  6 × 64.36 + 3 × 140 = 806 µm tall.
* Tables along the south edge, flush with the west core edge: ``u_bes64``
  and ``u_bes32`` side by side with pins up and eight sites (3.84 µm) apart,
  a band, and ``u_harm`` (pins down) above ``u_bes64``. The group is
  191.34 + 140 + 118.78 = 450 µm tall and 784.48 + 3.84 + 416.64 = 1,205 µm
  wide. At least 50 µm must stay free at the south-east corner for the south
  pads' signals and ``core_clk``. Beside ``u_bes32`` there are 251 µm.

Each wrapper takes about 300 nets out of its pin edge. With bands of 100 µm
the east mouth of the ``u_st0``/``u_st1`` band overflowed in global routing
even at the full track capacity, and at 140 µm it clears. Wires from the main
band into that band go round the west end of ``u_st1``, and without the
48 µm channel (or with one of 24 µm) they overflowed the gcells at its
corners. The run record "Global route overflow at the wrapper bands" gives
the runs. Abutted, ``u_bes64`` and ``u_bes32`` break the kit's well rules
across the seam, so ``u_bes32`` stands eight sites off.

The main band between the two groups is H − 806.2 − 450.1 = 637.5 µm tall.
It holds ``u_sample`` at its west end near the sample pads, ``u_model`` above
the table band, ``u_array`` in the middle and ``u_state`` with the result
port at its east end near the result pads. The east column beside the filter
stack is W − 48 − 784.48 = 624 µm wide, and all wrapper bands open into it.
``u_ctrl`` sits in it above ``u_bes32``, near the SPI pads.

The trim fuse keep-out is a hard placement and routing blockage in the core's
north-east corner, W/6 by H/6 (242.7 × 315.6 µm), at the top of the east
column.

Die and pad ring
----------------

From the die edge inwards there are 70 µm of seal ring and spacing, 70 µm bond
pads, the 180 µm deep pad cells, and then a gap of at least 60 µm for the core
ring and the pad wiring. The pads are 80 µm wide and sit at a pitch of at
least 81 µm, because an I/O filler of at least 1 µm goes between neighbouring pads.
The west and east sides hold 22 pads, which take 22 × 81 = 1,782 µm between
the corner cells. The die is

.. math::

   W_{die} = W + 2\,(g + 180 + 140), \qquad H_{die} = H + 2\,(g + 180 + 140)

with the gap g of at least 60 µm. The long sides need H\ :sub:`die` of at
least 1,782 + 2 × (180 + 140) = 2,422 µm, so a core under 1,662 µm tall makes
the die pad-limited. The core then keeps its 52% outline and the gap on the
west and east sides grows. Our core is 1,893.78 µm tall, so the die is
core-limited on every side with g = 60 µm, and it measures 2,217 × 2,654 µm
(5.88 mm²). The pads are centred on each side at a pitch of 91 µm on the west
and east, 112 µm on the south and 157 µm on the north.

Power grid
----------

A core ring of 10 µm TopMetal1 and TopMetal2 rails, 5 µm from the core, joins
the twelve core supply pads. The grid generator straps the ring to the pads'
core rails on the west and east sides only. In the north and south rows a VDD
strap would have to cross the pads' VSS rail, which lies nearest the core, so
every pad there gets two straps of its own: VDD on 12 µm TopMetal2 from the
outer ring over the VSS rail onto the VDD rail, and VSS on TopMetal1 from the
inner ring into the VSS rail. Without them the eight north supply pads would
reach the core only round the corners (run record "Core ring joined to the
pads on every side").

Two corrections to these top metals follow routing, in TopVia2 and TopMetal2
alone, so that no layer below them changes (run record "Top metal stack
against the pad cells"):

- A core supply pad carries its VDD pin on TopMetal2 over its VDD rail and
  joins the two with a TopVia2 array of its own. The VDD strap of each such
  pad (five in the north and south rows, and ``u_pad_vdd_w``'s own strap in
  the west row) lands on that pin on TopMetal2 with no via, since a via array
  of the grid's there would meet the pad's cuts (TV2.a, TV2.b).
- Along the north and south sides the ring's two TopMetal2 lines would run
  3 µm apart, as on TopMetal1, where the kit asks 5 µm between lines over
  5 µm wide that run together for more than 50 µm (TM2.bR). The outer (VDD)
  line there is 8 µm wide, narrowed on its inner side, and its via arrays to
  the TopMetal1 straps and ring have four rows of cuts instead of five.

The sign-off DRC holds the kit's pad cells as black boxes, so ``make
top-stack-drc`` (and ``make rev4-top-stack-drc``) runs the kit's main and
extra decks on the die's top metal stack with the pad cells' own layout.

Inside the ring, 4 µm TopMetal1 straps run vertically
and 4 µm TopMetal2 straps horizontally, at a pitch of 60 µm per net, with via
stacks down to the Metal1 followpins at each crossing.

The macros block Metal1 to Metal4 and have their supply pins on Metal4, so
8 µm Metal5 straps every 24 µm run across each macro and connect up to
TopMetal1. A macro's VDDARRAY! pin covers only a 19 µm strip along its back
edge, so a core-wide strap pitch can miss it. The straps are therefore placed
by query over each macro, allowing for its orientation, with the first (VDD)
strap 4 µm inside the back edge. A back-to-back pair shares one 24 µm VDD
strap over its seam. VDD! and VDDARRAY! both connect to VDD.

The static drop estimate at 1.25 times the estimated full load (75 mA per
rail over the 2.76 mm² core) is 1 to 2 mV across the strap mesh and 3 to 4 mV along the ring for the
east half, which has no supply pad. That is about 5 to 6 mV in all at 1.25
times full load against 24 mV, or 4 to 5 mV at full load against the 19.2 mV
derived above. This is an estimate, and the sign-off IR run gives the
figure.

Signals route on Metal1 to Metal5 and clocks on Metal2 to Metal5. Metal1 to
Metal5 get tracks on the cells' own grid (0.48 µm vertical, 0.42 µm
horizontal) from the die origin. The signal ports are drawn on the Metal5
plate of their bond pads, so no signal net uses TopMetal1 or TopMetal2.


Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - ``core_clk`` 8.695 ns, ``smp_clk`` 69.56 ns, ``spi_sclk`` 50 ns,
       ``res_clk`` 34.78 ns (8.333, 66.664 and 33.332 ns in the 120 MHz
       grade)
   * - shift
     - 1
     - 1
     - ``core_clk``, ``smp_clk`` and ``spi_sclk`` 40 ns, ``res_clk`` is
       inverted ``core_clk``

The design has 16 scan chains. Chain k enters on ``smp_data[k]`` and leaves
on ``res_data[k]``. Chains 0 to 13 hold the ``core_clk`` registers in
horizontal bands of equal count, chain 14 the ``smp_clk`` registers and chain
15 the ``spi_sclk`` registers. Each chain ends on the result register that
drives its ``res_data`` bit, and chains 14 and 15 enter that register through
a lock-up latch (``sg13g2_dllrq_1``). No chain ends on the first stage of a
synchronizer. Registers are swapped for scan flops after the floorplan and
stitched by location after a first global placement, and ``scan_en`` is
buffered as a tree.

The divider register that makes ``res_clk`` leads its chain. Next to a
result register its scan path would race the clock edge that it makes
itself, and that hold path cannot be repaired. Chains 0 to 13 take the
``core_clk`` registers by place, so their lengths and the chain that the
divider register leads follow placement. In the base layers of release 1.3
twelve chains hold 577 scan flops, chain 1 (led by the divider register) 578
and chain 13 568, with 213 in chain 14 and 73 in chain 15, for 8,356 in all.
The interface lists them (section Test mode). The
only ``core_clk`` registers on a falling edge are the 17 result registers,
which shift on a rising edge in test mode.

In test mode ``res_clk`` is inverted ``core_clk``, so the result registers,
which load on the falling edge of ``res_clk``, shift on the rising edge of
``core_clk`` like the rest of their chain. With ``core_clk`` itself they would
load on its falling edge and copy the bit that the preceding register had just
taken, so the last captured bit of every chain would never reach the pin.


Metal revisions
===============

ID holds the product code 0x5F3 in bits 15:4 and the metal revision in bits
3:0. Each revision bit comes from a tie-high and a tie-low cell placed side by
side, of which only the bit's own value is connected, so a change in Metal1
and vias can flip the bit. Every change made in metal and vias alone steps the
revision by one and keeps the product code. The base layers of release 1.3 are
revision 1 (0x5F31). Revision 2 (0x5F32, release 1.3) adds ENABLE_IGNORED and
its interrupt enable. Revision 3 (0x5F33, release 1.4) is revision 2 with the
table-restart erratum of the interface fixed. It is made in metal and vias
alone on revision 2's routed database and keeps the base layers of release
1.3.

For revision 2, read data bit 12 and the input of the interrupt register each
pass an OR gate whose second input is tied low, and the metal change drives
that input from spare cells. In revision 3 a load's completion counts only
when neither ``table_busy`` nor ``table_start`` is high, and this gated
completion sets both TABLE_VALID and the sticky TABLE_DONE. A restart that
reaches the register file in the cycle of the last word's acknowledge or the
one before then cancels the load, as given under COMMAND in the interface.
The settings clock gate keeps the raw completion in its enable, because an
extra enabled cycle changes no register.

This logic has no hook, so a change list may also move an input pin of a base
cell onto a net that spares drive. Base output pins and every other base cell
stay untouchable. The change-list reader refuses an edit of a spare that an
earlier revision used, except the revision tie pairs, which every revision
moves.

The base RTL and scripts stay as they are, so that make still rebuilds the
base database. Each revision keeps its RTL and test changes as patches in a
folder of its own (``eco/rev2``, ``eco/rev3``). ``make rev2-sources`` and
``make rev3-sources`` apply them, in name order, to a copy of the sources in
``build/eco/rev2/src`` or ``build/eco/rev3/src``, along with a design
description of that copy. Revision 3's copy applies revision 2's patches
first and then its own. Each revision's change list edits the final layout of
the revision before it, and the result goes to the revision's own layout
folder (``build/sfm_chip_rev2``, ``build/sfm_chip_rev3``). The make targets
carry the revision's name, for example ``rev3-layout``, ``signoff-rev3``,
``scripts-rev3`` and ``rev3-handoff``. The ECO stage writes the spares used so
far, each with the revision that used it, to ``used_spares.txt`` in the
revision's layout folder, and the base's spare map stays as it is.

In the patched RTL each change is ordinary logic. In revision 2 the new terms
sit in the status word, read multiplexer and interrupt logic while the
spare inputs stay tied. The two forms are logically equal, and equivalence of
the changed layout with the patched RTL must show it.


Speed grades
============

Revision 3 (ID 0x5F33) comes in two speed grades of the same die on the same
masks. The layout was built and signed off at 115 MHz (``core_clk``
8.695 ns) in release 1.4. The 120 MHz grade (8.333 ns) of release 1.5 takes
that layout as it is and signs it off again with the functional constraints,
the limits and the testbench at the shorter period (rev3-120-1). The chip has
no way to know its grade.

These change with the grade:

- the ``core_clk`` period, and with it ``smp_clk`` (``core_clk`` / 8) and
  ``res_clk`` (``core_clk`` / 4)
- the update rate (14.375 or 15.0 M updates/s) and the rate per head (224.6
  or 234.4 kS/s)
- the time in ns of every cycle count, such as the latency bound, the table
  load, BIST and the minimum ``mod_sync`` pulse
- THETA_STEP for a given modulation frequency
- the result bus windows, since ``res_clk`` is high and low for two core
  periods each

These do not: the layout, the masks and the netlist, 8 cycles per update and
at most 96 cycles of latency, the port budgets in ns (30 ns on the sample
bus, 14 ns on the result bus, 20 ns on SPI at 20 MHz), and scan shift at
25 MHz with its constraints. The interface gives the clocks and times of each
grade (sections Clocks and Speed grades).

Choice of 120 MHz
-----------------

In rev3-2 the worst func setup path at the slow corner has +0.618 ns at
8.695 ns. That slack already allows for the 0.25 ns setup uncertainty and 5%
OCV, so the die's paths need 8.077 ns, or 123.8 MHz. A shorter period takes
its whole difference off each path that is bounded by one core period, which
includes the SPI read crossing. We take the round grade below 123.8 MHz.

.. list-table:: Slack at the slow corner by period
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - 8.695 ns (rev3-2)
     - 8.333 ns (rev3-120-1)
     - 8.000 ns, expected
   * - Worst func setup
     - +0.618 ns
     - +0.256 ns
     - about −0.08 ns
   * - Worst ``request_addr`` to ``spi_read_data`` endpoint
     - +0.826 ns
     - +0.464 ns
     - about +0.131 ns

125 MHz would miss by about 0.08 ns. A metal revision can add, resize or move
no cell, so closing it would need a new base layout.

The limiting path at 8.333 ns runs from the update sequencer's
``slot_phase[0]`` into a multiplier's operand register. Hold does not depend
on the period and stays +0.099 ns at the fast corner, and scan shift keeps
+0.423 ns.

At 120 MHz the high and low times of ``res_clk`` fall by 0.72 ns each. At the
slow corner a word's valid time after the receiver's edge falls from
17.037 ns to 16.313 ns, and its valid time before the edge from 16.289 ns to
15.565 ns, against the 14 ns budget (hand-off read-back at each grade).

The testbench's resets run does not pass at 8.333 ns. It writes 210 settings
over SPI at a fixed 20 MHz during a table load of 4,096 sample periods and
expects to be done by sample 68 after the load, which holds down to a core
period of 8.515 ns (117.4 MHz). Below that its plan slips, and with it the
gate-level, coverage and mutant checks that need every run to pass. The die
meets every other check at 8.333 ns, so the 120 MHz grade is not signed off
with this testbench, and 117.4 MHz is the highest core clock at which
everything that was run passes.

The testbench counts in core cycles and checks the modulation phase with a
fixed THETA_STEP, so it cannot see a THETA_STEP that does not match the
grade. A host that kept the 115 MHz value at 120 MHz would run the modelled
phase 4.3% fast, 0.043 turn by the end of each modulation period (11 of the
256 harmonic addresses), and with ``mod_sync`` low the error grows without
bound. The interface therefore gives THETA_STEP for each grade, computed by
the reference model.


Verification and sign-off
=========================

A bit-accurate reference model in Python is written from this page and the
interface. It generates the test vectors in ``tests/cases/``, and its
self-test tracks four channels against a floating-point filter and runs the
directed gain overflow case of the design review (finding S3). The
self-checking testbench is written from the interface, independently of the
RTL, and drives and checks only the pins of ``sfm_chip``. It runs in the
simulator and in Verilator. Sign-off runs all twelve runs below, each
chosen with ``+test=NAME``.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Content
   * - workload
     - All 64 channels, sustained for 14 sweeps, with the DROP interrupt
       enabled and never raised. Gives the throughput and the full-load
       activity
   * - quarter
     - Channels 0 to 15, ended by a table load while they run
   * - idle
     - All channels off, samples, SPI reads and noise transfers. No record
       may appear
   * - bringup
     - A table load restarted by a second command, noise writes and ignored
       enables with all channels off, the TABLE_DONE interrupt, then 16
       channels with R = 0, R = Q = 0, every code at 0xFFF, a large offset
       and clipping. One channel enabled late, one disabled and restarted,
       one given new noise while running
   * - resets
     - Starts from random register contents. First frame 100 ns after
       ``rst_n``, a frame 10 ns after it with no effect, ``rst_n`` released
       after each of edges 1 to 8 of a frame whose tail is a write,
       ``rst_n`` at each of edges 1 to 27, ``spi_cs_n`` aborts, both resets
       together, ``rst_n`` in each core cycle after a sample capture and in
       mid-traffic at its minimum length, each followed by an access
   * - spi
     - Reset value of all 128 addresses, write and immediate read of every
       read-write register over 13 core phases, read-only and write-only
       behaviour, unlisted addresses, noise words through the staging
       registers, frames of 32, 23, 34 and 15 edges. Then five rounds that
       write all 15 read-write registers before reading any back (0x0000,
       0xFFFF, 0x5555, 0xAAAA and a value per address), and 0x0000 into all
   * - bist
     - BIST from reset with commands ignored meanwhile, the BIST_DONE
       interrupt, a table load with BIST ignored and a restart at word 1000,
       then BIST while 8 channels run
   * - phase
     - The workload vectors with ``rst_n`` at slot phase 5, a random
       ``smp_clk`` phase and wander steps of 8 ns to 48 ns peak to peak, no
       drop
   * - ppm
     - ``smp_clk`` 4,000 ppm fast for 9 sweeps and then slow, a missing
       frame, an extra frame four samples after a real one. DROP_COUNT must
       equal the lost samples
   * - clocks
     - ``smp_clk`` 1.5 µs ahead of ``core_clk`` with ``rst_n`` low,
       ``core_clk`` stopped for 3 µs in traffic
   * - testmode
     - Power-up with ``test_mode`` = 1, ``res_clk`` compared with inverted
       ``core_clk`` for 32 cycles, then ``test_mode`` = 0 and a reset, after
       which ``res_clk`` is ``core_clk`` / 4 under the usual checks
   * - races
     - All channels off, single drops from shortened ``smp_clk`` periods, a
       W1C of DROP and a CLEAR_DROPS each swept across a drop in 24 steps of
       half a core cycle, and a table load that sees no frame for 4,160
       samples and must stay busy

Every run checks every output in every cycle. Records are matched to the
captured samples by channel, in sample order, and each displacement must
equal the model's. A record later than 96 core cycles fails the run, and a
sample of an enabled channel with no record after 99 cycles counts as lost,
which fails every run but ppm and clocks. ``res_data`` and ``res_frame``
may change only on a falling ``res_clk`` edge or when ``rst_n`` falls.
``spi_miso`` may be high only from edge 11 to edge 27 of a read, and ``irq``
must agree with every STATUS read. Every enable change is placed so that no
sample of its channel falls in the 600 ns window of the interface.

``rst_n`` is released at slot phases 0 to 7 over the runs, and ppm drifts
through all of them. The bench gives ``rst_n`` and ``spi_cs_n`` an edge at
power-up, so that a random start state always meets the asynchronous resets,
and the RTL's assertions are checked at the clock edge, after reset has
acted. Each run with records prints ``FIGURE latency_cycles``, and the
workload run also ``FIGURE cycles_per_update``. The workload, quarter and idle
runs print the start and end of their sustained window for the power runs.

The modulation phase is checked with THETA_STEP = 2\ :sup:`21`, so that the
harmonic address moves once every 8 core cycles, THETA_OFFSET = 256 and a
``mod_sync`` edge every 167 samples. Sample g then uses harmonic address
((g − 1) mod 167) + 1, with a cycle of margin on each side, and the RTL
passes with THETA_OFFSET from 192 to 416. The ppm and clocks runs use
THETA_STEP = 0 and THETA_OFFSET = 0x2A00 (address 42).

The bench does not cover DROP_COUNT saturation, which needs 65,535 drops
(about 12 s of simulation at one drop per slot). A frame that starts
between 10 ns and 100 ns after ``rst_n`` is tested at 10 ns only.

No pin can make a memory fail, so BIST_FAIL and a non-zero BIST_RESULT are
tested by a second bench of the chip top, ``bist_fault_tb``. Its own model of
the four SRAM macros stands in for the kit's and holds one stuck cell in the
memory that ``+fault`` names. Five runs cover no fault and one memory of each
size (``u_noise``, ``u_bes64``, ``u_bes32``, ``u_harm``). Each loads the tables,
enables four channels, starts BIST while they run and checks that the enables
and TABLE_VALID are cleared and enable writes ignored, that BIST_RESULT shows
exactly the faulty memory and ``irq`` follows BIST_FAIL, and that a second BIST
clears the result at its start and flags the same memory again. The
``u_harm`` cell is stuck at the value of the inverted background, so only a
BIST whose operation bits work finds it. Sign-off runs the bench as an extra
bench, which counts for coverage and mutants, and ``make bist-fault`` runs it
in the simulator in four states.

The chip bench keeps a first sample 300 ns from every enable write, so a
third bench of the chip top, ``edge_tb``, covers the edges of the clock
enables from the pins. ``+case=enable_edge`` sweeps a channel's first sample
across the moment its enable write takes effect, with every other channel
off, at all eight sample-clock phases of a slot. ``+case=disable_bist``
disables channels 9 to 15 with updates in flight and then starts BIST with
one update in flight. ``+case=table_idle`` loads the tables from idle and then
enables channels 0 to 15. Each checks its records against the vectors, the
latency, ``irq`` and the drop count. Sign-off runs it as an extra bench too,
and ``make edge-bench`` runs it in the simulator.

Mutants
-------

Sign-off's mutant check draws mutants, single changes of the RTL, and runs
the twelve bench runs, the five runs of the BIST fault bench and the three
runs of the edge bench against each of them. A draw of 30 over all modules
must have 26 caught, and a draw of 20 in the control logic 14. The draw
follows the RTL, so it changed with release 1.1. On the release 1.1 RTL
(signoff-5) the check caught 27 of 30 and 19 of 20, with two more of the first
draw and one of the second proved equivalent. The chip testbench alone, which
is what binds at a release, catches 27 of 30 (90.0%). Release 1.0's draw gave
26 of 30 and 20 of 20, so the control draw lost one point against it, on a
mutant that no pin can show. No pin can show the four survivors below.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Draw
     - Mutant
     - Why it survives
   * - All
     - ``u_smp_reset`` test multiplexer input A1 (``rst_n``) stuck at 0
     - It holds the sample port in reset while ``test_mode`` is high. In
       test mode ``spi_cs_n`` has no effect, so no register can be read,
       and the RTL has no scan chains. The scan shift and capture checks on
       the routed netlist shift chain 14 through those registers, but the
       mutant check runs only the RTL benches.
   * - All
     - ``u_harm`` A_BIST_REN stuck at 1
     - During a BIST write the macro also writes through to its output. The
       wrapper loads its read register only in the cycle after a read, and
       every later read reloads the output, so the value is never used.
   * - All
     - ``u_bes32`` A_ADDR bit 4 inverted
     - The table load writes and the engine reads through the same pins, so
       the rows are only permuted. BIST uses its own address pins.
   * - Control
     - ``u_harm`` collar ``wen_q`` inverted
     - BIST writes then drive no write, and BIST reads drive a write of the
       expected background at the read address in the same cycle, so every
       read returns what the march expects and a stuck cell still mismatches.
       The BIST result is the same, and the host has no read path into the
       harmonic memory, whose contents BIST leaves invalid anyway. This is
       reasoned from the macro model and the collar, and was not simulated.

Sign-off
--------

Sign-off covers one level, ``sfm_chip``, laid out flat. The sign-off command
checks the testbench on the RTL and netlists with coverage and mutants,
equivalence, clock-domain crossings, setup and hold in both modes at the
slow and fast corners with extracted parasitics and 5% OCV, port budgets,
slew, capacitance and fanout, placement, routing, antennas, the power grid
and static IR drop, and DRC and LVS. Its goals hold the workload to 8 cycles
per update and every run to 96 cycles of latency. The corners are
slow_1p08V_125C (max RC), typ_1p20V_25C and fast_1p32V_m40C (min RC). The
SRAMs' fast view is characterized at 1.32 V and −55 °C, not −40 °C. It is the
nearest view, so the fast corner uses it as it is, and macro figures at that
corner carry that difference.

The landing check (``make ci``) runs the RTL part of sign-off (design
description, testbench and mutants), synthesis, floorplan and placement, the
floorplan and log checks, equivalence of the placed netlist with the RTL and
sign-off's early checks on the placed design.

The project's own scripts cover the rest. ``make signoff`` runs the
floorplan, clock tree, scan shift, scan capture, reset and power checks on the
base layout and on revision 3, the revision that ships, after sign-off of
both, whatever the verdicts, and ``make ci`` the BIST fault bench, the
edge bench, the floorplan and log checks and equivalence. Each of these scripts was seen to
fail on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Check
   * - ``make check-floorplan``
     - Utilization, aspect ratio, keep-out, pin sides, supply pads per side,
       macro places and orientation, scan chains and routing layers of the
       placed design
   * - ``make check-log``
     - The floorplan and placement logs hold no unconstrained endpoint,
       unmatched constraint, illegal macro, unconnected supply or error
   * - ``make equiv``
     - The RTL equals the synthesized netlist, and that the placed one,
       with ``scan_en`` at 0
   * - ``make clock-tree``
     - Insertion delay and skew per clock, and the setup cost of each kind
       of clock gate
   * - ``make scan-shift``
     - With ``test_mode`` and ``scan_en`` high and the netlist started at X,
       each chain shifts a pseudo-random pattern of 1,280 bits from
       ``smp_data[k]`` to ``res_data[k]``. Exactly one length must match
       every bit, it must equal the chain list's length, the lengths must
       add up to the scan flop count, and the register behind each
       ``res_data`` pad must be the chain's last
   * - ``make scan-capture``
     - With ``test_mode`` high, three loads of 640 cycles, each followed by
       one capture cycle with ``scan_en`` low. The bits that the last two
       cells of each chain take at the capture edge must reach
       ``res_data[k]`` one and two cycles later, with ``core_clk`` 2 ns
       behind the other two scan clocks, and the ``smp_clk`` and
       ``spi_sclk`` chains must enter their result register through one
       lock-up latch
   * - ``make bist-fault``
     - The five runs of the BIST fault bench in the simulator, in four
       states
   * - ``make edge-bench``
     - The three runs of the clock-enable edge bench in the simulator
   * - ``make gate-enables``
     - Setup slack into the enable pin of every clock gate on the final
       database, at the slow and fast corners
   * - ``make power-compare``
     - The power script's per-instance table of a run against the sign-off
       command's, by cell group and by instance
   * - ``make power-breakdown``
     - A run's cell power by clock branch and tree level, and its logic by
       the registers that drive it
   * - ``make reset-x``
     - On the RTL, the synthesized and the routed netlist, started at X with
       ``rst_n`` at X: a 200 ns reset, a read of ID, a second reset in the
       middle of a read frame, then a read of STATUS. Every control output
       (``res_clk``, ``res_frame``, ``res_data``, ``spi_miso``, ``irq``)
       must be 0 or 1 from 1 ns after ``rst_n`` first falls to the end
   * - ``make power``
     - Activity of the idle, quarter and workload runs over their sustained
       window on the routed netlist, then power at the typical corner with
       its parasitics. Fails when a ratio misses its target

The two registers of revision 2, ENABLE_IGNORED and IRQ_ENABLE bit 12, are
spare flops, plain flops with an asynchronous reset on the free-running
``core_clk``. They are outside the scan chains, so the scan shift and capture
checks do not reach them and the chain lengths and scan flop count stay those
of revision 1. The patched RTL benches cover them. Revision 3 adds no
register.

The gate-level runs give every flip-flop 0.1 ns from clock to output, so
that a register behind a clock gate or buffer does not take its neighbour's
new value on the same edge. The power runs keep zero delay on the ``res_clk``
divider, the result registers, ``spi_miso`` and ``irq``, whose edges the bench
checks exactly. The power runs start every register from a random value, as in
silicon, because an X that idle never overwrites would hide every toggle
behind it. The SRAM Liberty puts each access's energy on A_CLK under a
condition that the analysis weights by its duty over the run, which
undercounts a gated SRAM clock about nine times. A second top therefore counts
each macro's rising A_CLK edges by access type, and the SRAM figure is the
report's SRAM part with the SRAM clock pins at zero activity plus the counted
accesses at their Liberty energy.

Output pads and board load
--------------------------

The 16 mA output pad's own Liberty limit is 2.1 pF at the slow corner, while
the board load is 10 pF and the pad's delay tables reach 15 pF. The pads'
outside pins are therefore listed as macro pins in the sign-off configuration,
held to the tables' range, and the pad delay at 10 pF (about 4.3 ns at the
slow corner) is part of each port budget. Every port sits on a pad, so its
budget counts from the clock's edge at the clock pin, where the board and the
tester see it, and not from the registers' clock. The minimum input delay of
0 ns at the pin then reaches registers whose clock comes 1 to 3 ns later, so
the repair stage after routing runs once with the func constraints and once
with the shift constraints, to give the scan inputs their hold delay (run
record "Port budgets at the pins and hold in shift mode").

Since commit ae62575 both repair runs and the final stage time each corner
on a copy of their extraction with sign-off's capacitance factor for that
corner, 1.12 at the slow and 0.88 at the fast corner, and with sign-off's cut
resistances. The nominal extraction had read up to 0.57 ns more setup slack
than sign-off on single-strength drivers of long nets (run record "Extraction
in the layout stages against sign-off's"). Release 1.1 was laid out before
that change.

Metal revision 3
----------------

Revision 3 is tested against the interface's outcomes for commands at the end
of a load, with A the core cycle in which the memory acknowledges word 4095.

The unit testbench ``tb/unit/run.sh restart`` runs on revision 3's patched RTL
(``make rev3-sources``). It restarts a load by TABLE_LOAD and by BIST at every
offset from A-3 to A+3, sweeps edge 24 of the restart frame across the end of
the load, and repeats at other ``smp_clk`` phases and at a frequency ratio
other than one eighth, with writes to CHANNEL_ENABLE0 to 3. It checks
TABLE_VALID, TABLE_BUSY, TABLE_DONE and its interrupt, the enables and
ENABLE_IGNORED. ``make restart-bench`` runs it in CI on revision 3. It fails on
revisions 1 and 2, and those runs stay outside CI as the erratum's listed
miss.

Revision 3's copy of the chip testbench (``eco/rev3/bench.patch``) chains
restarts at A-2, A-1, A and A+1 in its bringup run, each new load being the one that
the next restart cuts. For each restart it checks STATUS in the window and
after the new load, that the enable write is ignored and flagged, that
``irq`` rises only at the end of a load that was not cancelled, and that a
channel is processed correctly once the new load ends. On every STATUS read
the copy checks that TABLE_VALID is never set together with TABLE_BUSY or
BIST_BUSY. It runs on the RTL and every netlist through sign-off's bench check
of revision 3's configuration (``signoff/sfm_chip_rev3.toml``). Every other
bench that reads ID has a revision 3 copy that expects 0x5F33.

``make eco-reader-test`` reads change lists as revision 3's would be read. One
list, which moves an input pin of a base cell onto a net that a spare drives,
must be accepted. The others must be refused, among them an edit of a base
output pin and one of a spare pin that an earlier revision used.

Revision 3's sign-off has a frozen check against the base's final database.
The base layers, the pins, their order and the outline must be kept, and only
Metal1 to Metal5 and Via1 to Via4 may change. Its goals allow no cell added,
removed, resized or moved and bound the number of rerouted nets. Revision 2 is
rebuilt on the way and must come out byte for byte as in release 1.3. ``make
rev3-masks`` compares the GDS of revisions 2 and 3 layer by layer and lists
the masks that revision 3 alters.


Changes from the architecture
=============================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Reason
   * - Offset removal moves from the sample port into the model unit
     - The offset sits in the noise word, which the engine prefetches for
       the expected channel anyway. The sample port would need a second read
       of ``u_noise``.
   * - A dropped sample gets no record (the architecture sent an idle record)
     - At II = 8 the result bus has no spare slot, so an idle record would
       delay every later record by 8 cycles for good. Word 0 carries the
       channel number instead, and ``res_frame`` marks valid records only.
   * - A disabled channel also sends no record
     - Same record rule for any missing result. The data lines still keep
       their last value.
   * - The engine rejects a sample whose tag differs from the prefetched
       channel, and one whose channel is still in flight
     - Without this, a drop leaves the prefetched data one channel behind at
       every later slot, and an extra ``smp_frame`` can put two updates of one
       channel in flight.
   * - Gain overflow shifts all three components together, and the covariance
       diagonal has a floor
     - Saturating one component alone makes P indefinite, after which the
       channel does not recover.
   * - The core ignores SPI requests until its copy of ``spi_cs_n`` has been
       high once after reset
     - A reset released in the middle of a frame would otherwise be taken as
       a frame start and can complete a write to a wrong register.
   * - ``res_clk`` is inverted ``core_clk`` in test mode (the architecture
       passed ``core_clk``)
     - The falling-edge result registers would otherwise lose the captured
       bit of every chain.
   * - Three clock gates per SRAM wrapper instead of one
     - One gate cannot serve the macro edge and the read register edge
       without reloading the read data from a stale macro output.
   * - Clock gates on the registers that load only on host events, besides
       the three levels of the plan
     - The first routed layout drew 19.5% of full-load cell power in idle,
       because about 520 such registers took every ``core_clk`` edge.
   * - Wrapper bands of 140 µm instead of 100 µm, the filter stack 48 µm
       from the west core edge, ``u_bes32`` eight sites from ``u_bes64``
     - Global routing overflowed at the band mouths and the corners of
       ``u_st1``, and the abutted table macros broke the well rules.
   * - The table word counter and the lock-up latches at the chain ends are
       new
     - The word counter runs in the core on the FIFO output, so the table
       path needs no second crossing.
       The latches join the ``smp_clk`` and ``spi_sclk`` chains to their
       ``core_clk`` result register.
