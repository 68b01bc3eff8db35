Run 43: the top routed from the present RTL, and its sign-off
=============================================================

Run 43 built the top with ``make final-weaver_cal`` at commit b87a530 in
the build folder of run 42 (``/work/release``, a clone of the repository),
from the tree stage on: the partition's databases and views are those of
run 42, made from a clean checkout of 350a540 and unchanged since. The
tree and global route are in ``runs/24_top_hold_density.rst``. Then
``signoff run -j 8 signoff/weaver_cal.toml --record`` and the project's
own checks ran on the routed top. Run 43 is not the release run: the
stages before the tree came from run 42's build.

Stages
------

.. table:: Top stages of run 43 (8 threads)

   ==========================  ==========  =====================================
   Stage                       Wall clock  Result
   ==========================  ==========  =====================================
   tree and its repair         13 min      4,843 hold cells; setup -28.4 ps
   global route and repair     23 min      no overflow; -43.4 ps, +5.0 ps
   detailed route              1 h 50 min  0 violations after 6 passes
   ECO on the routed database  62 min      see below
   fill, final report, GDS     6 min
   ``signoff run --record``    47 min      SIGNOFF FAIL, 25 checks passed
   ==========================  ==========  =====================================

The detailed route went from 20,293 violations after its first pass to
3,385, 2,766, 162, 1 and 0; the first two passes took 30 and 40 minutes.

ECO on the routed database
--------------------------

``flow/weaver_cal/eco_route.tcl`` read the parasitics extracted in a
session of its own and found -20.7 ps of setup and -14.7 ps of hold, with
114 endpoints missing (the flow's SDC, both corners). Setup: 6 endpoints,
2 cells resized, to +0.1 ps. Hold: 398 endpoints under the 5 ps margin;
the repair stopped at -7.3 ps (RSZ-0064) at ``u_sram_out3`` ``wd_in[29]``.
335 new or resized cells were legalized with 46,415 cells locked (730.5 um
in all, up to 15.3 um, no change in wire length); no other cell moved. The
ECO route passed 704, 70, 57 and 0 violations in 47.5 minutes. The flow's
timer read -0.7 ps of setup and -7.8 ps of hold after it. The routed wire
is 321,682 um.

Sign-off
--------

``signoff run -j 8 signoff/weaver_cal.toml --record`` on the routed top.
Checks that passed: lock, placement, size, grid, structure, design, equiv,
crossings, macros, lvs, parasitics, corners, coverage, routing, bench,
power, gatesim, constrained, exceptions, sdc and rtl. ``clocks`` and
``ir`` met every item and failed only on their pending rows, which the
tool asks to remove, and which are removed: the clock slew of run 38 is
gone, and the static IR drop is 1.29% on VDD and 1.25% on VSS against
2.0%, with M8 and M9 at half run 38's pitch (run 38: 2.10% and 2.04%).

Slack (``slack``: 53 of 64 items passed):

- Setup: ``wb`` at SS -0.7 ps on one endpoint of 22,811, from
  ``u_engine.gradients[23]`` to ``u_engine.gradients[38]``. ``nr`` and
  ``shift`` meet setup. The ``g_channel[3]`` stamp paths of run 38 and the
  ``scan_out[21]`` output path meet it; the tool asks for the pending row of
  ``output_setup/wb/SS`` to be removed, and it is.
- Hold: every register-to-register path meets hold at every corner and in
  every mode. The misses are the ``ref_*`` input paths into
  ``u_receiver.in_data``: 85 endpoints at SS and TT in ``wb`` and ``nr``,
  87 at FF, worst -81.4 ps at SS and -74.5 ps at FF at ``ref_tdata[43]``;
  in ``shift`` 94 to 106 endpoints, the same paths. The port budget counts
  from the mean register arrival of ``core_clk`` with 0 ps of minimum
  delay, and the capture flops of ``u_receiver`` are clocked late against
  that mean. The flow's repairs keep the port paths out of their hold
  repair, because the flow's two-corner timer reads false misses there
  (``flow/weaver_cal/grt_repair.tcl``), so nothing repairs them. The fix
  is a hold repair of the input paths in a session with the fast corner
  alone; it is not done.

DRC passed on 102 of the die's 507 windows (107,506 markers in 17 rules
that stock blocks break too, not judged by the tool), and the mutants
passed (2 of 2 items; survivors 2, 11 and 95 listed by the tool).

Verdict: ``SIGNOFF FAIL weaver_cal (not signed off): 25 passed; failed:
ir, slack, clocks; open: electrical``. The sign-off took 47 minutes.
``runs/signoff.csv`` holds this run's record for the top: cell area
7,389.9 um2, wire 321,682 um, power 132.64 mW, 69,353 timed endpoints, 80
exceptions over 542 endpoints.

Electrical (``electrical``: 16 of 19 items passed): two pins over the
0.32 ns slew limit at SS in each mode, ``g_channel[0].u_port``
``output_data[22]`` D at 0.3247 ns and ``hold10761/Y`` at 0.3235 ns.

The project's own checks
------------------------

Run in the same folder on the routed databases:

.. table:: Own checks on run 43's routed top

   =============================  ======  ==========================================
   Check                          Result  Figures
   =============================  ======  ==========================================
   ``make check-clocks``          pass    ``core_clk`` insertion 508.7 ps and skew
                                          89.0 ps at SS, 339.5 ps and 96.6 ps at FF
                                          (``wb``); 18.5 ps inside a partition;
                                          ``dclk`` 182.3 to 244.8 ps, skew 27.1 ps
   ``make check-flat``            fail    ``wb`` SS setup -32.3 ps; hold at FF
                                          -49.9 ps in ``wb`` and ``nr``, -79.0 ps
                                          in ``shift``; ``nr`` setup +43.8 ps,
                                          ``shift`` setup +192.2 ps
   ``make check-scan-weaver_cal``  pass   24 chains shift through the routed netlist
   ``make check-shift-crossings`` pass    62 destinations at the top, 59 scan flops
                                          on ``scan_en`` and 3 plain flops
   ``make check-modeswitch``      pass    shortest pulse 470.588 ps at the mux, RTL
                                          and routed netlist, zero delay
   ``make check-reset``           pass    no control output unknown after reset
   =============================  ======  ==========================================

``core_clk`` insertion and skew meet the specification's targets for the
first time: run 38 had 638.1 ps and 111.3 ps at SS. The flat timing's
-32.3 ps of setup against sign-off's -0.7 ps has not been traced yet; the
flat run times the partitions from their netlists and SPEF where sign-off
uses their Liberty views, and its log reports 1,114 drivers without
parasitics, a likely part of the difference. The script does not write
the failing paths, so they were not read.

SLVT cells are 0.80% of the top's final netlist: 374 of 46,750 cells,
tap and filler cells left out (counted from ``6_final.v`` with a line
match on the cell names, outside the repository's scripts).

Hand-off views
--------------

``make handoff-weaver_cal`` in the same folder wrote the top's GDS, LEF,
netlist, SPEF, the three mode SDCs and the six Liberty views of ``wb`` and
``nr`` from run 43's routed database in 9 minutes. The arc check passed for
every port family (``ref_*`` 85 of 85 inputs with setup and hold, ``ddc*``
228 of 228 outputs with clock to output, ``apb_*`` 28 of 47 inputs and 34
of 34 outputs, ``adcN_*`` 49 of 49 inputs), and the three SDCs read back
without a warning.

Probe: the input hold in a one-corner session
---------------------------------------------

A session outside the flow loaded run 43's routed top with the fast
corner's Liberty alone, its SPEF and the flow SDC
(``constraints/weaver_cal.sdc``). It read -272.9 ps of hold at
``ref_tdata[43]`` on 146 endpoints, because the flow SDC counts the input
budget there from a 47 ps clock latency instead of the mean register
arrival. The capture flop ``u_receiver.in_data[43]`` is clocked at 322 ps
from ``clkbuf_leaf_130_net565_regs``, about 70 ps after the mean arrival,
which is what sign-off's -74.5 ps at FF reflects. A repair of the input
paths therefore needs the mode SDC (``constraints/weaver_cal_wb.sdc``),
whose budgets stand at the mean arrival as at sign-off, not the flow SDC.
Hanging these flops on a leaf nearer the mean arrival is the other way.
