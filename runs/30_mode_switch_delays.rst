Mode switch with routed delays
==============================

The zero-delay runs of ``runs/16_mode_switch.rst`` show that the glitch-free
mux never joins ``clk_wb`` and ``clk_nr`` into a short pulse, and that taps
and sums survive a switch. They do not see the routed delays. Icarus with an
SDF of the whole design was far too slow, so ``make check-modeswitch`` now
also simulates only the clock path of the routed top, with its routed
delays, at SS and FF. You can run that step alone as::

   source build/weaver_cal/objects/vars.sh
   python3 scripts/mode_switch_delays.py --top-netlist build/weaver_cal/results/6_final.v \
     --top-spef build/weaver_cal/results/6_final.spef --work build/modeswitch/delays

The inputs of every figure below are run 51's routed top (release 1.0,
commit 6820a93), its ``6_final.v`` and ``6_final.spef``, with the
libraries that its ``objects/vars.sh`` lists.

How the check works
-------------------

``scripts/mode_switch_sdf.tcl`` reads the whole routed top in OpenSTA, one
corner a session, with the kit's libraries of that corner and the
partition's timing view, drives the clock ports with a BUFx4 and loads the
forwarded clocks with 10 fF as the mode constraints do, reads the SPEF and
writes the SDF. It also lists the drivers without parasitics, and the script
fails if one of them lies in the clock path.

The script then cuts from the routed netlist the fan-in cones of the probes,
back to the ports and to the output of the mode select register
(``u_apb.clk_sel$_SDFFE_PN0P_/QN``). The cut netlist holds 78 of the
top's 47,106 instances: the two clock gates, the OR and the test mux, the
ten synchronizer and enable flops with the inverters and gates around
them, the 37 buffers of the ``clk_wb``, ``clk_nr`` and ``core_clk`` trees on the way to
the probes, and the tie cells. Side branches of the trees are left out,
because the SDF from the whole design already carries their load. The
select register's value becomes an input port that the testbench changes
at random times, asynchronous to both clocks.

.. table:: Boundary of the cut netlist

   ======================================  =========  ===========================================
   Signal                                  Direction  Testbench
   ======================================  =========  ===========================================
   ``clk_wb``                              in         941.176 ps, 50% duty
   ``clk_nr``                              in         1017.253 ps, 50% duty, from 313 ps
   ``scan_clk``, ``test_mode``             in         held low
   ``rst_n``                               in         low for 20 ns, then high
   ``clk_sel`` (the register's value)      in         changed 2 to 42 ns after the last settle
   mux output (test mux ``Y``)             probe
   ``u_channel0`` to ``u_channel3``        probe      partition ``core_clk`` pins
   ``core_clk_north``, ``core_clk_west``   probe
   ======================================  =========  ===========================================

Each corner's SDF is reduced to the cut and to one number a delay, the
late value at SS and the early value at FF. Icarus ignores conditional
arcs, so where the condition of an arc holds with the held pins the script
takes that arc's delay instead of the unconditional one. This happened for
one arc, the test mux from ``B1`` to ``Y`` with ``scan_clk`` and
``test_mode`` low, whose fall delay at SS is 37.228 ps against 46.032 ps
unconditional. The kit's cell models are compiled with a 1 ps time unit,
because the SDF is in ps and the models' own ``1ns/10ps`` would round
every delay to 10 ps. Each L and SL cell is a copy of its RVT model.

The testbench (``tests/mode_switch_delays_tb.sv``) switches 400 times,
alternating directions. It waits until every probe has run four periods of
the selected clock, so a clock that stops or a switch that never completes
fails within 100 ns. It measures every high and low pulse at every probe,
and separately those inside a switch, from the select change until the new
clock has settled. The select changes fell into all eight phase bins of
both clocks in both directions.

You can trust the annotation because the script checks it three ways.
Every INTERCONNECT entry must be reported as created by Icarus, no SDF
warning or error is accepted, and the arrival at each probe after a port
edge, measured in steady state on each clock, must equal the sum of the
SDF's wire and cell delays along its path within 5 fs.

.. table:: SDF entries of the cut netlist, each corner

   ============================================  =====
   Entry                                         Count
   ============================================  =====
   Cells with delays (tie cells have none)       69
   IOPATH entries annotated                      89
   INTERCONNECT entries created by Icarus        99
   Conditional arcs taken for the held pins      1
   Conditional arcs left out                     99
   ============================================  =====

Results
-------

``make check-modeswitch`` on run 51's routed top, with run 51's routed
partition for the zero-delay netlist run, took 2 minutes 38 seconds. The RTL
and the netlists passed at zero delay as before. The routed-delay step took
43 s (20 s per SDF in OpenSTA, 2 s per corner in Icarus, 0.7 GB at most)
and failed at every probe at both corners::

   Pulse widths with routed delays, limit 470.000 ps
     probe                  corner  pulses  steady high  steady low  switch high  switch low  result
     mux_output                 SS   23409      486.904     454.272      486.904     454.272  FAIL
     mux_output                 FF   23271      474.009     467.167      474.009     467.167  FAIL
     u_channel2/core_clk        SS   23408      504.473     436.703      504.473     436.703  FAIL
     u_channel2/core_clk        FF   23270      487.511     453.665      487.511     453.665  FAIL
   Arrival after the port edge, measured in steady state against the SDF sum (rise / fall, ps)
     u_channel2/core_clk     SS  clk_wb 315.576 / 349.461 (SDF 315.576 / 349.461)  clk_nr 315.357 / 349.152 (SDF 315.357 / 349.152)
   Mode switch with routed delays: FAIL

.. table:: Shortest pulses in ps, run 51's routed top, 400 switches, seed 1

   =======================  =============  ==============  =============  ==============
   Probe                    SS high        SS low          FF high        FF low
   =======================  =============  ==============  =============  ==============
   mux output               486.904        454.272         474.009        467.167
   ``u_channel0/core_clk``  495.458        445.718         481.574        459.602
   ``u_channel1/core_clk``  497.722        443.454         481.946        459.230
   ``u_channel2/core_clk``  504.473        436.703         487.511        453.665
   ``u_channel3/core_clk``  499.743        441.433         484.979        456.197
   ``core_clk_north``       495.891        445.285         485.931        455.245
   ``core_clk_west``        498.762        442.414         487.309        453.867
   =======================  =============  ==============  =============  ==============

Every shortest pulse is a low phase of ``clk_wb`` in steady state, and the
shortest pulse inside the switches equals it at every probe. The 400 switches
made no pulse shorter than those of the running clock. A second run with
seed 2 and 1,000 switches gave the same table to the last digit.

The miss is duty-cycle distortion of the clock path. The falling edge
reaches every probe later than the rising edge, by 16.3 ps at the mux
output and 24.9 to 33.9 ps at the partition pins and forwarded clocks at
SS (3.4 ps and 11.0 to 16.9 ps at FF). The low phase shrinks by that much
from the 470.588 ps of ``clk_wb``. The limit of 470 ps leaves 0.588 ps for
this, which a buffered tree cannot hold. No fix was made here.

Release run 56
--------------

``make check-modeswitch`` in release run 56 (commit 06e2e52, whose top
differs from run 51's in the routed ECO) gave the same verdicts: the RTL
and the netlists passed at zero delay, and the routed-delay step failed
at every probe on the low phase of the running ``clk_wb``, with the
shortest pulse inside the switches equal to it::

   mux_output                 SS   23411      486.904     454.272      486.904     454.272  FAIL
   u_channel0/core_clk        SS   23410      495.517     445.659      495.517     445.659  FAIL
   u_channel2/core_clk        SS   23410      504.548     436.628      504.548     436.628  FAIL
   u_channel2/core_clk        FF   23270      487.616     453.560      487.616     453.560  FAIL

The miss stays open in ``signoff/pending``.

Where the distortion comes from
------------------------------

The cut's SDF at SS from release run 56 gives each cell's rise and fall
delay. The falling edge lags by 16.3 ps at the mux output, and the cells
on that path give it 13.9 ps in the OR2x4 that joins the two gated clocks,
2.2 ps in the test mux's functional arc (AO22x2, ``B1`` to ``Y`` with
``scan_clk`` and ``test_mode`` low) and 0.8 ps in the clock gate. The tree's BUFx12f
cells add 0.1 to 5.9 ps each, the most in ``clkbuf_regs_2_core_clk``,
which brings the lag to 25 to 34 ps at the partition pins. A join with
balanced edges and a tree of inverter pairs would shrink the distortion,
but not to the 0.588 ps that the limit leaves; none of these is tried.

Failing input
-------------

The same cut was run with the wire into the WB gate's enable
(``u_clock_mux.u_wb_gate.u_cell/ENA``) delayed by 5 ns more in both SDFs,
with ``--add-delay u_clock_mux.u_wb_gate.u_cell/ENA=5000``. The WB gate then
closes well after the NR side has seen it closed, and the two gated clocks
overlap at the OR::

   SS: BENCH FAIL: 10 checks failed
   FAIL: FF: mux_output has a pulse of 17.597 ps
   Mode switch with routed delays: FAIL

.. table:: Shortest low pulse inside the switches, in ps

   =======================  =======  =======  =============  =============
   Probe                    SS       FF       SS, ENA +5 ns  FF, ENA +5 ns
   =======================  =======  =======  =============  =============
   mux output               454.272  467.167  35.152         17.597
   ``u_channel2/core_clk``  436.703  453.665  42.469         42.347
   ``core_clk_west``        442.414  453.867  45.632         23.444
   =======================  =======  =======  =============  =============

Only to show that the check separates the two, both were also run with the
limit at 430 ps. Run 51's cut passed and the delayed enable failed. The
other inputs that must fail did so:

.. list-table::
   :header-rows: 1

   * - Input
     - What the script printed
   * - ``TOP_SPEF`` left at its default, which does not exist here
     - ``FAIL: the top SPEF build/weaver_cal/results/6_final.spef is missing``
   * - ``TOP_VARS`` naming a missing file
     - ``FAIL: ... is missing, so the libraries of the routed delays are unknown``
   * - ``--timeout 1``
     - ``FAIL: SS: vvp ended with exit code -9 after the time-out``
   * - An SDF with its header only, given to the simulation step
     - ``iverilog annotated 0 INTERCONNECT entries (0 delays) of 99``, and
       ``mux_output is reached 0.000 to 0.000 ps (rise) ... the SDF gives
       102.705 and 119.021 ps``
   * - A missing SDF file, given to the simulation step
     - ``unparsed line: SDF WARNING: ... Unable to open SDF file``

With no delays the testbench alone passes, at 470.588 ps. Only the
script's count and arrival checks catch an SDF that did not apply.

Not checked
-----------

- The data path, traffic and the taps and sums. These stay with the
  zero-delay runs on the RTL and the netlists.
- The other value of each corner's SDF pair (the early value at SS and the
  late value at FF), and TT.
- State-dependent arcs other than the test mux. The clock gates' fall arc
  depends on the enable, so its unconditional delay is used (25.595 ps
  against 25.880 ps with the gate closing, at SS).
- Metastability and timing checks. Icarus ignores ``$setuphold``, so a
  synchronizer flop takes its input at the edge, never late or unknown.
- The clock inside the partitions, beyond their ``core_clk`` pins, and the
  top's own clock sinks.
- Clock duty-cycle error and jitter at the ports, crosstalk, and the
  register's clock-to-output delay on ``clk_sel`` and the wire to its first
  load.
- A reset during a switch. ``rst_n`` is released once, before the first
  switch.
