Static drop with the partitions' load
=====================================

The sign-off drop check of the tile reads 3.63% on VDD and 2.86% on VSS
against the top's 1%, because it draws each partition's 103.8 mW into the
partition's M5 straps along one row at its centre. A partition draws that
current over its whole area, through the crossings of its M5 supply pins with
the tile's M6 straps. ``make ir-partitions`` measures the drop with that load
and stands in for the sign-off row until the command can model it.

Method
------

The check (``signoff/ir_partitions.py`` with ``ir_partition_loads.tcl`` and
``ir_partitions.tcl``) runs OpenROAD's grid analyzer on the tile's final DEF,
read with the kit's technology and cell LEFs, the master table's LEF and the
partition's abstract.

- A load cell is placed on every crossing of a partition's M5 pin with a tile
  M6 strap of the same net, and the partition's ``power_mw`` from its own
  sign-off run is shared equally among its crossings of that net. The cells
  are written to a database and read back in a new session, because the
  analyzer crashes on cells added in the session that solves.
- Every tile instance takes its power from the tile's sign-off run
  (``power/instances.tsv``), with the specification's 3 mW added to each
  ``fakeram7_256x32``. The partitions' own rows are zero there. The loads must
  add up to the tile's ``power_mw`` within 0.5%, and the analyzer's total
  power must match within 1%.
- Each net is fed over its block pins, which are the 57 (VDD) and 58 (VSS)
  M7 straps of the tile's grid, as in the sign-off check. A pin shape on any
  other layer fails the check. The analyzer's default and ``-source_type
  FULL`` gave the same VDD drop.
- Resistances come from the platform's RC file (``setRC.tcl``), the
  resistance per um at the layer's LEF width and per via cut, in the
  Liberty's kohm. The technology LEF has none. They are the values in the
  sign-off check's own analyzer script (``ir/VDD.tcl`` of the tile's run).
  The supply is the typical corner's 0.7 V, at which the power check signs
  off.

.. list-table::
   :header-rows: 1

   * - Layer
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - ohm per square
     - 1.268
     - 0.832
     - 0.654
     - 0.487
     - 0.463
     - 0.380
     - 0.401
   * - ohm per cut, via above
     - 17.2
     - 17.2
     - 17.2
     - 11.8
     - 11.8
     - 8.2
     - 8.2

The tile's worst drop must stay within the top's 1% on each rail. For each
partition and rail, the partition's own ``ir_drop_pct`` (the worse of its two
rails) plus the tile's worst drop over that partition's crossings must stay
within 3%, the sum of both levels' shares. A missing input, an unread line, a
failed or timed-out analyzer run, or a partition without crossings fails.

Result
------

On the layout of the clean ``make signoff`` at 0f05201, the check passes on
both rails. Two analyzer runs in parallel, one thread each, took 3.5 minutes
with the crossings step.

.. code-block:: text

   PASS  tile/VDD: 0.663%, 4.64 mV at FILLER_351_2698 (146.18, 95.31), at most 1%
   PASS  u_part0/VDD: 0.654% in the partition and 0.167% at its 780 crossings, 0.821%, at most 3%
   PASS  u_part2/VDD: 0.654% in the partition and 0.176% at its 775 crossings, 0.830%, at most 3%
   PASS  tile/VSS: 0.681%, 4.76 mV at FILLER_349_2698 (146.18, 95.04), at most 1%
   PASS  u_part3/VSS: 0.654% in the partition and 0.187% at its 764 crossings, 0.841%, at most 3%
   IR PARTITIONS PASS

.. list-table::
   :header-rows: 1

   * - Load of each partition
     - Tile VDD
     - Tile VSS
     - Worst partition sum
   * - one row at its centre (sign-off check)
     - 3.63%
     - 2.86%
     - not formed
   * - its strap crossings (``make ir-partitions``)
     - 0.66%
     - 0.68%
     - 0.84% (``u_part3``, VSS)

The crossings number 774 to 780 on VDD and 758 to 764 on VSS. ``u_part1`` and
``u_part2`` have fewer, because the M6 straps are thinned over the keep-out
band. The tile's worst drop is not at a partition. It is on one row of the
channel between ``u_part0`` and ``u_part1``, at the clock buffer
``clkbuf_3_0_0_clk`` (23 uW), whose rail reads 4.6 mV while the rail
0.54 um below it reads 0.2 mV. A second clock buffer in that channel
(``clkbuf_7_1__f_clk``, row 284) reads 4.1 mV. The feed of these rails has
not been traced.

Bad inputs
----------

``tests/cases/gen_ir_thin_straps.tcl`` writes a copy of the tile's DEF in
which only every KEEP-th M6 strap of each net stays over one partition, and
the M5 and M7 vias of the cut straps over it are removed.

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - ``u_part0``, KEEP=14: one strap of 27 per net, 30 crossings
     - fail: tile 3.51% VDD and 3.96% VSS, ``u_part0`` sums 4.16% and 4.61%
   * - ``u_part0``, KEEP=4: 6 straps of 27, 180 and 176 crossings
     - pass: tile 0.73% VDD and 0.76% VSS, ``u_part0`` sums 1.38% and 1.41%
   * - ``u_part0``, KEEP=100: every strap over it cut
     - fail: ``u_part0`` has no VDD strap crossing
   * - no partition report (``IR_PART_SIGNOFF`` empty)
     - fail: ``report.json`` is missing
   * - ``IR_TIMEOUT=5``
     - fail: ``loads.log`` has no result after 5 s

.. code-block:: text

   FAIL  tile/VDD: 3.507%, 24.55 mV at load_u_part0_VDD_23 (39.74, 90.56), at most 1%
   FAIL  u_part0/VDD: 0.654% in the partition and 3.507% at its 30 crossings, 4.160%, at most 3%
   FAIL  tile/VSS: 3.957%, 27.70 mV at load_u_part0_VSS_25 (28.94, 90.18), at most 1%
   FAIL  u_part0/VSS: 0.654% in the partition and 3.954% at its 30 crossings, 4.608%, at most 3%
   IR PARTITIONS FAIL: 4

The copies were made and checked with, for example::

   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 PARTITION=u_part0 KEEP=14 \
   PART_LEF=build/rtr_part/views/rtr_part.lef TILE_DEF=build/rtr_tile/6_final.def \
   BAD_DEF=build/NAME/one_strap.def openroad -exit -no_init tests/cases/gen_ir_thin_straps.tcl
   make ir-partitions IR_TILE_DEF=build/NAME/one_strap.def OWN_CHECKS=build/NAME

Not checked
-----------

- The partition's load is spread evenly over its crossings, not by where its
  cells and memories draw. Its own figure assumes its M5 pins ideal along
  their whole length, so the sum holds while the crossings cover the
  partition evenly. With a grid thinned over one partition (the KEEP=4 case)
  the partition's own drop would grow too, and the sum reads low.
- The drop is static, at the typical corner and the workload's average power.
  Current density is not judged.
