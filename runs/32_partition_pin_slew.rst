Slew at the partition pins
==========================

Class: electrical (slew) across the hierarchy, at the top's nets into the
partitions.

What the tools said
-------------------

``scripts/flat_timing.tcl`` (``make check-flat``) times the top flat over
the four partitions' routed netlists and parasitics. It now also counts
the pins whose slew or load exceeds the libraries' limits, and fails on
any. Run on release run 56's build (the signed-off release 1.1), with the
flat check of main at 1109c23, ``wb`` at SS::

   Found 1114 unannotated drivers.
   FAIL wb    slow setup wns      4.4 ps  tns        0.0 ps  slew 7  cap 0

   Pin                                   Limit   Slew  Slack
   ---------------------------------------------------------
   u_channel3/hold3702/A                 320.0  727.7 -407.7 (VIOLATED)
   u_channel2/hold3702/A                 320.0  704.0 -384.0 (VIOLATED)
   u_channel1/hold3702/A                 320.0  634.9 -314.9 (VIOLATED)
   u_channel2/hold3691/A                 320.0  450.5 -130.5 (VIOLATED)
   u_channel0/hold3702/A                 320.0  436.0 -116.0 (VIOLATED)
   u_channel2/hold3670/A                 320.0  428.2 -108.2 (VIOLATED)
   u_channel1/hold3691/A                 320.0  340.0  -20.0 (VIOLATED)

The seven pins are the first cells behind the partitions' ``test_mode``
(``hold3702``) and scan inputs. Until 1109c23 the flat check judged slack
alone and passed on run 56; this is the check seen failing on a real
input. The 1114 unannotated drivers were printed before as well. Listed with
``report_parasitic_annotation -report_unannotated`` on the same netlists
and parasitics, they are the outputs of the clock trees' load cells
(591 ``clkload*`` cells of the top and 440 inside the partitions, which
drive no wire), 64 ``rd_out`` pins of the input SRAMs that nothing reads,
and 19 APB input ports (``apb_pwdata``, two ``apb_paddr`` bits and
``apb_penable``); the ports' nets were not traced further.

Cause
-----

The partition's timing view (``scripts/write_views.tcl``, OpenROAD's
``write_timing_model``) gives its input pins no ``max_transition``. The
top's repairs (placement, clock tree, global route, routed ECO) and the
sign-off of the top judge slew at pins that carry a limit, so none of
them judged the edge that a top wire brings to a partition pin, and the
partition's own sign-off starts from an ideal edge at its pins.

The top's placement drives such nets over long wires from one buffer. On
run 63's routed top (``5_2_route.odb``), timed at SS on the ECO's own
extraction::

   net       driver                       wire     worst partition pin
   net5260   place5262 BUFx4 at x=4.5     335 um   u_channel3/test_mode   658.0 ps
   net5494   place5496 BUFx6f at x=61.7   270 um   u_channel3/rst_n       451.5 ps
   net5249   place5251 BUFx6f at x=61.6   234 um   u_channel2/scan_in[1]  455.4 ps

With the platform's placement estimate the same nets read 826.6, 767.1
and 365.4 ps, so the placement's repair saw the edge and had no limit to
hold it to. In run 56 the sign-off's own parasitics gave
``u_channel3/test_mode`` 727.5 ps and ``u_channel2/scan_in[2]`` 450.4 ps.
The edge takes its time from the wire's resistance: a stronger driver
leaves most of it (the ECO's sizing pass took ``u_channel3/rst_n`` only
from 451.5 ps to 403.9 ps with a BUFx16f in run 64).

Fix
---

- ``make check-flat`` judges slew and capacitance at every pin of the flat
  design at each corner (1109c23).
- The routed ECO (``flow/weaver_cal/eco_route.tcl``) gives every net that
  reaches a partition input pin with more than 290 ps repeaters: loads
  within 90 um (Manhattan) of the current source stay on it, and a BUFx4
  placed 90 um towards the nearest load beyond takes all the loads beyond
  (1109c23). The repeaters are made in the database (844f9b6): made with
  ``insert_buffer``, each one set off a detailed placement of every cell
  in the ECO's session, which in a first try of run 65 moved 912 locked
  cells by up to 0.54 um and left 2,726 nets without wires, against 924 in
  run 63's ECO; that try was stopped before its route. On run 63's routed
  top the pass placed seven BUFx4: three on
  ``test_mode``, two on ``rst_n`` and two on ``scan_in[1]`` of
  ``u_channel2``. Timed with the placement estimate in a probe session,
  ``test_mode`` and ``rst_n`` then left the list of pins over 150 ps; the
  scan inputs read up to 370.9 ps there, against 267.9 ps in the routed
  extraction.
- At the cause: the views carry a limit at each input pin (08de11b, on
  main from 524a3f0). ``write_views.tcl`` writes
  ``max_transition`` on each input pin, the library's 320 ps less the most
  that the partition's own wire adds to an edge of 320 ps on its way to
  the pin's loads; on run 63's partition that is 0.0 ps at every pin, so
  all 82 input pins carry 320.0 ps. Run 66 builds the top with those views
  (below), and the top's sign-off then judges the slew at every partition
  pin.

Figures
-------

Slew at the partition pins at SS, worst pin, in ``wb``:

.. table::

   ========================================  ==============================  ========================
   Run and state                             worst pin                       parasitics
   ========================================  ==============================  ========================
   run 56, final (release 1.1)               727.5 ps u_channel3/test_mode   sign-off's SS extraction
   run 63, routed, before its ECO            658.0 ps u_channel3/test_mode   the ECO's extraction
   run 63, global route                      826.6 ps u_channel3/test_mode   placement estimate
   run 65, final (repeaters in the ECO)      262.2 ps u_channel3/scan_in[1]  sign-off's SS extraction
   run 66, global route (views with limits)  229.0 ps u_channel3/scan_in[1]  placement estimate
   ========================================  ==============================  ========================

Run 65's ECO put seven BUFx4 on the three nets (``FLW-0959``), and its
``make check-flat`` read no slew and no capacitance miss in any mode or
corner; the sign-off's path report gives ``u_channel3/rst_n`` 122.6 ps
behind two of them. In run 66 the top's own repairs kept every partition
pin under the view's 320 ps from placement on: its routed ECO found no net
over 290 ps (``FLW-0958``: 0 nets) and placed no repeater, and its setup
before the ECO was +2.5 ps against -50.4 ps in run 63's placement.

Run 66
------

Run 66 is a clone of 08de11b whose ``build/`` held run 63's partition:
``make`` wrote the partition's views again and built the top from
synthesis. The partition's sign-off gave SIGNOFF PASS (27 checks). The
top's sign-off passed ``slack`` (+36.9 ps of setup in ``wb`` and
+113.0 ps in ``nr`` at SS, +3.0 ps of hold at FF; run 56: +4.4, +80.5
and +0.8 ps) and every other check but ``electrical``::

   fail slew/wb/SS: 120 pins over; worst g_channel[0].u_port/_2986_/B 0.485 ns (at most 0.32)
   SIGNOFF FAIL weaver_cal (not signed off): 28 passed; failed: electrical

All 120 pins are the loads of one net. The routed ECO's pass for slow
edges had put a BUFx4 (``eco_slew_1``) behind the BUFx10 ``place5206``,
whose 120 loads it saw at 328.7 ps, and the BUFx4 drove them with
485 ps. Since a0ba2e8 the pass sizes a BUF or INV driver up its ladder,
and puts a buffer beside any other driver and sizes that buffer up the
BUF ladder; on run 66's routed database the pass took ``place5206`` to
BUFx16f, 303.6 ps at its loads on the ECO's extraction (the net's
87 um of wire leaves it over the pass's 290 ps, under the sign-off's
320 ps; ``FLW-0960``).

Its own checks: ``make check-flat`` read +17.6 ps of setup in ``wb`` at
SS and +3.0 ps of hold at FF, and the same slew misses; ``make
check-clocks`` read ``core_clk`` skew across the block 112.8 ps at SS
(over the 100 ps target) and 86.2 ps at FF.

Run 67 is run 66's build moved to a0ba2e8; ``make`` redoes the routed
ECO and everything after it.

Run 67
------

The partition's sign-off gave SIGNOFF PASS (27 checks). The routed ECO
sized ``place5206`` to BUFx16f and routed after two trials (trial 1
stopped on DRT-1231 at ``firmware_read_data[56]``'s SE pin, trial 2 with
net5402's wires removed ended routed). The top's sign-off read the same
slack as run 66 and failed on ``electrical`` alone::

   fail slew/wb/SS: 19 pins over; worst g_channel[0].u_port/_3009_/A1 0.3259 ns (at most 0.32)
   fail slew/wb/FF: 42 pins over; worst g_channel[0].u_port/_3009_/A1 0.3514 ns (at most 0.32)
   SIGNOFF FAIL weaver_cal (not signed off): 28 passed; failed: electrical

The misses are the loads of the same net. Its 87 um of wire and 120
loads leave the edge over the limit behind the strongest BUF; the loads
need splitting between two or more drivers. ``make check-clocks`` read
``core_clk`` skew 112.8 ps at SS: ``firmware_read_data[45]`` alone is
clocked 47.5 ps after every other flop (run 66's database).
