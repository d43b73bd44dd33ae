======================
Prescott-SFM interface
======================

Prescott-SFM (top cell ``sfm_chip``) sits beside a converter bank that samples
64 laser interferometer heads in turn. Each 16-bit sample arrives on the sample
bus with its own clock. The chip runs one extended Kalman filter step for the
head that the sample belongs to and sends the head's unwrapped displacement as a
two-word record on the result bus. A host configures the chip over SPI. After
power-up it loads the model tables through the sample bus, writes each channel's
noise settings, and then enables the channels it wants to track.

Everything below is seen at the pins. How the chip does it is in the
Prescott-SFM specification. This document describes metal revision 4 (ID
0x5F34), the die that ships, and section `ID`_ lists how revisions 1 to 3
differ from it. Revision 4 comes in two speed grades, 115 MHz and 120 MHz,
which differ only in their clocks (`Speed grades`_).


Pins
====

The die has 68 pads: 46 signal pads, six VDD, six VSS, five IOVDD and five
IOVSS. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 18 6 8 68

   * - Pin
     - Side
     - Dir
     - Function
   * - ``core_clk``
     - S
     - in
     - Core clock, 115 or 120 MHz by speed grade
   * - ``rst_n``
     - S
     - in
     - Chip reset, low active, asserts asynchronously
   * - ``smp_clk``
     - W
     - in
     - Sample clock, one eighth of ``core_clk``
   * - ``smp_frame``
     - W
     - in
     - High with the sample of channel 0, and with word 0 of a table load
   * - ``smp_data[15:0]``
     - W
     - in
     - Sample or table word. In test mode ``smp_data[k]`` is the scan input of chain k
   * - ``res_clk``
     - E
     - out
     - Result clock, ``core_clk`` divided by 4. In test mode it is inverted ``core_clk``
   * - ``res_frame``
     - E
     - out
     - High with word 0 of a record
   * - ``res_data[15:0]``
     - E
     - out
     - Record words. In test mode ``res_data[k]`` is the scan output of chain k
   * - ``spi_sclk``
     - S
     - in
     - SPI clock, runs only during a frame, idles low
   * - ``spi_cs_n``
     - S
     - in
     - SPI frame select, low active
   * - ``spi_mosi``
     - S
     - in
     - SPI data to the chip, sampled on rising ``spi_sclk``
   * - ``spi_miso``
     - S
     - out
     - SPI data from the chip, launched on rising ``spi_sclk``
   * - ``mod_sync``
     - S
     - in
     - Modulation phase reference, asynchronous. A rising edge marks phase zero
   * - ``irq``
     - S
     - out
     - Interrupt, high active level
   * - ``test_mode``
     - S
     - in
     - Static. 0 in functional operation, 1 for scan
   * - ``scan_en``
     - S
     - in
     - Scan shift enable, used only with ``test_mode`` = 1

Pad order
---------

Each side is listed starting from the corner named first.

.. list-table::
   :header-rows: 1
   :widths: 22 6 72

   * - Side
     - Pads
     - Order
   * - West, north to south
     - 22
     - ``smp_data[15]`` to ``smp_data[8]``, VDD, IOVDD, ``smp_clk``, IOVSS,
       VSS, ``smp_frame``, ``smp_data[7]`` to ``smp_data[0]``
   * - East, north to south
     - 22
     - ``res_data[15]`` to ``res_data[8]``, IOVDD, IOVSS, ``res_clk``, IOVSS,
       IOVDD, ``res_frame``, ``res_data[7]`` to ``res_data[0]``
   * - South, west to east
     - 14
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, VDD, IOVDD,
       ``core_clk``, IOVSS, VSS, ``rst_n``, ``mod_sync``, ``irq``,
       ``test_mode``, ``scan_en``
   * - North, west to east
     - 10
     - VDD, VSS, VDD, VSS, IOVDD, IOVSS, VDD, VSS, VDD, VSS

Electrical conditions
---------------------

The core runs from 1.2 V (1.08 V to 1.32 V) and the pads from a 3.3 V I/O
supply. Timing is specified with each input driven as by an
``sg13g2_buf_4`` and each output loaded with 10 pF.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Clock
     - 115 MHz grade
     - 120 MHz grade
     - Condition
   * - ``core_clk``
     - 115 MHz, 8.695 ns
     - 120 MHz, 8.333 ns
     - Free running whenever ``rst_n`` is high.
   * - ``smp_clk``
     - 14.375 MHz, 69.56 ns
     - 15.0 MHz, 66.664 ns
     - Exactly ``core_clk`` / 8, taken from the same board reference. Any
       phase, with less than 60 ns of phase wander peak to peak.
   * - ``spi_sclk``
     - up to 20 MHz
     - up to 20 MHz
     - Period at least 50 ns, high and low at least 25 ns each. Low
       whenever ``spi_cs_n`` changes.
   * - ``res_clk``
     - 28.75 MHz, 34.78 ns
     - 30.0 MHz, 33.332 ns
     - Output, ``core_clk`` / 4, 50% duty.

The periods are the ones that timing uses. They lie just under the exact
periods (8.6957 and 8.3333 ns), and every figure that this document derives
from a cycle count uses them.

The sample clock must run at one eighth of ``core_clk`` from the same
reference because the engine takes one sample and the result bus carries one
record every 8 core cycles, with no spare slot. A sample clock that is only
100 ppm fast brings about 1,400 surplus samples a second at 115 MHz, or 1,500
at 120 MHz, and the chip has no choice but to drop them. The phase between the two clocks is free and is
absorbed by the sample FIFO. A clock outside this condition does not upset
the chip, but it costs samples. Surplus samples are dropped and counted, and a
slow clock leaves gaps on the result bus. A record that does appear still
meets the latency bound and carries the right channel.


Speed grades
============

Both grades are the same die on the same masks, and ID reads 0x5F34 in both,
so the chip cannot tell which grade it runs at. The engine still takes one
sample every 8 core cycles, and every bound that is counted in cycles holds at
both grades. The port budgets in ns (30 ns on the sample bus, 14 ns on the
result bus, 20 ns on SPI) and the other times in ns in this document are the
same at both grades, and scan shift runs at 25 MHz in both. What changes is
the time that a cycle count takes, as below.

.. list-table:: Times by speed grade
   :header-rows: 1
   :widths: 36 22 21 21

   * - Figure
     - Count
     - 115 MHz
     - 120 MHz
   * - Updates, all channels
     - one per 8 core cycles
     - 14.375 M/s
     - 15.0 M/s
   * - Samples per channel
     - one per 512 core cycles
     - 224.6 kS/s
     - 234.4 kS/s
   * - Latency bound (`Latency`_)
     - 96 core cycles
     - 834.7 ns
     - 800.0 ns
   * - Worst latency measured (rev3-2)
     - 82 core cycles
     - 713.0 ns
     - 683.3 ns
   * - ``mod_sync`` high and low, each at least
     - 2 core cycles
     - 17.4 ns
     - 16.7 ns
   * - Table load after its frame
     - 4,096 ``smp_clk`` periods
     - 284.9 µs
     - 273.1 µs
   * - BIST from its command, engine idle
     - 16,741 core cycles
     - 145.6 µs
     - 139.5 µs

Each time is its count at the period of the `Clocks`_ table. Latency, the
table load and BIST are rounded to the nearest 0.1 ns or 0.1 µs, and the
``mod_sync`` minimum is rounded up to 0.1 ns. The measured latency is
the worst count of the chip testbench over all its runs in rev3-2, which
counts core cycles. The 120 MHz column gives that count at 8.333 ns.

The grade also sets THETA_STEP for a given modulation frequency
(`Modulation phase`_) and the result bus windows (`Result port`_).


Sample port
===========

The converter launches ``smp_data`` and ``smp_frame`` from the rising edge of
``smp_clk``. They may change from 0 ns after that edge and must be valid 30 ns
after it. The chip captures them on the next rising edge. A sample is offset
binary (0x8000 is zero).

The chip numbers samples by their position after ``smp_frame``. The sample
captured with ``smp_frame`` high is channel 0, and the following samples are
channels 1 to 63. After channel 63 the count wraps to 0 whether or not
``smp_frame`` is high, so a frame is needed only once after reset. Samples
captured before the first frame after reset are ignored.

Each sample of an enabled channel produces one record. A sample of a disabled
channel is consumed with no record. The chip can also lose a sample, which is
counted and flagged (see `Dropped and rejected samples`_).

Latency
-------

The latency of a sample is measured from the rising ``smp_clk`` edge that
captures it to the falling ``res_clk`` edge that launches word 0 of its record,
both at the pins. It is at most 96 ``core_clk`` cycles for each record,
whether the clocks keep the condition above or not (`Speed grades`_ gives it
in ns).


Result port
===========

A record is two 16-bit words on consecutive ``res_clk`` periods. The chip
launches each word on a falling edge of ``res_clk``. The receiver samples on
the next rising edge, where data and ``res_frame`` are valid at least 14 ns
before the edge at both grades. Records are at least two ``res_clk`` periods
(8 core cycles) apart and go out in the order of their samples.

A word is launched two core periods before the receiver's rising edge, so the
windows around that edge shrink with the period. The table gives them at the
slow corner (slow_1p08V_125C) with 10 pF on every output, each the worst over
the 17 outputs. They come from the read-back of revision 3's timing model, ``make
rev3-handoff-check`` at 115 MHz and ``make rev3-handoff-check-120`` at
8.333 ns, on the layout of release 1.4. The integration notes
(section Result bus in the timing model) give the other corners.

.. list-table:: Result bus windows, slow corner
   :header-rows: 1
   :widths: 52 24 24

   * - Figure (ns)
     - 115 MHz
     - 120 MHz
   * - ``res_clk`` period
     - 34.78
     - 33.332
   * - ``res_clk`` high at its pin
     - 17.095
     - 16.371
   * - Outputs change after the falling edge
     - −0.057 to 1.396
     - −0.057 to 1.396
   * - Valid before the rising edge, required
     - 14
     - 14
   * - Valid before the rising edge
     - 16.289
     - 15.565
   * - Valid after the rising edge
     - 17.037
     - 16.313

At 120 MHz the high and the low time of ``res_clk`` are each about two core
periods, 0.72 ns shorter than at 115 MHz, and the valid times before and after
the edge shrink by as much. The change times are the die's own delays and do
not depend on the grade.

.. list-table:: Result record
   :header-rows: 1
   :widths: 12 14 74

   * - Word
     - Bits
     - Content
   * - 0
     - [15:10]
     - Channel number
   * - 0
     - [9:0]
     - Displacement bits [25:16]
   * - 1
     - [15:0]
     - Displacement bits [15:0]

The displacement is a signed 26-bit count of 1/4096 turns of optical phase.
Bits [25:12] hold whole turns and bits [11:0] the fraction of a turn. It wraps
modulo 2\ :sup:`26`.

``res_frame`` is high with word 0 of a record and low at every other time.
When no record is due, ``res_data`` keeps its last value. A dropped, rejected
or disabled-channel sample leaves no record and no placeholder, so a receiver
must take the channel from word 0 and never from the position of a record.


SPI
===

The host is the SPI master. ``spi_sclk`` idles low. The chip samples
``spi_mosi`` on rising edges and launches ``spi_miso`` on rising edges, so the
host samples each read bit on the rising edge after the one that launched it.
Rising edges are counted from 1 after ``spi_cs_n`` falls.

.. list-table:: SPI frames
   :header-rows: 1
   :widths: 18 41 41

   * - Rising edge
     - Write frame (24 edges)
     - Read frame (27 edges)
   * - 1
     - ``spi_mosi`` = 0
     - ``spi_mosi`` = 1
   * - 2 to 8
     - Address A6 to A0
     - Address A6 to A0
   * - 9 to 11
     - Data D15 to D13
     - Turnaround, ``spi_mosi`` ignored. The chip launches D15 at edge 11
   * - 12 to 24
     - Data D12 to D0. The write is issued at edge 24
     - Host samples D15 at edge 12 to D3 at edge 24
   * - 25 to 27
     - Ignored
     - Host samples D2 to D0. D0 is sampled at edge 27

``spi_miso`` is 0 except while read data is driven (from edge 11 until edge
27). Edges after the last one of a frame are ignored. A write frame that ends
before edge 24 writes nothing. A read has no side effect, so a read frame may
end early. The value returned is the register's content at one core cycle
between edges 8 and 9.

.. list-table:: SPI timing at the pins
   :header-rows: 1
   :widths: 70 30

   * - Parameter
     - Value
   * - ``spi_mosi`` and ``spi_cs_n`` valid after rising ``spi_sclk``
     - 20 ns at most
   * - ``spi_mosi`` and ``spi_cs_n`` change after rising ``spi_sclk``
     - 0 ns at least
   * - ``spi_miso`` valid before the host's sampling edge
     - 20 ns
   * - ``spi_cs_n`` falling to rising edge 1
     - 25 ns at least
   * - Last rising edge to ``spi_cs_n`` rising
     - 25 ns at least
   * - ``spi_cs_n`` high between frames
     - 35 ns at least
   * - ``rst_n`` rising to ``spi_cs_n`` falling for the first frame
     - 100 ns at least

The 35 ns between frames lets a write that is still crossing into the core
land before the next frame starts. Writes are applied in the order of their
frames. A read in the frame right after a write returns the written value.


Registers
=========

Addresses are 7 bits and registers 16 bits. Unlisted addresses read 0 and
ignore writes. Unused bits of a listed register read 0. All registers are
reset by ``rst_n``.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 22 10 10 48

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x5F34
     - Product code and metal revision
   * - 0x01
     - COMMAND
     - WO
     - 0x0000
     - Commands, reads 0
   * - 0x02
     - STATUS
     - RO, W1C
     - 0x0000
     - State and sticky events
   * - 0x03
     - IRQ_ENABLE
     - RW
     - 0x0000
     - Bits 12:8 enable the sticky STATUS bits onto ``irq``
   * - 0x04
     - DROP_COUNT
     - RO
     - 0x0000
     - Dropped and rejected samples, saturates at 0xFFFF
   * - 0x05
     - BIST_RESULT
     - RO
     - 0x0000
     - Failing memories of the last BIST
   * - 0x08 to 0x0B
     - CHANNEL_ENABLE0 to 3
     - RW
     - 0x0000
     - Bit j of CHANNEL_ENABLEk enables channel 16k + j
   * - 0x10
     - THETA_STEP_HIGH
     - RW
     - 0x0000
     - Modulation phase step per core cycle, bits 31:16
   * - 0x11
     - THETA_STEP_LOW
     - RW
     - 0x0000
     - Modulation phase step per core cycle, bits 15:0
   * - 0x12
     - THETA_OFFSET
     - RW
     - 0x0000
     - Phase added at sample time, unit 2\ :sup:`-16` turn
   * - 0x18
     - INIT_DEPTH
     - RW
     - 0x0000
     - Modulation depth C at a channel's first update
   * - 0x19
     - INIT_AMPLITUDE
     - RW
     - 0x0000
     - Amplitude A at a channel's first update
   * - 0x1A
     - INIT_VAR_PHASE
     - RW
     - 0x0000
     - [11:0] Phase variance at a channel's first update
   * - 0x1B
     - INIT_VAR_DEPTH
     - RW
     - 0x0000
     - [11:0] Depth variance at a channel's first update
   * - 0x1C
     - INIT_VAR_AMPLITUDE
     - RW
     - 0x0000
     - [11:0] Amplitude variance at a channel's first update
   * - 0x20
     - NOISE_CHANNEL
     - RW
     - 0x0000
     - [5:0] Channel addressed by NOISE_COMMAND
   * - 0x21
     - NOISE_OFFSET
     - RW
     - 0x0000
     - Staging, channel offset, signed
   * - 0x22
     - NOISE_R
     - RW
     - 0x0000
     - Staging, [11:0] measurement noise R
   * - 0x23
     - NOISE_Q_PHASE
     - RW
     - 0x0000
     - Staging, [11:0] process noise of the phase
   * - 0x24
     - NOISE_Q_DEPTH
     - RW
     - 0x0000
     - Staging, [11:0] process noise of the depth
   * - 0x25
     - NOISE_Q_AMPLITUDE
     - RW
     - 0x0000
     - Staging, [11:0] process noise of the amplitude
   * - 0x26
     - NOISE_COMMAND
     - RW
     - 0x0000
     - Noise word transfer, bit 0 reads as busy

ID
--

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Bits
     - Field
     - Value
   * - 15:4
     - Product code
     - 0x5F3
   * - 3:0
     - Metal revision
     - 4

Each change made in metal and vias alone steps the metal revision by one, and
the product code stays.

.. list-table:: Metal revisions
   :header-rows: 1
   :widths: 12 12 76

   * - Revision
     - ID
     - Difference
   * - 1
     - 0x5F31
     - Base layers. STATUS bit 12 and IRQ_ENABLE bit 12 read 0 and ignore
       writes. Has the table-restart erratum (`Known erratum`_). Earlier
       releases also read 0x5F31.
   * - 2
     - 0x5F32
     - Adds ENABLE_IGNORED (STATUS bit 12) and its interrupt enable
       (IRQ_ENABLE bit 12). Has the table-restart erratum.
   * - 3
     - 0x5F33
     - Revision 2 with the table-restart erratum fixed. A load cancelled by a
       restart sets neither TABLE_VALID nor TABLE_DONE, so TABLE_VALID is
       never 1 while TABLE_BUSY or BIST_BUSY is set (`COMMAND`_). STATUS
       reads 0x0000 for one core cycle at the end of a load (between 0x0002
       and 0x0101) and of BIST (between 0x0004 and 0x0200 or 0x0600). The
       first sample after a load can be rejected and counted when its
       channel is enabled as the load ends.
   * - 4
     - 0x5F34
     - Revision 3 with those two faults fixed. A busy bit reads 1 until its
       load or BIST shows its end in the same read (`STATUS`_), and the first
       sample offered after a load is never rejected (`Dropped and rejected
       samples`_)

COMMAND
-------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Bit
     - Name
     - Action of a 1
   * - 0
     - TABLE_LOAD
     - Start a table load
   * - 1
     - BIST
     - Start the memory BIST
   * - 2
     - CLEAR_DROPS
     - Set DROP_COUNT to 0

Writing 0 to a bit does nothing. When bits 0 and 1 are set in the same
write, only BIST is considered. TABLE_LOAD is ignored while BIST_BUSY is set
and restarts a load that is still waiting or running. BIST is ignored while
TABLE_BUSY or BIST_BUSY is set.

A command that meets the end of a load acts by the core cycle in which its
write takes effect. Let A be the core cycle in which the memory takes word
4095 of the running load. On revision 4 the outcomes are these:

.. list-table:: Commands at the end of a load, revision 4
   :header-rows: 1
   :widths: 26 74

   * - Write takes effect
     - Outcome
   * - TABLE_LOAD up to A
     - The running load is cancelled. TABLE_VALID stays 0 and the cancelled
       load does not set TABLE_DONE. TABLE_BUSY stays 1 until the new load
       ends, which sets TABLE_DONE and raises ``irq`` when IRQ_ENABLE bit 8
       is set. For a write in A, TABLE_BUSY reads 1 throughout.
   * - TABLE_LOAD in A+1 or later
     - The running load has finished and sets TABLE_DONE. The new load then
       clears TABLE_VALID.
   * - BIST up to A
     - Ignored, because TABLE_BUSY is set. The load finishes normally.
   * - BIST in A+1 or later
     - The load has finished and sets TABLE_DONE. BIST starts and clears
       TABLE_VALID. In A+1 its clear takes precedence over the completion,
       so TABLE_VALID stays 0.

Revisions 1 and 2 differ for a TABLE_LOAD in A-1 or A, as given under
`Known erratum`_. On revisions 1 to 3 TABLE_BUSY reads 0 in A+1 for a write in
A, and a read in A+1 that meets no restart sees neither the load nor its end.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 20 14 56

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - TABLE_VALID
     - RO
     - The tables hold a complete load
   * - 1
     - TABLE_BUSY
     - RO
     - A table load is waiting for its frame or running
   * - 2
     - BIST_BUSY
     - RO
     - BIST is running
   * - 3
     - ENGINE_BUSY
     - RO
     - At least one update is in flight. Each accepted sample holds it from
       5 to 13 core cycles after its capture until 70 cycles later
   * - 8
     - TABLE_DONE
     - W1C
     - A table load has finished
   * - 9
     - BIST_DONE
     - W1C
     - BIST has finished
   * - 10
     - BIST_FAIL
     - W1C
     - BIST has found at least one failing memory
   * - 11
     - DROP
     - W1C
     - At least one sample was dropped or rejected
   * - 12
     - ENABLE_IGNORED
     - W1C
     - At least one CHANNEL_ENABLE write was ignored

Writing 1 to a sticky bit clears it, and writing 0 leaves it. An event in the
same cycle as the clear sets the bit again. The end of a load or of BIST is one
change in STATUS: a read sees TABLE_BUSY (BIST_BUSY) still at 1, or the bit at
0 together with TABLE_VALID and TABLE_DONE (BIST_DONE, and BIST_FAIL when a
memory failed), so a host that polls until the busy bit reads 0 can take its
verdict from the same read. ENABLE_IGNORED is set and cleared
by host writes alone, and the core applies one host write at a time, so its
set and its clear never coincide.

From revision 3 on TABLE_VALID is never 1 while TABLE_BUSY or BIST_BUSY is set,
and TABLE_DONE is set only by a load that runs to its end. An enable write is
then ignored exactly when TABLE_VALID is 0, which is the condition that sets
ENABLE_IGNORED, so every ignored write is flagged. On revisions 1 and 2 a
restart in the window of the `Known erratum`_ breaks both.

BIST_RESULT
-----------

Bit i is set when memory i failed in the last BIST run: 0 ``u_cov0``, 1
``u_cov1``, 2 ``u_cov2``, 3 ``u_st0``, 4 ``u_st1``, 5 ``u_noise``, 6
``u_bes64``, 7 ``u_bes32``, 8 ``u_harm``. Starting BIST clears the register.

CHANNEL_ENABLE
--------------

A write is ignored, and the register stays 0, while TABLE_VALID is 0 or while
TABLE_BUSY or BIST_BUSY is set. An ignored write sets ENABLE_IGNORED in
STATUS, which raises ``irq`` when IRQ_ENABLE bit 12 is set. On revisions 1
and 2 a write can be taken under TABLE_BUSY, as given under `Known erratum`_.
Starting a table load or BIST clears all four registers. A channel whose
enable goes from 0 to 1 starts from INIT_DEPTH, INIT_AMPLITUDE, the three
INIT_VAR registers and a phase of zero at its next update. Its earlier state
is not used.

NOISE_COMMAND
-------------

Each channel has a 64-bit noise word that holds its offset, R and the three
process noise values. The host reaches it through the staging registers.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Action of a 1
   * - 0
     - Write the five staging registers into the noise word of channel
       NOISE_CHANNEL
   * - 1
     - Read the noise word of channel NOISE_CHANNEL into the staging registers

When bits 0 and 1 are set in the same write, only the write is done. Bit 0
reads 1 while a transfer is pending, and a transfer finishes within 16
core cycles, so the next SPI frame always finds it done. A NOISE_COMMAND write
during BIST is ignored. The noise word of a channel must be written after the last BIST and
before the channel is enabled, because neither reset nor BIST leaves a usable
value there.

.. list-table:: Noise word
   :header-rows: 1
   :widths: 16 24 60

   * - Bits
     - Staging register
     - Field
   * - [63:48]
     - NOISE_OFFSET
     - Offset subtracted from each sample of the channel
   * - [47:36]
     - NOISE_R
     - Measurement noise R
   * - [35:24]
     - NOISE_Q_PHASE
     - Process noise of the phase
   * - [23:12]
     - NOISE_Q_DEPTH
     - Process noise of the depth
   * - [11:0]
     - NOISE_Q_AMPLITUDE
     - Process noise of the amplitude


Number formats
==============

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Quantity
     - Format
   * - Sample
     - 16-bit offset binary at the pin. The chip flips bit 15 to get a signed
       value in LSB.
   * - NOISE_OFFSET
     - Signed 16 bits in sample LSB, subtracted from the signed sample
   * - Table words
     - Signed 16 bits with 15 fraction bits (0x7FFF is just below 1.0, 0x8000
       is −1.0)
   * - INIT_DEPTH
     - Signed 16 bits, unit 2\ :sup:`-13` rad (0x4000 is 2.0 rad)
   * - INIT_AMPLITUDE
     - Signed 16 bits, unit 2\ :sup:`-14` of full scale, where full scale is
       2\ :sup:`15` sample LSB (one unit is 2 LSB)
   * - INIT_VAR, R, q
     - 12-bit code. Bits [6:0] are a mantissa m and bits [11:7] an exponent
       e, and the value is m × 2\ :sup:`min(e, 24)` in the unit of the
       quantity
   * - Unit of the phase terms
     - (2\ :sup:`-24` turn)\ :sup:`2` for INIT_VAR_PHASE and q\ :sub:`φ`
   * - Unit of the depth terms
     - (2\ :sup:`-20` rad)\ :sup:`2` for INIT_VAR_DEPTH and q\ :sub:`C`
   * - Unit of the amplitude terms
     - (2\ :sup:`-20` full scale)\ :sup:`2` for INIT_VAR_AMPLITUDE,
       q\ :sub:`A` and R
   * - Displacement
     - Signed 26 bits, unit 1/4096 turn (see `Result port`_)

For example, a measurement noise of 3 × 10\ :sup:`-4` full scale (about 10
LSB rms) is 9 × 10\ :sup:`-8` FS\ :sup:`2`, or 98,956 units of
2\ :sup:`-40` FS\ :sup:`2`. The nearest code is mantissa 97 with exponent
10 (0x561), which stands for 99,328.

The table contents are free, but the chip's arithmetic assumes the standard
tables: J\ :sub:`0` to J\ :sub:`5` at depths d/128 rad for d = 0 to 511, and
sin θ, cos 2θ, sin 3θ and cos 4θ at θ = k/256 turn for k = 0 to 255, each
rounded to the nearest code. The depth index is the state's depth rounded to
the nearest 1/128 rad and held to 0 to 511.


Table load
==========

The model tables (4,096 16-bit words) are loaded through the sample bus. The
host writes COMMAND bit 0, which clears TABLE_VALID and all channel enables
and sets TABLE_BUSY. The first sample with ``smp_frame`` high that is still waiting in the port
when the command arrives, or that comes later, is word 0. Word 0 of the table
stream must therefore be captured at least 300 ns after the last rising
``spi_sclk`` edge of the COMMAND frame, or after the host has read TABLE_BUSY
as 1. An earlier ``smp_frame`` may start the load too soon, but the stream's
own word 0 then restarts it. Words 1 to 4095 follow on the next 4095 rising
edges of ``smp_clk``, and ``smp_frame`` must stay low during them. A frame in the middle of a load restarts it at word 0. A load
takes 4,096 ``smp_clk`` periods after its frame (`Speed grades`_).

.. list-table:: Table word order
   :header-rows: 1
   :widths: 16 18 66

   * - Words
     - Memory
     - Content, four or two words per entry
   * - 0 to 2047
     - ``u_bes64``
     - Depth index 0 to 511, each as J0, J1, J2, J3
   * - 2048 to 3071
     - ``u_bes32``
     - Depth index 0 to 511, each as J4, J5
   * - 3072 to 4095
     - ``u_harm``
     - Phase index 0 to 255, each as sin θ, cos 2θ, sin 3θ, cos 4θ

When word 4095 is written, TABLE_VALID is set, TABLE_BUSY is cleared and the
sticky TABLE_DONE is set. A restart at that moment is given under `COMMAND`_.
No sample is offered to the engine while TABLE_BUSY is set, and updates
already in flight finish and send their records. The channel count runs on
through the load, so the sample after word 4095 counts as channel 0, and the
converter can resume its sweep there with or without ``smp_frame``.

Known erratum
-------------

Revisions 1 and 2, which exist only in the 115 MHz grade, have a window of
two core cycles (17.4 ns) at the end of a load, A-1 and A in the terms of
`COMMAND`_. A TABLE_LOAD write that takes effect in the core there restarts
the load but leaves TABLE_VALID and the sticky TABLE_DONE set, so STATUS shows TABLE_VALID, TABLE_BUSY and TABLE_DONE
together for the whole of the new load. CHANNEL_ENABLE writes are then taken
instead of ignored, ENABLE_IGNORED (revision 2) does not flag them, and the
TABLE_DONE interrupt comes about 285 µs before the new load ends. A restart at
a random time during a load hits the window about 6 × 10\ :sup:`-5` of the
time. Revision 3 and later fix the erratum.

On revisions 1 and 2 the host must treat a load as finished only when STATUS
shows TABLE_VALID at 1 with TABLE_BUSY at 0, and write the channel enables
only then. TABLE_DONE alone is not enough, because in the window it comes from
the load that was cut short. The rule holds on later revisions too, so a host that
may meet either revision can keep it. The cycle window and the simulation are
in the run record "Table load restarted at its last word".


Memory BIST
===========

COMMAND bit 1 clears TABLE_VALID and all channel enables and sets BIST_BUSY.
BIST waits until ENGINE_BUSY is 0, then tests all nine memories. It ends by
clearing BIST_BUSY, setting BIST_DONE, and setting BIST_FAIL if any bit of
BIST_RESULT is set. BIST overwrites all memories, so the tables must be loaded
and the noise words written again afterwards. Samples arriving during BIST are
consumed with no record. BIST runs March C- over 1,664 words. BIST_DONE is
set 16,741 core cycles after the COMMAND write takes effect, or 16,723 cycles
after ENGINE_BUSY falls, whichever comes later (`Speed grades`_).


Modulation phase
================

The chip keeps a 32-bit phase accumulator ``theta_acc`` that adds the 32-bit
THETA_STEP every core cycle and is set to 0 by a rising edge of ``mod_sync``.
The accumulator is cleared within five core cycles after the edge reaches the
pin.
``mod_sync`` must stay high and low for at least two ``core_clk`` periods
each (`Speed grades`_). The phase used for a sample is taken when the sample
enters the core, three to four core cycles after it is captured, and is
``theta_acc + THETA_OFFSET * 2^16`` in units of 2\ :sup:`-32` turn. The top 8
bits address the harmonic table, so a sample's phase has a resolution of 1/256
turn.

THETA_STEP is the modulation frequency over the core clock frequency, times
2\ :sup:`32`, rounded to the nearest integer:

   THETA_STEP = round(f\ :sub:`mod` / f\ :sub:`core` × 2\ :sup:`32`)

Here f\ :sub:`core` is the grade's frequency (115 or 120 MHz) and not the
rounded period of the `Clocks`_ table. The values below come from the
reference model (``python3 model/sfm_model.py --theta-step 28000 115``, and
120 for the other grade).

.. list-table:: THETA_STEP for a 28 kHz modulation
   :header-rows: 1
   :widths: 30 35 35

   * - Grade
     - THETA_STEP
     - THETA_STEP_HIGH, THETA_STEP_LOW
   * - 115 MHz
     - 1,045,731 (0x000F_F4E3)
     - 0x000F, 0xF4E3
   * - 120 MHz
     - 1,002,159 (0x000F_4AAF)
     - 0x000F, 0x4AAF

The chip cannot tell its grade, so the host must compute THETA_STEP from the
``core_clk`` that the board supplies. A host that keeps the 115 MHz value on a
120 MHz board runs the phase 4.3% fast. It is then 0.043 turn ahead by the end
of each modulation period, which is 11 of the 256 harmonic addresses, and
without ``mod_sync`` edges the error grows without bound. A change of
THETA_STEP takes effect half by half, as each register is written.


Interrupt
=========

``irq`` is high while any sticky STATUS bit (8 to 12) is set together with the
IRQ_ENABLE bit at the same position. It is a level driven from a core_clk
register and is 0 in reset.


Dropped and rejected samples
============================

A sample is dropped when more than two samples wait in the sample FIFO at the
start of an update slot. The oldest is dropped first. A sample of an enabled
channel is rejected when its channel is not the one the engine has prepared
for that slot, or when an update of the same channel was accepted in one of
the last 8 slots (11 at NUM_MULT = 8), that is, within the last 8 samples at
the nominal rate. At NUM_MULT = 6 a repeat 9 samples later is accepted. At
NUM_MULT = 8 a withheld slot strobe can move a sample to the next slot, so a
repeat 8 or 9 samples later may be accepted or rejected. A sample of a
disabled channel is never rejected. It only moves the engine on to the channel
after it. This happens only after a drop, a missing sample, an extra
``smp_frame`` or a clock outside the stated condition. After a reject the
engine expects the channel that follows the rejected one.

The first sample offered after a table load is never rejected. The load holds
the offers while the channel count runs on, so that sample is seldom the
channel that the engine has prepared. If it is not, it is consumed with no
record and not counted, as a disabled channel's sample is, and the engine
expects the channel after it. A channel enabled as a load ends may therefore
miss its first record, which lies in the 600 ns window of the enable write
(`Requests that meet`_).

A dropped or rejected sample sends no record and changes no channel state. It
adds one to DROP_COUNT and sets DROP, which raises ``irq`` when IRQ_ENABLE bit
11 is set.

A sample that finds all eight FIFO entries full is lost as well. This happens
only while ``core_clk`` is stopped or far too slow. Each such loss flips a flag
that the core counts, so a loss is counted when ``core_clk`` runs, while a
series of losses during a ``core_clk`` stop adds 0 or 1 to DROP_COUNT.

Inside the clock condition no sample is ever dropped or rejected.


Reset
=====

``rst_n`` is the only reset. It must be low for at least 200 ns. It asserts
asynchronously in all domains, and no clock needs to run while it is low.
Release is synchronized separately in each domain, so each domain leaves
reset on its own clock.

.. list-table:: Reset by domain
   :header-rows: 1
   :widths: 18 42 40

   * - Domain
     - Leaves reset
     - Also held in reset by
   * - ``core_clk``
     - At the second or third ``core_clk`` edge after ``rst_n`` rises
     -
   * - ``smp_clk``
     - At the second or third ``smp_clk`` edge after ``rst_n`` rises
     - Its write side stays closed until the core has left reset
   * - SPI frame logic
     - When ``spi_cs_n`` falls with ``rst_n`` high
     - ``spi_cs_n`` high. Each frame starts from reset
   * - Result port
     - With the core domain
     -

The SPI frame logic has a second reset of its own, ``spi_cs_n`` high, whose
minimum length is the 35 ns between frames given under `SPI`_.

If ``smp_clk`` is stopped when ``rst_n`` rises, the ``smp_clk`` domain stays
in reset until its clock runs again, and the core meanwhile sees no samples.
If ``core_clk`` is stopped when ``rst_n`` rises, the core stays in reset and
the sample port stays closed. ``spi_sclk`` is not needed for any reset to
end.

.. list-table:: Pins while the logic behind them is in reset
   :header-rows: 1
   :widths: 26 74

   * - Pin
     - Behaviour
   * - ``smp_frame``, ``smp_data``
     - Ignored. Counting rising ``smp_clk`` edges from the first one after
       ``rst_n`` rises, samples at edges 1 to 4 are ignored, a sample with
       ``smp_frame`` at edge 5 may be accepted, and from edge 6 on the first
       sample with ``smp_frame`` is accepted.
   * - ``spi_mosi``, ``spi_sclk``
     - Ignored. A frame in progress when ``rst_n`` rises has no effect, and a
       read in it returns 0. A frame that starts less than 100 ns after
       ``rst_n`` rises either takes effect whole or has none, so a read in it
       returns the register or 0.
   * - ``spi_miso``
     - 0
   * - ``res_clk``
     - Held low. It starts within four core cycles after the core leaves
       reset.
   * - ``res_frame``, ``res_data``
     - 0
   * - ``irq``
     - 0
   * - ``mod_sync``
     - Ignored, ``theta_acc`` is held at 0
   * - ``test_mode``, ``scan_en``
     - Static, not affected

After reset all registers hold their reset values, TABLE_VALID is 0 and all
channels are disabled. The memories are not cleared.


Requests that meet
==================

An SPI write takes effect in the core in one cycle within 100 ns after edge 24
of its frame. The engine fixes what it does with a sample (which settings, and
whether there is an update at all) between 200 ns before and 300 ns after the
sample is captured. A sample captured more than 300 ns before edge 24 therefore
sees the old register value, one captured more than 300 ns after edge 24 sees
the new one, and a sample in this window of 600 ns may see either. Each
record that appears is correct for the setting that its sample saw.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Noise write while the engine reads ``u_noise``
     - The 64-bit word is replaced in one access. An update reads all of the
       old word or all of the new one. The order is free within the window
       above, and every sample captured after it uses the new word.
   * - Channel enabled mid-sweep
     - Its first sample after the window gets a record, computed from the
       INIT registers. Samples in the window may or may not.
   * - Channel disabled mid-sweep
     - Samples before the window get their records, including one whose
       update is in flight. Samples after the window get none.
   * - Table load started while channels run
     - As a disable of all channels. Updates in flight finish and send their
       records. The load waits for its frame as given under `Table load`_.
   * - BIST started while channels run
     - As a disable of all channels. BIST starts when the last update in
       flight has finished.
   * - Table load and BIST commands together or overlapping
     - As given under `COMMAND`_.
   * - CHANNEL_ENABLE written while TABLE_VALID is 0
     - Ignored, the register reads 0 and ENABLE_IGNORED is set.
   * - NOISE_COMMAND during a table load
     - Served normally, ``u_noise`` is not part of the tables.
   * - Read right after a write
     - Returns the written value.
   * - Sticky bit cleared as its event occurs
     - The bit stays set.
   * - CLEAR_DROPS as a sample is dropped
     - The order is free. DROP_COUNT ends at 0 or 1.
   * - Sample dropped (three or more waiting)
     - No record, counted, DROP set.
   * - Sample rejected (wrong channel, or same channel too soon, see
       `Dropped and rejected samples`_)
     - No record, no state change, counted, DROP set.
   * - Missing ``smp_frame``
     - No effect. The channel count wraps after 63.
   * - Extra ``smp_frame``
     - The channel count restarts at 0. The first sample after it is
       rejected, and so is every following sample whose channel had an update
       accepted within the window of `Dropped and rejected samples`_. The
       sweep then continues from the channel after the last rejected one.
   * - FIFO full
     - The arriving sample is lost, as given above. When the core runs
       again, all but the newest two waiting samples are dropped and counted
       at the first slot.

For example, with all channels enabled, let an extra frame arrive four
samples after a real one, so the channels read 0, 1, 2, 3, 0, 1, 2, 3, 4, 5. The second sample of channel 0 is
rejected because the engine expected channel 4. The second samples of
channels 1, 2 and 3 are rejected because their first updates were accepted
4 samples earlier. Channel 4 is updated normally, and DROP_COUNT has gone up
by 4.


Test mode
=========

With ``test_mode`` = 1 the chip is a scan device. All resets come straight
from ``rst_n``, which must be high while shifting, and ``spi_cs_n`` has no
effect. ``res_clk`` is inverted ``core_clk``. The scan clocks are
``core_clk``, ``smp_clk`` and ``spi_sclk``, which the tester drives with the
same 40 ns waveform (25 MHz), rising together.

With ``scan_en`` = 1 the 16 chains shift. Chain k takes its input from
``smp_data[k]`` and drives ``res_data[k]``. Chains 0 to 13 hold the
``core_clk`` registers, chain 14 the ``smp_clk`` registers and chain 15 the
``spi_sclk`` registers. Scan inputs must be valid 8 ns after the rising clock
edge, and scan outputs are valid 8 ns before the next one. During shift the
tester holds ``smp_frame`` and ``spi_mosi`` low and ``spi_cs_n`` high.
``res_frame`` and ``spi_miso`` are not strobed. ``scan_en`` = 0 with
``test_mode`` = 1 is the capture cycle.

The ``core_clk`` registers are cut into chains by their place on the die, so
the chain lengths follow placement. The base layers of release 1.3, which
every metal revision keeps, have these chains, 8,356 scan flops in all.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 20 50

   * - Chain
     - Clock
     - Scan flops
   * - 0, 2 to 12
     - ``core_clk``
     - 577 each
   * - 1
     - ``core_clk``
     - 578
   * - 13
     - ``core_clk``
     - 568
   * - 14
     - ``smp_clk``
     - 213
   * - 15
     - ``spi_sclk``
     - 73

The chain of 578 is the one that the ``res_clk`` divider register leads, and
which chain that is moves with placement. The table gives the chain list of
the final layout. The lock-up latches of chains 14
and 15 add no shift cycle. The tester takes the lengths from the chain list
that the layout writes with the delivered netlist. A full load or unload
takes as many shift cycles as the longest chain, 578 in the netlist above.

The two registers that revision 2 adds, ENABLE_IGNORED and IRQ_ENABLE bit 12,
are plain spare flops in no chain, as is the one that revision 4 adds to the
update sequencer. Revision 3 adds no register, so the chains and their lengths
are those of revision 1 on every revision.
