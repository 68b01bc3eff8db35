Top, run 38: built by make to GDS and the first full sign-off
============================================================

Run 38 rebuilt the top by ``make`` from synthesis to GDS at commit 64713b0,
with the clock tree of ``runs/18_top_clock.rst`` and the partition's views
from its routed run 29 (``runs/17_partition_route.rst``), written one
corner a session. The partition's own ``signoff run --record`` was run again
in this pass and gave the same figures as run 29 (SIGNOFF PASS, 27 checks,
``runs/signoff.csv`` unchanged). The top's flow runs on 8 threads and the
partition's on 4, each pinned in its stamps.

Flow
----

.. table:: Stages of run 38

   =====================  ================================================
   Stage                  Result
   =====================  ================================================
   placement              +46.5 ps wb, +103.4 ps nr, 38,669 cells, 70.05%
   clock tree and repair  every balanced sink within 19 ps; 8,735 HB4 hold
                          cells; one corner loaded: setup +2.0 ps at SS,
                          hold -20.2 ps at FF on 5 endpoints
   global route           no overflow
   detailed route         21,847 violations after the first iteration, 0
                          after the eighth (2 h 22 min on 8 threads)
   final                  49,016 cells, 7,579 um2 of cell area, 72.55%
                          utilization with the memories and partitions,
                          0.63% SLVT (309 cells)
   =====================  ================================================

Sign-off
--------

``signoff run -j 12 signoff/weaver_cal.toml --record`` (the command of
``make signoff-weaver_cal``, run by hand so that the partition's run was not
repeated, and with 12 jobs) gave:

.. table:: Sign-off checks of run 38

   ============  ======  ==================================================
   Check         Result  Figure
   ============  ======  ==================================================
   slack         FAIL    setup -46.8 ps wb SS (58 endpoints, ``g_channel[3]``
                         capture state to stamp); nr meets setup; hold
                         -42.7 ps at FF in wb and nr (1,120 endpoints), -1.5
                         ps at SS (1); shift hold -736 ps at SS, -482 ps at
                         FF (scan_in ports to the first flop of each chain);
                         ``scan_out[21]`` output setup -38.3 ps; every
                         ``ddc`` and ``ref_tready`` budget met
   electrical    FAIL    slew over 0.32 ns on 38 pins at SS, worst 0.629 ns
                         at ``place5708/A``, a 312 ps wire between two
                         placement buffers on the ``scan_out[21]`` path;
                         capacitance met
   clocks        FAIL    clock slew 211 ps at TT on 2 pins (at most 60),
                         ``u_totals.group_value[31]``; the other 21 items pass
   structure     FAIL    18 unread inputs not listed: ``apb_paddr[1:0]`` and
                         ``apb_pwdata[31:16]``
   crossings     FAIL    ``rst_n`` reaches the partitions' ``rst_n`` pins,
                         which are no flip-flops; the other 10 items pass
   ir            FAIL    2.10% on VDD at ``u_sram_in3`` and 2.04% on VSS at
                         ``u_sram_out3`` (at most 2.0%)
   drc           PASS    3 of 3 items
   lvs           PASS    7 of 7 items (the kit has no LVS deck: metal and
                         vias traced to the cells' pins)
   placement,    PASS
   size, design,
   grid, equiv,
   rtl,
   parasitics,
   macros,
   corners,
   coverage,
   mutants,
   exceptions,
   constrained,
   sdc, bench,
   routing,
   power, gatesim
   ============  ======  ==================================================

The run took 40 minutes on 12 jobs and ended::

   SIGNOFF FAIL weaver_cal (not signed off): 23 passed; failed: structure,
   crossings, ir, slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, faults, record

Its figures are in ``runs/signoff.csv``: cell area 7,579 um2, wire length
334,548 um, 132.1 mW, 68,177 timed endpoints, worst setup -46.8 ps and
worst hold -736.0 ps (shift at SS). The failures stood in
``signoff/pending`` only after the run had started, so the verdict reads
FAIL rather than OPEN.

Project's own checks on run 38
------------------------------

.. table:: Own checks of run 38

   =====================================  =================================  ======
   Check                                  Figure                             Result
   =====================================  =================================  ======
   ``core_clk`` insertion, SS             638.1 ps (wb), 638.6 ps (nr)       FAIL
   ``core_clk`` insertion, FF             414.1 ps                           PASS
   ``core_clk`` skew across the block     111.3 ps SS, 91.5 ps FF            FAIL at SS
   ``core_clk`` skew in each partition    18.5 ps SS, 15.3 ps FF             PASS
   ``dclk`` insertion and skew            182.3 to 245.6 ps, 27.1 ps at SS   PASS
   Flat timing, wb, SS setup              -81.0 ps (``scan_out[21]``),       FAIL
                                          -46.8 ps in ``core_clk``
   Flat timing, nr, SS setup              -4.9 ps                            FAIL
   Flat timing, FF hold, wb and nr        -42.7 ps                           FAIL
   Flat timing, shift                     +79.9 ps setup SS, -550.5 ps       FAIL
                                          hold FF
   Scan shift, 24 chains                  every chain shifts                 PASS
   =====================================  =================================  ======

Flat timing agrees with sign-off on every register path: -46.8 ps in
``core_clk`` at SS and -42.7 ps of hold at FF in both. Its -81.0 ps in
``wb`` is the ``scan_out[21]`` port path, which sign-off reads as -38.3 ps
of output setup; the flat script times the port against an ideal clock at
the port, where sign-off counts the port's budget from the clock's mean
arrival. In ``shift`` at FF it reads -550.5 ps of hold against sign-off's
-481.6 ps on the same scan-in ports, a 69 ps difference in the reference
of the input budget (sign-off's ``at_mean_arrival``), not yet checked path
by path.

Against run 34 (``runs/15_top_route.rst``): insertion 774.1 to 638.1 ps,
skew 172.2 to 111.3 ps at SS, setup -69.7 to -46.8 ps, hold at FF -86.0 to
-42.7 ps, shift hold at SS -756 to -736 ps, and the test mux's slew is met.

Causes and next steps
---------------------

- Clock insertion and skew: the mux's 242 ps and the tree's outlying
  leaves. Run 39 (``runs/18_top_clock.rst``) takes the mux to 114 ps and
  the skew estimate to 79 ps; the next build by make starts from it.
- Hold at FF (1,120 endpoints, most within 15 ps): paths between the
  totals' gated subtrees and into the memories' data pins, repaired at the
  tree stage on estimated wires only. An ECO hold repair on the routed
  database with each corner's parasitics is the next step.
- Shift hold at the scan-in ports: the shift SDC counts ``scan_in`` from
  ``scan_clk``'s mean arrival at the registers that it clocks directly
  (the converter and APB domains, about 200 ps), while the core chains'
  first flops sit behind ``core_clk``'s insertion. The flow's SDC counts
  those ports from ``core_clk``'s mean arrival, so its repair never sees
  the miss. The ports need delay ahead of each chain's first flop.
- Slew, the ``scan_out[21]`` path and setup in ``g_channel[3]``: the repair
  after global routing was skipped in run 38 (``SKIP_INCREMENTAL_REPAIR``);
  it runs again from the next build.
- Clock slew at ``u_totals.group_value[31]``: a leaf that drives 55.6 fF
  across the west region; run 39's leaf balancing gives outlying leaves a
  branch of their own.
- structure and crossings: configuration. The unread APB bits are by
  design (word-aligned addresses, 16-bit register words) and the
  partitions synchronize ``rst_n`` inside; both now stand in
  ``signoff/weaver_cal.toml`` with their reasons. ``signoff run --only
  structure,crossings`` on run 38 with that configuration passed both
  (its only failures were the two pending rows that then covered nothing,
  now removed).
- IR drop: 0.04 to 0.10 points over the limit at the two east memories.
  A fault in the grid, to be fixed in the grid.
