Weaver-CAL Integration Notes
============================

Weaver-CAL sits between the four interleaved converters on its south edge and
the down-converter on its north edge, with the reference generator, the APB
bus, the clocks and scan on its west edge. The east edge has no pins. Each
converter abuts the south edge directly below the channel partition that
serves it, and each channel's corrected samples leave straight north above
that partition. Port and register definitions are in the Interface document.


Outline and pins
----------------

The die is 383.562 um wide and 127.44 um tall (Specification, Outline at RTL
freeze). The four partitions ``u_channel0`` to ``u_channel3`` are 73.71 um
square and stand in channel order from west to east at y = 4.05 um. Their
west edges lie at x0 = 63.936 + 81.648 c um for channel c, which leaves
7.938 um channels between them. Above each partition stand its two memories.
The 63.936 um region at the west end holds the shared logic.

Every pin is placed by ``flow/weaver_cal/floorplan.tcl``. The positions in
this section are the ones that the script's rules give on the kit's routing
tracks (a 0.048 um pitch on M4 and M5, offset 0.012 um). They were computed
from the script and not read back from a database. Each pin is 0.024 um wide
and reaches 0.2 um into the die.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
   * - South
     - M5
     - ``dclk0`` to ``dclk3``, ``adc0_data`` to ``adc3_data``,
       ``adc0_valid`` to ``adc3_valid``
     - 200
   * - North
     - M5
     - ``ddc0_data`` to ``ddc3_data``, ``ddc0_valid`` to ``ddc3_valid``,
       ``core_clk_north``
     - 229
   * - West
     - M4
     - ``ref_*``, ``core_clk_west``, ``apb_*``, ``clk_wb``, ``clk_nr``,
       ``pclk``, ``scan_clk``, ``rst_n``, ``presetn``, ``scan_in``,
       ``scan_out``, ``scan_en``, ``test_mode``
     - 224
   * - East
     -
     - none
     - 0

South edge
~~~~~~~~~~

The script takes the x of each converter pin from the matching pin in the
partition's abstract. Every top pin therefore stands on the same x as the
partition pin that it feeds, 4.05 um further north across the strip that
holds the input buffers and the ``dclkN`` test mux. The partition's FIFO
write side lies along its south edge, so the capture registers are a few um
from the converter. Within a column the pins keep these offsets from x0:

.. list-table::
   :header-rows: 1

   * - Pins, west to east
     - Offset from x0 (um)
   * - ``adcN_data[0]`` to ``adcN_data[23]``
     - 6.012 to 35.340, about 1.28 um apart
   * - ``dclkN``
     - 36.876
   * - ``adcN_valid``
     - 37.644
   * - ``adcN_data[24]`` to ``adcN_data[47]``
     - 38.892 to 67.692, about 1.25 um apart

.. list-table:: South pin positions (x in um)
   :header-rows: 1

   * - Channel
     - x0
     - ``data[0]`` to ``data[23]``
     - ``dclkN``
     - ``valid``
     - ``data[24]`` to ``data[47]``
   * - 0
     - 63.936
     - 69.948 to 99.276
     - 100.812
     - 101.580
     - 102.828 to 131.628
   * - 1
     - 145.584
     - 151.596 to 180.924
     - 182.460
     - 183.228
     - 184.476 to 213.276
   * - 2
     - 227.232
     - 233.244 to 262.572
     - 264.108
     - 264.876
     - 266.124 to 294.924
   * - 3
     - 308.880
     - 314.892 to 344.220
     - 345.756
     - 346.524
     - 347.772 to 376.572

Bring each converter's outputs to these x on M5 at the die edge (y = 0).

North edge
~~~~~~~~~~

Each channel's 57 output pins are spread evenly from x0 + 47.44 to
x0 + 72.21 um, ``ddcN_valid`` at the west end followed by ``ddcN_data[0]``
to ``ddcN_data[55]``. The partition places its ``ddc`` pins by the same
rule, so each bus runs straight north through the corridor east of its
column's output memory. ``core_clk_north`` stands over the channel between
partitions 1 and 2, in the middle of the four buses.

.. list-table:: North pin positions (x in um)
   :header-rows: 1

   * - Channel
     - ``ddcN_valid``
     - ``ddcN_data[0]`` to ``ddcN_data[55]``
   * - 0
     - 111.420
     - 111.852 to 136.140
   * - 1
     - 193.068
     - 193.500 to 217.788
   * - 2
     - 274.716
     - 275.148 to 299.436
   * - 3
     - 356.364
     - 356.796 to 381.084

``core_clk_north`` is at x = 223.260 um. The down-converter abuts the north
edge and meets these x on M5 at y = 127.44 um.

West edge
~~~~~~~~~

The west pins form four groups. Within a group the pins are spread evenly
over the M4 tracks of the group's span, in the order given, which is the
script's dictionary order of the names.

.. list-table::
   :header-rows: 1

   * - Group, south to north
     - Order
     - y (um)
     - Pins
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[23]``,
       ``scan_out[0]`` to ``scan_out[23]``
     - 5.004 to 29.964
     - 50
   * - APB
     - ``apb_paddr[0]`` to ``apb_paddr[11]``, ``apb_penable``,
       ``apb_prdata[0]`` to ``apb_prdata[31]``, ``apb_pready``,
       ``apb_psel``, ``apb_pslverr``, ``apb_pwdata[0]`` to
       ``apb_pwdata[31]``, ``apb_pwrite``
     - 32.028 to 61.980
     - 81
   * - Clocks and resets
     - ``rst_n`` (64.044), ``presetn`` (65.388), ``pclk`` (66.684),
       ``scan_clk`` (68.028), ``clk_wb`` (69.324), ``clk_nr`` (70.668),
       ``core_clk_west`` (71.964)
     - 64.044 to 71.964
     - 7
   * - Reference stream
     - ``ref_tdata[0]`` to ``ref_tdata[63]``, ``ref_tdest[0]``,
       ``ref_tdest[1]``, ``ref_tlast``, ``ref_tready``, ``ref_tuser[0]`` to
       ``ref_tuser[16]``, ``ref_tvalid``
     - 74.028 to 122.412
     - 86


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - What the block needs
   * - ``clk_wb``
     - 1.0625 GHz
     - running while ``rst_n`` is low and while wideband mode is selected
   * - ``clk_nr``
     - 983.04 MHz
     - running while NR-aligned mode is selected, asynchronous to ``clk_wb``
   * - ``dclk0`` to ``dclk3``
     - the selected PLL clock's
     - one per converter, frequency-locked to the selected PLL clock, any
       phase
   * - ``pclk``
     - 100 MHz
     - asynchronous to the rest, running whenever firmware accesses the block
   * - ``scan_clk``
     - 100 MHz
     - scan shift only

``core_clk`` is made inside the block by a glitch-free mux from ``clk_wb`` or
``clk_nr``. It changes source when firmware switches modes, it pauses for a few
cycles during the switch, and it stops if the selected PLL clock stops.

Forwarded clocks
~~~~~~~~~~~~~~~~

The block forwards ``core_clk`` to its two synchronous neighbours as
``core_clk_north`` and ``core_clk_west``. Both are branches of the
``core_clk`` tree. The flow hangs each one's port buffer on the tree leaf
nearest its port, so that it leaves the block at about the time the
registers are clocked (``flow/lib/clock.tcl``). Do not clock these interfaces
from ``clk_wb``, ``clk_nr`` or a copy of either, because ``core_clk`` changes
source and pauses at a mode switch. Both neighbours must accept a paused
clock.

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Clock and edge
     - Ports
     - The block's budget counts from
   * - Down-converter
     - ``core_clk_north``, rising
     - captures ``ddcN_data`` and ``ddcN_valid``
     - ``core_clk_north`` at its pin
   * - Reference generator
     - ``core_clk_west``, rising
     - launches ``ref_tdata``, ``ref_tvalid``, ``ref_tlast``, ``ref_tuser``
       and ``ref_tdest``
     - the mean ``core_clk`` arrival at the block's registers
   * - Reference generator
     - ``core_clk_west``, rising
     - samples ``ref_tready``
     - ``core_clk_west`` at its pin

The budgets themselves are listed under Port budgets.

The down-converter's budget counts from ``core_clk_north`` at the block's
pin. The block delivers the samples there no later than a period less 380 ps
and the 30 ps setup uncertainty after a ``core_clk_north`` edge at that pin
(531.2 ps in ``wb`` and 607.3 ps in ``nr``). It keeps each word at its pins
until the edge that captures it. The 380 ps are yours for wire, setup time
and the insertion of your capture clock. For hold, your clock insertion from
the ``core_clk_north`` pin plus the hold time of your registers must stay
below the delay of your data path from the ``ddcN`` pins.

``ref_tready`` is timed the same way against ``core_clk_west``. It settles
at the pin within 411.2 ps in ``wb`` and 487.3 ps in ``nr`` after a
``core_clk_west`` edge there.

The reference inputs count from the mean arrival of ``core_clk`` at the
block's registers, not from ``core_clk_west``, because the timer launches no
input path from a clock generated on an output port. Your data must reach the
block's pins no later than 500 ps after that arrival and not before it. Your
side of the path is the offset of ``core_clk_west`` at its pin from the mean
register arrival, your clock insertion, your clock-to-output and the wire back
to the west edge. The flow hangs ``core_clk_west`` on the built tree at the
mean arrival of the registers at the ``ref_`` ports: after the tree of run
38 it came 5.8 ps before that mean and ``core_clk_north`` 10.8 ps before
the partitions' (estimated wires, ``runs/18_top_clock.rst``). Close this
interface on the routed top's views.


Port budgets
------------

The budgets below are those of ``constraints/weaver_cal_wb.sdc``,
``weaver_cal_nr.sdc`` and ``weaver_cal_shift.sdc``, and the limits behind
them stand in ``signoff/weaver_cal.limits.toml``. Every clock carries 30 ps
of setup and 10 ps of hold uncertainty. A budget at the mean arrival counts
from the clock's mean arrival at the block's registers, which the SDC
resolves with ``at_mean_arrival`` to the register clock pin nearest the mean.
The hand-off SDCs name that pin as ``-reference_pin``. A budget at a pin
counts from the clock's edge at that port.

``wb`` and ``nr`` differ only in their periods. ``core_clk`` and ``dclkN``
run at 941.176 ps in ``wb`` and 1017.253 ps in ``nr``, and ``pclk`` at 10 ns
in both. In the scan rows, c is the partition, from 0 to 3.

.. list-table:: Functional modes, ``wb`` and ``nr``
   :header-rows: 1

   * - Ports
     - Dir
     - Clock and reference
     - Max (ps)
     - Min (ps)
   * - ``adcN_data``, ``adcN_valid``
     - in
     - ``dclkN`` at its pin
     - 420
     - 60
   * - ``ddcN_data``, ``ddcN_valid``
     - out
     - ``core_clk_north`` at its pin
     - 380
     - 0
   * - ``ref_tdata``, ``ref_tvalid``, ``ref_tlast``, ``ref_tuser``,
       ``ref_tdest``
     - in
     - ``core_clk`` at the mean arrival
     - 500
     - 0
   * - ``ref_tready``
     - out
     - ``core_clk_west`` at its pin
     - 500
     - 0
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - in
     - ``pclk`` at the mean arrival
     - 5000
     - 0
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk`` at the mean arrival
     - 5000
     - 0
   * - ``scan_out[0]``
     - out
     - ``pclk`` at the mean arrival
     - 100
     - 0
   * - ``scan_out[1]`` to ``scan_out[11]``, ``scan_out[13+3c]``,
       ``scan_out[14+3c]``
     - out
     - ``core_clk`` at the mean arrival
     - 100
     - 0
   * - ``scan_out[12+3c]``
     - out
     - ``dclkc`` at its pin
     - 100
     - 0
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - held at 0 by case analysis
     -
     -

The scan outputs carry functional values in these modes, so they are timed
there.

.. list-table:: Scan shift, ``shift``
   :header-rows: 1

   * - Ports
     - Dir
     - Clock and reference
     - Max (ps)
     - Min (ps)
   * - ``scan_in`` and ``scan_out`` bits 0, 12, 15, 18 and 21
     - in, out
     - ``scan_clk`` at the mean arrival
     - 3000
     - 0
   * - ``scan_in`` and ``scan_out``, the other 19 bits
     - in, out
     - ``core_clk`` at the mean arrival
     - 3000
     - 0
   * - ``adcN_data``, ``adcN_valid``
     - in
     - ``scan_clk`` at the mean arrival
     - 420
     - 60
   * - ``ddcN_data``, ``ddcN_valid``
     - out
     - ``core_clk_north`` at its pin
     - 380
     - 0
   * - ``ref_tdata``, ``ref_tvalid``, ``ref_tlast``, ``ref_tuser``,
       ``ref_tdest``
     - in
     - ``core_clk`` at the mean arrival
     - 500
     - 0
   * - ``ref_tready``
     - out
     - ``core_clk_west`` at its pin
     - 500
     - 0
   * - ``apb_*`` inputs
     - in
     - ``scan_clk`` at the mean arrival
     - 5000
     - 0
   * - ``apb_*`` outputs
     - out
     - ``scan_clk`` at the mean arrival
     - 5000
     - 0
   * - ``scan_en``, ``test_mode``
     - in
     - held at 1 by case analysis
     -
     -

In ``shift`` the test muxes pass ``scan_clk`` at 10 ns, so ``core_clk``,
the forwarded clocks, the ``dclkN`` and ``pclk`` run on it. The functional
budgets stay, because the neighbours shift too. Each scan chain's ports
count from the mean arrival of the clock that shifts the chain, as in the
functional modes: ``scan_clk`` itself for the ``pclk`` chain and the
partitions' ``dclk`` chains, ``core_clk`` (``scan_clk`` behind the test mux
and the core tree) for the rest. Drive each chain's scan input against the
arrival of its own clock.

The functional modes drive ``adcN_*`` from ``BUFx2_ASAP7_75t_R`` and the
other inputs from ``BUFx4_ASAP7_75t_R``, and load ``ddcN_*`` with 4 fF and
the other outputs with 10 fF. In ``shift`` all inputs have the
``BUFx4_ASAP7_75t_R`` driver and all outputs the 10 fF load. Your drivers
must be at least as strong and your loads no larger.


Resets
------

Hold ``rst_n`` and ``presetn`` low for at least 8 ``pclk`` cycles with
``clk_wb``, ``pclk`` and every ``dclkN`` running. Each reset synchronizer
asserts its domain's reset at once and releases it after two edges of the
domain's clock, and the registers behind it reset synchronously, so a domain
whose clock is stopped is not reset. ``rst_n`` returns the clock mux to
``clk_wb``. You can release the two resets in either order. Then poll
``BUS_STATUS.CORE_READY`` before you access a core register, or let the
access wait for it. The Interface document, Reset release, gives the edge on
which each domain leaves reset.

Both resets are asynchronous at the block's pins and have no port budget. The
constraints bound each one to 900 ps into its synchronizers and the clock
mux's flops and check no removal, because the synchronizers retime the
release. ``rst_n`` also enters each partition directly and is synchronized
there to the partition's ``dclk``.

Each reset can also be used alone. ``presetn`` alone resets only the APB slave
and never disturbs the data path or the clocking. ``rst_n`` alone discards the
calibration, since every coefficient returns to pass-through, and returns
``core_clk`` to ``clk_wb``, so the converters must return to the wideband rate
with it. An APB access still pending when ``rst_n`` asserts ends with
``apb_pslverr``.


Converter interface
-------------------

Each converter abuts the south edge below its partition and delivers one word
of four 12-bit samples per ``dclkN`` cycle with ``adcN_valid``. The block
captures the word on the falling edge of ``dclkN``. The converter's data must
change between 60 and 420 ps after the rising edge of ``dclkN`` at the block's
pin, and the block keeps its own ``dclk`` insertion within the window that this
allows.

Deliver a valid word every cycle. The FIFO's read side takes one word every
core cycle once it runs, so each skipped word lowers the FIFO's fill for good,
and nine skipped words since the last start empty it. An empty or full FIFO
raises its flag in ``STATUS``, loses samples and restarts. This is the normal
outcome of a mode switch.

Capture hold margin
~~~~~~~~~~~~~~~~~~~

The capture register clocks on the falling edge, half a period T after the
rising edge that launched the word, plus the ``dclk`` insertion L from the
block's ``dclkN`` pin. The next word can change one period plus the 60 ps
minimum input delay after that rising edge. With 10 ps of hold uncertainty,
the margin left for the register's hold time is:

.. code-block:: text

   margin = T/2 + 60 ps - L - 10 ps

Any delay of the data path from the ``adcN`` pins to the register adds to it.
L is at most 350 ps from the block pin. Of that, at most 290 ps lie inside the
partition and 60 ps are budgeted for the top's pin, test mux and buffer
(Specification, Clock tree and Timing budgets). The partition's constraints
move the data window to 0 and 450 ps at its own ``dclk`` pin, which gives the
same margin from the partition's side, T/2 - 290 ps - 10 ps.

.. list-table:: Margin before the capture register's hold time
   :header-rows: 1

   * - Case
     - L
     - ``wb`` (T/2 = 470.6 ps)
     - ``nr`` (T/2 = 508.6 ps)
   * - Insertion at its limit
     - 350 ps
     - 170.6 ps
     - 208.6 ps
   * - Routed partition at FF, 84.8 to 108.9 ps (``runs/12_own_checks.rst``),
       and the top at its 60 ps budget
     - 168.9 ps
     - 351.7 ps
     - 389.7 ps

Hold is checked at FF, where the insertion is shortest, so the limits that
the Specification sets at SS bound it from above. The top's 60 ps share is a
budget. On the routed top of run 38, ``dclk`` reaches the partitions' flops
97.6 to 129.5 ps after the south pins at FF, against 83.9 to 109.1 ps from
the partition's own pin, so the top adds about 14 to 20 ps (``make
check-clocks``). In the partition's
second routed sign-off run, hold passes in all modes and corners with at
least +13.3 ps on any endpoint, the capture registers included, against the
partition's window of 0 to 450 ps (``runs/13_partition_route.rst``, run 28
in ``runs/runs.csv``).

Setup sets the lower end of the window. The capture edge must come at least
about 130 ps after the partition's ``dclk`` pin at SS (Specification, Timing
budgets), and the routed partition reaches its ``dclk`` registers 155.6 to
202.0 ps after it (``runs/12_own_checks.rst``).


Reference generator
-------------------

The generator must return one stream for each window that the block holds,
built from decoded data and shaped like the channel's corrected output.

- Send the stream on ``ref_tdest`` = c with bits 15 to 0 of the window's stamp
  on ``ref_tuser[16:1]`` of the first beat.
- Send exactly 256 beats. Beat b carries the reference for the channel's
  corrected samples of valid word stamp + b, lane k in ``ref_tdata[16k+15:16k]``
  in the corrected-sample format widened to 16 bits.
- Raise ``ref_tlast`` on beat 255, with the decoder's parity pass on
  ``ref_tuser[0]`` of that beat.
- Hold each beat until ``ref_tready`` takes it. Streams for different channels
  can come in any order, one after the other.

The stamp of a window is the index of its first word among the channel's valid
words since ``rst_n``, counting from 0. The n-th valid ``ddcN`` word since
reset is word n, so you can count valid words on ``ddcN_valid`` yourself, or
have firmware read ``STAMP_LO[c]`` and ``STAMP_HI[c]`` when the channel shows
HELD in ``CHANNEL_STATE``. A held window blocks its channel until its stream
arrives. To give up on a window, send its stream with the parity flag low, and
the window is discarded. A stream with the wrong channel or stamp is dropped
and counted in ``STREAM_ERRORS``.


Firmware
--------

Registers
~~~~~~~~~

The complete register map is in the Interface document, section APB, under
Register map. It gives the address, access type, reset value and fields of
each register in the ``pclk`` domain and the core, the coefficient windows
``COEF`` and ``COEF_ADD`` and the snapshot totals. The coefficient entries
behind those windows are listed under Coefficient port. The ``ID`` value in
that table is given for ``TAPS`` = 4. With ``TAPS`` = 3, as set in
``rtl/weaver_pkg.sv``, ``ID`` reads 0x5743_0103.

Calibration
~~~~~~~~~~~

Calibration follows the two stages of the decision-feedback scheme. Offsets
and gains are solved first, and the skew filter is trained after them.

1. After reset, set ``THRESHOLD``, set ``MU`` in ``CONTROL``, clear
   ``TAP_UPDATE`` for the channel and set its ``AUTO_REARM``. Then arm the
   channel once through ``ARM``, and windows follow each other without
   further arms.
2. Wait until enough windows have passed for your noise target.
   ``WINDOW_COUNT`` counts them over all channels.
3. Write ``SNAPSHOT`` with the channel and the clear bit, and read the twenty
   totals.
4. Solve each sub-ADC's offset and gain as below and write them to ``COEF``.
5. Write ``SNAPSHOT`` with the clear bit again at once and ignore that copy.
   It removes the windows committed between the two snapshots, which were
   captured with the old setting.
6. Repeat from step 2 until the corrections settle, then set ``TAP_UPDATE``
   for the channel. From then on every passing window trains the filter.

Windows that overlap an offset or gain write are dropped by the block, and tap
writes do not disturb the totals. Once the taps run, solve offsets and gains
only now and then, because every such write costs the windows in flight.
``ABS_ERROR[c]`` falls as the channel converges.

Every passing window moves each tap by up to 2^-MU times the sum of ``|x|``
over the window, however small the error, so the taps settle into a limit
cycle of that size. With signals of about 1,000 LSB, ``MU`` = 10 leaves about
0.4% on the centre tap. Start training at a ``MU`` whose step fits the
correction that you need, and raise ``MU`` whenever ``ABS_ERROR[c]`` stops
falling.

Solving offset and gain
~~~~~~~~~~~~~~~~~~~~~~~

For sub-ADC k, take N, Sx, Sr, Srr and Sxr from totals 5k to 5k+4. The sums of
x are in converter LSBs and r carries two fraction bits. Fit x = a r + b by
least squares in double precision and correct the current setting:

.. code-block:: text

   R  = Sr / 4
   RR = Srr / 16
   XR = Sxr / 4
   a  = (N * XR - Sx * R) / (N * RR - R * R)        residual gain, ideally 1
   b  = (Sx - a * R) / N                            residual offset in LSB, ideally 0

   gain_new   = clamp(round(gain / a), 0, 65535)
   offset_new = clamp(round(offset + 131072 * b / gain), -8192, 8191)

x is the FIR input, taken after the current offset and gain, so the fit
measures what is left to correct. Snapshot with clear at least every 512
windows, because the sum of r squared of a full-scale reference can saturate
the 48-bit total after 512 windows. A saturated total shows in ``STATUS``.

Mode switch
~~~~~~~~~~~

To change between wideband and NR-aligned operation:

1. Make sure the target PLL clock runs, and change the converters' data clocks
   to the new rate together with the block.
2. Write ``CLK_SEL``. The PLL clock being left can stop once the
   ``CLK_SEL`` write has completed.
3. Poll ``CLK_STATUS`` until only the target gate is open.
4. Clear the FIFO flags that the switch raised by writing 1s to ``STATUS``
   bits 7 to 0.

Coefficients, taps and totals are kept across the switch. The block restarts
each FIFO after the switch, so the FIFOs run with the margins of a start.
Windows that hold samples from before the restart are dropped by the block,
and later windows line up with their references again.

If ``CLK_STATUS`` still shows no gate open after about 1 us, the target clock
is not running and ``core_clk`` has stopped. Write the previous value back to
``CLK_SEL``. Registers in the ``pclk`` domain stay accessible throughout. A
core access made while the clock is stopped ends with ``apb_pslverr`` after 64
``pclk`` cycles, and while ``BUS_STATUS.TIMEOUT_PENDING`` is 1 every further
core access fails at once. When the clock returns the core completes the
pending request and sets ``TIMEOUT_DONE``. Write 1 to clear it, and read back
the register that the failed access addressed before you repeat it, because
the request may have taken effect. This matters most for ``COEF_ADD``.


Scan
----

The block has 24 scan chains, with all their ports on the west edge. Bits 11
to 0 of ``scan_in`` and ``scan_out`` are the top's twelve chains. Chain 0
holds the ``pclk`` flops and chains 1 to 11 the top's ``core_clk`` flops. Bit
12 + 3c + i is chain i of partition c, whose chain 0 holds the ``dclk`` flops
and chains 1 and 2 the ``core_clk`` flops. A chain holds at most about 1,000
flops, and the routed partition's chains hold 828, 791 and 791
(``runs/12_own_checks.rst``).

During shift, hold ``test_mode`` and ``scan_en`` at 1 and drive ``scan_clk``
at 100 MHz. Every internal clock is then ``scan_clk``, the PLL clocks are not
needed, and the reset synchronizers' outputs are held inactive, so ``rst_n``
and ``presetn`` reach only the clock mux's flops. Outside test, hold
``test_mode``, ``scan_en`` and ``scan_in`` at 0. The block is timed for scan
shift only.


Power grid and bumps
--------------------

The block has one supply pair, ``VDD`` and ``VSS``. The top's grid is built by
``flow/weaver_cal/pdn.tcl`` and each partition's by
``flow/cal_channel/pdn.tcl``. Each strap pitch below holds one ``VDD`` and one
``VSS`` strap.

.. list-table::
   :header-rows: 1

   * - Layer
     - Top
     - Partition
   * - M1, M2
     - followpins, 0.018 um, in the top's own rows
     - followpins, 0.018 um
   * - M5
     - 0.12 um straps on a 2.16 um pitch, in the top's rows and over each
       memory, where they cross its M4 supply pins
     - 0.12 um straps on a 2.16 um pitch
   * - M6
     - 0.288 um straps on a 4.32 um pitch, in the top's rows and over each
       memory
     - 0.288 um straps on a 4.32 um pitch, which are the partition's supply
       pins
   * - M7
     - 0.544 um straps on a 10.8 um pitch, joined to the M6 below,
       partitions included
     -
   * - M8
     - 1.6 um straps, 1.6 um apart, on a 10 um pitch
     -
   * - M9
     - 1.6 um straps, 1.6 um apart, on a 10 um pitch, which are the top's
       supply pins
     -

The bumps land on the M9 straps. ``signoff/weaver_cal.toml`` lists them under
``[power]``, and you must provide the same bumps at the same places, because
the top's drop check uses them.

.. list-table:: Bump rows
   :header-rows: 1

   * - Row centre, y (um)
     - Rail
     - Bumps
     - x of the bumps (um)
   * - 12
     - ``VDD``
     - 9
     - 7.2 to 327.2, every 40
   * - 32
     - ``VSS``
     - 9
     - 24.0 to 344.0, every 40
   * - 52
     - ``VDD``
     - 9
     - 27.2 to 347.2, every 40
   * - 72
     - ``VSS``
     - 9
     - 4.0 to 324.0, every 40
   * - 92
     - ``VDD``
     - 18
     - 7.2 to 347.2, every 20
   * - 112
     - ``VSS``
     - 18
     - 4.0 to 344.0, every 20

Each bump is a 16 um pad on one strap of its rail. The configuration enters it
as five points along the strap, from 6 um below its row centre to 6 um above,
because the current enters along the whole pad. The rows are 20 um apart and
alternate between the rails, so each rail's bumps are 40 um apart and
staggered from row to row. The two rows over the memory band (y = 81.54 to
123.54 um) take a bump on each strap of their rail. No bump stands east of
x = 347.2 um.

The static drop limit of 3% per rail is shared between the levels, because a
partition's drop adds to the top's at its supply pins (Specification, Power
grid).

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Limit
     - Measured
   * - Top
     - bumps to the partitions' M6 pins and the top's cells
     - 2.0%
     - 2.10% on ``VDD`` and 2.04% on ``VSS`` at the two east memories in
       run 38, with M8 and M9 on a 20 um pitch (``runs/19_top_signoff.rst``);
       the 10 um pitch has no routed figure yet
   * - Partition
     - M6 supply pins to its cells
     - 1.0%
     - 0.17%, in the partition's first routed sign-off run
       (``runs/13_partition_route.rst``, run 19 in ``runs/runs.csv``)

Each memory is taken at 4 mW (``signoff/weaver_cal.limits.toml``). The
Specification estimates the whole block at about 80 mW. The routed
partition drew 14.9 mW in the workload run of its sign-off
(``runs/13_partition_route.rst``), so the four partitions and eight memories
alone come to about 92 mW. The power and drop of the top have not been
measured.


Hand-off views
--------------

``make handoff`` writes the views from each level's routed results into
``build/handoff`` without running a layout stage. The README describes each
file under Hand-off views.

.. list-table::
   :header-rows: 1

   * - View
     - Top
     - Partition
   * - Routed OpenROAD database
     - ``6_final.odb``
     - ``6_final.odb``
   * - GDS
     - yes
     - yes
   * - LEF abstract
     - yes
     - yes
   * - Liberty timing view
     - one for each functional mode and corner (SS, TT, FF)
     - one for each corner (SS, TT, FF)
   * - Gate netlist
     - yes
     - yes
   * - SPEF
     - one, because ASAP7 has one extraction corner
     - one
   * - SDC for ``wb``, ``nr`` and ``shift``
     - with the port budgets resolved
     - with the port budgets resolved
   * - Mode-switch record
     - ``runs/16_mode_switch.rst`` (zero delay) and
       ``runs/30_mode_switch_delays.rst`` (routed delays of the clock path)
     -

The top's Liberty views time ``ref_*`` and ``ddc*`` against ``clk_wb`` in the
``wb`` views and against ``clk_nr`` in the ``nr`` views, because a view holds
no clock generated inside the block. Use the views of the mode in which you
time the chip. The memory timing inside these views rests on a typical-only
memory model, so those figures are estimates. ``make handoff`` wrote every
view of both levels from the routed databases of run 71.

Every Liberty view is written by OpenROAD's ``write_timing_model``, which
ignores ``set_timing_derate`` and writes each input constraint for a step at
the pin. A view's setup and hold constraints therefore leave out the 5%
derate on the block's own delays behind the pin and the slew that your
netlist delivers there. On the partition of run 51 this made the top read
the path through ``u_channel3/core_rst_n`` 44.1 ps better than flat timing,
29.1 ps of it from the derate and 15.0 ps from a 111 ps edge
(``runs/29_partition_pin_ladder.rst``). Where a path across the block's
boundary is tight, time it flat with the block's netlist and SPEF, and
keep the edges at its inputs near 100 ps at SS.

The hand-off SDCs bound every clock-domain crossing from its launching
registers to its capturing registers, as listed in the Specification under
Clock-domain crossings, and a path between two clocks outside that list is
timed as a synchronous path. The flow SDCs in ``constraints/`` keep the same
bounds from clock to clock, which serves the implementation only. If you
time the block flat with the partitions' netlists, the top's SDC does not
reach the FIFO crossings inside each ``u_channelN``. Restate them for every
partition in every mode, ``shift`` included, as ``scripts/flat_timing.tcl``
does.


What is not signed off
----------------------

Main is laid out by run 71 (``runs/36_split_sizing.rst``): from one routed
database ``signoff run`` gives SIGNOFF PASS for ``cal_channel`` and for
``weaver_cal`` in every mode and corner, and ``make check-flat`` meets
setup, hold and slew at SS and FF in ``wb``, ``nr`` and ``shift``. The top's
margins are small: +5.4 ps of setup in ``wb`` at SS and +3.5 ps of
hold at FF, on register paths inside the block; every port budget is met
at every corner. Two figures of the project's own checks miss, and
``signoff/pending`` lists them:

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - ``mode_switch``
     - No switch makes a ``core_clk`` pulse shorter than those of the
       running clock, at zero delay on the RTL and the routed netlists
       (``runs/30_mode_switch_delays.rst``). With the routed delays of the
       clock path, the shortest pulse is 462.06 ps at SS, at the clock
       mux output, and 466.99 ps at FF, against the 470 ps limit of half
       a wideband period. The limit leaves 0.588 ps for the difference
       between the rising and falling delays of 8 to 12 clock stages,
       which three attempts have not reached
       (``runs/31_clock_duty_cycle.rst``).
   * - ``core_clk_skew``
     - ``core_clk`` skew across the block is 105.5 ps at SS against
       the specification's 100 ps, and 82.1 ps at FF; its insertion
       from the block pin is 576.4 ps at SS, within 600 ps
       (``make check-clocks``).

Release 1.1 (commit 06e2e52, release run 56) also gave SIGNOFF PASS at
both levels, but it carries the four faults that main mends (the README
lists them under Status) and seven slew misses at the partitions' first
cells that its sign-off could not see, because the partition's timing view
then gave its input pins no slew limit (``runs/32_partition_pin_slew.rst``).
Integrate main's views, which ``make handoff`` writes from run 71's routed
databases, and not release 1.1.
