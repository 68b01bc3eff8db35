Run 43: hold repair after the tree and the west region's density
==================================================================

Run 42's top lost setup at the legalization after its repair on global
route wires: -27.5 ps after the setup and hold repair, -374.8 ps after the
1,881 repair cells were legalized with every other cell locked
(``runs/23_release_attempt.rst``). Run 43 found the cause in the density of
the west region and fixed it at the hold repair after the tree. All runs
below start from run 42's placement (commit 9263597's inputs, build of
``/work/release``) and were made with the flow's own scripts in a scratch
work folder, at 5 threads.

Where the repair cells went
---------------------------

Cell area over the rows in 10 um bins, read from the databases with
OpenROAD (a script outside the repository):

.. table:: Row occupancy of the top (run 42's databases)

   ==================  ==========  ===========  ============  =====================
   Database            Cell area   Whole core   West region   Its 10 um bins
                                                (x < 63.9 um)
   ==================  ==========  ===========  ============  =====================
   after placement     6,594 um2   37.8%        65.5%         up to 86%
   after the tree      7,921 um2   45.5%        79.3%         most 96% to 99%
   after global route  n/a         n/a          81.5%         n/a
   ==================  ==========  ===========  ============  =====================

The tree stage's hold repair (``flow/weaver_cal/eco.tcl``) ran with the
flow's 15 ps margin. It found 9,790 endpoints under that margin and added
10,093 cells. In the tree database 9,841 of them remain: all but twelve
are ``HB4xp67`` (1,004 um2), 8,430 stand in the west region, and 8,063
drive a scan-in pin, the hops of the top's scan chains. Its worst endpoint,
``ddc1_data[29]`` at -168.3 ps, is an output port, where the flow's
two-corner timer reads false hold misses (``flow/weaver_cal/grt_repair.tcl``);
the repair left it at -168.3 ps. The global route then still found 994
endpoints under 5 ps on its own wires. Their 1,881 repair cells found free
sites only 12.4 um away on average, up to 43.7 um, and the wire grew by 13%.

Legalization with neighbours free to move
-----------------------------------------

The first idea was to let the cells near each repair cell make room for it.
``weaver_legalize_changed`` took a radius, and every placed cell within it
of a changed cell stayed unlocked. The code was tried on run 42's tree and
not committed:

.. table:: Legalization of run 42's 1,881 repair cells after global routing

   ==================  =============  ============  ==========  ========
   Cells free to move  Other cells    Total         Max move    Wire
                       that moved     displacement              (HPWL)
   ==================  =============  ============  ==========  ========
   none (run 42)       0              23,337 um     43.7 um     +13%
   within 3 um         12,610         53,148 um     23.1 um     +21%
   within 10 um        12,988         53,181 um     22.9 um     +21%
   all                 12,986         53,122 um     22.9 um     +21%
   ==================  =============  ============  ==========  ========

With the region full, freed neighbours only pass the shortage on. The
three runs were stopped in their incremental route; their timing was not
read.

Fix: the tree's hold repair at 5 ps, without the port paths
-----------------------------------------------------------

The tree's hold repair now keeps the port paths out, as the repair after
global routing does, and uses that repair's 5 ps margin; the repair on the
routed wires follows in any case. Two margins were tried from the same
placement:

.. table:: Tree and global route of run 43 (scratch runs, 5 threads)

   ===========================  ==========  ==========  ===========
   Figure                       5 ps        0 ps        5 ps, 3 um
                                                        neighbours
   ===========================  ==========  ==========  ===========
   endpoints under the margin   4,203       3,302       4,203
   cells added after the tree   4,843       3,751       4,843
   core occupancy after tree    42.4%       41.7%       42.4%
   west region after tree       73.8%       72.7%       73.8%
   its hottest 10 um bins       88% to 97%  86% to 95%  88% to 97%
   global route wire            398,187 um  392,952 um  398,187 um
   hold endpoints under 5 ps    981         1,608       979
   hold cells after routing     742         1,619       987
   cells legalized              1,020       1,649       1,014
   other cells moved            0           0           4,872
   total displacement           2,185 um    3,303 um    4,625 um
   max displacement             12.9 um     11.6 um     4.7 um
   wire growth (HPWL)           1%          2%          2%
   setup at end of stage        -43.4 ps    -55.8 ps    -43.4 ps
   hold at end of stage         +5.0 ps     +4.8 ps     +4.4 ps
   ===========================  ==========  ==========  ===========

(The third column shares the 5 ps tree. The west region holds 74.8% after
the 5 ps global route stage, against 81.5% in run 42.) Commit b87a530 takes the 5 ps margin
and keeps every unchanged cell locked. The worst setup endpoint at the end
of the stage is ``u_channel3/scan_in[0]``, where the setup repair stopped
at -43.4 ps; the global route stage of run 42 had ended its setup repair at
``u_channel2/scan_in[0]``.

The scan hops keep most of the hold repair: they are real paths in
``shift``, where the chains shift on the same tree. Ordering the chains by
clock leaf after the tree would remove most of them and is not done.

Run 43 in the flow
------------------

``make final-weaver_cal`` in the build of run 42 at commit b87a530 (8
threads) redid the tree and the global route, with the same figures as
the scratch run at 5 threads: 4,843 hold cells after the tree, setup
-28.4 ps and hold +5.0 ps after it; 398,187 um of global route without
overflow; 13 slew misses repaired with 16 buffers; setup repaired from 17
endpoints to -43.4 ps; 742 hold cells for 981 endpoints under 5 ps; 1,020
cells legalized with 45,397 locked, 1% more wire; -43.4 ps setup and
+5.0 ps hold at the end of the stage.
