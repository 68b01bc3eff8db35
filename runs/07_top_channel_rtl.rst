Top level split by channel
==========================

The placed top of snapshot 6 missed SS in ``wb`` by 499.5 ps
(``05_top_place.rst``). On the channel side two path classes failed. The
partition's ``cap_valid``, which leaves its output register about 210 ps
after the clock in the partition's view, enabled the 48-bit valid-word
count of each capture control, which synthesis had built as a chain of OR
gates, and it selected the input memory's address. Flat synthesis also
left only flop names, so the placer could not keep a channel's logic over
its own channel.

Change
------

Snapshot 7 moves each channel's own top logic into one module,
``channel_port`` (``g_channel[c].u_port``), which synthesis keeps as its own
hierarchy. It holds the capture control, the coefficient arbiter and a
register on the channel's side of every signal that crosses to the west
region. The west region registers every signal on its side, so each
crossing runs from a register to a register with nothing but wire and
buffers between. The partition outputs are registered in the port before
any logic, and the valid-word count is two 24-bit halves with a registered
carry. The partitions and memories keep their instance names.

A memory read now takes five cycles from the request to the engine instead
of two. The beat signals to the statistics engine are delayed by three
cycles to match, and the statistics pass is served by fetching each word
once, ahead of the engine, into the port's read registers, which hold it
for the four lanes. The engine's ports keep their cycle contract, and
``statistics_engine``, ``totals_bank``, ``commit_control`` and
``tap_sequencer`` are unchanged. The Specification describes the ports
under Channel ports.

Results
-------

Both netlists come from ``make netlist-weaver_cal`` and were timed in
OpenSTA at SS without wires, against ``constraints/weaver_cal_wb.sdc``,
with the partition's slow view written from its global placement
(``make views ABSTRACT_STAGE=3_3_place_gp``) and the memories' typical
view with the SDC's derate. Every figure that crosses a partition pin or a
memory pin is therefore an estimate. Logic is the path's arrival less the
arrival at its start point's output, which leaves out the flop's
clock-to-output and the partition's output delay.

.. table:: Synthesized top, SS, wb, no wires

   ==========================================  ===================  ===================
   Figure                                      Snapshot 6           Snapshot 7
   ==========================================  ===================  ===================
   Cells                                       33,864               38,797
   Flops                                       8,371                10,491
   Cell area                                   4,737.0 um2          5,567.5 um2
   Worst path from ``cap_valid``               1,050.1 ps logic,    0 ps logic,
                                               -364.7 ps slack      into a port register
   Worst into a memory pin                     315.7 ps logic,      299.7 ps logic,
                                               from ``u_channel3``  from ``u_capture.state``
   Worst into a capture control register       1,050.1 ps logic     288.8 ps logic
   Worst into a coefficient arbiter register   643.4 ps logic,      187.6 ps logic
                                               from ``u_taps``
   Worst into a partition ``cfg`` pin          76.7 ps              76.7 ps
   Failing ``core_clk`` endpoints              491                  0
   ==========================================  ===================  ===================

The count and area of snapshot 7 are taken from the design hierarchy of
``build/weaver_cal/reports/synth_stat.txt``, and ``signoff run
signoff/weaver_cal.toml --only size`` gives the same count
(``figures: synth_cells=38797``), against the limit of 64,050. ``scripts/cell_count.py`` sums every
module's list and then the hierarchy total again, so on the new report it
prints 77,594.

The worst path of snapshot 6::

   210.0  210.0 ^ u_channel2/cap_valid (cal_channel)
    70.2  337.2 v _50367_/Y (OR5x1_ASAP7_75t_L)
   ...
    21.3 1260.1 ^ _52777_/Y (AND2x2_ASAP7_75t_L)
    0.0 1260.1 ^ g_channel[2].u_capture.word_count[47]$_SDFF_PN0_/D (DFFHQNx1_ASAP7_75t_L)
         -364.7   slack (VIOLATED)

The worst path inside a port is now the stamp's load enable, from the
window state through the first-word decode::

    81.2   81.2 ^ g_channel[1].u_port/u_capture.state[2]$_SDFFE_PN0P_/QN (DFFHQNx1_ASAP7_75t_L)
   ...
    19.9  370.0 ^ g_channel[1].u_port/_2382_/Y (BUFx2_ASAP7_75t_L)
          525.6   slack (MET)

All 552 paths from the west region into a port and all 736 paths from a
port back were listed. They hold only inverters behind the QN-only flops
and buffers, except the core reset, which passes the reset synchronizer's
own test-mode gate on its way to each port's reset register, as it did to
the partitions before.

The worst ``core_clk`` paths left are in the statistics engine, with
115.0 ps of slack and no wires (``u_engine.sum_rr_ring[147]``). In
snapshot 6 the same RTL of the engine and the totals failed by up to
164.1 and 107.8 ps at this stage. Their RTL is unchanged, and the
difference is most likely ABC's mapping of a different netlist, so these
paths are not judged here. The tap sequencer's rounding and clamp now ends
in the west region's burst register, with 598.4 ps of logic.

Bench
-----

``tests/run_bench.sh`` passes all twelve runs on snapshot 7, as on
snapshot 6. Cycles that moved at the ports:

.. table:: Bench figures

   ===========================================  ===========  ===========
   Figure                                       Snapshot 6   Snapshot 7
   ===========================================  ===========  ===========
   ``samples_per_cycle`` (workload)             4.0000       4.0000
   ``ref_tready`` low after a passing window    1,067-1,070  1,071-1,074
   ``ref_tready`` low after a failing window    10           13
   Tap load or read, first edge after the       1,029        1,034
   last beat that lands after the burst
   Clearing snapshot, first edge after the      1,031        1,035
   last beat that copies the window
   ===========================================  ===========  ===========

A local build with Verilator's ``--assert`` ran eight of the runs with the
fetch assertions in ``weaver_cal`` enabled, and none fired. In a scratch
copy with the pass fetch moved one lane later, the calibration and
snapshot runs failed on the totals, so the bench sees the fetch's timing.

Not run
-------

The new top has not been placed. The flow still has to place each
``g_channel[c].u_port`` over its channel and the shared logic in the west
region. With 2,120 more flops the ten top scan chains would hold about
1,150 flops on each core chain, over the limit of 1,000, so
``TOP_SCAN_CHAINS`` needs twelve chains before the next placement.
Of ``signoff``, only the design, bench and size checks and the early run
on the synthesized netlist (``constrained``, ``exceptions`` and ``sdc``)
ran, and they passed. Its lock check had no locked copy to compare in this
checkout.
