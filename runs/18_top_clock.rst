Top clock tree: the mux, the trunk and the sinks that the tree builder leaves out
================================================================================

Class: clocks at the top (``core_clk`` insertion and skew, hold at FF,
forwarded clocks). Runs 35 to 38. Runs 35 to 37 rebuilt only the clock tree
stage, on the placement of run 34 (35) and of run 38 (36, 37), in scratch
folders with the committed configuration; run 38 is the build by make from
synthesis. Every figure below is from the flow's own timer with estimated
wires after the tree, unless it says otherwise.

What the tools said
-------------------

Run 34 (``runs/15_top_route.rst``) left ``core_clk`` at 774.1 ps of
insertion and 172.2 ps of skew at SS against 600 ps and 100 ps, hold at
-86.0 ps at FF after 8,974 hold buffers (RSZ-0060, the buffer limit), and
0.526 ns of slew at the test mux's select inputs. The clock path of its
routed database, read in sta::

   clkbuf_1_0__f_clk_wb/Y               52.5
   u_clock_mux.u_join.u_cell/Y         121.0
   wire6012/Y                           147.2   wire of 30 fF to the mux
   u_clock_mux.u_test_mux.u_cell/Y     342.4   AO22x2, 30.6 fF, 259 ps slew
   clkbuf_4_15_0_net565_regs/Y         535.3
   u_channel3/core_clk                 613.9   236 ps slew, 78.6 ps of wire

Causes
------

1. The test mux (an AO22x2) stood at x = 168 um, in the middle of the die,
   160 um from the join of the PLL clocks at the west edge. The placer puts
   it at the middle of its fanout, and the tree builder moves the driver of
   a clock net to the tree's root (seen in run 35: the mux placed beside the
   join before the tree was at x = 100.6 um after it). The weak AO22 then
   drove the wire to the root and the clock gates' separate tree, 342 ps
   from ``clk_wb``.
2. The partitions were hung two tree stages above the leaf nearest their
   pin. Two stages are about 60 ps at SS, against the partition's internal
   insertion of 144.8 ps, so the partitions' flops came 80 to 140 ps after
   the top's; the farthest (``u_channel3``) hung on a net 78.6 ps of wire
   away. Paths from the top into the partitions then missed hold, and
   their repair took the buffers.
3. Hung directly on tree nets, memories and partitions loaded those nets:
   two memories put 136 fF on one level-5 net and its leaves 160 ps late
   (run 36).
4. Level-5 branches at the east end drove leaves up to 120 um away, so
   about 100 flops came 80 to 100 ps after the mean (run 36).
5. The flow times with the slow and the fast corner loaded together. The
   forwarded clocks are generated clocks, and their capture edge then
   takes the slow corner's latency in a fast-corner hold check: the ``ddc``
   outputs read -219 ps of hold and ``ref_tready`` -204 ps with both
   corners loaded, and met hold with the fast corner alone (run 38, 4_cts).

Fixes
-----

``flow/lib/clock.tcl`` and ``flow/weaver_cal/eco.tcl``:

- ``place_core_clock_mux`` puts the test mux and its select inverter
  beside the join after the tree is built, and the repair of long clock
  wires buffers the trunk from there to the root.
- ``balance_sinks`` hangs every sink that the tree builder leaves out (the
  partitions' ``core_clk`` pins, the memories' clock pins, the totals'
  clock gates when they are more than 12 ps off, and the forwarded
  clocks' port buffers) on a private branch: a buffer at the driver of the
  tree net whose arrival best meets the sink's required time, which
  drives the wire to the sink, plus up to three buffers at the sink. The
  required time is the mean arrival at the free registers, less the
  partition's internal insertion (144.8 ps) for a partition and less 40 ps
  for a memory; a forwarded clock takes the mean arrival of the registers
  at its ports (review S3). Up to four passes measure the arrivals and
  hang again each sink more than 12 ps off, and each sink ends on the
  choice that came nearest.
- ``flow/weaver_cal/cts.tcl`` buffers the tree's branches every 60 um
  (``CTS_BUF_DISTANCE``).
- The hold repair after the tree may use the HB delay cells and up to 40%
  buffers.

Figures
-------

.. table:: Clock tree stage, estimated wires

   ====  ===========================================  ====================================================
   Run   Change                                       Result
   ====  ===========================================  ====================================================
   35    partitions hung by arrival on tree nets      mean free-register arrival 615 ps (flow SDC);
         (run 34 placement)                           ``u_channel3`` 204 ps late, no early net within
                                                      120 um; the tree builder moved the mux to x = 100 um
   36    mux beside the join after the tree,          mean 537 ps; every sink within 19 ps; leaves
         private branches                             of the east level-5 branches 600 to 622 ps
   37    branches buffered every 60 um                no flop after 600 ps (flow SDC)
   38    build by make                                every sink within 19 ps; 514 hold buffers
   ====  ===========================================  ====================================================

Run 38 after the tree, each corner loaded alone: setup +2.0 ps at SS with
no failing endpoint, and five hold misses at FF, the worst -20.2 ps at
``u_totals.group_value[31]`` (a scan hop) and -12.6 ps at a memory's data
input. With the sign-off SDC of ``wb`` at SS, the top's flops arrive 542.8
to 653.6 ps after ``clk_wb`` (mean 598.3 ps) and the partitions' flops
581.5 to 610.1 ps; the test mux's output comes at 242.3 ps. Run 34 had
used 8,974 hold buffers and still missed.

The estimate after the tree of run 38 still missed the insertion limit by
about 54 ps and the skew limit by about 11 ps. The mux took 242 ps, of
which the tree builder's two buffers ahead of the WB clock gate took about
40 ps; the trunk from the west edge to the root about 110 ps; the tree
below the root has six to seven levels, and 24 of its leaves came more
than 25 ps off the mean.

Run 39: the mux's delay and the outlying leaves
-----------------------------------------------

Run 39 rebuilt the tree stage on run 38's placement in a scratch folder,
with three more changes, now in ``flow/weaver_cal/eco.tcl``:

- the PLL clock gates are fed from their ports, without the two buffers
  that the tree builder puts ahead of each (``direct_pll_gates``);
- a tree buffer follows the test mux, which then drives one pin beside it
  (``buffer_core_clock_root``);
- the 24 leaves whose registers came more than 25 ps off the mean get a
  private branch by ``balance_sinks`` as the macros do.

.. table:: Clock arrival after the tree, sign-off SDC of wb at SS, estimated wires

   ==========================  ===================  ===================
   Figure                      Run 38               Run 39
   ==========================  ===================  ===================
   test mux output             242.3 ps             113.5 ps
   top's flops, late           542.8 to 653.6 ps    430 to 509.1 ps
   mean                        598.3 ps             471.6 ps
   partitions' flops, late     581.5 to 610.1 ps    437.5 to 483.7 ps
   insertion, estimate         653.6 ps             509.1 ps
   skew, estimate              110.8 ps             79.1 ps
   ==========================  ===================  ===================

The memories are not in these figures; they are clocked 40 ps ahead by
design and came 0 to 45 ps ahead. With each corner loaded alone, run 39
met hold at FF at every endpoint after its repair (9,613 HB4 cells and 4
buffers; run 38 took 8,735 HB4 cells and 16 buffers) and missed setup at
SS on 14 endpoints, the worst -39.1 ps at ``u_sram_out0``'s address, which
the earlier memory clock costs. Run 39 was not routed in this pass: the
routed top and its sign-off are run 38's (commit 64713b0), and the next
build by make starts from the tree stage with these changes.
