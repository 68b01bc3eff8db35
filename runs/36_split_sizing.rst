Split sizing in the routed ECO
==============================

Class: layout (routed ECO of the top).

Run 71 is run 68's routed top (5_2_route.odb, partition from 055d363)
taken through the routed ECO, the final report and the GDS at 1a4e46c, then
``signoff run --record`` at both levels and the project's checks, all on
the one routed database. It differs from run 70 only in the ECO's split of
a slow net: the copies of the split driver are sized to their own loads,
and the driver of the split's input net is sized up
(``flow/weaver_cal/eco_route.tcl``, ``eco_size_split_copy`` and
``eco_size_split_input``). The ECO took 2 h 43 min, with six trial routes,
five of them stopped on DRT-1231 at the same flop pins as in run 70.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 70
     - Run 71
   * - ``cal_channel`` verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
   * - ``weaver_cal`` verdict
     - FAIL on electrical
     - SIGNOFF PASS, 29 checks
   * - Setup in ``wb`` at SS (sign-off; flat)
     - +4.9 ps; +4.9 ps
     - +5.4 ps; +5.4 ps
   * - Setup in ``nr`` at SS, flat
     - +75.5 ps
     - +75.5 ps
   * - Setup in ``shift`` at SS, flat
     - +184.7 ps
     - +184.7 ps
   * - Hold at FF (sign-off; flat)
     - +3.2 ps; +3.2 ps
     - +3.5 ps; +3.5 ps
   * - Hold at SS, flat
     - +14.4 ps
     - +13.1 ps
   * - Slew over 320 ps (sign-off and flat, SS and FF)
     - 7 pins at SS up to 367.9 ps, 5 at FF
     - none
   * - Shortest pulse with routed delays, SS
     - 462.06 ps (mux output), 466.3 ps elsewhere
     - 462.06 ps (mux output), 466.3 ps elsewhere
   * - Shortest pulse with routed delays, FF
     - 466.98 ps
     - 466.99 ps
   * - ``core_clk`` skew across the block, SS and FF
     - 105.5 ps, 82.1 ps
     - 105.5 ps, 82.1 ps
   * - Cell area of the top
     - 7485.6 um2
     - 7484.8 um2

``make check-flat`` passes setup, hold and electrical at SS and FF in
``wb``, ``nr`` and ``shift``. ``make check-clocks`` fails only on the
``core_clk`` skew across the block at SS; the partitions' ``core_clk`` skew
is 19.1 ps and every ``dclk`` figure passes. ``make check-modeswitch``
passes on the RTL and the routed netlists at zero delay and fails with
routed delays, at the probes and by the figures above (``signoff/pending``,
``mode_switch``). Scan shift (24 chains), the shift crossings and the reset
simulation pass, and ``make handoff`` wrote every view of both levels.

The split, from the ECO's log (SS, this session's extraction, where the
copies' input pins have no wire yet)::

   place4321/Y reaches 337.1 ps, setup slack -55.9 ps; sized up to BUFx16f
     (321.2 ps); loads split over eco_split_1 to eco_split_4
   input driver place4325/Y as BUFx6f 227.5 ps, setup 2.0 ps,
     BUFx8 refused (setup -6.2 ps), BUFx10 refused (setup 1.8 ps),
     BUFx12 refused (setup -0.4 ps), BUFx12f 199.7 ps, BUFx16f 193.5 ps;
     kept BUFx16f
   eco_split_1..4, 10 or 11 loads, 4.5 to 7.4 fF of estimated wire:
     BUFx2 53 to 71 ps, 186 ps or more of setup slack at the output; kept BUFx2

On the final database (SS, extracted wires, an OpenROAD session with the
flow's SDC), the slowest edge at the loads of each net::

   place4325/Y   BUFx16f  63 loads  201.7 ps at eco_split_2/A
   place4321/Y   BUFx16f  42 loads   84.2 ps
   eco_split_1/Y BUFx2    10 loads   67.5 ps
   eco_split_2/Y BUFx2    10 loads   83.3 ps
   eco_split_3/Y BUFx2    11 loads   69.9 ps
   eco_split_4/Y BUFx2    10 loads   57.1 ps

In run 70 the copies were BUFx16f and ``place4325`` stayed BUFx6f; the
sign-off read 325.2 to 367.9 ps at seven loads of ``place4325``'s net.

The ECO's estimator could not serve this choice: ``est::estimate_parasitic_net``
alone stops the session (signal 11 in ``computeAverageCutResistance``), and
after a full ``estimate_parasitics -placement`` the session's parasitics
source cannot be set back to none. The copies are therefore judged with a
lumped wire load on their new nets, and the input net's driver is sized to
its fastest edge.
