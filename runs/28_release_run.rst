Release runs
============

Run 50: clean checkout of 48a2c07
---------------------------------

Run 50 built both levels from a fresh clone of commit 48a2c07 with an
empty ``build/`` (a link to a cache folder), on a machine newer than that
of the earlier runs, with ``make -j2 signoff-weaver_cal`` and then
``make -k -j3 signoff``.

Partition: the flow took 35 minutes from synthesis to the timing views at
4 threads, and ``signoff run --record`` gave SIGNOFF PASS (27 checks
passed). Its ``--record`` left ``runs/signoff.csv`` unchanged: every figure
equals run 42's to the last digit.

Top: each stage repeated run 43 (global route 398,187 um of wire, setup
-43.4 ps and hold +5.0 ps on the flow's timer; the detailed route ended
with no violation after 41 minutes at 8 threads). The routed ECO (fill
stage, 28 minutes, commit 54c4f6b's script) read, as its log states:

- before: -20.7 ps of setup and -14.7 ps of hold on the flow's timer, 114
  endpoints missing;
- 113 port paths with 272 HB cells, as in runs 44 and 48;
- 1,145 register paths under 10 ps in a mode session; after the repair,
  70 of them under the 5 ps floor got a chain of one cell, and two
  (``u_totals.group_value[123]`` and ``[31]``, 3.2 and 3.8 ps at FF) got
  none, since their setup slack of 39.3 and 32.0 ps has no room for one
  (FLW-0952);
- 45 partition-pin drivers sized to x4 and three BUFx4 beside slow edges;
- 726 cells legalized with 46,368 locked, the wires of 247 nets removed,
  an ECO route of 1,463, 105, 76, 2, 2 and 0 violations;
- after: -21.1 ps of setup and -0.1 ps of hold on the flow's timer; the
  mode sessions on the routed result read no hold miss (845 endpoints
  under 10 ps).

Sign-off of the top: SIGNOFF FAIL with 28 checks passed. ``slack`` fails
on setup in ``wb`` at SS alone:

::

   fail setup/wb/SS: -0.021117 ns (at least 0),
     g_channel[3].u_port/u_capture.state[0]$_SDFFE_PN0P_/QN to
     u_sram_out3.u_macro/wd_in[15]; 7 of 22811 endpoints miss,
     by 0.09672 ns in all

Hold is met at every mode and corner (+2.0 ps at FF at worst, +9.0 ps at
SS, +7.4 ps at TT). Setup is +55.0 ps in ``nr`` and +192.2 ps in
``shift`` at SS. Power 132.6 mW on the workload, static IR drop 1.29%,
DRC, LVS, routing, equivalence, gate-level simulation, the benches, the
mutants, clocks and crossings pass; 47,094 placed cells, 7,419.9 um2 of
cell area, 322,754 um of wire.

Cause
~~~~~

The seven endpoints are data pins of ``u_sram_out3``, each behind one of
the HB1 cells that the ECO put on register paths under the 5 ps floor. The
sign-off's path to ``wd_in[15]`` (``timing/wb/SS/setup.rpt``) shows the
HB1 (``eco_port_hold_311``) driving 10.0 fF with 234 ps of slew, a delay of
144.3 ps, where the chain's sizing counts 35.5 ps for an HB1 at 1.44 fF.
The ECO placed each chain at its cell's origin before legalizing: for a
standard cell that is beside the pin, but for an SRAM it is the macro's
lower left corner, and the data pins lie along its left edge, up to tens
of microns away. The setup bound itself was right: the flow's session and
the one-corner ``wb`` session (below) both read 113.3 ps at ``wd_in[15]``
before the ECO, and the chain took it to -21.1 ps.

Fix (commits a3f8297 and 6820a93): each chain is placed at its pin
(``dbITerm::getAvgXY``) before legalization. Each listed pin's setup slack
at SS is also read in a one-corner session of each mode (a setup query in
``eco_hold_list.tcl``), since a pin listed only at FF had its chain
bounded by the flow's session alone; on run 50's route the query agreed
with that session at these pins.

Own checks of run 50 (``make -k -j3 signoff`` after the sign-off):
``check-scan`` (both levels, 3 and 24 chains), ``check-shift-crossings``,
``check-reset`` and ``check-modeswitch`` (RTL and routed netlists, no pulse
under 470 ps at zero delay) passed. ``check-clocks``: ``core_clk`` 510.7 ps
of insertion and 90.4 ps of skew at SS, 341.2 ps and 97.9 ps at FF; ``dclk``
182.3 to 244.8 ps and 27.1 ps of skew at SS; 18.5 ps inside a partition.
Flat timing: setup -21.1 ps in ``wb`` at SS (the sign-off's path and
figure), +55.0 ps in ``nr`` and +192.2 ps in ``shift``; hold +2.0 ps in
``wb`` at FF. The target also repeats both sign-offs, which are phony
targets; stopping that repeat of the partition's sign-off stopped the
whole make, since it shared the process group, so the other flat sessions
and ``make handoff`` did not run in run 50.

Run 52: the fix on run 50's route
---------------------------------

Run 52 reran the top's fill stage with ``make final-weaver_cal`` at commit
6820a93, in a copy of run 50's build folder (8 threads), and then
``signoff run -j 6 signoff/weaver_cal.toml --only slack,electrical,parasitics``
with its own ``--out`` (SIGNOFF PARTIAL, all three passed).

The ECO made the same choices as in run 50 (272 cells on 113 port paths,
70 register chains, the same two FLW-0952 skips, 45 sized drivers, three
BUFx4, 726 cells legalized, 247 nets unrouted); the setup query changed
no bound. Its route ended with 1,399, 116, 93, 1, 1 and 0 violations, and
the flow's timer read -0.3 ps of setup and +0.1 ps of hold after it; the
mode sessions read no hold miss.

.. table:: Run 52 against run 50 (sign-off, ``slack``)

   ==========================  ==================  ==================
   Item                        Run 50              Run 52
   ==========================  ==================  ==================
   setup ``wb`` at SS          -21.1 ps, 7 ends    +5.0 ps
   setup ``nr`` at SS          +55.0 ps            +81.1 ps
   setup ``shift`` at SS       +192.2 ps           +192.2 ps
   hold at FF, every mode      +2.0 ps             +1.8 ps
   hold at SS, every mode      +9.0 ps             +8.9 ps
   hold at TT, every mode      +7.4 ps             +7.3 ps
   ==========================  ==================  ==================

Run 51: release run, clean checkout of 6820a93
----------------------------------------------

Run 51 is the release run of release 1.0: a fresh clone of commit 6820a93
with an empty ``build/`` (a link to an empty cache folder), built with
``make -j2 signoff-weaver_cal``, then the rest of ``make signoff``, its
checks, with ``make -k -j3 check-scan check-reset check-clocks check-flat
check-modeswitch`` (the sign-off targets are phony, so ``make signoff``
would have run both sign-offs again), then ``make -k handoff``. It took
2 hours 35 minutes to the top's sign-off verdict.

Both levels: SIGNOFF PASS.

- ``cal_channel``: SIGNOFF PASS, 27 checks passed (frozen, macros,
  antenna, rebuilt, levels, faults and record not applicable), with run
  42's figures to the last digit.
- ``weaver_cal``: SIGNOFF PASS, 29 checks passed (frozen, antenna,
  rebuilt, faults and record not applicable). The top repeated run 50
  through the detailed route and run 52 through the fill stage: the same
  ECO choices, the same route (1,399, 116, 93, 1, 1 and 0 violations), and
  the same slacks.
- ``runs/signoff.csv`` is this run's ``--record``.

.. table:: Run 51, sign-off of the top (``slack`` and the figures)

   ==============================  ==========================================
   Item                            Run 51
   ==============================  ==========================================
   setup at SS                     +5.0 ps ``wb``, +81.1 ps ``nr``, +192.2 ps ``shift``
   setup at TT and FF              +85.4 and +70.8 ps in ``wb`` (worst mode)
   hold at FF, SS, TT              +1.8 ps, +8.9 ps, +7.3 ps in every mode
   power, workload at TT           132.6 mW
   static IR drop                  1.29% (9.04 mV)
   DRC, LVS, routing               0 violations, pass, pass
   placed cells, cell area         47,094 cells, 7,419.9 um2
   utilization (macros counted)    72.2%
   wire                            322,188 um
   cells at synthesis              39,008
   ==============================  ==========================================

The project's own checks on run 51's build:

- ``check-scan``: both levels' chains shift (3 chains in the partition,
  24 at the top), and ``check-shift-crossings`` passes at both levels.
- ``check-reset``: pass. ``check-modeswitch``: pass on the RTL and on the
  routed netlists at zero delay.
- ``check-clocks``: ``core_clk`` 510.7 ps of insertion and 90.4 ps of skew
  at SS, 341.2 ps and 97.9 ps at FF; ``dclk`` 182.3 to 244.8 ps and up to
  27.1 ps of skew at SS; 18.5 ps of ``core_clk`` skew inside a partition.
- ``check-flat``: fails on setup in ``wb`` at SS, -6.9 ps on seven paths
  (-18.6 ps in all); the sign-off's worst ``wb`` path, +5.0 ps, is another
  one, into ``u_engine.gradients[38]``. Hold agrees with the
  sign-off (+1.8 ps at FF in every mode); setup reads +69.2 ps in ``nr``
  (sign-off +81.1 ps) and +192.2 ps in ``shift``.
- SLVT share 0.80% (376 of 47,094 cells of the final netlist, tap and
  filler cells left out, counted from ``6_final.v``).

The seven flat misses all start at ``g_channel[3].u_port/partition_rst_n``
and end at ``u_channel3/g_lane[0].u_gain_lane.result[*]``, through the
partition pin ``u_channel3/core_rst_n``: 465 ps of clock, 357 ps from the
flop's clock pin to the partition pin (the flop, a BUFx3, a BUFx16f, an
INVx8 and a BUFx4) and 508 ps inside the partition, where the input
buffer takes 80.2 ps and the NAND2x1 behind it 128.7 ps. The sign-off
times the top part against the partition's timing view, whose setup
constraint at ``core_rst_n`` is a scalar (``setup_rising`` 340.4 ps rise,
342.0 ps fall at SS), written by ``write_timing_model`` for a step at the
pin, and reads +37.2 ps at the pin; flat timing reads the path 44.1 ps
worse. An earlier version of this record gave 11.9 ps, taking the
sign-off's worst slack for this path's; ``runs/29_partition_pin_ladder.rst``
splits the 44.1 ps into the view's missing derate (29.1 ps) and the edge
at the pin (15.0 ps).

A probe on run 51's netlists and SPEF (the set-up of
``scripts/flat_timing.tcl`` in ``wb`` at SS, then ``report_checks
-through u_channel3/core_rst_n`` with slews) shows the edge that the view
leaves out: the top's BUFx4 ``place4439`` drives 20.6 fF with 77.7 ps of
slew, and the edge reaches the partition's input buffer ``input80``
(BUFx12f) 28.0 ps later with 111.1 ps of slew. The same mechanism, a
scalar pin constraint that does not follow the edge at the pin, explained
the ``cfg_addr[0]`` miss of run 44, which the ECO's driver sizing removed.
Here that sizing is already in: the ECO's partition-pin pass read this
pin at 124.3 ps and swapped ``place4439`` from BUFx3 to BUFx4, the
largest cell of its family in the pass's table, which left the 111.1 ps
above. What would remove the difference, and is not yet tried: a strong
buffer beside the partition pin, or views written for the slew that the
top delivers rather than for a step (which changes what the top's
placement reads, as run 45 showed for a slew limit). In run 50 flat
timing read the same paths at -4.7 and -3.6 ps beside the SRAM misses.

Release bars
~~~~~~~~~~~~

``signoff run --release`` on run 51's build, with ``-j 4`` at the
partition and ``-j 6`` at the top, each with its own ``--out``: SIGNOFF
PASS for ``cal_channel`` (28 checks passed; frozen, macros, antenna,
rebuilt, levels and faults not applicable) and for ``weaver_cal`` (30
checks passed; frozen, antenna, rebuilt and faults not applicable). The
``record`` check, which compares the run with ``runs/signoff.csv``, passed
at both levels.

``make handoff`` in run 51 built every view of both levels (GDS, LEF,
Liberty of the partition at SS, TT and FF and of the top in ``wb`` and
``nr`` at each, netlists, SPEF, and the SDC of each mode) in 7 minutes,
and its arc and SDC read-back checks passed.
