Run 47: make signoff from a clean checkout of fea2c49, stopped in the top's detailed route
=========================================================================================

Run 47 was to be the release run of commit fea2c49: a fresh clone with an
empty ``build/`` (a link to an empty folder), then ``make -j2
signoff-weaver_cal`` (the partition's sign-off beside the top's build),
``make signoff`` and ``make handoff``, with the thread counts of the
Makefile (4 for the partition, 8 for the top). Commit fea2c49 comes before
the routed ECO of run 44 (``runs/26_top_port_hold.rst``), so the run could
only have repeated run 43's result; it ran beside runs 44 to 46.

Partition
---------

.. table:: Partition stages in run 47 (4 threads, other runs beside it)

   ===========================  ============
   Stage                        Wall clock
   ===========================  ============
   synthesis                    2 min
   floorplan to placement       5 min
   clock tree                   1 min
   global route                 5 min
   detailed route               55 min
   fill, final report, GDS      3 min
   views, one session a corner  1 min
   ``signoff run --record``     51 min
   ===========================  ============

``signoff run -j 4 signoff/cal_channel.toml --record`` gave SIGNOFF PASS
with 27 checks passed. The figures it wrote to ``runs/signoff.csv`` left
the file unchanged: they equal run 42's, and run 29's, to the last digit.

Top
---

.. table:: Top stages in run 47 against run 43 (8 threads)

   ====================  ==========  ============================================
   Stage                 Wall clock  Result (run 43's is the same)
   ====================  ==========  ============================================
   floorplan, placement  10 min      after the partition's views
   tree and its repair   15 min      4,843 hold cells; setup -28.44 ps
   global route, repair  26 min      398,187 um, no overflow; 742 hold cells;
                                     -43.4 ps, +5.0 ps
   detailed route        stopped     20,293, 3,385 and 2,766 violations after
                                     its first three passes
   ====================  ==========  ============================================

The detailed route was stopped at 1 h 50 min, in its fourth pass, by a
script that was to start run 48 once the top's fill stage began: it matched
the partition's fill-stage line of the log instead of the top's. The flow
did not fail. Run 47 shows that the build repeats from a clean checkout to
the last digit through the partition's sign-off and the top's global
route, and through the first three passes of the top's detailed route; the
release run itself remains to be done.
