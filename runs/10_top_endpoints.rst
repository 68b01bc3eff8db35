Unconstrained endpoints at the placed top
=========================================

``make globalplace-weaver_cal`` with the partition's views written from
its global placement (``ABSTRACT_STAGE=3_3_place_gp``), then
``scripts/flow_checks.tcl`` on the top's ``3_3_place_gp.odb`` with each of
its four SDCs. With the constraints of commit ae3f22f the flow SDC and
both functional modes reported the six endpoints of ``06_ci.rst``::

   Warning: There are 6 unconstrained endpoints.
     core_clk_north
     core_clk_west
     u_channel0/rst_n
     ...

Forwarded clocks
----------------

The SDCs created ``core_clk_north`` and ``core_clk_west`` as generated
clocks on their ports, but nothing was timed against them. The
``ddc`` outputs and ``ref_tready`` counted from the mean ``core_clk``
arrival, although the down-converter and the reference generator capture
them with the forwarded clocks. Both now count from the forwarded clock on
their port, in all four SDCs::

   max_delay/setup group core_clk_north
   ddc2_valid (output)                   531.18  173.20  357.97 (MET)
   max_delay/setup group core_clk_west
   ref_tready (output)                   411.18  147.19  263.98 (MET)

The reference inputs were tried against ``core_clk_west`` as well, and
``report_checks -from ref_tvalid`` then found no path, so the timer does
not launch an input path from a clock generated on an output port. They
keep the mean ``core_clk`` arrival. Since the forwarded clocks now time
paths, sign-off asked for their uncertainty::

   fail uncertainty/wb: core_clk_north, core_clk_west: no [[timing.clock]] gives uncertainty_ns

``signoff/weaver_cal.toml`` gives them ``core_clk``'s period and the
specified 30 and 10 ps in each mode.

``check_setup`` still lists both ports, because it asks every output port
for an output delay, and these ports only define the clocks that their
data counts from. An output delay on the clock port itself (tried, against
``core_clk`` with multicycle 0 and -1) silenced the warning but timed no
path, so it was not kept.

Reset into the partitions
-------------------------

The partition's timing view shows the recovery check of its ``dclk``
reset synchronizer as a setup check on ``rst_n``::

   pin("rst_n") {
     timing() {
       related_pin : "dclk";
       timing_type : setup_rising;

At the top the only arrival at that pin comes from the asynchronous
``rst_n`` port, which has no input delay. The path is bounded::

   max_delay/setup group path delay
   u_channel1/rst_n (cal_channel)       1033.77  157.29  876.49 (MET)

but this OpenROAD's ``check_setup`` lists a setup check that no clocked
path reaches, whatever bounds it. The bound written as ``-from`` the port
alone, as ``-to`` the pins alone, and with both ends gave the same six
lines. The SDCs now name both ends, so the exception covers exactly the
four pins.

Flow check
----------

The flow check now passes exactly these two kinds of listed endpoint and
prints each: a port that is the source of a generated clock, and a pin
to which the timer finds a path bounded by ``set_max_delay``. Every other
listing still fails. A copy of the ``wb`` SDC without the ``ddc`` output
delays fails as before::

   Warning: There are 234 unconstrained endpoints.
     ddc0_data[0]

.. table:: Flow check on the top's global placement

   ========  =============================  =============================
   SDC       Before                         After
   ========  =============================  =============================
   flow      6 unconstrained endpoints      passed
   wb        6 unconstrained endpoints      passed
   nr        6 unconstrained endpoints      passed
   shift     8,454 unconstrained endpoints  8,448 unconstrained endpoints
   ========  =============================  =============================

``signoff run signoff/weaver_cal.toml --early`` passes ``constrained``,
``sdc`` and ``exceptions`` on the synthesized top and on
``3_3_place_gp.odb``, in all three modes, with the note
``timed by set_max_delay alone, with no port budget: presetn, rst_n``.

Open
----

In ``shift`` the flow check fails on the top's placed database. The
snapshot registers of ``u_totals`` are clocked through
``u_snapshot_gate``, whose test enable is ``scan_en``, held at 1 in that
mode. OpenSTA passes no rising edge through an ICG whose enable is held at
1, so these registers and every chain bit behind them are unclocked in
this timer. Sign-off times them, and its early run passes ``shift``. CI
does not place the top, so CI does not run this check. The balance of the
forwarded clocks against the mean register arrival stays in
``signoff/pending`` until a clock tree exists.
