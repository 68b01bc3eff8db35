Own checks: scan shift, reset, clocks and flat timing
=====================================================

Four scripts measure what ``signoff`` does not. Each has a target in
``checks.mk``, prints a PASS or FAIL line for every figure it judges, and
exits non-zero on a miss or when its inputs are missing. Each was also run
once on a damaged input, to see it fail.

.. list-table:: Checks and targets
   :header-rows: 1

   * - Target
     - Files
     - Checks
   * - ``check-scan``
     - ``scripts/scan_shift.py``, ``tests/scan_shift_tb.sv``
     - a pattern from every ``scan_in`` to its ``scan_out``, gate level,
       in Icarus
   * - ``check-reset``
     - ``scripts/reset_xcheck.sh``, ``tests/reset_xcheck_tb.sv``
     - no X or Z on a control output of the top after ``rst_n`` and
       ``presetn``, RTL, in Icarus
   * - ``check-clocks``
     - ``scripts/clock_report.tcl``
     - ``core_clk`` and ``dclk`` insertion and skew
   * - ``check-flat``
     - ``scripts/flat_timing.tcl``
     - setup at SS and hold at FF, flat over both levels, in ``wb``,
       ``nr`` and ``shift``

The partition was checked on its clock-tree database ``4_cts.odb`` and
again on its routed ``6_final.odb`` with ``6_final.spef`` (detailed routing
with 0 violations), both from the main build of the flow at commit 741cdde
and copied into this worktree's ``build/``. No routed top exists yet. The
top was taken through placement and a clock tree in this worktree only to
exercise the top-level runs, as described under each check. The targets
were run with ``make -f Makefile -f checks.mk``, because the main Makefile
does not include ``checks.mk`` yet.

Scan shift
----------

``check-scan-cal_channel`` and ``check-scan-weaver_cal`` write the netlist
of each level's newest database from placement on, read the stitch record
``results/scan_chains.txt`` of each level, and follow every chain through
the netlist from ``scan_in`` to ``scan_out``. The walk passes buffers and
inverters and must meet the recorded flops in order. It gives the chain's
polarity: every flop inverts, because the kit's scan flops have only QN, and
so does every inverter on the way. The testbench holds ``test_mode`` and
``scan_en`` at 1 and runs a 100 MHz scan clock, on ``scan_clk`` at the top,
where the test muxes pass it to every tree, and on both clock ports of the
partition. It drives 96 pseudo-random bits into each chain 1 ns after the
rising edge and strobes ``scan_out`` 2.5 ns before the next one. A chain passes when its
output stays X until the first bit can arrive and then matches every bit.
The X check pins the length, since a shorter chain shows a known value
early.

A chain that begins with falling-edge flops takes one cycle less than its
length. Its first flop captures on the falling edge of the cycle in which
the bit is driven, and the last falling-edge flop hands the bit to the
first rising-edge flop half a cycle later.

The kit's cell models are used in all three threshold flavors. The script
gives each flop 10 ps from clock to output in its copy of the models,
because with zero delay a flop deeper in the clock tree can take its
neighbour's new value in the same time step. A two-flop test with one
extra clock buffer lost a bit that way in Icarus.

.. list-table:: Scan shift results
   :header-rows: 1

   * - Level
     - Netlist
     - Chains
     - Flops
     - Result
     - Time
   * - ``cal_channel``
     - ``4_cts``
     - 3
     - 828, 791, 791
     - PASS
     - 31 s
   * - ``cal_channel``
     - ``6_final``, 52,309 cells with fill
     - 3
     - 828, 791, 791
     - PASS
     - 29 s
   * - ``weaver_cal``
     - trial ``4_cts`` of the top, partitions at ``4_cts``
     - 22
     - 73, nine of 918 or 919, then 828, 791 and 791 in each partition
     - PASS
     - 3.5 min

The routed partition's chains read::

   chain  flops cycles inverted  result
       0    828    827       no  PASS
       1    791    791      yes  PASS
       2    791    791      yes  PASS
   Scan shift cal_channel: PASS, 3 chains

In a scratch folder, the scan input of ``u_coef.taps[182]``, the 400th flop
of chain 1, was cut in a copy of the partition's ``6_final.v`` (and before
that in a netlist of ``4_cts``, with the same outcome)::

   sed '/^ *SDFHx1_ASAP7_75t_L \\u_coef\.taps\[182\]\$_SDFFE_PN0P_ /,/;/ s/\.SI(_01370_)/.SI()/'

The script fails on that copy in the netlist walk and in the simulation::

   FAIL: chain 1: no path through buffers to u_coef.taps[182]$_SDFFE_PN0P_
     chain 1: bit 0 reads x at cycle 791, expected 0
       1    791    791      yes  FAIL
   Scan shift cal_channel: FAIL

Four-state reset
----------------

``check-reset`` compiles the files of ``design.json`` with
``tb/fakeram_256x64.sv`` and the kit's models of the five cells that the RTL
instantiates, in Icarus, with no initialization of any register. Every clock
runs at its functional period, each ``dclkN`` at its own phase, and every
converter delivers a valid word each cycle. ``rst_n`` and ``presetn`` are
asserted 20 ns in and held for 20 ``pclk`` cycles, then ``presetn`` is
released and ``rst_n`` 33 ns later. From that release on, ``ref_tready``,
``apb_pready``, ``apb_pslverr``, ``ddc0_valid`` to ``ddc3_valid``,
``core_clk_north``, ``core_clk_west`` and all 22 bits of ``scan_out`` are
strobed every 25 ps for 3 us, and ``apb_prdata`` is strobed at the end of
seven reads (``ID``, ``BUS_STATUS``, ``CONTROL``, ``CHANNEL_STATE`` and three
coefficients in two partitions). The check passes in 40 s::

   755.000 ns: read COEF[3][4] = 00008000, pslverr 0
   3187 core_clk_north edges and 3165 cycles with every ddc_valid high while strobed
   RESET XCHECK PASS

A copy of the RTL with the reset of ``pslverr`` removed from
``rtl/apb_slave.sv`` fails::

   253.000 ns: apb_pslverr is 000000000000000X
   FAIL: apb_pslverr unknown at 4481 strobes
   RESET XCHECK FAIL

Note that RTL simulation treats an unknown ``if`` condition as false. A
copy without the reset of the FIFO's ``read_pointer`` passed, because
every ``ddc_valid`` stayed 0 behind such conditions, although no word ever
left the partitions. This check therefore finds missing resets on the way
to the outputs, not every missing reset. ``signoff``'s gate simulation
starts the netlists from random states.

Clock insertion and skew
------------------------

``scripts/clock_report.tcl`` runs in one session for each mode and corner.
It takes the early and the late arrival of each flop's active edge, with the
falling edge measured from half the period, through the propagated tree and
the mode SDC's 5% derate. The lowest insertion is an early arrival, the
highest and the mean are late ones, and skew is the spread of the late
arrivals. Clock gates, latches and macros are not counted. On a database
before routing the wires are estimated from placement, a ``5_route``
database is extracted, and ``6_final`` needs its ``6_final.spef``.

.. list-table:: Partition, ``wb`` (``nr`` gives the same figures)
   :header-rows: 1

   * - Clock and corner
     - Flops
     - Min
     - Max
     - Mean
     - Skew
     - Targets
   * - ``core_clk``, SS, ``4_cts``
     - 1594
     - 124.3 ps
     - 162.4 ps
     - 155.5 ps
     - 14.6 ps
     - skew 80 ps: PASS
   * - ``core_clk``, SS, ``6_final``
     - 1594
     - 114.1 ps
     - 153.8 ps
     - 145.7 ps
     - 17.6 ps
     - skew 80 ps: PASS
   * - ``dclk``, SS, ``4_cts``
     - 840
     - 163.0 ps
     - 208.6 ps
     - 197.4 ps
     - 15.6 ps
     - 130 to 290 ps, skew 80 ps: PASS
   * - ``dclk``, SS, ``6_final``
     - 840
     - 155.6 ps
     - 202.0 ps
     - 189.3 ps
     - 17.4 ps
     - 130 to 290 ps, skew 80 ps: PASS
   * - ``core_clk``, FF, ``4_cts``
     - 1594
     - 72.2 ps
     - 96.4 ps
     - 90.4 ps
     - 12.5 ps
     - skew 80 ps: PASS
   * - ``core_clk``, FF, ``6_final``
     - 1594
     - 67.2 ps
     - 94.9 ps
     - 86.7 ps
     - 16.3 ps
     - skew 80 ps: PASS
   * - ``dclk``, FF, ``4_cts``
     - 840
     - 88.5 ps
     - 111.6 ps
     - 106.3 ps
     - 8.7 ps
     - 290 ps, skew 80 ps: PASS
   * - ``dclk``, FF, ``6_final``
     - 840
     - 84.8 ps
     - 108.9 ps
     - 102.9 ps
     - 10.3 ps
     - 290 ps, skew 80 ps: PASS

The ``4_cts`` figures rest on wires estimated from placement and the
``6_final`` ones on the extracted SPEF. The four sessions on ``6_final``
took 113 s. The flop counts include the synchronizers, which are on the
trees but not in the chains.

The partition's ``dclk`` limits of 130 and 290 ps are its share of the
top's 75 to 350 ps. The lower one is what the falling-edge capture needed at
placement, and the upper one leaves about 60 ps for the top's test mux and
wire. The lower limit comes from setup, so it is judged at SS only.

A copy of ``4_cts.odb`` with eight ``BUFx2`` cells inserted in front of the
clock pin of ``u_coef.taps[61]`` fails::

   core_clk               1594    124.4    349.5    155.6    201.6
   FAIL core_clk skew 201.6 ps, at most 80 ps

Given a database that does not exist, it stops with ``FAIL: ... is
missing`` and exit code 1.

The top is measured flat in ``sta`` from both levels' final netlists and
SPEF, because the 600 ps runs from the top's ``clk_wb`` or ``clk_nr`` pin
through the mux and the partition pins to the partitions' flops.
``check-clocks-weaver_cal`` fails until they exist. To try it, a top of
RTL snapshot 6 was placed in a separate build and given a clock tree (with
the SRAMs hung on the tree, without the repair of
``flow/weaver_cal/eco.tcl``), and SPEF of both levels was written from wires
estimated at placement. These figures are estimates from a trial database
that is not part of the hand-off:

.. list-table:: Top, trial clock tree, wires estimated, ``wb``
   :header-rows: 1

   * - Group
     - Flops
     - Min
     - Max
     - Mean
     - Skew
     - Result
   * - ``core_clk``, SS
     - 14652
     - 570.9 ps
     - 788.7 ps
     - 730.0 ps
     - 130.0 ps
     - FAIL (600 ps, 100 ps)
   * - ``core_clk`` in each partition, SS
     - 1594
     - 637 to 666 ps
     - 750 to 781 ps
     - 743 to 774 ps
     - 14.6 to 14.7 ps
     - PASS (80 ps)
   * - ``dclk0`` to ``dclk3``, SS
     - 840
     - 192.3 to 195.1 ps
     - 252.7 to 255.6 ps
     - 233.9 to 237.2 ps
     - 23.3 to 23.6 ps
     - PASS (75 to 350 ps, 80 ps)
   * - ``core_clk``, FF
     - 14652
     - 339.1 ps
     - 491.2 ps
     - 440.3 ps
     - 103.3 ps
     - FAIL (100 ps)

The trial top tree reaches the partitions' ``core_clk`` pins about 520 to
630 ps after ``clk_wb``, so the partitions' flops end up to 190 ps over the
600 ps target at SS, and the late arrivals of all ``core_clk`` flops spread
over 130 ps. ``nr`` gives the same to within 1.5 ps.

Flat timing
-----------

``scripts/flat_timing.tcl`` reads the partition's ``6_final.v`` and the top's,
links ``weaver_cal``, reads ``constraints/weaver_cal_MODE.sdc`` with the trees
built, and reads the top's ``6_final.spef`` and the partition's once for
each of ``u_channel0`` to ``u_channel3``. It reports setup at SS and hold at
FF for ``wb``, ``nr`` and ``shift``, one corner a session, into
``build/weaver_cal/reports/flat_timing.txt``, with the worst paths and all
failing endpoints beside it. No routed top exists yet, so ``check-flat``
fails in every session with::

   FAIL: TOP_NETLIST build/weaver_cal/results/6_final.v is missing, so flat timing cannot run

On the trial databases above, the first flat run failed hold at FF by
354 ps on the partitions' own FIFO crossings, such as
``u_channel3/u_fifo.write_gray[1]`` into its ``core_clk`` synchronizer. The
top's SDC sees a partition only at its pins, so inside it ``dclkN`` and
``core_clk``, with the same period, were timed as one synchronous pair. The
script now restates the partition SDC's crossing bounds (900 ps with
``-ignore_clock_latency``, no hold check) for each copy in ``wb`` and
``nr``. If those bounds change in ``constraints/cal_channel_*.sdc``, the
script must follow.

.. list-table:: Flat timing on the trial databases, wires estimated
   :header-rows: 1

   * - Session
     - Before
     - After
   * - ``wb``, setup at SS
     - -656.4 ps
     - -656.4 ps
   * - ``wb``, hold at FF
     - -354.1 ps
     - -189.7 ps (TNS -92,033 ps, was -145,964)
   * - ``nr``, setup at SS
     - -580.3 ps
     - -580.3 ps
   * - ``nr``, hold at FF
     - -353.3 ps
     - -189.7 ps (TNS -92,033 ps, was -145,785)
   * - ``shift``, setup at SS
     - 303.0 ps
     - 303.0 ps
   * - ``shift``, hold at FF
     - -189.7 ps
     - -189.7 ps (nothing restated)

The remaining misses belong to the trial top, not to the script. Setup
fails on the capture control's ``word_count``, as at placement
(``runs/05_top_place.rst``), and hold fails at the SRAM inputs and the totals snapshot,
because the trial top had no hold repair. Each session took about 1.5
minutes. ``report_parasitic_annotation`` found 978 drivers without
parasitics, all outputs that drive no net: the tree's dummy loads, the
input memories' unused read bits and the unused APB write-data bits. With
the routed partition's ``6_final.v`` and ``6_final.spef`` in place of its
trial files, ``wb`` at FF read the same annotation counts and gave
-189.7 ps of hold, again at the trial top's SRAM inputs.

Not run
-------

- The top has no routed database yet, so ``check-flat`` and
  ``check-clocks-weaver_cal`` fail, and the top's figures above come from a
  trial database with estimated wires.
- ``check-scan-weaver_cal`` ran only on the trial top of this worktree.
- The top's ``core_clk`` insertion and skew above are estimates from an
  unrepaired trial tree.
