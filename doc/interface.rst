============================
Uplink chip interface
============================

This document gives everything that is seen at the pins of ``uplink_chip``:
the pins, the SPI protocol, the registers and memory windows, the report
format, the interrupt, the ADC contract, the TAP and BIST, and the scan test
protocol. The arithmetic behind the reports is in the specification
(doc/plan.rst).

Pins
====

.. list-table::
   :header-rows: 1

   * - Pin
     - Side
     - Direction
     - Function
   * - ``adc_data[11:0]``
     - west
     - in
     - ADC sample, offset binary; ``adc_data[7:0]`` are the scan inputs in
       test mode
   * - ``adc_clk``
     - west
     - out
     - ADC sample clock, ``clk_core``/16
   * - ``spi_sclk``
     - east
     - in
     - SPI clock (TCK while ``test_mode`` is 1)
   * - ``spi_cs_n``
     - east
     - in
     - SPI chip select, active low (TMS while ``test_mode`` is 1)
   * - ``spi_mosi``
     - east
     - in
     - SPI data in (TDI while ``test_mode`` is 1)
   * - ``spi_miso``
     - east
     - tri-state out
     - SPI data out, driven only while ``spi_cs_n`` is low and the SPI
       domain is out of reset (TDO while ``test_mode`` is 1, driven in
       Shift-IR and Shift-DR)
   * - ``irq``
     - east
     - out
     - interrupt, active high
   * - ``frame_sync``
     - east
     - out
     - high once a locked frame, while its first window is processed
   * - ``frame_lock``
     - east
     - out
     - high while the frame is locked
   * - ``clk_core``
     - south
     - in
     - core clock, 133 MHz
   * - ``rst_n``
     - south
     - in
     - chip reset, active low, asynchronous
   * - ``test_mode``
     - south
     - in
     - 1 selects the TAP on the SPI pins and the test clocking
   * - ``scan_en``
     - south
     - in
     - scan shift enable
   * - ``scan_out[7:0]``
     - north
     - out
     - scan chain outputs; low in functional mode

The supply pads (six core VDD, six core VSS, ten IOVDD and ten IOVSS) and
their places are in the pad table of the integration notes (doc/pads.rst).

All outputs are valid 12 ns after their clock edge at its pad into 10 pF;
``spi_miso`` is valid within 15 ns of ``spi_sclk`` falling.

The released chip does not meet the 10 pF on ``spi_miso``. Its timing is met
with 10 pF on the board, but the tri-state pad adds 0.25 pF of its own, and
the kit characterizes that pad only up to 10 pF on its pin. Sign-off's
electrical check is open on MISO's pad pin at 10.25 pF (signoff_07), so the
board load on ``spi_miso`` must stay at or below 9.75 pF (run record
miso_pad).

SPI protocol
============

The SPI target works in mode 0 (sample on the rising edge of ``spi_sclk``,
shift out on the falling edge) at up to 20 MHz, most significant bit first. A
transfer starts with ``spi_cs_n`` falling and ends with it rising; rising
``spi_cs_n`` restarts the shifter at any point. ``spi_cs_n`` stays high for
at least 50 ns between transfers.

.. list-table::
   :header-rows: 1

   * - Command
     - Code
     - Sequence after the command byte
   * - Write
     - 0x02
     - 16-bit word address, then 32-bit words; the address increments after
       each word, from 0xFFFF to 0x0000
   * - Read
     - 0x03
     - 16-bit word address, one dummy byte, then 32-bit words on MISO; the
       address increments after each word, from 0xFFFF to 0x0000

Any other command byte is ignored until ``spi_cs_n`` rises. MISO is driven
while ``spi_cs_n`` is low, but its value is defined only from the status byte
on; before that it may repeat the last bit of the previous transfer. During the dummy
byte of a read, MISO carries the status byte: bit 7 is 1 when the core was
ready (out of reset) at the start of the byte, the other bits are 0.

A write word takes effect in the core after its last bit; a transfer may end
right after it. A read word is fetched during the dummy byte (the first word)
or during the previous word (the next ones). When the core is in reset,
the word is returned as zero and the status byte shows not ready. Until
STATUS[2] is set after a reset, a read of any memory but u_report returns
zero with the status byte ready; u_report keeps its words. A host so waits
for STATUS[2] before reading the memories. Writes made while the core is in
reset are discarded.

Registers
=========

Addresses are word addresses. Unlisted addresses read as zero and ignore
writes. Bits outside the fields read as 0 and ignore writes. Reset values hold after every ``clk_core`` reset, except that
FLOOR_INIT and SCALE_INIT keep their values through CONTROL[31].

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - ro
     - 0x55AC0001
     - chip identifier
   * - 0x0001
     - STATUS
     - ro
     - 0
     - [0] frame locked, [1] report overflow seen (cleared by a write of 1 to
       CONTROL[4]), [2] initialization sweep done
   * - 0x0002
     - CONTROL
     - rw
     - 0
     - [0] channel swap, [1] interrupt enable, [4] write 1 to clear the
       overflow flag (reads 0), [31] write 1 to reset the ``clk_core`` domain
       (reads 0)
   * - 0x0003
     - FRAME_LEN
     - rw
     - 128
     - [7:0] windows per frame, 8 to 255. A value at or below the frame
       position restarts the position at 0 at the next ``win_done``, in the
       same frame number
   * - 0x0004
     - HOP_PERIOD
     - rw
     - 16
     - [7:0] frames after which the hop sequence repeats, 2 to 255
   * - 0x0005
     - CARRIER_BASE
     - rw
     - 0x020000
     - [23:0] NCO increment of carrier 0
   * - 0x0006
     - CARRIER_STEP
     - rw
     - 0x020000
     - [23:0] NCO increment step between carriers
   * - 0x0007
     - FLOOR_INIT
     - rw
     - 0x020000
     - [23:0] floor written by the initialization sweep, in the pruner's
       energy units (specification, Pruner: one unit for each squared LSB of
       a bin's top 16 bits); reset by ``rst_n`` only, kept through
       CONTROL[31]
   * - 0x0008
     - SCALE_INIT
     - rw
     - 0x40
     - [7:0] threshold scale written by the sweep (four fraction bits);
       reset by ``rst_n`` only, kept through CONTROL[31]
   * - 0x0009
     - REPORT_WR
     - ro
     - 0
     - [7:0] report buffer write pointer (word address of the next report)
   * - 0x000A
     - REPORT_RD
     - rw
     - 0
     - [7:0] report buffer read pointer, written by the host after reading
   * - 0x000B
     - WINDOW
     - ro
     - 0
     - [15:0] number of windows captured since reset
   * - 0x000D
     - TIMING
     - ro
     - 0
     - [15:0] window moves made by symbol timing since reset, [16] a
       carrier is tracked, [17] a move is pending
   * - 0x000C
     - FRAME
     - ro
     - 0
     - [7:0] frame position of the window being processed, [23:16] frame
       number mod 256
   * - 0x0010 + 4p
     - SYNC_LO[p]
     - rw
     - 0
     - sync chips 31:0 of protocol ``p`` (0 to 7); chip 0 is sent first
   * - 0x0011 + 4p
     - SYNC_HI[p]
     - rw
     - 0
     - sync chips 63:32
   * - 0x0012 + 4p
     - PROTO[p]
     - rw
     - 0
     - [6:0] sync length (0 disables the protocol, at most 64), [14:8]
       threshold, [22:16] payload length (at most 61, and sync plus payload
       at most ``FRAME_LEN`` - 3). With a payload of ``N > 0`` windows, the
       threshold must exceed the score that the sync reaches against itself
       shifted by one to ``N`` windows, with the chips before the sync
       counted as matching (so the payload is shorter than the sync).
       Otherwise an earlier window hits first, takes the pending entry, and
       the beacon's own hit is dropped

Memory windows
--------------

.. list-table::
   :header-rows: 1

   * - Addresses
     - Memory
     - Access
     - Word
   * - 0x0100 to 0x01FF
     - ``u_floor``
     - read; write changes bits 31:24 only
     - address ``ch*64 + c``: [31:24] threshold scale, [23:0] floor (at
       least 1 once updated; energy units)
   * - 0x0200 to 0x02FF
     - ``u_energy``
     - read
     - address ``parity*128 + ch*64 + c``: frame energy, the sum of the
       frame's ``e`` (each at most 2**24 - 1); a carrier masked while locked
       keeps the sum of the last frame of that parity in which it was not
       masked
   * - 0x0300 to 0x03FF
     - ``u_hop``
     - read
     - frame ``f mod 256``: [31] hit, [30] recorded while locked, [26:24]
       protocol, [23] channel, [21:16] carrier, [6:0] score of the frame's
       best hit (see below); a frame without a hit writes 0, except a
       frame concluded while locked, which writes [30] alone
       (0x40000000), or the carried word if it had a prediction or carried
       a carrier: [30] and [29] set, [21:16] that carrier, every other bit
       0. A word with [31] and [30] set predicts the frame ``HOP_PERIOD``
       later, one with [30] and [29] set makes it carry the carrier,
       without a mask, and one with [30] set and [31] clear lets its
       passing bins' floors follow. In the lock's first ``HOP_PERIOD + 1``
       frames a word with [31] set makes the frame carry its carrier
   * - 0x0400 to 0x04FF
     - ``u_report``
     - read
     - report buffer, four words a report
   * - 0x0800 to 0x09FF
     - ``u_sym0``
     - read
     - word ``a`` of the macro at ``0x0800 + 2a`` (bits 31:0) and ``+1``
       (bits 63:32)
   * - 0x0A00 to 0x0BFF
     - ``u_sym1``
     - read
     - as ``u_sym0``

The frame's best hit is the one with the highest score; while locked, a hit
at the beacon's place beats one a window either side of it. On a tie the
first hit found keeps the word, except that in a frame without a prediction,
of a carrier and both its neighbours on one channel hitting in one window at
one score, the middle carrier takes it whatever order they were listed in
(the plan's Hop predictor and frame lock section gives the rule in full). So
a frame without a prediction records the beacon's own carrier, and the mask
of the frame that its word predicts (``HOP_PERIOD`` frames later) unmasks
that carrier and both its neighbours. Carriers 0 and 63, and a carrier
listed with one neighbour only, keep the first hit found. A word that names
a neighbour still leaves the beacon's carrier unmasked, and since a frame
with a prediction keeps the first hit found, the strongest carrier of its
sync-end window takes the word back. Every hit of an unmasked carrier is
reported, so a beacon in a masked frame is reported on its carrier and on
each neighbour that hits.

From STATUS[2] on, a host access to a memory waits for a free cycle of its
macro, at most 32 core cycles. The first word of a read is returned when the core answers
within 35 core cycles of the end of the address, which these 32 cycles and
the synchronizers fit at 20 MHz; later words of a burst have about 25 SPI
clocks to spare.

Reports and interrupt
=====================

A report is four words in the circular report buffer, written at
``REPORT_WR`` which then advances by 4 (mod 256). The host reads reports from
``REPORT_RD`` and writes the pointer back. A report is dropped, and STATUS[1] set, when ``(REPORT_RD - REPORT_WR) mod
256`` is 1 to 4, so the buffer holds 63 reports and a read pointer that is
not a multiple of 4 is still safe. A report takes four write cycles; a host
read of the buffer goes between reports.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [31]
     - 1
   * -
     - [30:28]
     - protocol
   * -
     - [27]
     - channel (0 tip, 1 ring)
   * -
     - [26:21]
     - carrier
   * -
     - [20:14]
     - sync score
   * -
     - [13:7]
     - sync-end window mod 128
   * -
     - [6:0]
     - payload length ``N``
   * - 1
     - [31:0]
     - payload bits 31:0 (bit 0 first received)
   * - 2
     - [31:0]
     - payload bits 63:32 (unused bits 0)
   * - 3
     - [15:0]
     - sync-end window number; [31:16] are 0

``irq`` is high while CONTROL[1] is 1 and ``REPORT_WR`` differs from
``REPORT_RD``.

Frame outputs
-------------

``frame_lock`` follows STATUS[0]. While locked, ``frame_sync`` is high once a
frame, from 192 cycles after the filter starts a window at frame position 0
(when the frame before it is concluded and the lock holds) to the start of
the next window, 3,904 cycles. Lock is lost only at a frame's conclusion, so
a loss never cuts a pulse short, and ``frame_sync`` is never high while
``frame_lock`` is low. A window moved by symbol timing (TIMING) starts 2,048
cycles later than it would, so the ``frame_sync`` period then grows by that
much. A lock that renumbers the frames can give one pulse in the window
processed at the lock, which the new numbering puts at ``L`` + 2.

ADC contract
============

``adc_clk`` is ``clk_core``/16, high for 8 core cycles and low for 8, from the
core clock edge after the ``clk_core`` reset ends. A high phase that has begun
always lasts 8 cycles, unless ``rst_n`` falls. A core reset through
CONTROL[31] begins only while ``adc_clk`` is low, up to 8 cycles after the
write takes effect, and leaves it low until the restart. The ADC presents sample
``k`` on ``adc_data`` from at most 12 ns after the ``k``-th rising edge of
``adc_clk`` at its pad until at least 2 ns after the next one. Sample ``k``
(``k = 0`` for the first rising edge after reset) is tip when ``k`` is even
and ring when odd; CONTROL[0] = 1 swaps the two, for an ADC whose alternation
does not restart with the chip. The chip captures each sample 60 ns (eight
core cycles) after the ``adc_clk`` edge at which it is presented.

Conflicts and their outcome
===========================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Host write of a threshold scale and a floor update of the same word
     - both take effect; each writer changes only its own bits
   * - Host read of the report buffer and a report write
     - both take effect; the read returns the word before or after the write
       (order free), and a report is visible only once ``REPORT_WR`` has
       moved past it
   * - Host write of REPORT_RD and a report write
     - both take effect; the full test uses the value of the same cycle
   * - Host write of a configuration register while the core uses it
     - takes effect at the next cycle. CARRIER_BASE and CARRIER_STEP are
       taken at each ``win_done`` for the whole of that window, its bins
       and its symbols alike, so a write applies from the next window whose
       ``win_done`` follows it. A sync, payload or frame length register
       read by a window in progress may give that window either value. A
       HOP_PERIOD write reaches every prediction from the second frame after
       it, and until then a window's prediction may use either value
   * - Write of 1 to CONTROL[4] and a report dropped in the same cycle
     - STATUS[1] stays set
   * - SPI access during a ``clk_core`` reset
     - writes are discarded, reads return zero with the status not ready
   * - SPI transfer cut by ``spi_cs_n`` rising
     - the shifter restarts; a word not complete is discarded; a complete
       word is written
   * - SPI transfer cut by ``rst_n``
     - every domain resets; nothing of the transfer is kept
   * - TAP against SPI
     - while ``test_mode`` is 1 the SPI target is held in reset and the pins
       belong to the TAP; while it is 0 the TAP is held in reset
   * - CONTROL[31] core reset
     - resets every ``clk_core`` register (configuration included, but not
       FLOOR_INIT and SCALE_INIT) for 16
       cycles plus the synchronizer, from a low phase of ``adc_clk`` (ADC
       contract); the SPI domain is not reset, and the
       transfer that wrote it completes. A request still open when the core
       leaves reset is acknowledged without being done, so the write of
       CONTROL[31] itself is not repeated

Resets of one domain
--------------------

* ``clk_core`` alone (CONTROL[31], or ``rst_n`` with the SPI idle): the
  pipeline, memories' sweep, registers and the divider restart; window numbers
  start again at 0 and ``adc_clk`` restarts, so the channel order restarts with
  tip. Outputs ``irq``, ``frame_sync`` and ``frame_lock`` are low during and
  after the reset until the function drives them.
* ``spi_sclk`` alone (``spi_cs_n`` rising): only the shifter and the current
  command restart.
* TAP alone (TMS high for five TCK cycles, or ``test_mode`` low): the TAP
  returns to Test-Logic-Reset with IDCODE selected; a BIST run in progress
  stops and the SRAM clock stops.

No port accepts a transfer while the logic behind it is in reset.

TAP and memory BIST
===================

While ``test_mode`` is 1 the SPI pins carry an IEEE 1149.1 TAP (TCK
``spi_sclk``, TMS ``spi_cs_n``, TDI ``spi_mosi``, TDO ``spi_miso``). The
instruction register is 4 bits and captures 0001.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x0A5C1001
   * - BIST_CTRL
     - 1000
     - 1 bit, a level; Update-DR with 1 starts a BIST run (when it was 0),
       with 0 stops it and keeps done and the flags. The SRAM clock runs
       while this instruction or BIST_STATUS is selected. While a run lasts,
       select only BIST_CTRL or BIST_STATUS, since under another instruction
       the SRAM clock stops and the run ends with fail flags set
   * - BIST_STATUS
     - 1001
     - 12 bits captured in Capture-DR, all zero until the run is done: [0]
       done, [1] pass, [11:2] fail flags
       of ``u_sb0``, ``u_sb1``, ``u_bin0``, ``u_bin1``, ``u_energy``,
       ``u_floor``, ``u_sym0``, ``u_sym1``, ``u_hop``, ``u_report``
   * - BYPASS
     - 1111 and all other codes
     - 1 bit

A BIST run tests all ten macros at once through their own BIST ports at the
core clock, with March C-: write 0 to every word; ascending, read 0 and write
1; ascending, read 1 and write 0; descending, read 0 and write 1; descending,
read 1 and write 0; read 0 everywhere. Each read and each write takes one core
cycle; the two-port sample buffers write through port A and read through port
B. A run takes 2,560 cycles plus a few of latency; done then stays set until
the next start. The functional logic is not held in reset during BIST, but
every macro takes its BIST port while the run lasts, so nothing functional
reaches the macros.

Scan test protocol
==================

Shift: ``test_mode`` 1, ``scan_en`` 1, ``rst_n`` held high, ``clk_core`` at
up to 40 MHz. Scan data enters on ``adc_data[7:0]`` and leaves on
``scan_out[7:0]`` and is valid 12 ns after the ``clk_core`` edge at the pad.

Capture: ``scan_en`` 0 and one ``clk_core`` pulse, every group together.

Dead periods: ``clk_core`` is held low for at least 35 ns before and after
every change of ``scan_en``, and the capture pulse comes at least 35 ns after
the last shift edge. The stagger muxes switch only in these periods.
