Partition, third routed run and first sign-off pass
===================================================

The partition was built again from synthesis to GDS (run 29) with the
flow's repair held 20% inside Liberty's slew and capacitance limits and
with 15 ps of setup margin, and with the scan output buffers driving only
their ports. ``signoff run --record`` then passed at every mode and corner::

   PASS  slack        54 of 54 items passed
   PASS  electrical   20 of 20 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS cal_channel: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

Cause and fix
-------------

The second run had missed the slew limit at TT and FF on one 53-load net
of a placement buffer and setup by 9.1 ps from ``core_rst_n``. Liberty
limits slew to 0.32 ns at every corner, and the flow repairs at the slow
corner, where the same net met it. ``SLEW_MARGIN`` and ``CAP_MARGIN`` of
20 make the repair stop 20% inside the limit, which covers the faster
corners' steeper tables. ``SETUP_SLACK_MARGIN`` of 15 ps covers the loss
from the repair after the tree to the routed parasitics. Both are set in
``flow/lib/common.mk`` for both levels.

.. table:: Sign-off figures of the partition

   =====================  ===============  ===============
   Figure                 Run 28           Run 29
   =====================  ===============  ===============
   Setup, wb, SS          -9.1 ps          +0.3 ps
   Setup, nr, SS          +67.0 ps         +76.4 ps
   Hold, worst (FF)       +13.3 ps         +13.2 ps
   Slew at TT and FF      11 to 21 over    met
   Static IR drop         0.17%            0.16%
   Power, workload, TT    14.9 mW          14.85 mW
   Cell area              3,352.4 um2      3,349.6 um2
   Utilization            62.05% placed    62.03% placed, 63.95% routed
   =====================  ===============  ===============

The worst setup path runs from the ``cfg_addr[0]`` input through the
coefficient read select (``u_coef.read_value[15]``). The worst hold is a
scan hop in the FIR (``u_fir.g_sample[5].value[9]`` to ``value[10]``).

The run was made twice. The first pass failed only the two checks whose
pending rows (``cal_channel:slack``, ``cal_channel:electrical``) no longer
covered a miss, and the rows were removed before the second. A flow hook
of each of the global placement and clock tree stages changed during the
run in lines that do not act on the partition (the release of cells held
by the top's floorplan and the report of a hold repair that reaches its
buffer limit), so their stamps were brought up to date without rebuilding.
