Flat timing at the partition pins
=================================

Release run 51 met the sign-off at both levels, but the project's flat
timing (``make check-flat``) read -6.9 ps of setup in ``wb`` at SS on
seven paths from ``g_channel[3].u_port/partition_rst_n`` through the
partition pin ``u_channel3/core_rst_n`` into
``u_channel3/g_lane[0].u_gain_lane.result[*]``. This record gives the
cause as the probes below read it, the change to the routed ECO, and the
runs that tried it.

Cause
-----

The sign-off times the top against the partition's timing view. On run
51's netlists and SPEF, a one-corner session of the top against the view
at SS in ``wb`` reads +37.2 ps at the pin, and flat timing -6.9 ps, so the
view reads this path 44.1 ps better. ``runs/28_release_run.rst`` had put
the difference at 11.9 ps, against the sign-off's worst ``wb`` slack of
+5.0 ps, which lies on another path (into ``u_engine.gradients[38]``).

The view's setup constraint at ``core_rst_n`` is one number (340.4 ps at
SS), and two things that flat timing counts are missing from it:

- The 5% derate on the partition's own delays. ``write_timing_model``
  ignores ``set_timing_derate``: the same view written with the derates
  set to 1.0 was identical to the last digit (``setup_rising`` 340.39645,
  ``hold_rising`` 15.04356 at ``core_rst_n``).
- The edge at the pin. The view is written for a step, and the same view
  written for 80 ps and 260 ps of input transition gave the same numbers
  (``runs/26_top_port_hold.rst``).

With every derate set to 1.0 in both sessions, flat timing reads +56.1 ps
and the top against the view +71.1 ps, so 15.0 ps of the difference is the
edge (111 ps at the input buffer ``input80``) and 29.1 ps the derate. The
same split holds for hold at every partition input, in the other
direction; flat hold on run 51 agreed with the sign-off (+1.8 ps) because
its worst paths lie elsewhere.

The top's part of the path is the flop, a BUFx3, a BUFx16f, an INVx8 and
the BUFx4 ``place4439``, which drives 20.6 fF towards the pin and three
local gates of ``g_channel[3].u_port``. The ECO's partition-pin pass had
swapped it from BUFx3 to BUFx4, the end of its table.

.. table:: Driver of ``core_rst_n`` swapped on run 51's routed netlists (SS, ``wb``)

   ======  ===========  ============  ==================
   Driver  Flat slack   View slack    Slew at ``input80``
   ======  ===========  ============  ==================
   BUFx3   not read     +44.3 ps      124.0 ps at the pin
   BUFx4   -6.9 ps      +37.2 ps      111.1 ps
   BUFx4f  +9.2 ps      +52.8 ps      108.1 ps
   BUFx5   +5.3 ps      +47.7 ps      101.2 ps
   BUFx6f  +20.4 ps     +61.5 ps      93.7 ps
   BUFx8   +10.9 ps     +51.3 ps      90.3 ps
   BUFx12f +28.0 ps     +66.9 ps      82.1 ps
   ======  ===========  ============  ==================

The drive strengths are not monotonic, since each cell's input load slows
the INVx8 ahead of it, but the view's slack follows flat timing's from one
cell to the next, 40 to 44 ps above it.

Fix
---

The partition-pin pass of ``flow/weaver_cal/eco_route.tcl`` now tries
every stronger cell of the driver's family (BUFx2 to BUFx16f, INVx1 to
INVx13) with the session's timer. It keeps the weakest cell that brings
the edge at the pin to 100 ps, and where the pin's setup slack is under
100 ps, the one with the most setup slack among those. A cell that would
take the pin's setup slack under the smaller of its value before and
50 ps, or its hold slack under the smaller of its value before and 10 ps,
is refused. The scan and test pins are left out, as the pass's comment
always said; until now its filter let ``scan_in`` through, and on run 51
the pass had sized the drivers of ``u_channel0/scan_in[1]`` and
``scan_in[2]`` from BUFx2 to BUFx4.

Two first versions were stopped during their ECO routes. The first
stopped at the first refused cell, and refused BUFx4 at ``core_rst_n``
(setup 56.6 to 50.8 ps in the ECO's session), so it would have left BUFx3
there. The second kept the weakest cell that met 100 ps, BUFx5 at
99.6 ps, which the table above reads at +5.3 ps flat.

Runs
----

Run 55 applied the fix to a copy of run 51's build (commit 06e2e52,
``make final-weaver_cal``, 8 threads), so only the top's fill stage and
what follows it ran again. The ECO's session chose BUFx12f for
``place4439`` (79.5 ps at the pin, setup 79.4 ps against 56.6 ps before),
INVx5 for the driver of ``u_channel0/cfg_addr[0]`` (setup 43.8 to
109.8 ps), INVx6 and INVx8 for ``core_rst_n`` of channels 0 and 1, and
INVx2 to INVx4 for the other ``cfg_*`` pins that run 51 had sized to x4.
Only ``u_channel3/rst_n``, a reset input bounded by ``set_max_delay``
with 739 ps of setup slack, stays over 100 ps (142.1 ps behind BUFx16f,
FLW-0954). Its route ended with no violation, and the mode sessions read
no hold miss after it.

Run 56 is the release run of commit 06e2e52: a fresh clone with an empty
``build/``, built as run 51 was (``make -j2 signoff-weaver_cal``, then the
checks by name, then ``make -k handoff``). Its partition repeated run 51's
figures, and its top repeated run 55's ECO choices and sign-off figures
to the last digit. ``signoff run --release`` on run 56's build, each level
with its own ``--out``, gave SIGNOFF PASS at the partition (28 checks
passed) and at the top (30 checks passed), ``record`` among them, and
``make handoff`` built every view with its arc and SDC read-back checks
passing. Two earlier clean-checkout runs of the first two versions were
stopped during the partition's flow.

::

   PASS wb    slow setup wns      4.4 ps  tns        0.0 ps
   PASS wb    fast hold  wns      0.8 ps  tns        0.0 ps
   PASS nr    slow setup wns     80.5 ps  tns        0.0 ps
   PASS shift slow setup wns    192.2 ps  tns        0.0 ps

.. table:: Run 51 against run 56, top

   ===============================  ==================  ==================
   Item                             Run 51              Run 56
   ===============================  ==================  ==================
   flat setup ``wb`` at SS          -6.9 ps, 7 ends     +4.4 ps
   flat setup ``nr`` at SS          +69.2 ps            +80.5 ps
   flat hold at FF                  +1.8 ps             +0.8 ps
   sign-off setup ``wb`` at SS      +5.0 ps             +4.4 ps
   sign-off setup ``nr`` at SS      +81.1 ps            +80.5 ps
   sign-off hold at FF              +1.8 ps             +0.8 ps
   ``core_clk`` skew, SS and FF     90.4, 97.9 ps       90.8, 98.3 ps
   placed cells, cell area          47,094, 7,419.9 um2  47,094, 7,419.5 um2
   ===============================  ==================  ==================

Flat timing and the sign-off now read the same worst paths at both
corners: setup into ``u_engine.gradients[38]`` and hold from
``u_totals.snapshot[507]`` into ``u_totals.group_value[123]``, which the
ECO lists as a register path that no delay chain fits (FLW-0952, 3.2 ps
of hold at FF in its mode sessions, 39.3 ps of setup). That hold margin
moved from +1.8 ps to +0.8 ps with the new route of the nets around it.

What stays open
---------------

The views still leave out the derate and the edge, so the sign-off reads
every path across a partition's boundary better than flat timing does,
by about 5% of the delay inside the partition for setup and for hold. Only
``make check-flat`` sees that margin. A view written with the derate
folded into its constraints would need its own model writer, and is not
tried.
