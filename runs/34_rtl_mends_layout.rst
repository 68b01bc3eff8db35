RTL mends and their layout
==========================

Class: function (four RTL faults) and the layout of the mended RTL at both
levels, with flat timing at both corners.

Faults and mends
----------------

Four faults were found by tests written from the Interface and the
Specification. Each test is a bench run that failed on commit b2de1fa and
passes on the mended RTL (``tests/run_bench.sh NAME``):

.. list-table::
   :header-rows: 1

   * - Run
     - Line on b2de1fa
     - Cause and mend
   * - ``presetn_core_access``
     - ``COEF[3][10] reads 0xffffd6f9 after presetn, expected 0x0000010b``
     - ``start_request`` in ``apb_slave`` left out ``apb_rst_n``, so the
       edge at which presetn had already asserted sent a request built from
       the idle bus. The request and the time-out record, both cleared by
       rst_n alone, now also wait for presetn.
   * - ``ref_tready_reset``
     - ``ref_tready is 1 at core edge 2 after rst_n fell, with ref_tvalid 1``
     - ``ref_tready`` came from a register that the registered core reset
       clears one edge late. It is gated by a copy of that reset register.
   * - ``gap_windows``
     - ``window at 13884 holds a gap between its words 1 and 2 but is not
       marked bad``, and the window committed
     - The bad mark looked back 8 cycles, while the gap after an overflow or
       a switch reaches the capture up to about 20 cycles later. The capture
       control now holds a gap open from a FIFO pulse or a switch until the
       first word read after the FIFO's restart (``GAP_CYCLES``).
   * - ``switch_fifo_level``
     - ``channel 3 holds 13.83 words after the switch to clk_nr, against
       10.53 on average after reset``; an overflow under 400 ps of wander
     - Nothing restored the start level after a pause of ``core_clk``. An
       overflow, or a restart that the top sends on each switch through
       coefficient address 31, now restarts the FIFO as from reset.

A first version marked the first open gate after reset as a switch and
restarted every FIFO, which lost the first 22 words after rst_n; the
``resets``, ``clock_stop`` and ``ref_tready_reset`` runs failed on the first
word after rst_n (``wrote converter word 97 first after rst_n, expected 75``).
The mark now waits for a first open gate after reset (c91dbda). All fifteen
runs pass, and the four new runs form the twelfth sign-off run of both
levels. The mutants checks pass at both levels: the top keeps its three
recorded survivors, and the partition's two left are in
``runs/33_partition_mutants.rst``.

Run 68
------

The partition from 055d363 and the top from 2b860d0, built by ``make`` on an
empty ``build/`` (the two commits hold the same partition RTL), then
``signoff run --record`` at both levels with the bench of 0842f4e, and the
project's checks with the flat timing of 354b76f. The partition took 40
minutes to its views, and the top 2 hours 47 minutes from synthesis to GDS,
of which 48 minutes were detailed route and 93 minutes the routed ECO with
four trial routes (three stopped on DRT-1231 at scan enable pins).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cal_channel``
     - ``weaver_cal``
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF FAIL on slack and electrical, 27 checks passed
   * - Setup in ``wb`` at SS
     - +15.9 ps
     - -37.6 ps, 44 endpoints
   * - Setup in ``nr`` at SS
     - +84.5 ps
     - +38.4 ps
   * - Hold at FF, at SS
     - +13.2 ps, +36.8 ps
     - +1.7 ps, +15.9 ps
   * - Slew over 320 ps
     - none
     - 11 pins, up to 349.1 ps at SS and 353.1 ps at FF
   * - Power on the workload at TT
     - 14.90 mW
     - 133.4 mW
   * - Flat timing (``make check-flat``), every mode
     -
     - setup -37.6 ps in ``wb`` at SS; hold +15.9 ps at SS and -12.4 ps at
       FF (11 endpoints); the same 11 slew misses
   * - ``core_clk`` skew across the block
     -
     - 105.5 ps at SS, 82.7 ps at FF (limit 100 ps)
   * - Shortest ``core_clk`` pulse with routed delays
     -
     - 460.8 ps at SS, 462.2 ps at FF (limit 470 ps)

Scan shift, shift crossings, the reset simulation, ``dclk`` insertion and
skew (184 to 246 ps, 26.0 ps at SS) and the partition's ``core_clk`` skew
(19.1 ps) pass. The mode switch passes on the RTL and on the routed netlists
at zero delay.

The slew misses are the loads of one net::

   place4321/Y (BUFx10_ASAP7_75t_L)  83 loads  70.3 fF
   _33222_/B2  0.320000  0.349082  -0.029082 (VIOLATED)

The same net is on the worst setup path, from the registered core reset to
``u_totals.snapshot[702]``: its 0.35 ns edge gives the AO22 behind it 191 ps.
The routed ECO's own session read 340.1 ps at these loads before its repairs,
but the slow-edge pass, which ran after the repairs, did not list the net.
A net that a repair changes is most likely timed there without its extracted
wire. The pass now runs ahead of the repairs and may size or split a BUF or
INV driver with under 30 ps of setup slack (354b76f).

The flat hold misses at FF run from the partitions' ``u_coef.read_value``
registers through ``cfg_rdata`` into ``firmware_read_data`` of channels 1
and 2, -12.4 ps at worst. The top's sign-off, which reads the partition
through its timing view without the 5% derate on the partition's delays,
reads these paths met (+1.7 ps at FF is elsewhere). No repair of this run
judges hold across the partition boundary flat.

In the worst of them, flat at FF, the launching flop inside
``u_channel1`` is clocked at 237.0 ps and the capturing
``g_channel[1].u_port/firmware_read_data[15]`` at 329.6 ps, behind
``clkbuf_leaf_232_net565_regs``; the 30.0 ps of common path credit leaves
-12.4 ps. Whether the same branch sets the 105.5 ps of ``core_clk`` skew
across the block at SS was not traced::

   237.0 ^ u_channel1/u_coef.read_value[15]$_SDFF_PN0_/CLK
   302.9   data arrival time
   329.6 ^ g_channel[1].u_port/firmware_read_data[15]$_DFF_P_/CLK
   -30.0   clock reconvergence pessimism
   -12.4   slack (VIOLATED)

The first ``make check-flat`` on this build read -297.7 ps of hold in ``wb``
at SS. Its worst paths ran through the FIFO's new restart request and
acknowledge synchronizers, which the script did not restate as crossings and
so timed as synchronous paths. With both restated (354b76f) the figures above
were read.

``make handoff`` built every hand-off view of both levels from run 68's
routed databases, with its arc check passing for every port family (54
lines ``ok:``) and the six mode SDCs read back. ``signoff run --release``
was not run on run 68, since the top fails its sign-off.
