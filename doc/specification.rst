Weaver-CAL Specification
========================

Weaver-CAL corrects the offset, gain and timing-skew mismatch of four four-way
interleaved converters and learns the skew filter in the background. Each
converter feeds its own channel partition, which moves the samples into the
core clock, corrects them and sends four 14-bit samples per core cycle to the
down-converter. The top captures 256-cycle windows of each channel into SRAM,
compares them with the reference that the reference generator rebuilds from
decoded data, and writes tap increments back into the channel. Firmware reads
offset and gain sums over APB, solves new offsets and gains and writes them.

The block is built in ASAP7 at 1.0625 GHz with two hierarchy levels. One routed
database serves the three modes.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned size
   * - Top
     - ``weaver_cal``
     - 1
     - 16,000 own cells, eight ``fakeram_256x64``
   * - Channel partition
     - ``cal_channel``
     - ``u_channel0`` to ``u_channel3``
     - 26,000 cells each

The filter length is ``TAPS``, the number of taps per sub-ADC, in the package
``weaver_pkg``. It is planned at 4, and you set it once, from 3 to 5, after
the first synthesis, so that the placed cell count comes nearest the planned
size. The
partition is hardened, so it takes no parameter overrides and both levels read
every shared constant from the package. ``C`` below is the centre tap,
``TAPS / 2`` rounded down.

You will find the ports, the registers and the rules seen at them in the
Interface document. This document covers what happens behind them and how the
block is built.


Algorithm
---------

The block implements the decision-feedback scheme of "FEC-Aided Decision
Feedback Blind Mismatch Calibration of TIADCs in Wireless Time-Varying Channel
Environments", section III. When the decoder reports that its decisions are
correct, the transmitted signal is rebuilt and serves as the reference for
the converter output. The scheme has two stages:

- Offset and gain of each sub-ADC are estimated by least squares against the
  reference (section III-A). Multiplying the ratio model of that section
  through by the reference gives the linear model x = (1 + g) r + o for each
  sub-ADC, whose normal equations need only five sums. The top accumulates
  these sums in hardware and firmware solves the two-by-two system. Samples
  whose reference lies near zero are left out, as that section leaves out
  those rows.
- Timing skew is removed by an adaptive FIR filter bank with one filter per
  sub-ADC, trained against the reference by gradient descent (section III-B).
  The block uses the sign-error form of that update. Each window accumulates
  the sign of the error times the filter's input for every tap, and the top
  adds a scaled, negated copy of that sum to the tap.

The converters sample directly at RF, so the block works on the real sample
stream, and the paper's separate in-phase and quadrature paths reduce to one
real path per sub-ADC.


Channel data path
-----------------

A channel carries four lanes, one per sub-ADC, at one word of four samples per
core cycle. Lane k of word n holds sample 4n+k.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Reset value
   * - Converter sample a
     - 12-bit two's complement, integer
     -
   * - Offset
     - 14-bit signed, 2 fraction bits
     - 0
   * - Gain
     - 16-bit unsigned, 15 fraction bits (1.0 is 0x8000)
     - 0x8000
   * - FIR input x
     - 12-bit signed, integer, saturated
     -
   * - Tap h[k][j]
     - 16-bit signed, 14 fraction bits (1.0 is 0x4000)
     - 0x4000 for j = C, otherwise 0
   * - Corrected sample y
     - 14-bit signed, 2 fraction bits, saturated
     -
   * - Reference r
     - 16-bit signed, 2 fraction bits
     -

With the reset values the channel passes samples through unchanged, apart from
the two added fraction bits.

Arithmetic
~~~~~~~~~~

Every rounding is round-half-up, computed as ``(v + 2^(s-1)) >>> s`` for a
shift of s bits. ``satN`` clamps to the N-bit two's complement range. For lane k
of word n:

.. code-block:: text

   d   = (a <<< 2) - offset[k]                      15 bits, 2 fraction bits
   p   = d * gain[k]                                17 fraction bits
   x   = sat12((p + 2^16) >>> 17)                   FIR input, also cap_data
   acc = sum over j = 0 .. TAPS-1 of h[k][j] * x[4n + k + C - j]
   y   = sat14((acc + 2^11) >>> 12)                 corrected sample, ddc_data

The subtraction never overflows 15 bits. The FIR input keeps 12 integer bits,
because the capture memory holds 48 bits a word, so the two fraction bits of an
offset act only on average, through the converter's noise. An offset of 0.25 on
a noiseless input of 100 gives 100 at the FIR input.

The sample indices 4n+k+C-j reach into the previous word, the current word and
the next word for every allowed ``TAPS``. The window registers shift only on a
valid word, so the output of word n is formed when word n+1 arrives. After
reset the window holds zeros, so the word before the first one reads as 0.
After a FIFO restart or underflow the window joins the words on either side
of the gap. Those outputs are not meaningful, and the top drops every window
that holds either of them.

Every valid word on ``cap_data`` gives exactly one valid word on ``ddc_data``,
in order. The n-th valid capture word since reset and the n-th valid output
word since reset are therefore the same sample times, and the top relies on
this to align its two memories.

A coefficient written through the ``cfg`` port is used from the next word that
enters the stage that uses it. Coefficients are not retimed with the data, so
the change is abrupt.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Core cycle
     - Register
     - Work
   * - 0
     - FIFO read
     - word popped from the FIFO
   * - 1
     - offset
     - d
   * - 2, 3
     - gain
     - Booth partial products of d times gain, compressed to carry-save form in
       two stages
   * - 4
     - gain final
     - final add, round and saturate to x, driving ``cap_data`` and
       ``cap_valid``
   * - 5
     - window
     - on each valid word, the current-word register takes the cycle 4 word
       and the previous-word register takes the current word
   * - 6, 7
     - FIR
     - Booth products of all taps of a lane in one compressor tree, two stages
       of carry-save
   * - 8
     - sum
     - final add, round and saturate to y
   * - 9
     - output
     - ``ddc_data`` and ``ddc_valid``

The window of word n is the previous-word register (n-1), the current-word
register (n) and the cycle 4 register (n+1). With one word per cycle, word n is
popped at core edge E, shows on ``cap_data`` after edge E+4 and on
``ddc_data`` after edge E+9. The latency from FIFO read to partition output is
therefore 10 core cycles, against a limit of 11, and it is the package constant
``LATENCY``, the same in every channel. The spare cycle is kept for a third FIR
stage if placed timing needs one. ``ddc_valid`` of word n follows
``cap_valid`` of word n+1 by four cycles.


Converter FIFO
--------------

Each partition holds a Gray-pointer FIFO of 16 words of 48 bits, written on
``dclk`` and read on ``core_clk``. The converter word is captured on the
falling edge of ``dclk`` by registers at the partition's south edge and written
into the FIFO on the next rising edge. The 5-bit pointers cross through
two-flop synchronizers.

The write side writes every valid word unless the fill it sees (its write
pointer less the synchronized read pointer) is 16. The read side waits until
the fill it sees is 8 or more and then pops one word every cycle. If it finds
the FIFO empty while running, it raises underflow and waits for 8 words again.

A word that finds the FIFO full is dropped and raises overflow, and the FIFO
then restarts as from reset. The write side drops every word from the
overflow on. The read side stops taking words in the cycle in which it raises
the overflow pulse, asks the write side to stop writing, and discards every
word until the write side has answered and the FIFO is empty. It then lets
the write side go on and waits for 8 words, as after reset. The request and
its answer are levels through two-flop synchronizers, and both pointers move
by at most one word a cycle throughout. The top sends the same restart on
every clock switch, as a write to coefficient address 31, because the pause
of ``core_clk`` leaves the FIFO fuller than a start does. After an overflow
or a switch the FIFO therefore runs with the fill and margins of a start.

An overflow, an underflow or a restart loses samples but never reorders them.
The overflow and underflow reach the partition's ports as one-cycle
``core_clk`` pulses, and the top holds them in ``STATUS``.

Sizing
~~~~~~

Each side sees the other's pointer late. A pointer change is captured by the
first synchronizer flop at the next receiving edge, a fraction f of a cycle
later, and used one edge after the second flop, so each lag is 2 + f cycles.
``dclk`` and ``core_clk`` run at the same frequency with unrelated phase, so
the two fractions add to one cycle whatever the phase, and the two lags add to
about five cycles.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Words
   * - Fill seen by the read side when it starts
     - 9
   * - True fill in steady state (9 plus the one or two words written since
       the read side sampled the write pointer)
     - 10 to 11
   * - Fill seen by the write side (true fill plus the one or two words read
       since the write side sampled the read pointer)
     - 12 or 13
   * - Margin to full on the write side
     - 3 or more
   * - Margin to empty on the read side
     - 9

Steady state therefore never reaches full or empty at any ``dclk`` phase, and
the margins also absorb slow phase wander. With eight words and a start at four,
the write side would see the FIFO full as soon as the read side started.

The read side takes one word every cycle once it runs, so every word that the
converter skips lowers the fill for good. Nine skipped words since the last
start empty the FIFO. The converter must deliver a valid word every cycle in
steady state.


Calibration loop
----------------

A channel's window passes through capture, reference, accumulation and update.
Only one channel accumulates at a time, because the reference stream is shared.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Leaves when
   * - IDLE
     - 0
     - firmware arms the channel
   * - CAPTURE
     - 1
     - both memories hold 256 words
   * - HELD
     - 2
     - a stream for the channel with a matching stamp begins
   * - ACCUMULATE
     - 3
     - the stream ends, and for a passing window the statistics pass ends
   * - COMMIT
     - 4
     - the totals and the tap increments are written, or the window is
       discarded, after which the channel returns to IDLE, or to CAPTURE if
       auto re-arm is set

Capture
~~~~~~~

An arm starts capture at the next valid ``cap_data`` word. The top writes 256
valid capture words into the channel's input memory (``u_sram_in0`` to
``u_sram_in3``) at addresses 0 to 255. It writes the output words of the same
valid-word indices, counted on ``ddc_valid``, into the output memory
(``u_sram_out0`` to ``u_sram_out3``), so address i of both memories holds the
same sample times. The window is held when both memories are complete.

Each channel keeps a 48-bit stamp, the count of valid capture words since
reset. The first valid word after reset has index 0, and the window's stamp is
the index of its first word. Because the stamp counts words, not cycles, a gap
in the samples never shifts a later window against its reference. The count is
kept as two 24-bit halves, and the carry out of the low half is registered
before the upper half takes it. The stamp takes the upper half plus any carry
still in that register, so it always holds the true count.

A window is marked bad if any of these happens from 8 core cycles before its
first word is captured until it is committed or discarded:

- an overflow or underflow pulse of its channel's FIFO
- a clock switch, seen in ``core_clk`` as a change of the mux's open-gate status
- an offset or gain write, load or add, to its channel

The eight cycles cover words that had already passed the offset stage when a
write landed. Tap writes do not mark a window, because the taps act after the
capture point.

A FIFO pulse or a clock switch also opens a gap, which marks every window
whose first word is captured while it is open. The gap closes on the first
word captured more than ``GAP_CYCLES`` = 12 core cycles after the capture
control takes the FIFO pulse or sends the restart that the switch calls for.
The FIFO stops reading in the cycle of its pulse or one cycle after the
restart reaches it, so the last word read before the gap is captured at most
6 cycles after that point, and the next word is read only after the restart
has waited for 8 words. The gap therefore closes on the first word read after
it, and every window that holds a word on either side of it is marked. A bad
window is accumulated like any other and then discarded.

Accumulation
~~~~~~~~~~~~

The reference arrives as 256 beats, beat b holding r for sample times 4b to
4b+3 of the window. Accumulation runs in two passes over the window.

During the stream, for each beat the top reads word b of the output memory and
word b+1 of the input memory, forms the error per lane, adds the gradients and
the sum of ``|e|``, and writes the beat's four reference samples over word b of
the output memory in the same read-before-write access. After a stream that
ended on beat 255 with its parity passed and its window not marked bad, a
statistics pass takes x from the input memory and r from the output memory
back, one lane of one word per cycle in the order s = 0 to 1023 (1,024
cycles), and adds the offset and gain sums. Each word is read once and held
for its four lanes, as described under Channel ports. A stream that fails
skips the pass. For lane k and sample s = 4b+k:

.. code-block:: text

   stream pass
   e        = y[s] - r[s]                                       17 bits
   sgn      = +1 if e > 0, -1 if e < 0, 0 if e = 0
   G[k][j] += sgn * x[s + C - j]   for j = 0 .. TAPS-1, only if 0 <= s + C - j <= 1023
   abs_err += |e|                  over every lane

   statistics pass
   if |r[s]| >= THRESHOLD:
       count[k] += 1
       sx[k]    += x[s]
       sr[k]    += r[s]
       srr[k]   += r[s] * r[s]
       sxr[k]   += x[s] * r[s]

The window accumulators are cleared at the first beat. The input memory is read
one address ahead and the two words before it are kept, so the gradient sees
the same three-word window as the FIR. Terms outside the 256 captured words are
left out. Every accumulator adds once per cycle in a single-cycle loop, built
from carry-propagate adders of at most 48 bits fed by registered products.
For the gradients, the sign of e selects x, -x or 0 for every tap of its lane
one cycle ahead, so each gradient adds a registered 13-bit operand, and the
first beat loads that operand in place of a cleared sum.

The second pass keeps one squarer and one multiplier where a full-rate pass
would need four of each and twenty accumulators, which put the top's own logic
over its size limit at synthesis. It costs about 1,070 cycles per passing
window, during which ``ref_tready`` is low. A window round of all four channels
still takes about 5 us, far below the rate at which the skew and gain drift.

Commit
~~~~~~

A window passes when its stream is complete, the decoder's parity flag passed
and the window is not marked bad. On a pass the twenty window sums are added,
saturating, into the channel's 48-bit totals. Then, if tap update is enabled
for the channel, the top writes ``4 * TAPS`` increments through the ``cfg``
port in the order k = 0 to 3, j = 0 to ``TAPS - 1``, zeros included:

.. code-block:: text

   inc[k][j] = clamp16(-round(G[k][j] / 2^MU))
   round(v / 2^m) = (v + 2^(m-1)) >>> m  for m >= 1, and v for m = 0

The clamp matters. A gradient of -2^19 at ``MU`` = 4 gives +32,768, which would
wrap to -32,768. A failed window is discarded. The sum of ``|e|`` is kept for every
stream that ended correctly, passed or not.

Each channel keeps its twenty totals in a ring of registers that turns only
while a commit writes it. One adder serves all channels and takes one total
per cycle through four stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Read
     - the total and its window sum are registered, a cleared channel reading
       as zero
   * - Low add
     - bits 23 to 0 are added and the carry is kept
   * - High add
     - bits 47 to 24 are added with the carry, one bit wider
   * - Write
     - the sum is saturated to 48 bits and written at the tail of the ring,
       and a saturation sets the channel's flag

The ring turns two cycles behind the reads, so from the fourth read on the
next total stands three places from the head. A commit holds the channel's
totals for 22 cycles, from its first add to its last write. The commit is
reported done after the last read, so the window can finish while its last two
totals are still being written. A snapshot of that channel waits for them.

Firmware reads the totals through a snapshot, which copies all twenty totals of
one channel into read registers in one cycle between window adds and clears
them if asked. Totals saturate rather than wrap and flag it. Firmware solves
each sub-ADC's gain and offset from the copy and writes them, as described in
the Integration Notes.


Channel ports
-------------

The top's logic is split by data flow. The logic that serves one channel sits
in one module, ``channel_port``, instantiated once per channel as
``g_channel[c].u_port``. It holds the channel's capture control, its
coefficient port arbiter and the registers on the channel's side of every
interface. Synthesis keeps it as its own hierarchy (``keep_hierarchy``), so the
flow can place each copy in the logic channel between the channel's memory
pair. The partitions (``u_channel0`` to ``u_channel3``) and the memories
(``u_sram_in0`` to ``u_sram_out3``) stay at the top level under their own
names. The shared logic, which is the APB slave, the register file, the
reference receiver, the clock mux, the reset synchronizers, the statistics
engine, the totals, the commit control and the tap sequencer, is placed in the
west region.

Every signal between the west region and a channel port leaves a register and
arrives at a register with no logic between, in both directions. A crossing
therefore has a whole cycle for up to about 300 um of wire, from the west region
to the far end of channel 3. The read bus is the one exception. Between its
registers a word passes an AND and an OR gate in its own port and one OR gate
in each port west of it, as described under Read bus below. Inside the port, the partition outputs that the
top reads (``cap_data``, ``cap_valid``, ``ddc_data`` and ``ddc_valid`` as the
capture sees them, the FIFO flags and ``cfg_rdata``) are registered before any
logic. The ``cfg`` bus leaves the arbiter's registers in the port, and the
memory pins are driven by the port's registers through the selection between
a capture write and a read. The ``ddc0_data`` to ``ddc3_data`` outputs come
straight from the partitions.

.. list-table:: Registers on each path
   :header-rows: 1

   * - Path
     - Registers added
     - Cycles seen by the logic around it
   * - Partition outputs, clock switch and offset or gain writes into the
       capture
     - 1, on all of them
     - none, since they move together
   * - Memory read, from the request to the word at the engine
     - 3 (west, port, and west again)
     - 5 cycles, against 2 before, so every beat signal to the engine is
       delayed by 3 cycles
   * - ``ARM`` and the receiver's accept into the window state
     - 1 (port)
     - none seen by firmware
   * - Commit begin and finish into the window state
     - 2 (west and port)
     - the channel leaves ACCUMULATE or COMMIT two cycles later
   * - Window state, bad mark, stamp and FIFO flags to the west
     - 1 (west), behind the port's own registers
     - 1
   * - Firmware coefficient access
     - request and done each cross as one registered pulse
     - 3 more core cycles for a read, 5 for a write
   * - Tap burst
     - request, grant and data each cross through 2
     - the burst reaches the partition 6 cycles later

The statistics engine expects a word two cycles after it asks for it, which a
five-cycle read cannot serve on demand. The top therefore fetches each word of
a pass ahead of the engine. It fetches word 0 of both memories when the pass is
started, and word a+1 when the engine asks for word a the second time. The
port's read registers load only when their own read returns, so each word stays
in place for the engine's four requests, one for each lane, and the next word
replaces it in the cycle after the engine has taken the last lane. The engine
takes ``pass_start`` one cycle late, so its first request comes at least
three cycles after word 0 was fetched. The fetch relies on the engine reading
each word on four cycles in a row, from word 0 up, and an assertion in
``weaver_cal`` checks this.

The reference receiver checks a stream's first beat against the windows held
at that time. A window's state returns from its port three cycles after the
receiver accepts it, so the top hides the window from the receiver for the two
cycles after the accept, and a stream that follows a misframed one at once
cannot take the same window twice.

Read bus
~~~~~~~~

The memory words return to the west region on one bus shared by the four
channels, 48 bits from the input memories and 64 bits from the output
memories. The bus enters channel 3's port as zeros and runs west through the
ports in channel order. Each port ORs in its held read word, ANDed with a
registered flag, and passes the result to the port on its west. Channel 0's
port drives the bus into the landing registers in the west region
(``input_word`` and ``output_word``), which feed the error and statistics
engine. The engine therefore takes one word of each kind and selects no
channel.

Each port keeps one flag for its input word and one for its output word.

.. list-table:: Bus flag of a port, for each memory kind
   :header-rows: 1

   * - Event in the previous cycle
     - Flag
   * - The port's own read returned
     - set
   * - A read of another channel returned
     - cleared
   * - Core reset asserted
     - cleared
   * - None of these
     - held

The top sends ``any_input_read`` and ``any_output_read`` to every port with
each read, through the same registers as the read itself, so a port sees
another channel's read return in the same cycle as that channel's port does.
The most recently read word of each kind is thus the only one on the bus. A
stream beat's words are taken in the cycle after they return. A statistics
pass reads no other channel, so its word stays on the bus until the next
fetch returns. The flags are cleared by the core reset, because a word held
from before a reset must never merge into a later read of another channel.

The bus relies on no two channels reading the same kind of memory in one
cycle. The reference receiver's prefetch for a new stream never meets the
last input read of the previous one, pass fetches never meet stream reads,
and an assertion in ``weaver_cal`` checks both kinds on every cycle.


Memories
--------

The eight memories are the kit's ``fakeram_256x64`` (256 words of 64 bits,
16.72 by 42 um, signal pins on the left edge on M4) behind the wrapper
``sram_256x64``, whose macro instance is ``u_macro``. An input memory uses 48
bits of each word. An output memory holds 56 bits of corrected samples
after capture and the 64 reference bits after the stream. The kit's behavioural model ORs a
write into the old word, so the project keeps its own model of the macro and
names it in the sign-off configuration. The Liberty view exists only at the
typical corner, so it is used with a 10% derate, and every figure that depends
on it (memory timing, memory power and the drop over the memory band) is an
estimate.


Clocks, resets and modes
------------------------

There are three modes: ``wb`` (functional wideband), ``nr`` (functional
NR-aligned) and ``shift`` (scan shift). Each has its own SDC, and the same
clock names are used in all three.

.. list-table:: Clock periods by mode
   :header-rows: 1

   * - Clock
     - Source
     - ``wb``
     - ``nr``
     - ``shift``
   * - ``clk_wb``
     - port, west
     - 941.176 ps
     - 941.176 ps
     - not used
   * - ``clk_nr``
     - port, west
     - 1017.253 ps
     - 1017.253 ps
     - not used
   * - ``core_clk``
     - generated on the test mux output
     - from ``clk_wb``
     - from ``clk_nr``
     - from ``scan_clk``, 10 ns
   * - ``dclk0`` to ``dclk3``
     - ports, south
     - 941.176 ps
     - 1017.253 ps
     - replaced by ``scan_clk``
   * - ``pclk``
     - port, west
     - 10 ns
     - 10 ns
     - replaced by ``scan_clk``
   * - ``scan_clk``
     - port, west
     - not used
     - not used
     - 10 ns
   * - ``core_clk_north``, ``core_clk_west``
     - forwarded ``core_clk``
     - as ``core_clk``
     - as ``core_clk``
     - as ``core_clk``

``clk_wb`` and ``clk_nr`` are asynchronous to each other and physically
exclusive past the mux. Both are defined in every functional mode, because the
mux's own synchronizers run on them.

Clock mux
~~~~~~~~~

The glitch-free mux ``clock_mux`` holds one clock gate (``clock_gate``, one
ICG cell with its scan enable tied low) on each PLL clock and joins the gated
clocks with a NOR cell (``clock_nor2``). Each gate's enable comes from a
two-flop synchronizer on the falling edge of the gate's own clock, and it is
released only after the other side's open status, also synchronized on the
falling edge, shows that gate closed. An enable that changes on the falling
edge settles during the low phase, so each gate starts and stops only on whole
pulses and the two never overlap. A test mux (``clock_inverting_mux2``, one
AND-OR-invert cell with the scan clock inverted at its input) follows, turns the
joined clock upright again and selects ``scan_clk`` when ``test_mode`` is high.
Its output is ``core_clk``. The join and the mux are both inverting because each
cell's rising output is the slower one. In two inverting stages the slow edges
fall on opposite edges of ``core_clk`` and largely cancel, where an OR cell
delays every falling edge of the clock alone.

The select is the APB register ``CLK_SEL``, synchronized inside the mux. The
two open-gate bits are synchronized into ``pclk`` for ``CLK_STATUS`` and into
``core_clk``, where a change marks the active windows bad. If firmware selects
a PLL clock that is not running, ``core_clk`` stops. The APB time-out then ends
the core access, and firmware can select the other clock again. During a switch
``core_clk`` pauses for a few cycles of each PLL clock, and no pulse, high or
low, is shorter than half a wideband period.

Each ``dclk`` and ``pclk`` passes through its own test mux at the top, which
selects ``scan_clk`` in ``shift``.

Case analysis
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Held by case analysis
     - Reason
   * - ``wb``
     - NR gate enable 0, ``test_mode`` 0, ``scan_en`` 0
     - Only ``clk_wb`` reaches ``core_clk``. The WB gate's enable is left free,
       because OpenSTA passes no rising edge through an ICG whose enable is
       held at 1.
   * - ``nr``
     - WB gate enable 0, ``test_mode`` 0, ``scan_en`` 0
     - Only ``clk_nr`` reaches ``core_clk``, for the same reason.
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - Every test mux selects ``scan_clk``, the chains shift, and the reset
       synchronizers' outputs are forced inactive.

The SDC creates ``core_clk`` as a combinational generated clock on the test mux
output in all three modes.

Resets
~~~~~~

No ASAP7 scan flop has an asynchronous reset, so every reset is synchronous
inside its domain. Only the reset synchronizers (``reset_sync``, asynchronous
assert and two-flop release, output forced inactive when ``test_mode`` is
high) and the mux's own synchronizers reset asynchronously, and they are left
out of the scan chains.

.. list-table::
   :header-rows: 1

   * - Reset
     - Path
     - Clears
   * - ``rst_n``
     - ``reset_sync`` on ``core_clk``, then one registered ``core_rst_n`` per
       partition and one for the top
     - the core and every register of the partitions' core domain
   * - ``rst_n``
     - raw into each partition, then ``reset_sync`` on its ``dclk``
     - the capture registers and the FIFO's write side
   * - ``rst_n``
     - ``reset_sync`` on ``pclk``
     - ``CLK_SEL`` (back to ``wb``), the request toggle, the held request and
       the time-out state
   * - ``presetn``
     - ``reset_sync`` on ``pclk``
     - the rest of the APB slave

``presetn`` leaves ``CLK_SEL`` alone, so a bus reset never changes the clocking
under traffic. The Interface document gives the outcome of each reset alone at
every port.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every crossing runs from a few named registers to a synchronizer's first
stage, or from held words to the registers that load them once the
synchronizer has passed their toggle or pointer. The partition's registers
lie under ``u_fifo`` in each ``u_channelN``.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
     - Launching registers
     - Capturing registers
   * - ``dclkN`` to ``core_clk``
     - Gray write pointer through a two-flop synchronizer
     - ``u_fifo.write_gray``
     - ``u_fifo.u_sync_write_gray.first_stage``
   * - ``dclkN`` to ``core_clk``
     - FIFO words, read only at addresses that the synchronized write
       pointer covers
     - ``u_fifo.storage``
     - ``u_fifo.read_data``
   * - ``dclkN`` to ``core_clk``
     - overflow toggle through a two-flop synchronizer, turned into a
       one-cycle pulse
     - ``u_fifo.overflow_toggle``
     - ``u_fifo.u_sync_overflow.first_stage``
   * - ``dclkN`` to ``core_clk``
     - restart acknowledge level through a two-flop synchronizer
     - ``u_fifo.restart_acknowledge``
     - ``u_fifo.u_sync_restart_acknowledge.first_stage``
   * - ``core_clk`` to ``dclkN``
     - restart request level through a two-flop synchronizer
     - ``u_fifo.restart_request``
     - ``u_fifo.u_sync_restart_request.first_stage``
   * - ``core_clk`` to ``dclkN``
     - Gray read pointer through a two-flop synchronizer
     - ``u_fifo.read_gray``
     - ``u_fifo.u_sync_read_gray.first_stage``
   * - ``pclk`` to ``core_clk``
     - request toggle through a two-flop synchronizer
     - ``u_apb.request_toggle``
     - ``u_registers.u_request_sync.first_stage``
   * - ``pclk`` to ``core_clk``
     - request held stable from before the toggle flips until the
       acknowledge
     - ``u_apb.request_write``, ``request_address``, ``request_data``
     - ``u_registers.command_write``, ``command_word``, ``command_data``
   * - ``core_clk`` to ``pclk``
     - acknowledge toggle through a two-flop synchronizer
     - ``u_registers.acknowledge_toggle``
     - ``u_apb.u_acknowledge_sync.first_stage``
   * - ``core_clk`` to ``pclk``
     - response held stable until the next request
     - ``u_registers.response_data``
     - ``u_apb.prdata``
   * - ``CORE_READY``, ``core_clk`` to ``pclk``
     - two-flop synchronizer
     - ``u_registers.core_ready``
     - ``u_apb.u_core_ready_sync.first_stage``
   * - ``CLK_SEL`` to the gate enables
     - two-flop synchronizers on each PLL clock's falling edge
     - ``u_apb.clk_sel``
     - ``u_clock_mux.u_wb_select_sync.first_stage``,
       ``u_clock_mux.u_nr_select_sync.first_stage``
   * - open-gate status, between the PLL clocks
     - two-flop synchronizers on the falling edge
     - ``u_clock_mux.wb_open``, ``u_clock_mux.nr_open``
     - ``u_clock_mux.u_nr_status_sync.first_stage``,
       ``u_clock_mux.u_wb_status_sync.first_stage``
   * - open-gate status to ``pclk`` and ``core_clk``
     - two-flop synchronizers
     - ``u_clock_mux.wb_open``, ``u_clock_mux.nr_open``
     - ``u_apb.u_gate_status_sync.first_stage``,
       ``u_gate_status_sync.first_stage``
   * - ``rst_n``, ``presetn``
     - reset synchronizers
     - the ports
     - the reset synchronizers and the clock mux's flops

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of
0.9 ns, with ``set_false_path -hold``, from its launching registers to its
capturing registers. The bound keeps a Gray pointer's or a held bus's bits
within one wideband period of each other. Because every exception names
its registers, a path between two clocks that the table does not list is
timed as a synchronous path and shows up in the timing reports. The open
state of the gate whose clock feeds ``core_clk`` in a mode (``wb_open`` in
``wb``, ``nr_open`` in ``nr``) reaches the core's status synchronizer on a
timed half-cycle path. The resets are bounded from their ports, as
asynchronous inputs.

The flow SDCs, ``constraints/weaver_cal.sdc`` and
``constraints/cal_channel.sdc``, keep these bounds from clock to clock,
which is enough for placement and repair. The mode SDCs, which sign-off
reads and from which the hand-off SDCs are written, scope them to the
registers. In the netlists, synthesis names the held write flag and data
``u_registers.coefficient_write`` and ``u_registers.coefficient_data``,
after the outputs that they drive, and it keeps bit 4 of a pointer in
either its Gray or its binary register (``read_pointer[4]``), since the two
are equal. The mode SDCs use these names and take bit 4 from either
register.

In ``shift`` the APB slave and the core shift on the same ``scan_clk``, and
so do a partition's ``dclk`` and ``core_clk`` registers, but their trees
reach the two sides of a crossing several hundred ps apart. The crossings
keep the same exceptions there, although each is then a path inside one
clock. Every capturing register in the table is either a scan flop, which
loads its scan input while ``scan_en`` is 1, or an unscanned synchronizer
stage whose fanout ends only on the data pins of such scan flops. Nothing
that a capturing register takes during shift can therefore reach a chain
or ``scan_out``. ``make check-shift-crossings`` checks this on the routed
netlist of each level with ``scripts/shift_crossings.py``.


Floorplan
---------

The partition outline is derived from its cell estimate. The 26,000 cells
split into about 2,300 flops, each a scan flop of 0.3645 um2 (838 um2), and
23,700 other cells (1,896 um2), 2,734 um2 in all. The clock tree, hold buffers
and timing repair add between 8 and 24% to that, and the outline allows about
15%, or 3,140 um2 of placed cells. At 62% utilization this needs 5,070 um2, so
the partition is about 71 um square. A 66 um outline would already be at 63%
before any tree or repair cell.

The top's outline follows from the partitions:

.. list-table::
   :header-rows: 1

   * - Direction
     - Parts
     - Size
   * - West to east
     - 50 um west region, four 71 um partitions, three 8 um channels
     - 50 + 4 x 71 + 3 x 8 = 358 um
   * - South to north
     - 4 um strip, 71 um partition row, 8 um channel, 42 um memory band
     - 4 + 71 + 8 + 42 = 125 um

The top is therefore about 358 by 125 um, close to three times as wide as it is
tall. The channels between partitions carry no cells and stay within the
10 um limit.

The strip along the south edge holds the input buffers and the ``dclk`` test
muxes. Above it the four partitions stand in channel order from west to east,
each directly above its converter's pins. Above each partition stands its
memory pair, the input memory mirrored so that both pin edges face a 12 um
logic channel between them, where the channel's capture and read pipeline sit.
A pair is 16.72 + 12 + 16.72 = 45.44 um wide, which leaves about 25 um of the
71 um column for the channel's ``ddc`` bus to run north to the output buffers
on the north edge. The 8 um channel along the partitions' north edges carries
the shared 112-bit read bus west from the memories to the error and statistics
engine and the ``cfg`` buses east from it. The west region holds the APB
slave, the reference stream registers, the clock muxes, the reset
synchronizers and that engine. The top's own 16,000 cells, at the partitions'
mean cell area of 0.105 um2 and with the same 15% growth, take about 1,930 um2,
or 3,100 um2 at 62%, which leaves half of the 6,250 um2 region for the
converging buses and the pin buffers.

Inside a partition the data flows from south to north. The FIFO's write side
sits along the south edge beside the ``adc`` pins, then the offset and gain
stages, the FIR in the middle and the output registers along the north edge.
The partition has 50 signal pins on its south edge and 159 on its north edge.
The top has 224 on its west edge, 229 on its north edge and 200 on its south
edge.

.. list-table:: Layer use
   :header-rows: 1

   * - Layer
     - Use
   * - M1 to M6
     - partition routing, partition supply straps on M5 and M6, partition
       supply pins on M6
   * - M1, M5, M6 in the top's own rows
     - followpins and straps, as in a partition
   * - M5, M6 over each memory
     - a macro grid whose M5 straps cross the memory's M4 supply pins
   * - M7
     - top routing, and the top's straps joining M8 to the M6 below
   * - M8, M9
     - power mesh fed from the bumps

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit ``fc31a02`` with the outlines below. The core
of each level keeps a margin of 0.54 um (two rows) inside its die, and all
sizes are multiples of the 0.054 um site and the 0.27 um row.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Core area (um2)
   * - ``cal_channel``
     - 73.71 x 73.71
     - 5,433.2
     - 72.63 x 72.63
     - 5,275.1
   * - ``weaver_cal``
     - 383.562 x 127.44
     - 48,881.1
     - 382.482 x 126.36
     - 48,330.4

The partition outline follows from its placed cells. The synthesized
partition placed 3,272 um2 of cells, 62.0% of its core, and the routed
partition holds 3,373 um2, or 64.0%, with the clock tree, hold buffers and
repair (the partition's third routed run, runs/17_partition_route.rst). A 71 um
outline would have put the placed cells at 66.8%.

The top's outline follows from the partitions and the memories:

.. list-table::
   :header-rows: 1

   * - Direction
     - Parts
     - Size (um)
   * - West to east
     - west region, four partitions, three channels, east margin
     - 63.936 + 4 x 73.71 + 3 x 7.938 + 0.972 = 383.562
   * - South to north
     - strip with margin, partition row, gap, memory band, strip with
       margin
     - 4.05 + 73.71 + 4.32 + 42.0 + 3.36 = 127.44

Each partition's west edge lies on a multiple of 0.432 um, the least common
multiple of the 0.054 um site and the 0.048 um pitch of M4 and M5, so that
its pins stand on the top's routing tracks. The column pitch is therefore
81.648 um, and the channels between partitions are 7.938 um wide. The
memory band starts at 82.08 um, a multiple of 2.16 um, the least common
multiple of the row and the M4 pitch, so that the memories' M4 pins stand
on tracks too.

The west region is 64 um wide rather than the planned 50 um, because the
top's own logic came out at about 5,900 um2 at global placement, three
times the estimate above. The placed top keeps every cell other than a
channel's capture and read pipeline, its port buffers and the ``dclk`` test
muxes in the west region, where the cells fill about 65% of the rows. The
channels' pipelines sit in the strip under their memories and in the 12 um
logic channels. The rows of the corridors east of each memory pair and of
the south strip carry only port buffers, so they are closed to placement
but kept, and the top is not made narrower.


Power grid
----------

The block is fed from bumps on M9, about 40 um apart for each rail and
staggered, with a closer pitch over the memory band. The static drop limit of
3% per rail is shared between the levels, because a partition's drop adds to
the top's at its supply pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Drop budget
   * - Top, bumps to the partition supply pins and the top's own cells
     - 2.0%
   * - Partition, supply pins to its cells
     - 1.0%

Each memory is taken at 4 mW, so 8 mW sits in each 71 by 42 um column, 2.7
W/mm2 from the memories alone and about 3.2 W/mm2 with the logic channel. The
whole block is estimated at about 80 mW, 1.8 W/mm2 on average over the 358 by
125 um outline. Drop scales with power density and with the square of the bump
pitch. Scaled from a grid that drops about 2.7% at 1.6 W/mm2 with 50 um bumps,
the memory band at 40 um comes to about 3.5% if each bump enters as one point,
which fails the top's share. The sign-off configuration therefore enters each
bump as points along the M9 straps under its 16 um pad, because the current
enters along the whole pad, and the band gets the closer bump pitch. These drop
and power figures are estimates.

In run 38, with M8 and M9 on a 20 um pitch, the top dropped 2.10% on
``VDD`` and 2.04% on ``VSS`` at the two east memories. By the currents of
that run and the sheet resistance, the M9 strap from the last ``VDD`` bump
row and the one M8 strap over the band gave about 13 of the 14.7 mV, so
M8 and M9 now repeat every 10 um. The bumps keep their places, since the 10
um pitch keeps every strap of the 20 um one.


Clock tree
----------

``core_clk`` leaves the mux in the west region and runs on one buffered trunk
to the point above the channel between the second and third partitions,
midway between the four partitions' clock pins. There it splits into a balanced tree to the four partitions' ``core_clk``
pins, each at the middle of its partition's north edge, and to the top's own
sink groups. The top's branches are delayed to match the partitions' internal
insertion, which the partitions' timing views give. The forwarded clocks
``core_clk_north`` and ``core_clk_west`` are branches of the same tree.

Every buffer delays the falling edge a little more than the rising one,
and more so behind a slow edge, which shortens the clock's low phase. To
keep the low phase near half a period at the partition pins and the
forwarded clocks, the tree's wires are buffered every 90 um, and the
branch to each of those pins starts with a pair of inverters, so that its
long wire carries the clock inverted and the cell at its far end delays
the rising edge instead. The mux itself is built from inverting cells for
the same reason (Clock mux).

Each ``dclk`` runs from its south pin through its test mux in the strip to the
partition directly above, and ``pclk`` stays within the west region.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion
     - Skew
   * - ``core_clk``, from the block pin through the mux and the partition pins
     - at most 600 ps
     - at most 100 ps across the block, 80 ps inside a partition
   * - ``dclk0`` to ``dclk3``, from the block pin
     - at most 350 ps
     - at most 80 ps
   * - ``dclk`` inside a partition, at SS
     - 130 ps to 290 ps
     - at most 80 ps

The window inside the partition comes from the falling-edge capture and is
derived under Timing budgets. The partition's tree alone reaches its
registers 89 to 115 ps after the pin at SS, so the flow puts three buffers
between the ``dclk`` pin and the root of the tree, which brings the
insertion to 163 to 200 ps at SS and 89 to 109 ps at FF (after the tree,
estimated wires).


Timing budgets
--------------

All targets hold at SS, 0.63 V, 100 C with 5% OCV derate, and hold also holds
at FF. Setup uncertainty is 30 ps and hold uncertainty 10 ps. A scan flop's
setup is about 30 ps and its clock-to-output about 90 ps at SS. Port budgets
are against the mean clock arrival at the registers, except the converter
inputs, which are against the ``dclk`` pin.

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation
     - Left for logic and wire
   * - Register to register, ``wb``
     - 941 ps less 30 uncertainty, 30 setup and 90 clock-to-output leaves
       791 ps. The 5% derate on about 940 ps of derated delay costs 47 ps.
     - about 740 ps
   * - Register to register, ``nr``
     - 1017 ps, the same way
     - about 815 ps
   * - ``ref_`` inputs to a register
     - 941 ps less the 500 ps input delay and 30 ps uncertainty
     - about 410 ps for buffer, wire and setup
   * - ``ref_tready`` from a register
     - 941 ps less the 500 ps output delay, 30 ps uncertainty and 90 ps
       clock-to-output
     - about 320 ps
   * - Partition output register to ``ddc`` pin
     - 941 ps less the 380 ps output delay, 30 ps uncertainty and 90 ps
       clock-to-output leaves 441 ps, less 5% derate
     - about 420 ps

The FIR's two compression stages and its final add are sized to the 740 ps
stage, which still holds for ``TAPS`` = 5. The ``ref_`` signals are
registered in the west region right at the edge, because only about 400 ps
remain. The ``ddc`` outputs come straight from the partition's output
registers, and the 420 ps covers the partition edge, about 60 um of top wire
and the output buffer. APB runs at 10 ns with 5 ns budgets each way, and the
scan ports have 3 ns each way in ``shift``.

The converter data changes between 60 and 420 ps after the rising ``dclk`` edge
at the block pin and is captured on the falling edge, 470.6 ps after the
rising edge in ``wb``. The partition's constraints widen the window to 0 and
450 ps at its own ``dclk`` pin, because the top's input buffer adds up to
30 ps to the data and no credit is taken for the top's test mux and buffer on
the clock.

Setup at SS sets the least insertion. On the placed partition the slowest
input, ``adc_valid`` through its buffer and the reset gate of
``capture_valid``, reaches the register 122.8 ps after an ideal falling edge
less setup and 30 ps uncertainty. The capture edge must therefore come at
least 123 ps after the pin, or about 130 ps of propagated insertion once the
5% early derate on the capture clock is counted.

Hold at FF sets the most. The old data holds until the next rising edge at
the partition pin, 470.6 ps after the falling edge, so hold passes for an
insertion up to about 450 ps less the register's hold time and 10 ps
uncertainty. The block's own limit of 350 ps from the block pin binds first.
The top's part of the path, the south pin, the test mux and a buffer in the
strip, is budgeted at 60 ps, which leaves at most 290 ps inside the
partition.

In ``nr`` the half period is 508.6 ps, which adds 38 ps to the setup margin,
so ``wb`` binds. A rising-edge capture would need its insertion under about
75 ps at FF, or hundreds of hold buffers.

Until the tree exists, the flow's constraints give the partition's ``dclk``
registers 150 ps of ideal latency on their clock pins, so that placement
sees the capture as the tree will time it. The setting is guarded by
``clock_tree_built`` and is dropped after the tree, and no sign-off mode
reads it.


Scan
----

Every flop except the synchronizers is a scan flop, in chains of at most about
1,000 flops. The falling-edge capture flops use the kit's falling-edge scan
flop. Each partition has its own three chains, with ports declared in its RTL.
Chain 0 holds the ``dclk`` flops, falling-edge flops first, and chains 1 and 2
hold the ``core_clk`` flops. The top has twelve chains of its own: chain 0
holds the ``pclk`` flops and chains 1 to 11 its 10,400 or so ``core_clk``
flops, under 1,000 a chain. The RTL ties
``scan_out`` to 0 and the flow stitches the chains.

A chain never passes from one clock tree to another without a lockup latch,
because in ``shift`` the trees are fed from one ``scan_clk`` through different
insertion delays. A chain that holds falling-edge and rising-edge flops of one
tree has its falling-edge flops first, so that each bit moves one place per
cycle.

In ``shift`` every clock is ``scan_clk`` at 10 ns, ``scan_en`` and
``test_mode`` are 1, and the reset synchronizers' outputs are forced inactive.


Threshold voltage use
---------------------

SLVT cells are kept for timing repair only. Their count is held to at most 25%
of the placed cells.


Verification and sign-off
-------------------------

The specification and a bit-exact Python model of the data path and the
calibration loop come before the RTL. The self-checking top-level testbench is
written from the specification and checks against the model. It has a
watchdog, at most twelve runs and takes under 40 seconds in all.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - Reset and pass-through
     - outputs known after reset, pass-through with reset coefficients,
       latency
   * - Sustained workload
     - four channels at full rate with the loop running, prints
       ``FIGURE samples_per_cycle``, gives the activity for power
   * - Converter phases
     - several ``dclk`` phases, no FIFO flag in steady state; all four
       converters paused at chosen FIFO write pointers, each channel's
       underflow bit set and cleared alone
   * - Calibration
     - tap increments, totals and ``ABS_ERROR`` bit for bit, first and last
       beats, full-scale gradient at ``MU`` = 0
   * - Snapshots
     - totals read while windows pass, snapshots just before and during a commit
   * - Coefficient collisions
     - firmware loads, adds and reads against tap bursts, offset and gain
       writes around a window
   * - Reference errors
     - wrong channel, stale stamp, early and missing ``ref_tlast``, parity
       fail, ``STREAM_ERRORS`` held at 0xFFFF once saturated
   * - Resets alone
     - ``rst_n`` alone and ``presetn`` alone in mid-traffic, in both functional
       clocks, and an access in the first cycle after each
   * - Clock switch
     - ``wb`` to ``nr`` and back under traffic, pulse widths, taps and totals
       kept, windows across the switch dropped, later windows aligned
   * - Stopped clock
     - selecting ``clk_nr`` while it is stopped, the time-out and the recovery,
       and a short ``rst_n`` pulse at the edge at which the FIFOs take an overflow
       on the resumed clock, with ``STATUS`` clear after it
   * - Saturation
     - coefficients, increments and totals at their limits
   * - Resets and gaps (``presetn_core_access``, ``ref_tready_reset``,
       ``gap_windows`` and ``switch_fifo_level`` in one simulation)
     - no core request from the bus lines once ``presetn`` asserts during a
       core access; ``ref_tready`` low at every edge at which the reference
       receiver is in reset; every window that holds a word on either side of
       a FIFO gap, after a clock switch or an overflow, marked bad and
       discarded; the FIFO fill after a switch within a word of the fill
       after reset, and no flag under 400 ps of slow ``dclk`` phase wander

In every run the scoreboard follows each channel through lost words, and a
loss must come with the pause of a FIFO restart, a gap of at least 8 cycles
between the valid output words next to it. Each of the four runs of the last row also runs alone with
``tests/run_bench.sh NAME``. A further run, ``totals_saturation``, drives 512 full-scale windows until a
48-bit total saturates. It takes 31 to 38 seconds alone, so it runs only from
``tests/run_bench.sh`` and is left out of the runs that ``signoff`` repeats for
gate simulation and mutants.

The throughput figure is the lowest over the four channels of four times the
number of valid ``ddc`` words, divided by the cycles from the channel's first
valid word to its last, inclusive, in a run with no clock switch. It must be at
least 4.0.

``signoff`` judges each level from its own configuration, ``cal_channel`` for
the partition and ``weaver_cal`` for the top, with the modes ``wb``, ``nr``
and ``shift`` at SS and FF. CI runs the lock, design and bench checks, the flow
through global placement of the partition and the early check of every level.
A short script in CI also holds the placed partition and the flow's settings to
the floorplan and scan plan: utilization, keep-outs, pin sides, memory
orientation, chains and routing layers.
The project's own scripts measure what sign-off does not:

.. list-table::
   :header-rows: 1

   * - Script
     - Limit
   * - Scan shift simulation through every chain
     - a pattern shifts through each of the 24 chains from ``scan_in`` to
       ``scan_out``
   * - Shift isolation of the crossings
     - every capturing register of a crossing is a scan flop on
       ``scan_en`` or reaches only the data pins of such flops
   * - Four-state reset simulation (Icarus)
     - no valid, ready or error output is unknown after reset
   * - Flat timing across the hierarchy
     - setup and hold met in every mode at both SS and FF, and no pin over
       its library's slew or capacitance limit
   * - ``core_clk`` insertion and skew
     - as in the clock tree table
   * - ``dclk`` insertion and skew
     - as in the clock tree table
   * - Partition utilization
     - at most 62%
   * - Channel widths between partitions
     - at most 10 um
   * - SLVT share
     - at most 25% of cells
   * - Latency
     - 10 core cycles from FIFO read to output in every channel
   * - Mode-switch pulse widths
     - no ``core_clk`` pulse, high or low, shorter than 470.588 ps

A script that misses its limit has its own row, with a key without a colon, in
``signoff/pending`` until it passes. The figures in this document are derived
from estimates. None of them is a measured result.

Mode-switch simulation
~~~~~~~~~~~~~~~~~~~~~~

``make check-modeswitch`` switches ``core_clk`` from ``clk_wb`` to ``clk_nr``
and back under traffic, first on the RTL and then on the gate-level netlists.
By default it reads the routed netlists ``build/weaver_cal/results/6_final.v``
and ``build/cal_channel/results/6_final.v``, the latter for all four
partitions. You can name other netlists with ``TOP_NETLIST=`` and
``PARTITION_NETLIST=``, for example a top netlist that ``write_verilog``
wrote from ``3_place.odb`` while no routed top exists. The testbench is
``tests/mode_switch_tb.sv`` and the script ``scripts/mode_switch.py``.

After both resets the testbench loads taps that differ from their reset
values into every channel and commits one window in channels 0 and 3, so that
those channels' taps and totals move away from reset as well. It then reads
all 48 taps and the 40 totals of channels 0 and 3 over APB. For each switch
it arms one channel, writes ``CLK_SEL``, retunes the converters to the new
clock, waits for ``CLK_STATUS`` to show the new gate open, lets the FIFOs
restart for 600 core cycles and reads the taps and totals again. Channel 1
captures across the switch to ``clk_nr`` and channel 2 across the return. Every
converter delivers a word in every cycle throughout.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
   * - Shortest high and low pulse at the test mux cell's output, on the net
       at the ``core_clk`` pin of ``u_channel0``, and on ``core_clk_north``
       and ``core_clk_west``
     - at least 470 ps
   * - Taps and totals after each switch
     - equal to those read before the first switch
   * - Valid ``ddc`` words in the 256 core cycles that follow each switch's
       settling time
     - 256 in every channel
   * - Window captured across a switch
     - held and marked bad
   * - The run
     - ends within 200 us of simulated time and 300 s of wall time, and
       prints no line that the script does not recognise

The limit is half a wideband period rounded down to whole picoseconds. At zero
delay every wideband pulse is exactly 470.588 ps wide, and the floating-point
difference of two edge times can fall just below that, so the
unrounded limit would fail a correct design.

Both levels are built with Verilator from the kit's cell models, with the
timing checks removed and each primitive flop and latch replaced by a plain
register or latch. The partition is built once as a hierarchical block and
used for all four instances, so its pin is probed on the top's net that
drives it. Cells and wires have no delay, and Verilator holds no unknown
values. The run therefore shows that the mux in the netlist never joins two
clocks into a short pulse, and that no state is lost. It does not check pulse
widths after the mux against real delays, which would need an annotated SDF.
Icarus can read one but is too slow for this run at the netlist's size.

On the routed top of run 38 (the hand-off database) with the routed
partition of run 29, the run passes in both directions
(``runs/16_mode_switch.rst``):

.. list-table::
   :header-rows: 1

   * - Probe
     - Pulses
     - Shortest high (ps)
     - Shortest low (ps)
   * - Test mux output
     - 66,518
     - 470.588
     - 470.588
   * - ``core_clk`` pin of ``u_channel0``
     - 66,518
     - 470.588
     - 470.588
   * - ``core_clk_north``
     - 66,518
     - 470.588
     - 470.588
   * - ``core_clk_west``
     - 66,518
     - 470.588
     - 470.588

The 48 taps and the 40 totals of channels 0 and 3 read after each switch
equal those read before the first, and every channel delivers 256 valid
words in the 256 cycles after each switch. These are zero-delay figures.
