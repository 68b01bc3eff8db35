Weaver-CAL Design Review
========================

The plan was checked against the requirements before design work by working
concrete cases through it and recomputing its budgets. Each row gives a case
that failed, its severity, the fix now in the Specification or the reason for
none, and the test or run that must show it. A second reading of the fixed
plan found the five cases S1 to S5. Rows A1 to A3 are later changes to the
architecture, checked the same way. Row A4, the clock mux change for the
mode switch, has not had that review yet. The state column gives the outcome of the
latest testbench and flow runs. The partition passes sign-off in its third
routed run (runs/17_partition_route.rst), and the top, built by make to GDS
in run 38, has had its first full sign-off run (runs/19_top_signoff.rst).
Release run 51, from a clean checkout of commit 6820a93, gave SIGNOFF PASS
at both levels (runs/28_release_run.rst), and so did release run 56 of
commit 06e2e52 (runs/29_partition_pin_ladder.rst) and run 71 of the
mended RTL (runs/36_split_sizing.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 15 9

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - R1
     - An eight-word FIFO read from four words sees the read pointer about
       three cycles late, counts eight words while five or six are there,
       and re-centres every few hundred cycles.
     - serious
     - Sixteen words, reads start at eight.
     - workload and converter phase runs, no FIFO flag in steady state
     - passes (workload and phases runs, 16 dclk phases in each mode)
   * - R2
     - With four taps, the gradient of h[3][0] at beat 100 needs x[405] in
       word 101 and that of h[0][3] needs x[399] in word 99, so one memory
       word per beat leaves four of sixteen gradients without their input.
     - serious
     - The input memory is read one address ahead and two earlier words are
       kept. Terms outside the window are left out.
     - calibration run, bit-exact including the first and last beats
     - passes (calibration run)
   * - R3
     - A total of 0x0001_FFFF_FF00 read low word first and bumped by 0x200
       before the high word reads as 0x0002_FFFF_FF00, and forty reads span
       several window adds.
     - serious
     - A snapshot copies all twenty totals of a channel in one cycle and can
       clear them. A window overlapping an offset or gain write is marked
       bad.
     - snapshot and coefficient collision runs
     - passes (snapshots and collisions runs)
   * - R4
     - An offset of 0.25 on a noiseless input of 100 still gives 100 at the
       FIR input, which keeps 12 integer bits.
     - minor
     - None. The capture holds 48 bits a word for the FIR input, so the
       offset's fraction acts only through the converter's noise.
     - Specification, Arithmetic
     - stated
   * - R5
     - After an arm write leaves both toggles at 1, ``rst_n`` alone clears the
       core's toggle and the held request runs again. After ``presetn``
       alone with an odd number of accesses, the next access is never seen.
     - serious
     - Both toggles are cleared by ``rst_n`` only, a new access starts only
       when they are equal, and an access pending at ``rst_n`` ends with
       ``apb_pslverr``. This replaces a first fix that S1 broke.
     - resets-alone run, with an access in the first cycle after each reset
     - passes (resets run)
   * - R6
     - A stamp that counts core cycles runs on while the FIFO refills after a
       re-centre, so every later window meets the wrong reference while
       parity still passes, and the taps decay.
     - serious
     - The stamp and the capture count valid words. A window across a FIFO
       flag or a clock switch is marked bad.
     - clock switch run, later windows aligned with their references
     - passes (clock_switch run)
   * - R7
     - ``presetn`` alone returned the clock select to ``clk_wb`` while the
       converters stayed at 983.04 MHz, and the FIFOs underflowed about every
       55 cycles.
     - serious
     - ``CLK_SEL`` is reset by ``rst_n`` only.
     - resets-alone run, ``presetn`` in NR mode with no FIFO flag and
       unchanged output
     - passes (resets run)
   * - R8
     - Selecting ``clk_nr`` while it is stopped closes the WB gate, the NR gate
       never opens, ``core_clk`` stops, and the next core access never
       completes.
     - serious
     - Open-gate status is readable, and a core access unanswered within 64
       ``pclk`` cycles ends with ``apb_pslverr``.
     - stopped clock run
     - passes (clock_stop run)
   * - R9
     - Holding the open gate's enable at 1 by case analysis leaves the core
       untimed, because OpenSTA passes no rising edge through such an ICG.
     - serious for the flow, minor for sign-off
     - Each mode holds only the closed gate's enable at 0.
     - CI unconstrained-endpoint check in all three modes at both levels
     - passes at the partition in all modes; at the top the ddc and ref_tready budgets now count from the forwarded clocks, and the flow check passes the clock ports and the partitions' bounded rst_n pins by name (runs/10_top_endpoints.rst)
   * - R10
     - Counted from reset, the workload gives 3.997 samples per cycle because
       of the FIFO's start, and the goal of 4.0 is also the ceiling.
     - minor
     - Each channel is counted from its first valid output to its last, in a
       run with no clock switch.
     - workload run figure
     - passes, 4.0000 (workload run)
   * - R11
     - A gradient of -2^19 at ``MU`` = 4 gives an increment of +32,768, which
       wraps to -32,768.
     - minor
     - The increment is clamped to 16 bits before it is sent.
     - calibration run, full-scale gradient at ``MU`` = 0
     - passes (saturation run)
   * - R12
     - A 66 um partition holds 838 um2 of scan flops and 1,896 um2 of other
       cells, 62.8% before the tree, hold buffers and repair add 8 to 24%.
     - serious
     - The partition is sized at about 71 um square and the top at about 358
       by 125 um. The outline is fixed at RTL freeze.
     - utilization script on the placed partition
     - placed at 62.05% on the 73.71 um outline, 63.97% after the tree and repair (runs/13_partition_route.rst)
   * - R13
     - A grid with straps on M7 to M9 only reaches neither the memories' M4
       supply pins nor the top's own rows.
     - serious
     - Followpins and M5 and M6 straps in the top's rows, and a macro grid
       over each memory whose M5 straps cross its M4 pins.
     - sign-off macros and grid checks at the top
     - both pass in run 43's sign-off of the routed top (runs/25_top_run43.rst)
   * - R14
     - With each bump one source point, the memory band at 3.2 W/mm2 and a
       40 um pitch drops about 3.5%, beyond the top's 2.0% (an estimate).
     - serious
     - Each bump enters as points along the M9 straps under its pad, and the
       band gets a closer bump pitch.
     - sign-off ir check at the top
     - passes in run 43's sign-off of the routed top: 1.29% on VDD and 1.25% on
       VSS against 2.0%, each bump entering as points along the M9 straps
       under its pad (signoff/weaver_cal.toml, runs/25_top_run43.rst)
   * - R15
     - The locked cell counts are 4/3 of the estimates.
     - none
     - No change. The size check allows 1.5 times the count, so synthesis is
       capped at twice the estimates, because synthesis settings alone move
       the count by half. Placed cells are held to the estimates by
       ``TAPS`` and the outline.
     - locked limits
     - stated
   * - R16
     - A stage has about 740 ps of logic rather than 790, the ``ddc`` path has
       about 420 ps rather than 500, and the falling-edge capture needs at
       least about 75 ps of ``dclk`` insertion.
     - minor
     - The Specification derives and states these budgets.
     - placed timing at SS of the first trial netlist
     - the capture needs at least 130 ps of dclk insertion, derived in the Specification; the partition's tree gives 163 to 200 ps at SS and the routed partition meets the capture; the placed top meets -47 ps in both modes (runs/13_partition_route.rst, runs/14_top_place.rst)
   * - S1
     - A ``COEF_ADD`` is in flight when ``presetn`` asserts. If the request
       toggle copies the acknowledge in reset, the core sees the toggles
       differ again and applies the increment twice.
     - serious
     - The request toggle, the held request and the time-out state are reset
       by ``rst_n`` only. A request outstanding at ``presetn`` completes in
       the core and its response is dropped.
     - resets-alone run, increment applied at most once
     - passes (resets run)
   * - S2
     - After a window is discarded for a misplaced ``ref_tlast`` and the
       channel re-arms, a repeated stream for the old window is taken as the
       reference of the new one and trains the taps on other sample times.
     - serious
     - Bits 15 to 0 of the window's stamp travel on ``ref_tuser[16:1]`` of
       the first beat, and a stream with another stamp is dropped and
       counted.
     - reference error run, stale stamp
     - passes (stream_errors run)
   * - S3
     - ``core_clk`` exists only behind the mux, so the down-converter and the
       reference generator have no clock in phase with the data, and their
       own clocks run at the wrong rate after a switch.
     - serious
     - The block forwards ``core_clk`` on ``core_clk_north`` and
       ``core_clk_west``.
     - port timing in ``wb`` and ``nr``, testbench neighbours clocked from
       the forwarded clocks
     - passes: each forwarded clock is hung on the built tree at the mean
       arrival of the registers at its ports (runs/18_top_clock.rst), and
       sign-off meets every ddc and ref_tready budget in wb and nr on the
       routed top (run 38, runs/19_top_signoff.rst); the testbench
       neighbours run from the forwarded clocks
   * - S4
     - A gain write times out with ``clk_nr`` stopped, firmware selects
       ``clk_wb`` again, and when the clock returns the held write lands
       unannounced while the next access is matched with the old
       acknowledge.
     - serious
     - ``TIMEOUT_PENDING`` shows the outstanding request, later core accesses
       fail at once until it is acknowledged, and ``TIMEOUT_DONE`` records
       its completion.
     - stopped clock run
     - passes (clock_stop run)
   * - S5
     - A window captured with the old gain and still held when firmware writes
       a new gain is not marked bad, so it adds sums of the old setting to
       totals cleared for the new one.
     - serious
     - A window is marked bad by an offset or gain write from 8 core cycles
       before its first word until it is committed or discarded.
     - coefficient collision run, writes just before capture, during capture
       and while held
     - passes (collisions run)
   * - A1
     - The statistics engine as first planned, with a squarer, a multiplier
       and five accumulators per lane at full stream rate, holds 18,800
       cells of the top's own logic. The whole top then synthesised to
       40,700 cells, over the size limit of 32,100 (1.5 times the planned
       21,400). The two-pass engine holds 10,800, and the top 32,700, in the
       same synthesis script.
     - serious
     - Architecture change. The stream pass keeps the gradients and the sum
       of ``|e|`` and writes r over y in the output memory. A statistics pass
       of 1,024 cycles then reads x and r back for passing windows through
       one squarer and one multiplier. ``ref_tready`` stays low for about
       1,060 cycles per passing window.
     - calibration run, bit-exact totals and tap increments, and the size
       check of sign-off at the top
     - bench passes (calibration run); the top's synthesis holds about 38,800 cells against the corrected limit of 64,050
   * - A2
     - The first placed top missed SS by 499.5 ps, and every long path ran
       from a channel's pins or memories to the shared logic in one cycle
       (runs/05_top_place.rst).
     - serious
     - Architecture change. Each channel's own logic is one module placed
       beside its memories, every signal between it and the shared logic
       is registered at both ends, the valid-word count has a split carry,
       the totals add is pipelined over four stages and the gradient
       operand is registered. A memory read reaches the engine five cycles
       after its request, a passing window holds ``ref_tready`` low for
       about 1,070 cycles, and a core register read takes two more core
       cycles.
     - bench runs, bit-exact, and placed timing of the top
     - passes: all bench runs, and +44.8 ps in wb and +82.8 ps in nr at
       placement with the shared logic kept in the west region (run 30,
       runs/15_top_route.rst)
   * - A3
     - The placed top's global route overflows in 5,952 gcells over the
       memory band of channels 0 to 2. Four channel ports sent 4 x 112 bits
       of read words west, where only M6 runs horizontally above the
       memories.
     - serious
     - One read bus, merged through the ports from east to west, since the
       engine reads one channel at a time. The overflow stayed (6,493
       gcells). It lay over the memories and the partitions, where the
       placer had put shared logic in the corridors and the south strip,
       and none in the logic channels. Soft blockages now keep the shared
       logic in the west region.
     - global route of the placed top
     - passes: no overflow at global route (run 32, runs/15_top_route.rst)
   * - A4
     - With the routed delays of the clock path, every low phase of
       ``clk_wb`` at the partition pins is 25 to 34 ps shorter than half a
       wideband period at SS (run 56), because the OR join and every tree
       buffer delay the falling edge more than the rising one.
     - serious
     - Clock mux change. The gated clocks meet in a NOR2 and an inverting
       test mux, so the two stages' slow edges fall on opposite clock
       edges. The top's clock wires are buffered every 90 um, and the
       branches to the partition pins and the forwarded clocks start with
       an inverter pair, and the routed ECO trims each chain's inversion
       positions and inverter cells on the routed delays. The limit's
       0.588 ps for distortion stays out of reach
       (runs/31_clock_duty_cycle.rst, runs/35_pulse_trim_flat_hold.rst).
     - bench runs, ``make check-modeswitch`` with routed delays
     - misses: all bench runs and the zero-delay mode switch pass; with
       routed delays the shortest pulse on run 71's final top is 462.06 ps
       at SS (mux output) and 466.99 ps at FF, against 436.6 ps at SS in
       run 56 (runs/36_split_sizing.rst)
