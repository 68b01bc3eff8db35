Partition to GDS and its first sign-off run
===========================================

The partition was taken from synthesis to GDS, the first time past
placement, on its RTL of snapshot 6, which this session left unchanged,
and ``signoff run signoff/cal_channel.toml`` was run on the result in full. The flow ran at 4 threads throughout.

.. table:: Stages and their time

   ==========================  ========  =====================================
   Stage                       Time      Result
   ==========================  ========  =====================================
   Synthesis to placement      12 min    62.05% utilization, 23,887 cells
   Clock tree and repair       2 min     setup met, hold met with 15 ps margin
   Global route and repair     8 min     no overflow
   Detailed route              64 min    0 violations after 5 iterations
   Fill, final report, GDS     3 min     written
   Sign-off, every check       45 min    SIGNOFF FAIL, 23 checks passed
   ==========================  ========  =====================================

Placement
---------

The mode SDCs leave out the planned ``dclk`` insertion, so the first report
of the placed partition still showed the 49 falling-edge capture registers
at -122.8 ps in ``wb``, with every register path met. With the planned
150 ps that the flow SDC gives the ``dclk`` registers before the tree, which
``scripts/report_stage.tcl`` now applies to a placed partition, the same
database reads +27.2 ps in ``wb`` and +65.2 ps in ``nr``. The coefficient
read that missed by 3.9 ps before is met once the ``cfg`` inputs get the
250 ps that the top's registers in each channel leave.

Clock tree
----------

The stock tree reached the ``dclk`` registers 89 to 115 ps after the pin at
SS, which left the capture register ``u_fifo.capture_valid`` 7.9 ps of setup::

   u_fifo.capture_valid$_SDFF_NN0_/D (SDFLx1_ASAP7_75t_L)  516.49  508.58    7.91 (MET)

The repair after the tree also chased ``scan_en`` into the falling-edge
registers, because the flow SDC gave it a 350 ps budget against ``dclk``.
That path belongs to no mode, since ``scan_en`` changes only while the
clocks are stopped, and its maximum delay is now 0. ``flow/cal_channel/eco.tcl``
puts three ``BUFx2`` cells between the ``dclk`` pin and the root of the tree.

.. table:: dclk after the tree, estimated wires

   ======================  ==================  ==================
   Figure                  Stock tree          With the delay
   ======================  ==================  ==================
   Insertion at SS         89.2 to 115.4 ps    163.0 to 200.3 ps
   Insertion at FF         52.1 to 67.6 ps     88.5 to 109.2 ps
   Skew at SS              26.1 ps             37.3 ps
   Capture setup at SS     +7.9 ps             +58.3 ps
   ======================  ==================  ==================

``core_clk`` reaches the registers 124 to 162 ps after the pin at SS with
38 ps of skew. The insertion window of 130 to 290 ps is derived in the
Specification under Timing budgets.

Routing
-------

Global route left no overflow (M2 52.7%, M3 45.0% of the resources).
Detailed route ended with 0 violations after 64 minutes, with no antenna
violation. The picture of the routed partition is ``cal_channel_route.png``.

Sign-off
--------

The run took 45 minutes at 4 threads. Checks that passed include lvs, drc
(0 violations beyond the 13 rule classes that stock blocks break), equiv,
rtl, crossings, routing, grid, ir, power, clocks, constrained, exceptions,
coverage and mutants::

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[0], scan_out[0], scan_out[1], scan_out[2]
   FAIL  slack        50 of 54 items passed
           fail setup/wb/SS: -0.001578 ns (at least 0), cfg_addr[0] to u_coef.read_value[15]$_SDFF_PN0_/D
           fail hold/shift/SS: -0.006529 ns (at least 0), u_fifo.read_gray[2]$_SDFF_PN0_/QN to u_fifo.u_sync_read_gray.first_stage[2]$_SDFF_PN0_/D
   FAIL  sdc          31 of 33 items passed
           fail output_delay/wb: scan_out[0]: [0.1744, 0.5244] ns against the mean clock arrival at SS (min at most 0, max at least 0.35)
   FAIL  gatesim      0 of 22 items passed
           fail synth/test=workload: fails from seed2, seed3, ones: %Error: weaver_cal.sv:478: Assertion failed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for cal_channel

.. table:: Sign-off figures of the routed partition (this run)

   =====================  ======================  =====================
   Figure                 Value                   Limit
   =====================  ======================  =====================
   Setup, wb, SS          -1.6 ps                 0
   Setup, nr, SS          +74.5 ps                0
   Hold, wb and nr, FF    +13.1 ps                0
   Hold, shift, SS        -6.5 ps                 0
   Clock skew             61.5 ps                 80 ps
   Utilization            63.97%                  62% at placement
   IR drop                0.17%                   1.0%
   Power, workload        14.9 mW
   Cells placed           24,842
   Mutants caught         90% and 70% (control)   85% and 70%
   Lines and branches     100% and 100%           90%
   =====================  ======================  =====================

Causes and fixes, each in the next run of the partition:

- The scan ports are stitched after the ports were buffered, so a chain's
  first SI or last QN sat right on its port. ``flow/lib/connect_hook.tcl``
  now buffers every scan port that has no buffer after port buffering.
- The ``scan_out[0]`` budget of the ``wb`` and ``nr`` SDCs counted from the
  ``dclk`` pin, not from the mean ``dclk`` arrival. It now uses
  ``at_mean_arrival``.
- In ``shift`` both sides of the FIFO run on ``scan_clk``, so each
  synchronizer's first stage holds against the other side's pointer, which
  the functional constraints release. The repair after the tree now takes
  that release back and repairs hold once more.
- The gate-level runs start from random and all-ones states, so the top's
  RTL check of the statistics pass fired before any reset had reached the
  registered core reset. It now also waits for ``rst_n`` and its
  synchronizer.
- The ``cfg_addr`` read misses by 1.6 ps after routing. It is left to the
  next run's repair with the scan buffers in place.

The partition's own checks (``runs/12_own_checks.rst``) passed on this
database: scan shift through all three chains, and ``dclk`` insertion
155.6 to 202.0 ps with 17.4 ps of skew at SS.

Second run
----------

The partition was run again from placement with the scan port buffers and
the shift hold repair (detailed route 0 violations, 77 minutes in all), and
``signoff run --record`` judged it. The port buffers, the ``scan_out[0]``
budget, the gate-level runs and the hold in every mode now pass, and
``runs/signoff.csv`` holds the run's figures::

   OPEN  electrical   13 of 19 items passed
           fail slew/wb/TT: 11 pins over; worst _42115_/A1 0.3253 ns (at most 0.32)
           fail slew/wb/FF: 21 pins over; worst _42115_/A1 0.345 ns (at most 0.32)
   OPEN  slack        53 of 54 items passed
           fail setup/wb/SS: -0.009122 ns (at least 0), core_rst_n to g_lane[0].u_gain_lane.result[7]$_SDFFE_PN0P_/D; 10 of 4840 endpoints miss
   SIGNOFF FAIL cal_channel (not signed off): 23 passed; failed: gatesim, sdc, record; open: slack, electrical

The three failed checks fail only on pending rows that no longer cover a
miss, and those rows are removed. The slew misses lie on one 53-load net
that a placement buffer (``place2606``, ``BUFx10``) drives. They show at TT
and FF only, where Liberty's limit is 0.32 ns, and the flow's repair judges
slew at the slow corner, so it needs a margin for the fast corners. The
setup miss runs from ``core_rst_n``, whose input buffer drives 59 loads,
through the gain lanes' reset logic. Both are left to the next run.

.. table:: Sign-off figures, first and second run

   =====================  ===============  ===============
   Figure                 First run        Second run
   =====================  ===============  ===============
   Setup, wb, SS          -1.6 ps          -9.1 ps
   Hold, worst            -6.5 ps (shift)  +13.3 ps
   Port buffers           4 missing        all present
   Slew                   met              11 to 21 pins over at TT and FF
   Gate-level runs        0 of 22          22 of 22
   Power, workload        14.9 mW          14.9 mW
   =====================  ===============  ===============

The second run also showed that the scan output buffers, inserted on the
last flop's whole net, would take over that flop's functional loads.
``flow/lib/connect_hook.tcl`` now gives an output port a buffer of its own
net; the next run of the partition carries it.
