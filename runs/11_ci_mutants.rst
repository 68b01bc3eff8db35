CI with mutants
===============

CI now runs ``signoff`` with ``--only lock,design,bench,mutants`` at both
levels. Run alone at 4 threads, the two took 11 min 11 s (partition) and
18 min 39 s (top), so one after the other beside the flow they would have
pushed CI well past 30 minutes. ``make ci`` therefore runs in two halves
of 4 threads. The top's function checks run beside the layout lane, which
places the partition, synthesizes the top, writes the partition's views,
runs both early checks and the floorplan check. The partition's function
checks follow on all 8 threads.

The run was a clone of commit 4bcfbe3 into a new folder, with ``build``
linked to an empty cache folder and an empty ``HOME``::

   git clone /work/wt/flow /tmp/ci-clone
   cd /tmp/ci-clone && ln -s /var/cache/weaver/flow-ci build
   HOME=$(mktemp -d) .ci/run
   ...
   ci: passed in 26 min 17 s

.. table:: CI phases, from the dates of their results

   ==========================================  ===========  ===============
   Phase                                       Ends after   Result
   ==========================================  ===========  ===============
   Partition through global placement          9 min 46 s   placed
   Flow checks of the partition, four SDCs     10 min 9 s   passed
   Top synthesis                               12 min 35 s  written
   Partition views at three corners            13 min 44 s  written
   Early run of the partition                  15 min 32 s  PARTIAL (passed)
   Top's design, bench and mutants             19 min 5 s   PARTIAL, mutants open
   Early run of the top                        19 min 19 s  PARTIAL (passed)
   Partition's design, bench and mutants       26 min 11 s  PARTIAL (passed)
   ==========================================  ===========  ===============

Mutants
-------

The draw is taken from the RTL's own text, and both levels gave the same
mutants and verdicts here as in the earlier runs at 4 threads.

.. table:: Mutants caught (a run fails or hangs)

   ===============  ========  ==========  ==========  ========  ==========
   Level            Draw      Caught      Survived    Bar       Verdict
   ===============  ========  ==========  ==========  ========  ==========
   ``cal_channel``  all       27 of 30    3           26        passed
   ``cal_channel``  control   14 of 20    6           14        passed
   ``weaver_cal``   all       24 of 30    6           26        open
   ``weaver_cal``   control   15 of 20    5           14        passed
   ===============  ========  ==========  ==========  ========  ==========

Two more mutants of the top's draw were proved to change no output and
were replaced. The partition's control draw sits exactly on its bar.

The top's miss stands in ``signoff/pending`` under
``weaver_cal:mutants``. With that row the check reads::

   OPEN  mutants      1 of 2 items passed, 1147 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

and the verdict is ``SIGNOFF PARTIAL`` with ``open: mutants``, so CI carries
the check and passes. The survivors need testbench runs that reach them.

.. table:: Survivors of the top

   ====  =======  ===============================================================
   No.   Draw     Mutant
   ====  =======  ===============================================================
   2     all      ``totals_bank.sv:174``, ``snapshot_channel == c`` stuck at 1 in the logic of ``u_totals.saturated``
   4     all      ``reset_sync.sv:14``, ``u_channel1.u_reset_sync_dclk.first_stage`` stuck at 1
   11    all      ``capture_control.sv:123``, ``word_count[19]`` of channel 3 stuck at 0 into ``stamp``
   12    all      ``channel_coef.sv:118``, ``rst_n`` stuck at 1 in the reset of ``u_channel0.u_coef.update_valid``
   16    all      ``gain_lane.sv:90``, bit 1 of a constant inverted in ``tree_rows`` of channel 1, lane 2
   17    all      ``sync_2ff.sv:15``, bit 2 of the reset value of channel 3's write pointer synchronizer inverted
   90    control  ``reference_receiver.sv:89``, ``in_dest[0]`` inverted in ``accept[in_dest]``
   92    control  ``capture_control.sv:93``, ``capturing && ddc_valid`` stuck at 1 in ``write_output`` of channel 2
   96    control  ``fir_lane.sv:159``, ``sum_valid`` of channel 1 stuck at 1 before ``result``
   100   control  ``statistics_engine.sv:148``, bit 1 of the reset value of ``ring_lane`` inverted
   106   control  ``register_file.sv:308``, ``stream_errors != '1`` stuck at 1
   ====  =======  ===============================================================

.. table:: Survivors of the partition

   ====  =======  ===============================================================
   No.   Draw     Mutant
   ====  =======  ===============================================================
   10    all      ``fir_lane.sv:159``, ``result[8]`` of lane 0 inverted
   23    all      ``channel_coef.sv:57``, the offset address compare stuck at 0 in ``update_view``
   24    all      ``channel_fifo.sv:80``, ``recentring`` stuck at 0 in ``overflow_event``
   91    control  ``reset_sync.sv:14``, ``u_reset_sync_dclk.first_stage`` never reset
   95    control  ``channel_fifo.sv:172``, ``core_rst_n`` stuck at 1 in the reset of ``overflow``
   96    control  ``channel_fifo.sv:79``, ``write_fill > FIFO_START_FILL`` stuck at 0 in ``recentre_hold``
   102   control  ``channel_fifo.sv:129``, ``read_empty`` stuck at 0
   106   control  ``channel_fifo.sv:133``, ``~read_empty`` stuck at 1 in ``pop``
   108   control  ``channel_fifo.sv:136``, ``read_valid & read_empty`` stuck at 0 in ``underflow``
   ====  =======  ===============================================================

The full lists, with each mutant's run, are in ``mutants/mutants.csv``
under ``build/signoff_ci/cal_channel`` and ``build/signoff_ci/weaver_cal``.
CI with coverage
----------------

Coverage of both levels joined CI's function checks later in the session,
and the bench gained the runs' new checks. ``make ci`` on commit fc31a02, in
a clean clone with an empty HOME on 8 threads, passed in 29 min 29 s::

   ci: passed in 29 min 29 s

.. table:: CI's function figures on fc31a02

   ===========  ==========  ===============  =======  ========
   Level        Mutants     Control mutants  Lines    Branches
   ===========  ==========  ===============  =======  ========
   weaver_cal   90%         85%              99.4%    98.6%
   cal_channel  90%         95%              100%     100%
   ===========  ==========  ===============  =======  ========

Gate simulation is not part of CI.
