Weaver-CAL Interface
====================

This document specifies what is seen at the ports of ``weaver_cal`` and of its
channel partition ``cal_channel``, and at the APB registers. You can write a
testbench from it without reading the RTL. The data path and the calibration
loop behind these ports are described in the Specification.

Multi-lane words are packed with lane k at bits ``[W*k + W-1 : W*k]``, lane 0
in the low bits, where W is 12 for converter words and FIR input words, 14 for
corrected samples and 16 for reference samples. Lane k of word n is sample
4n+k. Every reset is active low. A data output carries no meaning while its
valid is low.


Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_wb``
     - in
     - 1
     -
     - west
     - wideband PLL clock, 1.0625 GHz
   * - ``clk_nr``
     - in
     - 1
     -
     - west
     - NR-aligned PLL clock, 983.04 MHz
   * - ``pclk``
     - in
     - 1
     -
     - west
     - APB clock, 100 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     - west
     - scan shift clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     - core, converter and clock-select reset
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - west
     - APB reset
   * - ``dclk0`` to ``dclk3``
     - in
     - 1 each
     -
     - south
     - converter data clocks
   * - ``adc0_data`` to ``adc3_data``
     - in
     - 48 each
     - ``dclkN``, falling edge
     - south
     - four 12-bit samples
   * - ``adc0_valid`` to ``adc3_valid``
     - in
     - 1 each
     - ``dclkN``, falling edge
     - south
     - converter word valid
   * - ``ddc0_data`` to ``ddc3_data``
     - out
     - 56 each
     - ``core_clk``
     - north
     - four corrected 14-bit samples
   * - ``ddc0_valid`` to ``ddc3_valid``
     - out
     - 1 each
     - ``core_clk``
     - north
     - corrected word valid
   * - ``core_clk_north``
     - out
     - 1
     - forwarded ``core_clk``
     - north
     - clock for the down-converter
   * - ``ref_tdata``
     - in
     - 64
     - ``core_clk``
     - west
     - four 16-bit reference samples
   * - ``ref_tvalid``, ``ref_tlast``
     - in
     - 1 each
     - ``core_clk``
     - west
     - AXI4-Stream handshake and framing
   * - ``ref_tuser``
     - in
     - 17
     - ``core_clk``
     - west
     - stamp on the first beat, parity pass on the last
   * - ``ref_tdest``
     - in
     - 2
     - ``core_clk``
     - west
     - channel
   * - ``ref_tready``
     - out
     - 1
     - ``core_clk``
     - west
     - AXI4-Stream ready
   * - ``core_clk_west``
     - out
     - 1
     - forwarded ``core_clk``
     - west
     - clock for the reference generator
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - west
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - west
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - west
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - west
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - west
     - APB3 response
   * - ``scan_in``
     - in
     - 24
     - ``scan_clk``
     - west
     - chain inputs
   * - ``scan_out``
     - out
     - 24
     - ``scan_clk``
     - west
     - chain outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - west
     - scan shift enable, test clock and reset control

Bits 11 to 0 of ``scan_in`` and ``scan_out`` are the top's own twelve
chains. Bit 12 + 3c + i is chain i of partition c.


Partition ports
---------------

``cal_channel`` has no APB and no scan clock of its own.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
   * - ``dclk``
     - in
     - 1
     -
     - south
   * - ``adc_data``
     - in
     - 48
     - ``dclk``, falling edge
     - south
   * - ``adc_valid``
     - in
     - 1
     - ``dclk``, falling edge
     - south
   * - ``core_clk``
     - in
     - 1
     -
     - north
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``, synchronous, registered at the top
     - north
   * - ``rst_n``
     - in
     - 1
     - asynchronous, to the partition's ``dclk`` reset synchronizer
     - north
   * - ``ddc_data``
     - out
     - 56
     - ``core_clk``
     - north
   * - ``ddc_valid``
     - out
     - 1
     - ``core_clk``
     - north
   * - ``cap_data``
     - out
     - 48
     - ``core_clk``
     - north
   * - ``cap_valid``
     - out
     - 1
     - ``core_clk``
     - north
   * - ``cfg_valid``, ``cfg_write``, ``cfg_add``
     - in
     - 1 each
     - ``core_clk``
     - north
   * - ``cfg_addr``
     - in
     - 5
     - ``core_clk``
     - north
   * - ``cfg_wdata``
     - in
     - 16
     - ``core_clk``
     - north
   * - ``cfg_rdata``
     - out
     - 16
     - ``core_clk``
     - north
   * - ``fifo_overflow``, ``fifo_underflow``
     - out
     - 1 each
     - ``core_clk``
     - north
   * - ``scan_in``
     - in
     - 3
     -
     - north
   * - ``scan_out``
     - out
     - 3
     -
     - north
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - north

Chain 0 holds the ``dclk`` flops and chains 1 and 2 the ``core_clk`` flops.
The partition's port budgets are derived by the flow from the top's budgets
and are not part of this interface.


Timing budgets
--------------

Budgets are against the mean clock arrival at the registers, except where the
table says pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Modes
     - Budget
     - Driver or load
   * - ``adc*``
     - ``dclkN``
     - ``wb``, ``nr``
     - input delay 420 ps max, 60 ps min, against the ``dclkN`` pin
     - driven by ``BUFx2_ASAP7_75t_R``
   * - ``ddc*``
     - ``core_clk``
     - ``wb``, ``nr``
     - output delay 380 ps
     - 4 fF
   * - ``ref_*``
     - ``core_clk``
     - ``wb``, ``nr``
     - input delay 500 ps, output delay 500 ps
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``apb_*``
     - ``pclk``
     - ``wb``, ``nr``
     - 5 ns each way
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - ``shift``
     - 3 ns each way
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - every other port
     -
     - all
     -
     - ``BUFx4_ASAP7_75t_R``, 10 fF

Setup uncertainty is 30 ps and hold uncertainty 10 ps on every clock. The
``dclk`` and ``core_clk`` insertion and skew limits are given in the
Specification, Clock tree.


Converter input
---------------

``adcN_data`` carries four 12-bit two's complement samples, and
``adcN_valid`` marks a word. Both are captured on the falling edge of
``dclkN``. There is no ready. Words are dropped while the partition's ``dclk``
domain is in reset and from an overflow until the FIFO has restarted. ``dclkN``
must run at the frequency of the selected PLL clock.


Corrected output and capture
----------------------------

``ddcN_data`` carries four corrected samples, 14-bit signed with two fraction
bits, and ``ddcN_valid`` marks a word. Words leave in converter order. With one
converter word per cycle, a word leaves ``LATENCY`` = 10 core cycles after it
is read from the FIFO, the same in every channel. The output of word n waits
for word n+1 to reach the FIR, so after a gap in the input the last word
before the gap leaves only when the next one arrives.

Inside the top, ``cap_data`` carries the FIR input word (four 12-bit samples)
and ``cap_valid`` marks it, five cycles ahead of the same word on
``ddc_data``. Every valid capture word gives exactly one valid output word, in
order. ``fifo_overflow`` and ``fifo_underflow`` are one-cycle pulses.


Coefficient port
----------------

The ``cfg`` port of a partition reads and writes one coefficient per request.
A request is a cycle with ``cfg_valid`` high, and at most one is made per
cycle.

.. list-table::
   :header-rows: 1

   * - ``cfg_write``
     - ``cfg_add``
     - Operation
   * - 1
     - 0
     - load ``cfg_wdata`` into the entry (an offset takes bits 13 to 0)
   * - 1
     - 1
     - add ``cfg_wdata`` as a signed 16-bit increment, saturating to the
       entry's range
   * - 0
     - any
     - read: ``cfg_rdata`` shows the entry one cycle later and holds it until
       the next read

.. list-table:: Coefficient address map
   :header-rows: 1

   * - ``cfg_addr``
     - Entry
     - Range
     - Read as
     - Reset
   * - 0 to 3
     - offset of sub-ADC k = a
     - 14-bit signed
     - sign-extended to 16 bits
     - 0
   * - 4 to 7
     - gain of sub-ADC k = a - 4
     - 0 to 65535
     - 16 bits
     - 0x8000
   * - 8 + TAPS k + j
     - tap h[k][j], k from 0 to 3, j from 0 to TAPS - 1
     - 16-bit signed
     - 16 bits
     - 0x4000 for j = TAPS / 2 (rounded down), else 0
   * - 31
     - FIFO restart: a write restarts the partition's FIFO as after an
       overflow
     -
     - 0
     -
   * - others
     - reserved
     -
     - 0
     -

Writes to reserved entries are ignored. Only the top writes entry 31, once
on every clock switch, and a firmware write to ``COEF[c][31]`` reads the entry
instead. Requests made while ``core_rst_n`` is
low are ignored, and a request in the first cycle after it rises is served
normally. A new value is used from the next word that enters the stage that
uses it.


Reference stream
----------------

The reference generator returns the reference for one captured window as an
AXI4-Stream of 256 beats. A stream is the beats from a first beat through the
beat with ``ref_tlast``. The first beat after reset, and the first beat after
each beat with ``ref_tlast``, is a first beat.

.. list-table::
   :header-rows: 1

   * - Field
     - Beat
     - Meaning
   * - ``ref_tdest[1:0]``
     - first
     - channel c
   * - ``ref_tuser[16:1]``
     - first
     - bits 15 to 0 of the stamp of the window the reference belongs to
   * - ``ref_tuser[0]``
     - the one with ``ref_tlast``
     - decoder parity pass
   * - ``ref_tdata[16k+15:16k]``
     - beat b, from 0 to 255
     - r for sample time 4b+k of the window, 16-bit signed, 2 fraction bits

Fields not listed are ignored on every beat. ``ref_tready`` is low while the
core is in reset. Within a stream it is high until beat 254 is taken, and
while beat 255 is awaited it can be low in alternate cycles. After a stream
that ended on beat 255 it stays low until the window is finished, about 1,070
cycles for a passing window (the statistics pass, the totals add and the tap
burst) and about 13 cycles for a failing one. After a dropped or misframed
stream it stays high. The generator must hold each beat until it is taken.

A window becomes visible to the stream check four core cycles after its
capture ends. If ``ddcN_valid`` of the window's last word is high after core
edge X, a first beat taken at edge X+4 or later can match it, and an earlier
first beat finds the channel without a held window. ``CHANNEL_STATE`` never
reads HELD before that edge, so a generator that waits for firmware to see
HELD is never early.

Each stream is checked, first on its first beat and then on its length:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Channel c holds no window (not HELD)
     - whole stream taken and dropped, ``STREAM_ERRORS`` + 1
   * - Stamp does not match the held window
     - whole stream taken and dropped, ``STREAM_ERRORS`` + 1, the held window
       is untouched and waits for its own stream
   * - ``ref_tlast`` before beat 255
     - ``STREAM_ERRORS`` + 1, window discarded
   * - No ``ref_tlast`` on beat 255
     - beats taken and dropped up to ``ref_tlast``, ``STREAM_ERRORS`` + 1,
       window discarded
   * - Ends on beat 255, parity failed or window marked bad
     - window discarded, ``ABS_ERROR[c]`` updated
   * - Ends on beat 255, parity passed, window not marked bad
     - window committed, ``ABS_ERROR[c]`` updated

A committed window adds its sums into the channel's totals and, when tap
update is enabled, writes ``4 * TAPS`` tap increments. A commit adds 1 to the
committed count of ``WINDOW_COUNT`` and a discard adds 1 to its discarded
count. A window is marked bad if, from 8 core cycles before its first word was
captured until it is committed or discarded, its channel's FIFO raises a flag,
the clock mux switches, or an offset or gain of its channel is written.


APB
---

The slave is APB3 with 32-bit data and a 12-bit byte address, of which bits 1
and 0 are ignored.

- Registers in the ``pclk`` domain complete in the first access cycle.
- Core registers go through a handshake and take a variable number of wait
  states.
- An unmapped address completes in the first access cycle with
  ``apb_pslverr`` high and ``apb_prdata`` 0, and has no effect.
- Writes to read-only registers and bits are ignored without error.
- Bits not listed read 0 and ignore writes.
- ``apb_prdata`` carries no meaning on any other access that ends with
  ``apb_pslverr``.

Core handshake
~~~~~~~~~~~~~~

For a core access the ``pclk`` side holds the write flag, address and write
data stable and flips a request toggle. The core side synchronizes the toggle,
performs the access, waits for ``cfg_rdata`` on a coefficient read, captures
the read data and error, and flips an acknowledge toggle. The ``pclk`` side
synchronizes the acknowledge, and the access completes when the two toggles are
equal. A new core access starts only when the toggles are equal and
``BUS_STATUS.CORE_READY`` is 1. Until then the access waits with
``apb_pready`` low.

A core access that is not acknowledged before its 64th access cycle completes
with ``apb_pslverr`` in that cycle.

- If its request had been sent, the request stays outstanding and
  ``BUS_STATUS.TIMEOUT_PENDING`` reads 1. Every later core access then
  completes in its first access cycle with ``apb_pslverr`` and sends no
  request, until the core acknowledges.
- The outstanding request can still take effect. When it is acknowledged,
  ``TIMEOUT_PENDING`` returns to 0, ``BUS_STATUS.TIMEOUT_DONE`` is set and the
  response is discarded.
- An access that timed out before its request was sent leaves nothing
  outstanding.

Accesses to ``pclk`` domain registers are never held up by the core.

Register map
~~~~~~~~~~~~

Access types are RO (read only), RW (read and write), WO (write only, reads as
stated), W1C (write 1 to clear) and WC (any write clears the register).

.. list-table:: Registers in the ``pclk`` domain
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5743_0104
     - [31:8] 0x574301, [7:0] ``TAPS``
   * - 0x004
     - ``CLK_SEL``
     - RW
     - 0, by ``rst_n`` only
     - [0] 0 selects ``clk_wb``, 1 selects ``clk_nr``
   * - 0x008
     - ``CLK_STATUS``
     - RO
     - live
     - [0] WB gate open, [1] NR gate open
   * - 0x00C
     - ``BUS_STATUS``
     - RO, W1C
     - 0
     - [0] ``TIMEOUT_PENDING`` (RO), [1] ``TIMEOUT_DONE`` (W1C), [2]
       ``CORE_READY`` (RO)

The ``ID`` value is given for ``TAPS`` = 4.

.. list-table:: Core registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x040
     - ``ARM``
     - WO, reads 0
     - 0
     - [3:0] writing 1 to bit c arms channel c
   * - 0x044
     - ``CONTROL``
     - RW
     - 0x0000_06F0
     - [3:0] ``AUTO_REARM`` per channel, [7:4] ``TAP_UPDATE`` per channel
       (1 lets a passing window write its tap increments, 0 keeps totals
       only), [11:8] ``MU``, from 0 to 15
   * - 0x048
     - ``THRESHOLD``
     - RW
     - 0
     - [15:0] unsigned threshold on ``|r|``, same LSB as r
   * - 0x04C
     - ``STATUS``
     - W1C
     - 0
     - per channel c, [c] FIFO overflow seen, [4+c] FIFO underflow seen,
       [8+c] totals saturated
   * - 0x050
     - ``CHANNEL_STATE``
     - RO
     - 0
     - per channel c, [4c+2:4c] state (0 IDLE, 1 CAPTURE, 2 HELD,
       3 ACCUMULATE, 4 COMMIT), [4c+3] bad mark of the window in CAPTURE
       (from its first word), HELD and ACCUMULATE, otherwise 0. The mark
       clears one core cycle after the state leaves ACCUMULATE
   * - 0x054
     - ``STREAM_ERRORS``
     - WC
     - 0
     - [15:0] dropped or misframed streams, saturating
   * - 0x058
     - ``WINDOW_COUNT``
     - WC
     - 0
     - [15:0] windows committed, [31:16] windows discarded, each saturating
   * - 0x060 + 4c
     - ``ABS_ERROR[c]``
     - RO
     - 0
     - [31:0] sum of ``|e|`` over the last complete window of channel c,
       saturating
   * - 0x070 + 8c
     - ``STAMP_LO[c]``
     - RO
     - 0
     - [31:0] bits 31 to 0 of the stamp of channel c's latest window
   * - 0x074 + 8c
     - ``STAMP_HI[c]``
     - RO
     - 0
     - [15:0] bits 47 to 32 of that stamp
   * - 0x090
     - ``SNAPSHOT``
     - WO
     - 0
     - [1:0] channel, [8] clear the channel's totals after the copy. Reads
       return the last channel in [1:0]
   * - 0x100 + 8i
     - ``TOTAL_LO[i]``
     - RO
     - 0
     - [31:0] bits 31 to 0 of the copy of total i
   * - 0x104 + 8i
     - ``TOTAL_HI[i]``
     - RO
     - 0
     - [15:0] bits 47 to 32, [31:16] sign extension
   * - 0x400 + 0x80 c + 4a
     - ``COEF[c][a]``
     - RW
     - see the coefficient map
     - write loads ``apb_pwdata[15:0]`` into entry a of channel c. Reads
       return the entry, sign-extended for offsets and taps and zero-extended
       for gains
   * - 0x600 + 0x80 c + 4a
     - ``COEF_ADD[c][a]``
     - WO, reads as ``COEF[c][a]``
     - see the coefficient map
     - write adds the signed ``apb_pwdata[15:0]`` to entry a, saturating

c runs from 0 to 3, a from 0 to 31 and i from 0 to 19. Every address in the
two coefficient windows is mapped, and entries that the coefficient map
reserves, and entry 31, read 0 and ignore firmware writes.

The stamp of a channel counts its valid capture words since reset, the first
one being 0, and ``STAMP_LO`` and ``STAMP_HI`` hold the index of the latest
window's first word. They are loaded within two core cycles after the window's
first word is captured, so they show the window being captured. A snapshot
copies the twenty totals of one channel in one cycle. Total i is quantity q of
sub-ADC k, with i = 5k + q:

.. list-table::
   :header-rows: 1

   * - q
     - Total, over the reference samples with ``|r|`` at or above
       ``THRESHOLD``
   * - 0
     - count of samples
   * - 1
     - sum of x
   * - 2
     - sum of r
   * - 3
     - sum of r squared
   * - 4
     - sum of x times r

Totals are 48-bit signed and saturate. A saturation sets ``STATUS[8+c]``,
which is cleared by writing 1 or by a clearing snapshot of that channel.


Resets
------

Each reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves
     - While asserted
   * - ``rst_n`` alone
     - every core register and coefficient (back to reset values), windows,
       totals, snapshot copies, stamps, counters, the FIFOs and every ``dclk``
       domain, ``CLK_SEL`` (back to ``clk_wb``), the request toggle, the held
       request and the time-out state
     - ``BUS_STATUS.TIMEOUT_DONE`` and the rest of the APB slave
     - Core accesses and ``CLK_SEL`` writes end with ``apb_pslverr``, and
       other ``pclk`` domain accesses work. ``ref_tready`` falls at the first
       ``core_clk`` rising edge after ``rst_n`` falls, so no beat is taken at
       the second, at which the reference receiver is reset. ``ddcN_valid``
       falls at the second ``core_clk`` rising edge, and ``CORE_READY`` at
       the first ``pclk`` rising edge. Converter words are dropped
   * - ``presetn`` alone
     - the APB slave and ``BUS_STATUS.TIMEOUT_DONE``
     - ``CLK_SEL``, the request toggle, the held request, the time-out state
       and all core state
     - ``apb_pready`` and ``apb_pslverr`` are 0 and no access is taken. The
       core, the converters and the reference stream carry on

An access still pending when ``rst_n`` asserts ends with ``apb_pslverr``. A
core access whose request has not been sent when ``presetn`` asserts sends
none. A request already sent when ``presetn`` asserts completes in the core
and its response is dropped. Whether a write cut off by ``presetn`` takes effect
therefore depends on whether its request had been sent, and a testbench must
accept either outcome.

Reset release
~~~~~~~~~~~~~

``rst_n`` and ``presetn`` are asynchronous, so each release below can slip by
one edge when the port rises close to an edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Released
   * - ``rst_n``
     - ``pclk`` side
     - after the second ``pclk`` rising edge
   * - ``rst_n``
     - core (``core_rst_n``)
     - after the third ``core_clk`` rising edge
   * - ``rst_n``
     - each ``dclkN`` domain
     - after the second ``dclkN`` rising edge
   * - ``rst_n``
     - ``BUS_STATUS.CORE_READY``
     - set one core cycle after ``core_rst_n`` rises, and seen after the
       fourth ``pclk`` rising edge after ``rst_n`` rises
   * - ``presetn``
     - APB slave
     - after the second ``pclk`` rising edge

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - After
     - Port
     - Outcome
   * - ``presetn``
     - APB, ``pclk`` domain register
     - waits with ``apb_pready`` low until the slave is released, then
       completes normally
   * - ``presetn``
     - APB, core register
     - waits until the slave is released and the toggles are equal, then
       completes normally
   * - ``rst_n``
     - APB, core register or ``CLK_SEL`` write
     - ends with ``apb_pslverr`` while the ``pclk`` side is still in reset.
       After that it waits for ``CORE_READY``, then completes normally
   * - ``rst_n``
     - APB, other ``pclk`` domain access
     - completes normally. ``CLK_SEL`` reads 0
   * - ``rst_n``
     - reference stream
     - taken once ``ref_tready`` rises. No window is held yet, so the stream
       is dropped and ``STREAM_ERRORS`` becomes 1
   * - ``rst_n``
     - converter
     - the first valid word after the ``dclkN`` domain is released is
       written. The read side pops its first word one core cycle after its
       synchronized view of the fill first reaches eight words. The first
       ``ddcN_valid`` rises after the 13th ``core_clk`` rising edge after the
       ``dclkN`` rising edge that writes the eighth word. If the FIFO
       overflows first, for example while ``core_clk`` is stopped, it
       restarts and a later word is the first one read
   * - ``core_rst_n``
     - ``cfg``
     - served normally

The 64-cycle time-out bounds the waits for the toggles and for ``CORE_READY``.


Collision outcomes
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Firmware coefficient access waiting when a tap burst is due to start
     - Firmware is served first, then the burst. A load and an increment of
       the same tap in one cycle give the saturated sum of the load and the
       increment
   * - Firmware coefficient access during a burst
     - It waits until the burst's ``4 * TAPS`` consecutive cycles end. A load
       lands after the burst and the tap holds the loaded value
   * - Tap read during a burst
     - It waits for the burst's end and returns the updated value
   * - Snapshot while a window commits
     - A snapshot taken before the commit's totals add starts copies first,
       and the window then adds into the totals, cleared or not, so it is
       not in the copy and is not lost. A snapshot of the same channel that
       arrives during the totals add, which holds the channel's totals for
       22 cycles, waits for its end and includes the window. Firmware that
       needs a defined split reads ``WINDOW_COUNT`` before and after the
       snapshot
   * - ``ARM`` write to a channel not in IDLE
     - Ignored
   * - Offset or gain write, load or add, during a window's span
     - The window is marked bad and discarded. Tap writes do not mark it
   * - Stream for a channel with no held window, or with another stamp
     - Dropped, ``STREAM_ERRORS`` + 1, any held window untouched
   * - Misplaced ``ref_tlast``
     - ``STREAM_ERRORS`` + 1, window discarded
   * - Streams for two held channels
     - The order is free. Each is matched by channel and stamp
   * - W1C write and a new event on the same ``STATUS`` or ``TIMEOUT_DONE``
       bit in one cycle
     - The bit stays set
   * - Clearing write to ``STREAM_ERRORS`` or ``WINDOW_COUNT`` and an
       increment in one cycle
     - The counter ends at 1
   * - ``THRESHOLD`` or ``MU`` written during a window
     - ``THRESHOLD`` applies from the next sample that a statistics pass
       takes, and ``MU`` from the next tap burst. ``TAP_UPDATE`` is read when the
       statistics pass ends and ``AUTO_REARM`` when the window finishes
   * - ``CLK_SEL`` write while a switch is in progress
     - The mux follows the last value written. The gates never overlap, and
       ``core_clk`` may stay stopped longer
   * - Core access while a timed-out request is outstanding
     - Ends in its first access cycle with ``apb_pslverr``, sends no request
   * - APB access while the core is in reset
     - As in Resets above
