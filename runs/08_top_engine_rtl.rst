Totals and gradient paths in the RTL
====================================

Two of the path classes that failed the placed top in wb (``05_top_place.rst``)
were in the error and statistics engine and the totals bank. The totals path
ran from ``u_totals.addend`` through a 48-bit add, the saturation select and a
fan-out to the tail of all four channel rings in one cycle. The gradient path
ran from ``u_engine.negative5`` through the sign's fan-out to every tap of the
lane, an XOR with the regressor and a three-input add with the first-beat
clear in front of it.

Change
------

RTL snapshot 8 is snapshot 6 with these two changes, made beside the
channel-side changes of snapshot 8 (``07_top_channel_rtl.rst``); snapshot 9
joins the two.

- The totals add takes four stages, one total per cycle: read the total and
  its window sum, add the low 24 bits, add the high 24 bits with the carry,
  then saturate and write the ring. The ring turns two cycles behind the
  reads, so the read select reaches up to three places from the head.
  ``commit_done`` keeps its cycle, and a snapshot of the committing channel
  waits for the two trailing writes (22 cycles in all, 20 before).
- The sign of e selects x, -x or 0 for each tap in the cycle before the
  accumulators, and the operand is registered. The first beat loads the
  operand in place of a cleared sum, so the first flag selects after the
  adder. Every gradient adds once per cycle and is final in the same cycle
  as before.

No port moved by a cycle, and the commit's finish, ``WINDOW_COUNT`` and
``ref_tready`` keep theirs. Two register-level cycles moved:

- A saturation sets ``STATUS[8+c]`` as the saturated total is written, two
  cycles later than before. For the last total of a commit this is the cycle
  in which the commit's ``WINDOW_COUNT`` increment shows, so the flag never
  trails the count.
- A snapshot of the committing channel that arrives in the last two cycles of
  the commit waits for the trailing writes. The Interface gives the 22
  cycles.

Bench
-----

``tests/run_bench.sh`` passes every run, bit-exact against the model::

   bench: workload           PASS    1.87 s
   bench: FIGURE samples_per_cycle 4.0000
   bench: calibration        PASS    1.78 s
   bench: snapshots          PASS    1.76 s
   bench: totals_saturation  PASS   34.76 s
   bench: all runs took 51.2 s, the sign-off runs among them 16.2 s
   12 passed, 0 failed

``signoff run signoff/weaver_cal.toml --only lock,design,bench`` passes the
design and bench checks (14 and 21 items). The lock check had nothing to
compare in this checkout.

Synthesis
---------

``make netlist-weaver_cal`` (ORFS, ABC speed script, four threads), counted
with ``scripts/cell_count.py``:

.. table:: Top synthesis

   ==============  ==========  ==========
   Figure          Snapshot 6  Snapshot 8
   ==============  ==========  ==========
   Cells           33,864      35,135
   Cell area       4,737.0     4,867.3
   Flops           8,371       8,567
   Buffers         2,507       2,616
   ==============  ==========  ==========

The limit is 64,050 cells. The new flops are the stages of the totals adder
and the gradients' registered operands, less the window samples and sign
flags that these replace.

Timing of the netlist
---------------------

Each netlist was timed in OpenSTA with the ASAP7 SS NLDM libraries of all
three threshold voltages, the ``fakeram_256x64`` Liberty and
``constraints/weaver_cal_wb.sdc``. The partition is a black box, clocks are
ideal and there are no wires, so these figures show logic only. Logic is the
arrival at the D pin less the launching flop's clock-to-output, for the
worst path into each group of registers.

.. table:: Logic delay in the top's netlist, SS, wb (ps)

   ===========================================  ==========  ==========
   Path                                         Snapshot 6  Snapshot 8
   ===========================================  ==========  ==========
   Totals, single-cycle add into the rings      927
   Totals, read select into ``head``            359         347
   Totals, low add                                          635
   Totals, high add with carry                              644
   Totals, saturate and write the rings                     210
   Totals, saturation flags                     917         294
   Gradients, accumulators                      1,016       711
   Gradients, operand select                                658
   Sign of e into ``negative5``                 924         594
   Worst slack of ``core_clk``                  -169.3      -63.4
   ===========================================  ==========  ==========

The worst slack of snapshot 8 is the capture control's word count
(``g_channel[1].u_capture.word_count[46]``). The two engine classes now meet
with 135 ps and more at synthesis. They do not come down to about 550 ps in
this netlist, because of how ABC maps the flat top. Its speed script has no
delay target (``-D`` is not used by ``&nf``), so it maps for the best delay
of the whole netlist and then recovers area on every path up to that longest
path. A setting of ``ABC_CLOCK_PERIOD_IN_PS=550`` gave the same cell count for
both snapshots. The 24-bit low add, for example, maps to a ripple of ten ``MAJx2``
cells::

   71.6   71.6 v u_totals.addend[8]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
   ...
   36.4  454.2 v _31796_/Y (MAJx2_ASAP7_75t_L)
   36.4  490.6 v _31797_/Y (MAJx2_ASAP7_75t_L)
   ...
   33.1  706.7 ^ _31824_/Y (XNOR2x2_ASAP7_75t_L)
  706.7   data arrival time

Two further syntheses of both snapshots show the depth of the new stages when
ABC's longest path is shorter. Neither is the project's setting. In the first,
``ABC_AREA=1`` selects ABC's ``map -B 0.9`` script. In the second,
``SYNTH_KEEP_MODULES`` keeps the engine and the totals bank as their own
modules, which ABC maps one at a time.

.. table:: Logic delay in the measurement syntheses, SS, wb (ps)

   ===========================================  ==========  ==========  ==========  ==========
   Path                                         ABC_AREA=1              Modules kept
   -------------------------------------------  ----------------------  ----------------------
   \                                            Snapshot 6  Snapshot 8  Snapshot 6  Snapshot 8
   ===========================================  ==========  ==========  ==========  ==========
   Totals, single-cycle add into the rings      672                     443
   Totals, low add                                          587                     367
   Totals, high add with carry                              568                     375
   Totals, saturate and write the rings                     199                     185
   Gradients, accumulators                      663         575         722         740
   Gradients, operand select                                593                     730
   Cells                                        32,215      32,720
   ===========================================  ==========  ==========  ==========  ==========

With ``ABC_AREA=1`` the whole top of snapshot 8 meets at synthesis, its
longest path (a capture word count) arriving at 684 ps, and it has 2,415 fewer
cells than with the project's setting. The totals stages come to 587 ps or
less, and the gradient accumulators and their operand select to 575 and
593 ps, so about 550 ps is shown for the totals but only approached for the
gradients. With the modules kept, the totals bank is mapped on its own and its
adder stages need 375 ps at most. In the engine, the worst paths into every
group of registers end between 696 and 816 ps (the statistics sums and the
sum of ``|e|`` are the longest), so ABC relaxes the gradients there as well.

Open
----

- The ABC script of the top is a flow setting and was not changed here.
  Until it has a delay target, or the top's longest path is short, every
  path in the flat netlist is relaxed toward the longest one.
- Not run on snapshot 8: placement, the flow after synthesis, the rest of
  sign-off, gate simulation, coverage and mutants.
- ``signoff run signoff/weaver_cal.toml --only size`` failed without a count,
  because the partition's slow Liberty view was not built here
  (``build/cal_channel/results/cal_channel_slow.lib``).
- A temporary print in the totals bank, removed again, showed that the
  snapshots run takes snapshots that wait through the trailing writes (four
  such cycles). None of the five runs probed (snapshots, collisions,
  saturation, calibration, workload) saturates a total.
