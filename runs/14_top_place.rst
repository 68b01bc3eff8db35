Top placement by data flow
==========================

The top was placed eight times on the pipelined RTL (snapshots 9 to 14),
with the partition's views from its clock-tree database and then from its
routed one. Figures are at SS with estimated wires and ideal clocks, from
``scripts/report_stage.tcl``, which adds the partitions' planned 150 ps of
``dclk`` insertion at their ``dclk`` pins.

.. table:: Placement runs of the top

   ====  ========  ==========================================  ===========  ===========  ======
   Run   Snapshot  Placement                                   WNS wb       WNS nr       Result
   ====  ========  ==========================================  ===========  ===========  ======
   a     9         regions over the whole band, a west region  diverged     (GPL-0307)
   20    9         regions beside the memories                 -136.1 ps                 legalizer failed
   b     10        as run 20, regions released before          no convergence after 3,900 iterations, stopped
   21    10        as run b, routability mode off              -107.6 ps    -31.5 ps     placed
   22    10        no regions, routability mode on             -110.3 ps    -34.2 ps     placed
   23    11        as run 21                                   -1.8 ps      +74.2 ps     placed
   24    12        as run 21, one shared read bus              -128.3 ps    -52.2 ps     placed
   25    13        as run 21, register read in two steps       -141.2 ps                 placed
   26    14        as run 21, total read in two more steps     -27.5 ps     +48.6 ps     placed
   ====  ========  ==========================================  ===========  ===========  ======

Where each group sits
---------------------

Each ``channel_port`` copy (``g_channel[c].u_port``), which synthesis now
keeps as its own module, is confined during global placement to two boxes:
the strip between its partition's north edge and its memories, and the
12 um logic channel between the two memories, where both memories' pins
face. Its cells have the memory pins and the partition's ``cap_``, ``ddc_``
and ``cfg_`` pins as neighbours, so the capture and read pipeline sits
within about 40 um of every pin it serves. The boxes leave the memories
out, because the placer does not count a macro inside a region as a
blockage (run a put region cells over them). ``flow/lib/stitch_hook.tcl``
releases the regions after global placement, since the legalizer of run 20
left five cells one site outside their box and stopped::

   [WARNING DPL-0008] Region placement check failed (5).
    g_channel\[0\].u_port/_1920_
   [ERROR DPL-0033] detailed placement checks failed.

The shared logic (APB slave, reference receiver, clock muxes, reset
synchronizers, statistics engine, totals, tap sequencer and registers) has
no region. The placer keeps it in the west region, which it fills from south
to north, and in the corridors east of the output memories of channels 0
to 2 (``weaver_cal_place.png``). A west region holding only the flops of the
port-side modules was tried in run a and dropped: the placer keeps every
other cell out of a region, so the unnamed logic of those modules was shut
out of the west end.

With regions, the placer's routability mode inflated cells round after
round and the top-level overflow stopped falling (run b: 0.81 at iteration
3,900, wirelength rising). Without it (run 21) global placement converged in
350 iterations, so ``GPL_ROUTABILITY_DRIVEN`` is 0 for the top.

Timing
------

.. table:: Worst paths before and after

   ===================================  =========  ====================================
   Path                                 Slack      Fix
   ===================================  =========  ====================================
   ``u_engine.magnitude3`` (run 20)     -136.1 ps  pass word registered after the
                                                   channel select (snapshot 10)
   ``u_engine.sum_xr_ring`` (run 20)    -59.2 ps   clear applied after the add
   ``u_totals.full_sum`` (run 21)       -107.6 ps  high sums formed beside the low add,
                                                   selected by its carry (snapshot 11)
   ``u_registers.read_value_held``      -1.8 ps    left to the repair after the tree
   ===================================  =========  ====================================

Run 23 gives -1.8 ps in ``wb`` with 1 failing endpoint and +74.2 ps in
``nr``, against the allowance of -47 ps. The converter inputs pass with the
planned ``dclk`` insertion. Without it, the ideal clock puts the partitions'
capture registers at the ideal edge and the ``adcN_valid`` inputs read
-104.5 ps, which is the same effect that the partition's own placed report
showed before the planned latency was applied.

Routing demand
--------------

A global route of run 23 overflows in 5,952 gcells, all of them horizontal,
over the memory band of channels 0, 1 and 2 and none over channel 3::

   violation type: Horizontal congestion
     srcs: net:u_sram_in1.read_data[26] net:u_sram_out1.read_data[26] ... net:g_channel[1].u_port/_0172_
     comment: capacity:6 usage:8 overflow:2
     bbox = (190.3800, 88.9200) - (190.9500, 89.4900)

Each channel port sent its own 112 bits of read words west to the engine,
and over a memory only M6 runs horizontally, so the first reading was that
the buses of channels 3, 2 and 1 pile up over the columns west of them. The
engine reads one channel at a time, so snapshot 12 merges the four buses
into one, OR-ed through the ports from east to west, as the plan has it.

The placed snapshot 12 overflows in 6,980 gcells, more than before, and
snapshot 14 (run 26) in 6,493, so the buses were not the main cause. Counting the nets named in the congestion
report shows where the demand is::

   4396 net:g_channel[1].u_port/...
   2758 net:g_channel[0].u_port/...
   1331 net:g_channel[2].u_port/...

The overflow is the channel ports' own wiring in the 12 um logic channels
between the memories of channels 0 to 2, where about 1,850 cells per port
are confined beside the 2 x 140 memory pins and the partition's ``cap_``
and ``cfg_`` pins. Channel 3, whose corridor the shared logic leaves empty,
does not overflow. The next attempt widens the room of each port at global
placement (a wider logic channel in the column plan, or the corridor as a
third box) and is judged by the global route before the tree.

The shared bus also moved the placement of the register file, whose read
select of stamps, totals and ``|e|`` sums from across the die then missed by
128.3 ps (run 24). Snapshot 13 reads the core registers in two steps, with
the wide selects ending in registers, which left the 20-to-1 select of the
snapshot totals alone at -141.2 ps (run 25, ``u_registers.total_held``,
12 endpoints). Snapshot 14 selects a total in two more registered steps in
the totals bank, four to one in five groups and then one group. A core
register read now takes two more core cycles, inside the handshake's
variable wait.

Run 26, on snapshot 14, meets the allowance in both modes: -27.5 ps in
``wb`` on 4 endpoints of the totals' low add (``u_totals.low_sum``), which
the repair after the tree is expected to recover, and +48.6 ps in ``nr``.

Not run: the clock tree, routing and sign-off of the top.
