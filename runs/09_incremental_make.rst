Stages redone by content
========================

``build/`` is a link to a cache folder that outlives a checkout, while
every file of a new checkout gets a new date. Rules on dates then see every
stage of a fresh clone as older than its inputs. Each stage now depends on
a stamp, ``build/BLOCK/stamps/STAGE.sha256``, which lists the SHA-256 of
every committed file that the stage reads and the settings that change its
result (``DONT_USE``, ``NUM_CORES``, ``FLOW_HOME``), and on the previous
stage's database. ``scripts/stage_stamp.sh`` writes the stamp into a
temporary file on every run of make and replaces it only when the content
differs, naming the inputs that changed.

The partition was built through global placement with
``make globalplace-cal_channel`` in the working tree. The same target was
then made in a fresh clone of commit 4bcfbe3 whose ``build`` links to the
same cache folder, with the dates of the nine databases compared before and
after each step.

.. table:: Stages redone by ``make globalplace-cal_channel``

   ================================================  =============================  ========
   Step                                              Stages redone                  Time
   ================================================  =============================  ========
   Fresh clone, same cache folder                    none                           0 s
   ``touch`` on every committed file                 none                           1 s
   A comment added to ``flow/cal_channel/pdn.tcl``   power grid, global placement   220 s
   ``pdn.tcl`` restored                              power grid, global placement   245 s
   Make again                                        none                           0 s
   ================================================  =============================  ========

The change to ``pdn.tcl`` rewrote one stamp and left synthesis, floorplan,
macro placement and tap cells alone::

   stamp: build/cal_channel/stamps/pdn.sha256: changed flow/cal_channel/pdn.tcl
   == cal_channel: power grid
   == cal_channel: global placement and scan stitching

   11:20:40 build/cal_channel/results/2_3_floorplan_tapcell.odb
   12:44:19 build/cal_channel/results/2_4_floorplan_pdn.odb
   12:47:27 build/cal_channel/results/3_3_place_gp.odb

After the restore, ``3_3_place_gp.odb`` has the same SHA-1 (``0ee29d9f``)
as the first build and as the partition placed by CI in another cache
folder, so the pinned thread count repeats placement exactly.

The variable dump ``build/BLOCK/objects/vars.sh`` holds the checkout's
paths, so its stamp also holds the checkout's root, and another checkout
writes it again. Reports and views take it as an
order-only prerequisite, so that rewrite redoes nothing else.

Not run: the stages after placement, which were checked with ``make -n``
only, and a change of ``NUM_CORES``, which enters every stamp and redoes
every stage by the same rule.
