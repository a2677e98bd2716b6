Hand-off 01: views and north pin map on the layouts of tile run 16
==================================================================

The tile had a GDS, a netlist, parasitics and a written SDC, but no abstract
and no timing model, and the hand-off had no make target. We added the tile's
view stage (``make views-tile``), the hand-off folders with their manifests
(``make handoff``) and the north pin map (``make north-pin-map``), and tried
them in a build folder of our own on copies of existing layouts:

- base partition: the layout of the clean ``make signoff`` at 0f05201, whose
  views are bit-identical to the partition views of tile run 16. The
  ``.clock`` files were taken from tile run 16's partition views, because the
  older view stage did not write them.
- base tile: tile run 16.
- shrunk partition: its third layout, with views.
- shrunk tile: none is routed. Its floorplan was written out as DEF for the
  north pin map.

Every stage ran with ``HANDOFF_LAYOUTS=`` on 4 threads.

Tile views
----------

Each corner's view took about 10 s in a session of its own, with the
partition's view of the same corner. The three corners and the abstract took
34 s together. Once the views existed, the hand-off of the three built levels
took 25 s, most of it in sums and copies. The base tile's Liberty views and
abstract read back into OpenROAD (1,821 Liberty pins a corner, a 619.056 x
154.98 um abstract with 1,809 pins), and so did the partition's. A second run with the views script changed only in a comment wrote
Liberty files with the same sums.

The tile's constraints now have a views mode without driving cells, as the
partition's have. We wrote the FF view once more from the flow's constraints,
which keep the driving cell on every input. The Liberty file came out
identical, so this version of the layout tool leaves the driving cell out of
its model anyway. The insertion figures beside it moved by 8.3 ps, the
driving cell's delay at ``clk``:

.. list-table::
   :header-rows: 1

   * - FF, port registers
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
   * - views constraints, no driving cell
     - 251.11
     - 236.73
     - 265.88
   * - flow constraints, driving cell on ``clk``
     - 259.41
     - 245.03
     - 274.17

The insertion of ``clk`` at the tile's 2,574 port registers, midway between
early and late arrival:

.. code-block:: text

   ss  port_registers_mean_insertion_ps 410.99  earliest 388.15  latest 427.43
   tt  port_registers_mean_insertion_ps 308.69  earliest 291.77  latest 324.68
   ff  port_registers_mean_insertion_ps 251.11  earliest 236.73  latest 265.88

The final stage's report reads a late arrival mean of 466.7 ps for the same
registers, because it takes the late arrival with both corners loaded and the
driving cell at the pin. The spread of 39.3 ps at SS is the earliest and the
latest register against each other. Against their mean the registers lie
within 22.8 ps early and 16.4 ps late.

Every session warned three times. The model leaves out the path exceptions
given with ``-to``, which in the tile are the time-base crossings. Some
partition inputs share a net (a ``qd_depth`` bit and a ``scan_in`` pin of the
same partition), and the model cannot tell that they switch together. The
tied ``part_id`` pins of each partition may hide gates that switch as one.

Hand-off folders
----------------

``make -k handoff`` wrote the folders of the base partition, the base tile and
the shrunk partition (22, 23 and 22 files, 229, 753 and 235 MB) and then
failed, as it should, at the shrunk tile's views::

   sha256sum: build/handoff_test/rtr_tile_shrink/6_final.odb: No such file or directory
   make: *** [flow/handoff.mk:27: views-tile-shrink] Error 1

To run the shrunk tile's rules at all, we then put a copy of the base tile's
final files in the shrunk tile's folder. ``make handoff`` passed, and the
shrunk tile's views read the shrunk partition's views (the earliest tile
register moved from 176.47 to 177.39 ps at SS). That copy was deleted
afterwards and says nothing about the shrunk tile itself.

Each manifest lists the commit, every file with its sha256, size and source,
and the stage record that wrote it, which is copied under ``records/``. The
three SPEF files of a level have the same sum, and the manifest says that
they are one extraction.

Shrunk tile
-----------

Once the first shrunk tile was routed, we copied its final files and the
shrunk partition it was built on into the same build folder, and ran
``make views-tile-shrink handoff-part-shrink handoff-tile-shrink``. It passed
in 54 s. The shrunk tile's port registers read, at their mean (earliest to
latest):

.. list-table::
   :header-rows: 1

   * - Corner
     - Base tile, run 16 (ps)
     - Shrunk tile (ps)
   * - SS
     - 411.0 (388.2 to 427.4)
     - 427.7 (410.5 to 450.7)
   * - TT
     - 308.7 (291.8 to 324.7)
     - 322.2 (305.8 to 340.5)
   * - FF
     - 251.1 (236.7 to 265.9)
     - 262.4 (247.2 to 277.8)

The shrunk tile's port registers lie within 17.2 ps early and 23.0 ps late of
their mean at SS, against 30 ps.

From a clean checkout
---------------------

``make handoff THREADS=4`` ran in a clone of the repository, so that every
layout of both revisions was built by its own prerequisites. Five attempts
were needed, none of them for a fault of the hand-off rules:

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
   * - 674ea48
     - fail at the tile's route: its route hook used hold options that the
       tile's setup did not load yet at that commit
   * - 81421fb
     - stopped by a signal from outside the run during the shrunk
       partition's route
   * - 81421fb, again
     - fail at the shrunk tile's final stage: the router left 3 shorts and a
       cut spacing fault near (530, 27) um, and extraction stops on shorts
   * - c618d1a
     - stopped by a signal from outside the run during the tile's route
   * - 3f55a55
     - pass in 33 minutes: four folders of 22, 23, 22 and 23 files (227,
       752, 228 and 749 MB), manifests at 3f55a55

In that last run the port registers' mean insertion at SS read 401.5 ps in
the base tile and 427.8 ps in the shrunk one. In one make call from a clean
checkout the tile is synthesized against the partition's RTL as a black box,
because the choice is made when make reads its files, before the partition's
view exists. A second call synthesizes it again against the view (16,353
cells the first time, 16,368 the second).

North pin map
-------------

The base tile of run 16 against the shrunk tile's floorplan::

   NORTH PIN MAP PASS: 392 north pins in the same order, written to build/handoff_test/north_pins_floorplan.rst

All 392 pins keep their x, on M5, 0.024 x 0.084 um, at y = 154.938 um in the
base and 143.058 um in the shrunk floorplan. That map was a trial and was not
committed. Against the routed shrunk tile, the base tile of run 16 gave the
same table as the committed map, which was generated from later base and
shrunk tiles.

Bad inputs:

.. list-table::
   :header-rows: 1

   * - Shrunk input
     - Result
   * - a copy of the shrunk floorplan's DEF with ``dec1_data[5]`` and
       ``dec1_data[6]`` swapped
     - fail: places 106 and 107 from the west hold the pins the other way
       round, map not written
   * - ``tests/cases/pins_shrunk_bad.def`` against ``pins_base.def``, two
       north pins swapped
     - fail: places 1 and 2
   * - ``tests/cases/pins_shrunk_missing.def``, ``dec_data[1]`` left out
     - fail: ``dec_data[1]`` missing in the shrunk revision
   * - ``build/rtr_tile_shrink/6_final.def``, which does not exist yet
     - fail: the DEF is missing
   * - a constraints file given as a DEF
     - fail: no DIEAREA
   * - ``tests/cases/pins_shrunk_good.def``
     - pass: 2 north pins

The cases run with, for example::

   make north-pin-map NORTH_BASE_DEF=tests/cases/pins_base.def \
     NORTH_SHRUNK_DEF=tests/cases/pins_shrunk_missing.def NORTH_PIN_MAP=build/NAME/north_pins.rst

The pin comparison between the revisions shares its DEF reading with the map
and now also compares each pin's direction. It gave the same results on its
four cases and passed on both base levels against the shrunk partition and
the shrunk tile's floorplan.

Not checked
-----------

- The shrunk tile's views only on its first routed layout, and no sign-off
  run of either shrunk level.
- The timing models were not compared against the flat netlist and
  parasitics, and no tool other than OpenROAD read them.
- The partition views in the hand-off were not rewritten from the current
  scripts. They came from the partition's own runs.
- The abstracts block M1 to M5 (partition) and M1 to M7 (tile) over the whole
  outline, the monitor keep-out included.
