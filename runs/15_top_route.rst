Top placement, clock tree and route
===================================

The top was placed again on snapshot 14 (the RTL at freeze) with the shared
logic kept in the west region, given its clock tree, routed and signed off
for the first time. The partition views were those of its second routed run,
since its third run was routing at the same time. The LEF is the same in
both.

Routing demand
--------------

The global route of run 26 overflowed in 6,493 gcells. Sorting the
congestion report by place shows where::

   over the memories of channels 0 to 2   4,160  (M6 and M7 only)
   over partitions 0 and 1                1,995  (M7 only, capacity 0 under the straps)
   logic channels and strips                474
   west region                                4

None lay in the logic channels themselves, so the ports' own wiring was not
the cause, as runs/14_top_place.rst had read it. The nets over the
partitions ran from cells that the placer had put into the south strip under
the partitions (``u_totals`` registers at y = 0 to 2 um) up to the memory
band, and the nets over the memories from the shared logic in the corridors
east of the output memories to the ports and the west region. In run 26 the
west region held 3,240 um2 of cells, the corridors of channels 0 to 2
2,340 um2 and the south strip 198 um2.

Placement
---------

Three ways of keeping the shared logic in the west region were tried.

.. table:: Placement attempts on snapshot 14

   ====  ==========================================  =====================================
   Run   Placement                                   Result
   ====  ==========================================  =====================================
   c     channel regions, soft blockages over the    GPL-0302 in every region, then
         corridors and the south strip               GPL-0304 (diverged)
   d     channel regions and a west region for       buffers inserted by the placer's
         every other cell                            timing repair spread over the band
                                                     (61,483 cells), then GPL-0307
   30    no regions, soft blockages over the         placed, +44.8 ps wb, +82.8 ps nr
         corridors, the rows over the memories
         and the south strip
   ====  ==========================================  =====================================

In run c the placer counted the area of every blockage into every region
(``Fixed instances area: 7627.658 um^2`` in a region of 2,282 um2) and found
no free area in any. In run d the timing-driven repair inside global
placement read -5 ns while the west region's cells were still spread, put
43,644 buffers on 13,522 nets, and a later attempt without timing-driven
placement diverged. Run 30 leaves regions out. Soft blockages close the
corridors, the rows above the memories and the south strip to global
placement only, so the port buffers that repair adds later still sit at
their pins, and the ``dclk`` test muxes are held at their partitions'
``dclk`` pins by ``flow/weaver_cal/place_hook.tcl``.

.. table:: Where the cells sit (um2 of cell area)

   ======================  ======  ======
   Part                    Run 26  Run 30
   ======================  ======  ======
   west region             3,240   5,244
   corridors 0 to 3        2,381      90
   over the memories         144       2
   logic channels            434     968
   strips under memories     187     186
   south strip               198      19
   ======================  ======  ======

The west region's rows are 65% full. Timing at placement improved with the
shorter wires (``scripts/report_stage.tcl``, SS, estimated wires):

.. table:: Placed timing

   ======  ========  ========  ==========
   Run     WNS wb    WNS nr    cells
   ======  ========  ========  ==========
   26      -27.5 ps  +48.6 ps  39,488
   30      +44.8 ps  +82.8 ps  38,697
   ======  ========  ========  ==========

Clock tree
----------

The stock tree of run 31 put the partitions' ``core_clk`` pins about
190 ps after the top's registers, so their flops were about 320 ps late,
and it left the forwarded clocks' port buffers on the root net, which put
``core_clk_north`` 1,049 ps behind the mux at FF::

   Clock core_clk
    863.06 source latency u_channel3/core_clk ^
   -545.00 target latency g_channel[3].u_port/underflow$_DFF_P_/CLK ^

``scan_en`` and ``test_mode``, timed against ``core_clk`` in the flow SDC,
read -850 to -970 ps into the partitions' ``dclk`` flops and held the repair
after the tree on 7,481 endpoints. Every sign-off mode holds both ports by
case analysis, so the flow SDC now gives them no input delay.

``flow/lib/clock.tcl`` now takes the partitions' ``core_clk`` pins and the
forwarded clocks' port buffers off the net before the tree, like the
memories' clock pins, and hangs them on the built tree: a partition two
stages above the leaf nearest its pin, a forwarded clock on the leaf
nearest its port.

Run 32 built the tree that way and then showed three more faults of the
flow, each now fixed:

- The partitions' pins had all been hung on one level-4 net, and five of
  the eight memories on one leaf 526 ps of wire from the farthest
  (``u_sram_out3`` clocked at 907 ps at FF against 320 ps for its data,
  -549 ps of hold). The search for the root of a leaf stopped at the
  buffers that the repair of long clock wires adds, so every leaf east of
  them was rejected. Any buffer now counts as part of the tree.
- The clock inverter repair that ORFS runs ahead of the tree cloned the
  core clock's test mux for the five clock gates of the totals. The
  registers behind the clone were then timed on ``clk_wb`` without
  ``core_clk``'s definition. ``merge_clock_clones`` folds the clone back
  after the tree. Marking the muxes dont_touch is not possible, because
  the tree builder reconnects their pins (ODB-0370).
- The subtrees behind those clock gates have two or three levels against
  six for the free registers, so their registers are clocked about 210 ps
  earlier at SS::

     u_totals.u_snapshot_gate.u_cell/GCLK         225.1
     clkbuf_leaf_19_u_totals.snapshot_clk/Y       330.7   launch
     clkbuf_leaf_47_net565_regs/Y                 539.4   capture
                                                  -135.9  hold slack

  A chain of buffers at each gate's clock pin was tried as the remedy and
  crashed OpenROAD (signal 11 in ``insert_buffer -load_pins`` after the
  clone was folded back), and the tree builder's ``-balance_levels`` is
  obsolete in this version and changed nothing. This skew is left open.

The tree spans 686 to 960 ps from ``clk_wb`` at SS, of which 241 to 280 ps
is the clock mux, against the 600 ps limit, and the hold repair stops at
the buffer limit (RSZ-0060) with about 9,800 endpoints failing, most of
them scan hops and short paths between the gated totals and the free
registers. The repair now reports the stop and the flow goes on, so that
the first pass reaches sign-off.

Global and detailed route
-------------------------

The first global route (run 32) stopped on DRT-0073, no access point for
``adc_data[0]`` of partitions 0 to 2. Their west edges lay a quarter, a
half and three quarters of an M5 pitch off the top's tracks, while
partition 3 lay on them. Each partition's west edge now lies on a multiple
of 0.432 um, the least common multiple of the site and the M4 and M5
pitch, which makes the west region 63.936 um and the channels 7.938 um
wide. Placement on the shifted floorplan gave the same figures as run 30
(+44.8 ps in ``wb``, +82.8 ps in ``nr``). The global route then had no
overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              538955        139632           25.91%             0 /  0 /  0
   M6              428304        106856           24.95%             0 /  0 /  0
   M7              437746          2444            0.56%             0 /  0 /  0
   Total          3187265        561002           17.60%             0 /  0 /  0

After the tree, setup read -47.5 ps on 72 endpoints, all ``ddc`` and
``ref_tready`` outputs against the forwarded clocks, and hold -249 ps on
about 9,800 endpoints, where the repair stopped at its buffer limit with
8,945 buffers.

Detailed routing stopped 15 minutes in, in its first iteration::

   [ERROR DRT-0255] Maze Route cannot find path of net u_sram_in0.read_data\[35\]
     in worker of routeBox ( 79800 87780 ) ( 83790 91770 ).
   Failed to find a path between pin u_sram_in1.u_macro/rd_out[23] and source aps

Every failing box lay on a memory's pin edge, where the hold buffers of
the memory inputs crowded the 12 um logic channel. The memories had been
hung on their nearest leaf, so their 50 ps of input hold at every corner
needed buffers on each of their 140 pins. They are now hung one stage
above that leaf (run 33).

Run 33 clocked the memories one stage above their leaf. The hold repair
after the tree then stopped at 272 buffers within its margin (RSZ-0064)
instead of the buffer limit, with hold still failing on 9,776 endpoints
(-335 ps at ``ddc1_data[29]``), and setup read -99.5 ps on 163 endpoints,
all outputs against the forwarded clocks. The detailed route stopped in
its first iteration again, on the same kind of boxes along the pin edges
of ``u_sram_in0``, ``u_sram_in1`` and ``u_sram_out2``. The hold buffers
were therefore not the cause. The memories' M4 pins lie on a 0.048 um
grid in the macro, with their centres 0.012 um above a multiple, while
the band started at 81.54 um, three quarters of a pitch off the top's M4
tracks::

   M4 tracks (y, nm)       12 60 108 156 ...
   rd_out[0] of u_sram_in0 81588 to 81612

The band now starts at 82.08 um, a multiple of 2.16 um, the least common
multiple of the row and the M4 pitch, which puts every memory pin on a
track (run 34).

Run 34 placed, built the tree and global-routed the new floorplan as
before: no overflow, setup -87.0 ps on 230 endpoints after the tree (the
``ddc`` and ``ref_tready`` outputs against the forwarded clocks), and hold
-285.5 ps, where the repair stopped at its buffer limit with 8,974 buffers.
Its detailed route passed the memories' pin edges, where runs 32 and 33
had stopped, and converged in about two hours on 8 threads::

   [INFO DRT-0199]   Number of violations = 20127.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 3283.    (iteration 1)
   [INFO DRT-0199]   Number of violations = 2819.    (iteration 2)
   [INFO DRT-0199]   Number of violations = 118.     (iteration 3)
   [INFO DRT-0199]   Number of violations = 11.      (iteration 4)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 5)
   Design area 34823 um^2 72% utilization.

Fill and the GDS merge followed. A first ``signoff run`` of the routed top,
limited to ``placement``, ``routing``, ``slack`` and ``electrical`` for
time and not recorded in ``runs/signoff.csv``, gave::

   PASS  placement    4 of 4 items passed
   FAIL  electrical   10 of 19 items passed
     fail slew/wb/SS: 10 pins over; worst u_clock_mux.u_test_mux.u_cell/B2 0.5262 ns (at most 0.32)
   FAIL  slack        53 of 63 items passed
     fail setup/wb/SS: -0.069715 ns, g_channel[3].u_port/u_capture.state[0] to
       g_channel[3].u_port/u_capture.stamp[33]; 57 of 22419 endpoints miss
     fail hold/wb/FF: -0.086008 ns, g_channel[2].u_port/u_capture.output_word[50] to
       output_word[48]/SI; 489 of 22411 endpoints miss
     fail hold/shift/SS: -0.75626 ns, scan_in[10] to
       g_channel[0].u_port/u_cfg_arbiter.cfg_add/SI; 73 of 22429 endpoints miss
   PASS  routing      6 of 6 items passed

With routed parasitics the hold misses are far smaller than the estimate
after the tree (-86 ps against -285 ps). The project's own checks on the
routed netlists:

.. table:: Own checks on the routed top (run 34)

   ====================================  ==============================  ======
   Check                                 Figure                          Result
   ====================================  ==============================  ======
   Scan shift, 24 chains                 every chain shifts              PASS
   ``core_clk`` insertion, SS            774.1 ps, at most 600 ps        FAIL
   ``core_clk`` skew across the block    172.2 ps SS, 132.9 ps FF        FAIL
   ``core_clk`` skew in each partition   18.5 ps                         PASS
   ``dclk`` insertion, SS                183 to 245 ps, at most 350 ps   PASS
   Flat timing, wb, SS setup             -69.7 ps                        FAIL
   Flat timing, FF hold                  -86.3 ps                        FAIL
   Flat timing, nr, SS setup             +6.4 ps                         PASS
   Flat timing, shift, SS setup          +60.3 ps                        PASS
   Flat timing, shift, FF hold           -630.8 ps                       FAIL
   Mode switch on the routed netlist     zero delay                      PASS
   ====================================  ==============================  ======

Flat timing agrees with the sign-off run within 0.3 ps in ``wb`` and
``nr``. In shift its hold at FF reads -630.8 ps against sign-off's
-472.2 ps, a difference of 158 ps that is not yet explained. The slew misses
lie on the core clock's test mux inputs, behind the long wire from the
clock gates' OR, which the repair buffered once.

Not run
-------

The full ``signoff`` run of the top (its other checks, among them drc,
lvs, ir, crossings and the function checks on the routed netlist). The runs of the top were made by hand in a scratch
folder, with the committed configuration and the views of the
partition's second routed run (its LEF is the same as the third run's),
placement on 4 threads and the tree and routing on 8. ``make`` has not
rebuilt the top from these files yet.
