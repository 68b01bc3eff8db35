Run 44: the port paths' hold, the last setup and slew misses, and flat timing
==========================================================================

Run 43's sign-off of the routed top (``runs/25_top_run43.rst``) left three
classes open: hold on the port paths, 0.7 ps of setup on one endpoint, and
two pins over the slew limit. This record reads each at its cause, gives
the fix in the routed ECO (``flow/weaver_cal/eco_route.tcl``) and the
result of run 44, which reran the top's fill stage, with that ECO, on run
43's detailed route. It also explains the difference between flat timing
and the top's sign-off.

What sign-off missed, by start point
------------------------------------

An own session with one corner's libraries, the sign-off's SPEF of run 43
and the mode's SDC, as ``signoff`` loads them, listed every hold miss of
run 43's routed top. It gave the sign-off's figures to 0.1 ps (worst
slack, count of endpoints):

.. table:: Hold misses of run 43 by start point

   =====  ======  ============  =================================================
   Mode   Corner  Worst, count  Start points of the misses
   =====  ======  ============  =================================================
   wb     SS      -81.4 ps, 85  ``ref_tdata`` 64, ``ref_tuser`` 17, ``ref_tdest``
                                2, ``ref_tlast``, ``ref_tvalid``
   wb     FF      -74.5 ps, 87  the same 85, and two register paths: -2.6 ps
                                from ``u_channel3/ddc_valid`` into
                                ``g_channel[3].u_port/output_valid`` and -0.4
                                ps into a ``u_capture.stamp`` scan input
   shift  SS      -81.4 ps, 94  the 85 ``ref_*`` paths and 9 ``scan_in``
                                paths into the first flops of the top's chains
   shift  FF      -74.5 ps, 106 the same, 11 ``apb_pwdata`` paths (to -4.6 ps)
                                and the two register paths of ``wb``
   =====  ======  ============  =================================================

Run 43's record said the shift misses were the same paths as in ``wb``;
the ``scan_in`` and ``apb_pwdata`` paths were not named there.

Cause
-----

Each port budget counts from the register nearest the mean arrival of its
clock (``at_mean_arrival`` of the sign-off's SDC helper), with 0 ps of
minimum input delay. The ``ref_*`` inputs reach ``u_receiver``'s capture
flops through one input buffer (about 10 ps at FF), and those flops hang on
``clkbuf_leaf_130``, whose arrival is 322 ps at FF against a mean of about
250 ps. The ``scan_in`` ports of the top's chains reach their first flops
the same way.

The flow's hold repairs (after the tree, after global routing and on the
routed database) leave every port path out. They time the flow's SDC with
both corners loaded, and on run 38's routed top that session read the
``ddc`` and ``ref_tready`` outputs about 200 ps worse than the sign-off,
which times one corner a session (``eco_route.tcl``). Nothing therefore
repaired the input paths.

Two probes on run 43's routed top show how the flow's own session reads
the input paths:

- Both corners and the flow's SDC, read with the tree built: the
  ``ref_*`` paths read -84.9 ps at SS and -73.7 ps at FF (sign-off -81.4
  and -74.5), but the session lists 324 endpoints under 0 ps at FF (316
  with the ``wb`` mode's SDC) against the sign-off's 87, most of them the
  ``ddc`` outputs, which time against the forwarded clocks.
- The ``apb_pwdata`` paths read +15.1 ps there, since the flow's SDC times
  the APB inputs against ``pclk``, where the shift mode's SDC counts them
  from the mean arrival of ``scan_clk``.

A session with one corner and the shift mode's SDC, on the platform's
Liberty files, read the ``ref_*`` hold 12 ps better than the sign-off
(-62.6 ps against -74.5 ps at FF) and ``scan_in[3]`` at -43.8 ps against
-55.8 ps. The platform's clock gates give their CLK to GCLK arc the
condition ``when : "(ENA) + (!ENA * SE)"``; where the shift mode holds
those pins by case analysis, OpenSTA passes no edge through the gate, so
the registers behind it drop out of the mean arrival. Without that
condition on the timing arcs (the power tables keep theirs) the same
session gave -74.5 ps and -55.8 ps and 106 endpoints, the sign-off's
figures. ``flow/lib/liberty.tcl`` writes such copies at run time into
``build/``; the ECO's sessions and ``scripts/flat_timing.tcl`` read them.

Fix in the routed ECO
---------------------

``eco_route.tcl`` now runs ``flow/weaver_cal/eco_hold_list.tcl`` once for
each mode and corner, three sessions at a time, on the detailed route and
its extracted SPEF. Each session lists every endpoint under 10 ps of hold
slack with its setup slack. For each endpoint whose worst hold path starts
at a port, the ECO puts a chain of HB delay cells in front of the capture
pin: HB4 cells while the fast corner's need exceeds an HB3, then the
smallest cell that covers the rest, and HB1 cells until the slow corner's
need is covered, sized from the Liberty delays at the tables' smallest
point less the 5% derate, and only where the chain's late delay leaves
20 ps of the setup slack at SS. The lists are made again on the routed
result and every miss left is reported (FLW-0947). Register paths stay
with the flow's repair, and are judged again after it: each one's slack in
the mode sessions is moved by the change that the flow's repair made to
its slack at the pin, and where the result is under 0 ps it gets a chain
as well. On run 43's route, run 44 left two such misses (below); the
judging after the repair was added after run 44 and ran in run 46, a
rerun of the same stage at commit 9401cbb stopped after the legalization
(before its detailed route, for want of memory beside the release run),
which put an HB1 in front of the
``u_capture.stamp`` scan input and an HB2 in front of ``output_valid``.
The bound on a chain's late delay is the smaller of the slow sessions'
setup slack and the flow's, since an endpoint that misses only at FF is in
no slow session's list.

The setup repair of the ECO now keeps a 5 ps margin, since this session's
extraction read +0.1 ps where the sign-off's, which gives the vias their
resistance, read -0.7 ps. With buffering allowed and that margin, the
repair stopped the stage (RSZ-0074: a buffer tree built from a global
route that reached 2 of its 3 pins), so it sizes and swaps thresholds
only (``-skip_buffering``).

The slew misses were three HB4xp67 cells of the repair after global
routing, driving long wires to ``g_channel[0].u_port.output_data`` with
0.307 to 0.325 ns at their loads. The ECO puts a BUFx4 beside each driver
whose net reaches 0.29 ns at SS, where its setup slack exceeds 30 ps, and
the buffer takes over all its loads.

Run 44
------

Run 44 reran the top's fill stage with ``make final-weaver_cal`` at
commit 9a5a4be, on run 43's detailed route (a copy of its build folder;
the partition of run 42), 8 threads, then ran
``signoff run -j 6 signoff/weaver_cal.toml --record``.

ECO on the routed database, as its log states:

- Before: -20.7 ps of setup and -14.7 ps of hold on the flow's timer, 114
  endpoints missing (as in run 43).
- The mode sessions (six, one to two minutes each) listed 113 port paths
  under 10 ps: the 85 ``ref_*`` inputs, ``scan_in`` into the first flops
  of the top's chains, and the APB inputs in shift mode. They got 272 HB
  cells: 70 chains of three (HB4, HB4 and HB2 or HB1 on the ``ref_tdata``
  paths, worst -73.2 ps at FF and -84.4 ps at SS before), 19 of two and
  24 of one.
- Setup repair at a 5 ps margin by sizing: 12 endpoints, 4 threshold
  swaps; the one endpoint left under the margin is ``scan_in[21]`` into
  ``u_channel3/scan_in[0]`` at +0.1 ps, a path that only the flow's SDC
  times against ``dclk3`` (the shift mode meets it by 4.8 ns).
- Hold repair: 397 endpoints under 5 ps, stopped at -7.3 ps (RSZ-0064),
  as in run 43.
- Three BUFx4 beside ``hold10499``, ``hold10547`` and ``hold10761``, whose
  loads saw 306.6, 312.5 and 324.5 ps.
- 611 new or resized cells legalized with 46,413 cells locked; no other
  cell moved; the wires of 116 nets removed.
- ECO route: 937, 83, 68 and 0 violations; the stage took 71 minutes
  (23.7 GB peak), with the release run's build beside it.
- After: +0.1 ps of setup and -7.8 ps of hold on the flow's timer. The
  mode sessions on the routed result left two misses, both register
  paths: -2.61 ps from ``u_channel3/ddc_valid`` into
  ``g_channel[3].u_port/output_valid`` (+0.13 ps before the repair, which
  moved it) and -0.42 ps into ``g_channel[2].u_port/u_capture.stamp[33]``.

Sign-off of run 44: SIGNOFF FAIL with 26 checks passed.

.. table:: Run 44 against run 43 (sign-off)

   ==============================  ======================  =====================
   Item                            Run 43                  Run 44
   ==============================  ======================  =====================
   setup ``wb`` at SS              -0.7 ps, 1 endpoint     +3.9 ps
   setup ``nr`` at SS              +75.3 ps                +80.0 ps
   setup ``shift`` at SS           +192.2 ps               +192.2 ps
   hold at SS, every mode          -81.4 ps, 85 to 94      +7.7 ps
   hold at TT, every mode          misses on ``ref_*``     +5.7 ps
   hold at FF, every mode          -74.5 ps, 87 to 106     -2.6 ps, 2 endpoints
   slew at SS                      2 pins over 0.32 ns     met
   DRC, LVS, routing, equivalence  pass                    pass
   cell area                       7,389.9 um2             7,413.9 um2
   wire                            321,682 um              321,844 um
   ==============================  ======================  =====================

The two hold misses at FF are the two register paths above, in every mode.
``slack`` and ``electrical`` also fail on their pending rows for setup and
slew, under which nothing fails any more; those rows are removed.
``levels`` failed because run 44's build folder held no sign-off of the
partition (the partition's GDS is run 42's, which passed its own
sign-off); and the power check, with no partition run to read, counted the
four partitions at their Liberty's power, none, so its 73.2 mW and the IR
drop of this run are not the block's. With run 42's partition sign-off
copied beside it, ``signoff run -j 4 signoff/weaver_cal.toml --only
levels,power,ir`` (its own ``--out``; SIGNOFF PARTIAL) passed all three on
run 44's top: ``levels`` as in run 43, 132.6 mW on the workload at TT
(each partition counted with the 14.85 mW of its own run), and a static
IR drop of 1.29% on VDD and 1.25% on VSS, against 2.0%.

The register paths' judging after the repair (commit 9401cbb) came after
run 44. In run 46 it put an HB1 in front of the stamp scan input and an
HB2 in front of ``output_valid``; run 46 stopped before its route, so
those two are not yet routed or signed off.

The project's own checks on run 44's build: ``make check-clocks`` passes
(``core_clk`` 508.6 ps of insertion and 89.0 ps of skew at SS, 339.5 ps
and 96.6 ps at FF; ``dclk`` 182.3 to 244.8 ps and 27.1 ps; 18.5 ps inside
a partition), as do ``check-scan``, ``check-shift-crossings``,
``check-reset`` and ``check-modeswitch`` (470.588 ps at zero delay at the
mux, a partition pin and both forwarded clocks; taps and totals intact
after both switches). ``make handoff-weaver_cal`` built every view of run
44's top, and its arc and SDC read-back checks passed. The SLVT share is
0.80% (376 of 47,024 cells of the final netlist).

Run 48
------

Run 48 reran the same fill stage on run 43's detailed route at commit
81bed70 (the judging of register paths after the repair, and the sizing
of partition-pin drivers), 8 threads, with the partition's sign-off of
run 42 in the build folder, and with the hold rows of ``signoff/pending``
left out of its checkout, since they describe run 44's misses.

ECO on the routed database, as its log states: the same 113 port paths
and 272 HB cells as in run 44; 45 partition-pin drivers sized to x4 (the
``cfg_*`` inverters behind ``g_channel[*].u_port``'s flops, and reset
buffers), with three FLW-0953 warnings for drivers that have no larger
cell in the table (two ``core_rst_n`` inverters at 106.0 and 115.7 ps and
``scan_in[2]`` of ``u_channel2``); chains of one cell on the two register
paths of run 44; the three BUFx4 of run 44; 658 cells legalized with
46,368 locked, 205 nets unrouted; an ECO route of 1,341, 114, 82, 1, 1
and 0 violations; 68 minutes for the stage, 24.4 GB at peak. After it, the
mode sessions read three new register misses in ``u_totals``: -0.35 ps
into ``group_value[28]``, -0.19 ps into ``head[25]`` and -0.09 ps into
``head[29]``, which had read +1.52, +2.59 and +2.60 ps before the ECO.
The ECO's route had moved them by 1.9 to 2.8 ps. Commit 8a5f71f gives the
register paths a floor of 2 ps after the repair (run 49), and 54c4f6b of
5 ps, which would have covered these three; neither is signed off.

Sign-off of run 48: SIGNOFF FAIL with 28 checks passed (electrical,
levels, power, ir, drc, lvs and clocks among them); ``slack`` fails only on
the three ``u_totals`` hold paths at FF, -0.35 ps at worst, 0.6 ps in all.
Flat timing on run 48 reads -0.4 ps of hold at FF on the same paths. Run
49 (floor 2 ps) still left two of them after its route (-0.19 and
-0.03 ps); its sign-off did not run in this session.

Flat timing against the top's sign-off
--------------------------------------

Run 43's flat timing (``make check-flat``) read -32.3 ps of setup in
``wb`` at SS where the top's sign-off read -0.7 ps. Its report
(``build/weaver_cal/reports/flat_wb_slow.rpt``) names the path: from
``g_channel[0].u_port/u_cfg_arbiter.cfg_addr[0]`` through an INVx1 that
drives 16.2 fF to the partition pin ``u_channel0/cfg_addr[0]``, which the
edge reaches with 260 ps of slew, and inside the partition through a hold
buffer (111.4 ps) to ``u_coef.read_value[15]``. The top's sign-off times
the same path to the pin against the partition's timing view and reads
+44.0 ps there.

The view's setup and hold constraints at its input pins are scalars
(``setup_rising`` 477.9 ps at ``cfg_addr[0]`` at SS), written by
``write_timing_model`` for a step at the pin. The same view written with
an input transition of 80 ps and of 260 ps gave the same scalars, so the
view cannot follow the slew at the pin, and a slow edge into the partition
costs time that only flat timing sees. At SS, 124 of the 328 non-clock
input pins of the four partitions see more than 20 ps, 46 more than
150 ps, and seven more than 320 ps (the ``test_mode`` pins, held constant
in every mode, up to 722 ps, and ``scan_in`` pins of the partitions' chains
up to 450 ps); the view gives these pins no slew limit, so the sign-off
does not judge them.

The hold misses of flat timing are the ``ref_*`` paths above. Flat timing
reads them at -49.9 ps at FF, since the mean arrival that the budgets
count from then takes in the partitions' own registers. With the platform's
Liberty files the shift mode read -79.0 ps; with the clock gates' arcs
unconditioned (``flow/lib/liberty.tcl``) it reads -49.8 ps, as ``wb`` does
(rerun of ``scripts/flat_timing.tcl`` on run 43's netlists and SPEF).

On run 44 (``make check-flat`` in its build, with the clock gates' arcs
unconditioned) flat timing reads setup -32.9 ps in ``wb`` at SS on the
same ``cfg_addr[0]`` path alone, +43.2 ps in ``nr`` and +192.2 ps in
``shift``, and hold -1.9 ps at FF in every mode, on the two register
paths that the sign-off reads at -2.6 ps and -0.4 ps. Hold now agrees
with the sign-off within 0.7 ps; setup differs on that one path, for the
reason above.

Run 45, a trial that is not kept: the views written with a
``max_transition`` of 60 ps on each of the partition's 82 data input pins,
and the top built from synthesis to global routing on them (commit
2dbee99 with the change, 8 threads, the partition of run 42). The limit
does what it should at the pins (report_check_types on run 43's routed top
with that view at SS lists 86 partition pins over it), but it also enters
the timing-driven global placement, whose repair inserted 198 buffers in
140 nets. That
placement converged normally, where run 42's had diverged at iteration 379
and gone back to a snapshot with 18% overflow (GPL-0324, GPL-0999), so the
two are not comparable: the trial's legalized HPWL was 307.6 mm against
240.2 mm, the tree took 5,747 hold cells against 4,843, and at the end of
the global route stage the wire was 499.6 mm against 398.2 mm, setup
-41.7 ps against -43.4 ps and hold -13.5 ps against +5.0 ps. The change is
not kept. That the top's placement rests on a diverged global placement
is a weakness of its own.

The routed ECO now sizes the drivers instead (commit 81bed70): each
timed data pin of a partition whose edge takes more than 100 ps at SS gets
its driver swapped for the same family's x4 cell. On run 44's top with its
wires, a one-corner session with the ``wb`` SDC picked 43 such pins
(``cfg_*`` behind INVx1 cells of ``g_channel[*].u_port``, and the reset
pins) and took them from up to 290.7 ps to at most 109.9 ps, and 216.1 ps
at one ``rst_n`` pin, whose path is bounded by ``set_max_delay``. The
``test_mode``, ``scan_en`` and ``scan_in`` pins are left out: they are
constant in the functional modes and timed on the 10 ns scan clock in
shift mode. A slew limit in the partition's view, which would let the
sign-off judge those pins, stays open: run 45 shows that it cannot go into
the views that the top's placement reads without changing the placement
itself.
