Partition mutants through the top's bench
=========================================

The partition's mutants check runs the top's bench with each mutant in all
four ``cal_channel`` instances. On main at 6cf0a3f it passed its bars with
four survivors. Each run below is
``signoff run -j 4 signoff/cal_channel.toml --only lock,design,bench,mutants``
with its own ``--out``. The draw did not move between the runs::

   PASS  mutants      2 of 2 items passed, 375 s
           note: survivor 5 (all): rtl/sync_2ff.sv:14: u_fifo.u_sync_read_gray.q[4] stuck at 0 ...
           note: survivor 10 (all): rtl/fir_lane.sv:159: u_fir.g_lane[0].u_fir_lane.result[8] inverted ...
           note: survivor 25 (all): rtl/channel_coef.sv:57: 'address == CFG_ADDR_BITS'(CFG_OFFSET_BASE + lane)' stuck at 0, ...
           note: survivor 97 (control): rtl/channel_fifo.sv:242: u_fifo.core_rst_n stuck at 1 in 'if (!core_rst_n) begin', ...

.. table:: Survivors before

   ====  =======  ================================================================
   No.   Draw     Mutant
   ====  =======  ================================================================
   5     all      ``sync_2ff.sv:14``, bit 4 of the read pointer synchronized into ``dclk`` stuck at 0
   10    all      ``fir_lane.sv:159``, bit 8 of lane 0's ``result`` inverted on the hold path of its load
   25    all      ``channel_coef.sv:57``, the decode of offset entry 0 stuck at 0 in ``update_view``
   97    control  ``channel_fifo.sv:242``, reset of ``u_fifo.overflow`` lost
   ====  =======  ================================================================

The partition's bench list in ``designs/cal_channel.json`` holds the first
eleven sign-off runs only, so ``gap_windows`` and ``switch_fifo_level`` never
ran against these mutants. Both checks below sit in ``clock_stop``, which is
on that list.

Each mutant was also written by hand into a copy of the RTL outside the
repository and run with ``tests/run_bench.sh`` against the new bench. These
copies change all four lanes or all four offset entries where the mutant
changes one.

New checks
----------

Mutant 97 lets ``overflow`` take the read side's overflow in the first cycle
of ``core_rst_n``. At the top it shows only when ``rst_n`` is as short as
the reset path allows (two core cycles) and starts just as a FIFO's
overflow reaches its read side. The pulse then passes the channel port's
and the top's registers and reaches ``STATUS`` after the top has left
reset. The
``clock_stop`` run now stops ``core_clk``, lets every FIFO overflow, selects
``clk_wb`` again and starts the short pulse 0.2 ns after the first core edge
on the resumed clock. The partitions are then in reset at the third edge, at
which each read side takes the overflow, and ``STATUS`` must read 0::

   4686.000 ns  BENCH FAIL: clock_stop: STATUS is 0x0000000f after a short rst_n, expected 0x00000000

Mutant 5 hides a full FIFO from the write side while the read pointer is in
its upper half. The writer then overwrites words not yet read, and the
reader sends words 16 or more ahead without a break in its output, so the
scoreboard only saw a gap and locked again. A loss of words happens only in
a FIFO restart, which reads again only once 8 new words are in, so the
scoreboard now fails a loss that no gap of at least 8 cycles between valid
output words precedes. Over every bench run on the unchanged RTL this gap
is 27 to 31 cycles (98 losses). The mutant fails in ``clock_stop`` on the
first stop of ``core_clk``, and on the hand-made copy also in ``gap_windows``
and ``switch_fifo_level``::

   1250.034 ns  BENCH FAIL: clock_stop: channel 0 lost converter words 118 to 1189 with no pause in its output (longest gap 1 cycles, a restart takes 8 or more)
   33714.180 ns  BENCH FAIL: gap_windows: channel 0 lost converter words 35778 to 35794 with no pause in its output (longest gap 1 cycles, a restart takes 8 or more)

Survivors left
--------------

Mutant 10 inverts bit 8 of lane 0's ``result`` in every cycle in which the
register holds, that is while ``sum_valid`` is low. The output valid is
``sum_valid`` one cycle later, so only ``ddc_data`` while ``ddc_valid`` is
low differs, which the Interface gives no meaning. This is the same case as
the top's survivor 95 in ``runs/21_top_mutants.rst``. The hand-made copy
passes every run.

Mutant 25 zeroes the forwarded value of offset entry 0, which a request uses
only in the cycle right after a write to the same entry. At the top, offset
entries are reached by firmware requests alone, and each goes through the
APB handshake's two synchronizers, so two of them never reach the
partition's ``cfg`` port in consecutive cycles. The Interface allows such
requests at the partition's own port, where the mutant shows, but the top's
bench cannot make them. The hand-made copy passes every run.

Results
-------

.. table:: Partition mutants, before and after

   =======  ==================  ==================  ========  =======
   Draw     Before              After               Bar       Verdict
   =======  ==================  ==================  ========  =======
   all      27 of 30 (90.0%)    28 of 30 (93.3%)    85%       passed
   control  19 of 20 (95.0%)    20 of 20 (100%)     70%       passed
   =======  ==================  ==================  ========  =======

Both mutants are caught in ``clock_stop`` in the final run, which took
7 minutes with the partition's bench check (15 of 15 items,
``rtl_simulation_s`` 15.9 s over its eleven runs against 12.6 s before, on
a shared machine). The top's ``--only lock,design,bench`` passes with 22 of
22 bench items and ``rtl_simulation_s`` 21.2 s over its twelve runs.

.. table:: Sign-off runs in a plain Verilator build, ``tests/run_bench.sh``, main and this branch back to back

   ==================================  ========  ========
   Run                                 Before    After
   ==================================  ========  ========
   clock_stop                          0.43 s    0.43 s
   all twelve                          26.0 s    26.3 s
   ==================================  ========  ========

All twelve sign-off runs and the four runs of the last one, each alone,
pass on the unchanged RTL. The other runs shift by up to a second between
the two builds with the machine's load. Gate simulation, coverage and the
top's mutants were not run.
