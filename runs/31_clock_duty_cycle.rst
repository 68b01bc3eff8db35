Clock duty cycle
================

The mode switch with routed delays (``runs/30_mode_switch_delays.rst``)
failed because every low phase of the running ``clk_wb`` was shorter than
the 470 ps limit, 436.6 ps at ``u_channel2/core_clk`` at SS in release run
56. The clock path delayed the falling edge more than the rising edge, by
16.3 ps at the mux output and 25 to 34 ps at the partition pins. Three
changes were made against that lag, each at a cause found in the path's
cell delays, and each was judged on the top's clock tree stage before the
next. All three are in run 63, which stopped in the routed ECO.

How the figures were made
-------------------------

``scripts/clock_edges.tcl`` reads a stage's database in OpenROAD with one
corner's libraries and the partition views, times ``clk_wb`` alone with
``scan_clk`` and ``test_mode`` held low as the simulation holds them, and
reports at each probe of the mode switch the rising edge's arrival, the
falling edge's arrival less half a period, and their difference (the lag).
The lag is how much shorter the low phase is than 470.588 ps. It uses
placement parasitics, which read every lag higher than the routed wires
do (39.2 ps at ``u_channel2/core_clk`` at SS on run 56's clock tree, where
its routed top gives 34.2 ps), so the tables compare the attempts with each
other and with run 56 at the same stage. You can run it on any stage
after the clock tree::

   source build/weaver_cal/objects/vars.sh
   ODB=build/weaver_cal/results/4_cts.odb CORNER=slow openroad -exit scripts/clock_edges.tcl

The routed figures come from ``make check-modeswitch``, as in run 56.

Attempt 1: a join with balanced edges (run 57)
----------------------------------------------

Of the 16.3 ps at the mux output, the OR2x4 that joined the two gated
clocks gave 13.9 ps. The cell is a NOR2 followed by an inverter, and the
NOR2's rising output, through two PMOS transistors in series, is the slow
one, so every falling clock edge is late. A NOR2 whose output feeds an
inverting test mux (AOI22, with ``scan_clk`` inverted at its input) keeps
the function, and puts the two slow rising outputs on opposite clock
edges. Candidates were timed in OpenSTA in a small netlist driven by an
ICGx2 and loaded by a BUFx12f with 6.1 fF, as the join and mux are in
the top. That netlist was a probe and is not kept.

.. table:: Lag at the test mux output, in ps, kit libraries

   =============================  =====  =====
   Join and test mux              SS     FF
   =============================  =====  =====
   OR2x4, AO22x2 (run 56)         15.9   3.6
   OR2x2, AO22x2                  9.0    1.6
   NOR2x1, INVx2, AO22x2          0.7    -1.9
   NAND2x2 with INVx1 inputs      -1.6   -3.1
   NOR2x1p5, AOI22x1              -6.6   -2.9
   NOR2x2, AOI22x1                -8.9   -3.9
   =============================  =====  =====

NOR2x2 and AOI22x1 were chosen. They are the fewest cells, none of them
on the flow's list of barred cells, and their lead offsets part of the
tree's own lag, which run 56 put at 8.6 to 17.6 ps at SS after the mux.
The first clock tree run then failed twice in the flow's scripts, which
found the cells by name. The clock inverter repair ahead of the tree
replaces the scan clock's inverter with a renamed copy (FLW-0932), and the
tree builder had buffered the NOR2's wire to the mux where the placer had
put it, so the mux output came 210.7 ps after ``clk_wb`` at SS. The scan
inverter is now found from the mux's pins, and the mux is fed from the join
and the scan inverter directly (``place_core_clock_mux`` in
``flow/lib/clock.tcl``).

Attempt 2: shorter clock wires (run 58)
---------------------------------------

Behind the mux the largest single lag was 10.9 ps in the buffer before
``u_channel2/core_clk``, whose input edge had slowed to 170 ps over a
151 um wire, the length that ``repair_clock_nets`` uses by default. A
buffer delays the falling edge more the slower its input edge. The kit's
BUFx12f adds 0.5 ps of lag at SS behind a 20 ps edge and 5.1 ps behind a
120 ps edge (25 fF load). Behind the 120 ps edge the kit's other buffers
and inverter pairs range from -2.7 ps (BUFx4f, RVT) to 8.7 ps at SS, and
from 4.7 to 8.6 ps at FF, so no choice of cell removes the lag at both
corners. A slew that grows with the square of the length falls to about
60 ps at 90 um, so every clock wire repair of the top now uses
``-max_wire_length 90`` (``flow/weaver_cal/eco.tcl``).

Attempt 3: inverter pairs in the hang chains (runs 60 to 62)
------------------------------------------------------------

Every sink that the flow hangs on the tree itself (the partitions, the
memories, the forwarded clocks, clock gates and outlying leaves) takes a
chain of buffers whose first stage drives the long wire from the tap. A
buffer at the slow end of that wire delays the falling clock edge. When the
chain's first two stages are inverters, the wire carries the clock
inverted, and the cell at its end delays the rising clock edge instead,
which takes back part of the lag of the tree above it. A trial on run 58's
database, not kept, that only swapped the last two buffers before each
probe for INVx11 cells cut the lag at ``u_channel2/core_clk`` from 11.8 to
-1.1 ps at SS, timed as unconstrained paths.

``hang_sink`` in ``flow/lib/clock.tcl`` now builds every chain of two or
more stages from inverter pairs, with a BUFx12f last where the length is
odd. It took three runs to keep the registers' clock where it was:

.. table:: Mean clock arrival at SS on the clock tree stage, placement parasitics

   ===  ===========================================  ==================  ================
   Run  Hang chains                                  Gradient registers  ``ref_*`` inputs
   ===  ===========================================  ==================  ================
   56   buffers, one stage at least                  526.6 ps            533.8 ps
   58   buffers, one stage at least                  529.5 ps            565.6 ps
   60   INVx11 pairs, a pair at least on every sink  589.7 ps            611.7 ps
   61   INVx11 pairs, a pair at least on the probes  567.2 ps            585.1 ps
   62   INVx4 then INVx11, as run 61                 532.8 ps            570.4 ps
   ===  ===========================================  ==================  ================

The probes are the partition pins and the forwarded clocks. In run 60 the
extra stage on every balanced sink moved the registers that the others
are balanced against, and on its detailed route the ``ref_*``
input registers read -328.2 ps of hold at FF before the routed ECO, against
-271.0 ps in run 56. In run 61 the INVx11's input, 6.1 fF against the
BUFx12f's 2.3 fF, loaded the tree nets where chains hang, 57.4 fF on one
net that had carried 26.1 fF. Run 62's INVx4 has the BUFx12f's input
capacitance, and it is the design of release run 63.

Results at the clock tree stage
-------------------------------

.. table:: Lag in ps on each run's clock tree stage, placement parasitics

   =======================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
   Probe                    56 SS   56 FF   57 SS   57 FF   58 SS   58 FF   60 SS   60 FF   61 SS   61 FF   62 SS   62 FF
   =======================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
   mux output               16.5    3.7     -9.5    -4.0    -9.5    -4.0    -9.5    -4.0    -9.5    -4.0    -9.5    -4.0
   ``u_channel0/core_clk``  30.6    21.5    10.3    11.9    7.5     8.2     3.8     2.4     6.9     8.8     4.6     1.4
   ``u_channel1/core_clk``  32.8    21.9    11.9    19.6    9.7     8.7     -0.3    3.7     6.0     7.8     6.9     7.2
   ``u_channel2/core_clk``  39.2    25.1    9.9     11.8    10.6    16.9    3.1     2.4     2.5     2.6     3.9     1.9
   ``u_channel3/core_clk``  38.4    28.6    15.9    25.2    9.3     16.5    -3.7    -4.8    -3.6    -4.6    -1.9    -4.8
   ``core_clk_north``       36.8    35.0    17.0    27.0    14.6    20.7    -1.3    10.5    4.1     10.3    11.1    12.7
   ``core_clk_west``        38.3    35.0    17.4    24.8    14.4    22.4    -2.5    14.0    5.7     12.8    7.9     13.9
   =======================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

Run 57 is attempt 1 alone, run 58 attempts 1 and 2, runs 60 to 62 all
three, each built from run 56's inputs with those changes. The largest lag
fell from 39.2 ps in run 56 to 13.9 ps in run 62, and the largest at the
partition pins from 39.2 to 7.2 ps.

Release run 63
--------------

The release run began as run 59, ``make`` from a clean clone of 5332786
with an empty ``build/``, the release steps of run 56. Its partition reached
SIGNOFF PASS (27 checks passed, the figures of run 56). The clone was then
moved twice to a later commit, when runs 60 and 61 showed the clock tree's
trouble above, and each time ``make`` redid the top from its clock tree
stage, the only stage whose stamped inputs had changed. The partition and
the top's synthesis to placement are therefore those of 5332786, whose
inputs to those stages equal those of f69d9db. Run 63 is that build at
f69d9db.

It did not reach sign-off. The routed ECO (``flow/weaver_cal/eco_route.tcl``)
started from less setup slack than in run 56, and its own route stopped::

   ECO before: worst setup -50.4 ps, worst hold -11.3 ps     (run 56: -20.7 ps, -14.7 ps)
   [ERROR DRT-1231] Pin u_engine.count_ring\[22\]$_DFF_P_/SE does not have access point
   Error: fillcell.tcl, 16 DRT-1231

The ECO had changed neither that pin's net nor the cells beside it, as a
copy of the ECO stopped just before its route showed. Two more tries
stopped on the same pin at the same point of the route, and both changes
were taken back: one (2c96bb5) kept a free site on each side of every new
or resized cell while they were legalized, and one (c3875cc) found the
access points of every pin again before the route, which left no pin
without one. The setup before the ECO also
moved. Timed in ``wb`` at SS on the routed database with its extracted
wires, the worst path is ``scan_out[23]`` at -128.5 ps against -76.2 ps in
run 56, and the address pins of ``u_sram_out2`` read -50.4 ps. That memory
was balanced 35.7 ps off its target on the clock tree stage, against at
most 16.4 ps for the others. Release 1.1 (run 56) stays the signed-off
state.

The ECO route's stop on DRT-1231
--------------------------------

In the detailed router's code (``FlexDRWorker::initNet_term_helper``), a
worker takes the pins that its nets' wires touch inside its box, and
stops with DRT-1231 where none of such a pin's access points lies inside
its route box. The flop's SE pin
spans the cell on Metal2 (from 0.211 to 1.229 um of its 1.3 um). In the
ECO's database before its route, net5413's wire met that shape at
x = 47.853 um, 1.2 um from the cell's origin, while the access point that
the database gave the pin lies at 0.225 um. By that code, the ECO
session's pin access left the pin no access point in the box that held
the wire's end; the access points of that session were not dumped. An
unchanged net can meet this wherever the ECO's session finds other access
points than the route before it did.

A route of the ECO's database before its route (the state of c3875cc's
try, taken before its ``pin_access``), in a session of its own with
net5413's wires removed and nothing else changed, went past the stop and
ended its first pass with 656 violations, which later passes mend; it
was stopped in its second pass once that was seen. The ECO now routes in
trials (4112ba6): ``flow/weaver_cal/eco_drt.tcl`` routes the ECO's
database in a session of its own; where a trial stops on DRT-1231, the
pin's net is added to the nets whose wires are removed and the next trial
starts, up to eight; once a trial ends routed, the ECO's own session
removes the same wires and routes. Run 64 (run 63's build moved to
4112ba6) showed the loop working: trial 1 stopped on the same pin at 30%
of the first pass, and trial 2, with net5413's wires removed, went past
it. Run 64 was then stopped for the repeaters of
``runs/32_partition_pin_slew.rst``.

Release run 65
--------------

Run 65 is run 63's build moved to 844f9b6: ``make`` redid the top's
routed ECO and everything after it, and ran the partition's sign-off
again. The ECO's trial 1 stopped on the same pin, trial 2 with net5413's
wires removed ended routed with no violation, and the ECO's own route
followed::

   ECO before: worst setup -50.4 ps, worst hold -11.3 ps
   [WARNING FLW-0956] ECO: trial route 1 stopped on u_engine.count_ring\[22\]$_DFF_P_/SE without access point (DRT-1231); ...
   [INFO FLW-0955] ECO: trial route 2 ended routed, with the wires of 1 unchanged nets removed (net5413)
   ECO after: worst setup -30.6 ps, worst hold 1.0 ps
   [INFO FLW-0947] ECO after: 0 endpoints miss hold in the mode sessions, 641 under 10.0 ps

``signoff run`` gave SIGNOFF PASS for ``cal_channel`` (27 checks passed)
and SIGNOFF FAIL for ``weaver_cal`` on ``slack`` alone (28 checks
passed)::

   fail setup/wb/SS: -0.030567 ns (at least 0), g_channel[2].u_port/u_capture.state[0]$_SDFFE_PN0P_/QN
        to u_sram_out2.u_macro/addr_in[1]; 9 of 22811 endpoints miss, by 0.2052 ns in all

On that path ``u_sram_out2``'s clock pin is reached at 432.0 ps, through
a hang chain and three wire buffers, and the launching flop at 518.1 ps,
so the memory captures 86 ps early; two HB4 hold cells of the flow's
earlier repairs (141.0 and 110.6 ps) sit on the path. The ECO's session
had repaired that pin to +10.5 ps by one threshold swap, and its route
took it to -30.6 ps. The own checks on run 65's final databases:

- ``make check-flat``: setup in ``wb`` at SS -30.6 ps (the same path), in
  ``nr`` +45.5 ps, in ``shift`` +188.4 ps; hold at FF +1.8 ps in every
  mode; no slew or capacitance miss (``runs/32_partition_pin_slew.rst``).
- ``make check-clocks``: ``core_clk`` skew across the block 120.0 ps at SS
  and 101.0 ps at FF, against 100 ps (miss); insertion 581.7 ps at SS.
  One flop makes the SS figure: ``firmware_read_data[45]`` is clocked at
  581.7 ps, 23.9 ps after the next (557.8 ps), behind a leaf buffer
  that reaches it through three wire buffers; without it the spread is
  96.1 ps. Skew inside each partition 18.5 ps, ``dclk`` 27.1 ps.
- ``make check-modeswitch``: RTL and netlist at zero delay pass; with
  routed delays the shortest pulse is 462.1 ps at SS (the mux output's
  high phase) and 466.0 ps at FF (``core_clk_west``), as before the ECO.
- ``make check-scan``, ``make check-reset``: pass. ``make handoff``
  wrote every view.

Routed clock path
-----------------

Run 63's top, detailed-routed and before its routed ECO, was
written out as a netlist, extracted with the flow's RCX rules and given to
``scripts/mode_switch_delays.py``, the routed-delay step of
``make check-modeswitch``. The cut held 76 cells, and the annotation
checks passed as in run 56 (106 interconnect entries created, arrivals
equal to the SDF sums). The 400 switches again made no pulse shorter than
those of the running clock:

.. table:: Shortest pulses in ps with routed delays, limit 470 ps

   =======================  ==========  ==========  ==========  ==========
   Probe                    56 SS       56 FF       63 SS       63 FF
   =======================  ==========  ==========  ==========  ==========
   mux output               454.3 low   467.2 low   462.1 high  467.2 high
   ``u_channel0/core_clk``  445.7 low   459.6 low   465.9 low   469.8 high
   ``u_channel1/core_clk``  443.5 low   459.2 low   466.7 low   468.6 low
   ``u_channel2/core_clk``  436.7 low   453.7 low   467.0 low   469.5 high
   ``u_channel3/core_clk``  441.4 low   456.2 low   470.0 low   467.0 high
   ``core_clk_north``       445.3 low   455.2 low   465.0 low   466.8 low
   ``core_clk_west``        442.4 low   453.9 low   467.4 low   466.2 low
   =======================  ==========  ==========  ==========  ==========

The distortion at the partition pins and forwarded clocks fell from 11 to
34 ps to at most 5.6 ps at SS and 4.4 ps at FF, and ``u_channel3/core_clk``
meets the limit at SS. The mux output now leads with its falling edge, by
8.5 ps at SS, so its high phase is the short one there. Every probe but
one still misses the 470 ps limit, and the limit stays in
``signoff/pending``.

What limits it
--------------

Each cell's rise and fall delays differ by a few ps, and the difference
depends on the corner and on the slew and load at each cell, so the
distortion at a pin is the sum of small terms of both signs over 8 to 12
stages. The inverting mux and the inverted hang wires cancel most of the
sum, but not the same part at SS and FF. The mux leads by 8.5 ps at SS and
3.4 ps at FF, while the tree behind it lags by 9 to 14 ps at SS and by 0 to
8 ps at FF. The limit allows 0.588 ps, below that spread between the corners
and between the probes, so no choice of cells that serves both corners
reaches it.

Not checked
-----------

- The routed figures above come from the database before the routed ECO,
  which resizes data-path cells and adds hold chains but leaves the clock
  tree's cells as they are. No final database of the new clock path exists
  yet, so ``make check-modeswitch`` has not run on one.
- The clock inside the partitions beyond their pins, the top's own
  register clock pins and the memories' clock pins. Only the probes of the
  mode switch are simulated, as in run 56.
- TT, and the early value at SS and the late value at FF.
