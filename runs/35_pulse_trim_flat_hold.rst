Pulse trim and flat hold lists in the routed ECO
================================================

Class: layout (routed ECO of the top).

Run 70 is run 68's routed top (5_2_route.odb, partition from 055d363)
taken through the routed ECO, the final report and the GDS at 26e87ba, then
``signoff run --record`` at both levels and the project's checks. The ECO
now trims the ``core_clk`` pulse at the partition pins and forwarded clocks
(``flow/weaver_cal/eco_clock_pulse.tcl``) and lists hold flat across the
partitions for the top's own capture pins
(``flow/weaver_cal/eco_flat_hold_list.tcl``). Its route needed six trial
routes, five stopped on DRT-1231 at flop pins of ``u_totals`` and
``input_word``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 68
     - Run 70
   * - ``weaver_cal`` verdict
     - FAIL on slack and electrical
     - FAIL on electrical (and on the stale ``weaver_cal:slack`` row)
   * - Setup in ``wb`` at SS (sign-off, flat)
     - -37.6 ps, 44 endpoints
     - +4.9 ps
   * - Setup in ``nr`` at SS (flat)
     - +38.4 ps
     - +75.5 ps
   * - Hold at FF, flat
     - -12.4 ps, 11 endpoints
     - +3.2 ps
   * - Hold at SS, flat
     - +15.9 ps
     - +14.4 ps
   * - Slew over 320 ps at SS
     - 11 pins, up to 349.1 ps
     - 7 pins, up to 367.9 ps
   * - Shortest pulse with routed delays, SS
     - 460.8 ps
     - 462.06 ps (mux output), 466.3 ps elsewhere
   * - Shortest pulse with routed delays, FF
     - 462.2 ps
     - 466.98 ps
   * - ``core_clk`` skew across the block, SS
     - 105.5 ps
     - 105.5 ps

``cal_channel`` gave SIGNOFF PASS again (27 checks). Scan shift, shift
crossings and the reset simulation pass, and ``make handoff`` wrote every
view of both levels.

The pulse trim's sums equal those of ``make check-modeswitch`` to 0.01 ps
on run 68's final top. Its first version put INVx13 cells at the head of
two chains, which slowed ``clkbuf_0_net565_regs`` by 4.8 ps and the ECO's
worst setup from -54.6 to -66.4 ps, so trials that move the edge at a
chain's first input by more than 0.5 ps are refused. The flat lists first
also took port paths, whose budgets the flat session reads 12.1 ps worse
than the view sessions and the sign-off, and left 14 ``ref_*`` paths
without a chain; they now list register paths only.

The remaining slew misses are the loads of the ECO's own split of
``place4321``::

   eco_split_4/A  0.320000  0.367852  -0.047852 (VIOLATED)
   eco_split_2/A  0.320000  0.367323  -0.047323 (VIOLATED)
   eco_split_1/A  0.320000  0.364933  -0.044933 (VIOLATED)

Each copy is the sized driver (BUFx16f) fed from the driver's input net,
which ``place4325`` (BUFx6f) now drives to seven large inputs. The split
neither sizes its copies to their ten loads nor checks that input net
again. That mend is not written or run.
