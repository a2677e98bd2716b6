Shrink 01: the shrunk partition
===============================

The shrunk partition was laid out three times with ``make layout-part-shrink THREADS=4`` from the base's
synthesized netlist (``build/rtr_part/1_synth.v``, 12,830 cells), on a core of 2,400 sites by 372 rows
(129.60 x 100.44 um, die 131.76 x 102.60 um). Every run took its pins and macro places from the base's
final layout, and the pin comparison passed on each::

   PASS  build/rtr_part_shrink/6_final.def: 0 south, east and west pins moved or changed []
   PASS  build/rtr_part_shrink/6_final.def: 0 pins added []
   PASS  build/rtr_part_shrink/6_final.def: 0 north pins out of order []

The first run stitched the scan chains by location, as the base does. Its sign-off run (stopped after the
first groups) passed size, structure, design, slack (36 of 36), corners, equivalence and routing, and failed
``frozen``::

   FAIL  frozen       2 of 3 items passed, 142 s
         fail logic: 3461 changes: clear_busy (its cell or an input differs), ...

The scan input of nearly every flop had a new neighbour. The second run joined the chains again in the
base's order after placement, which left 499 changes, all cones that repair had rebuilt (cells
``remap*``). The third run also kept repair from rebuilding logic. Its frozen check was not run.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Util.
   * - base
     - layout of sign-off 02
     - +24.3
     - +8.1
     - 286
     - 0
     - 7,219
     - 49.6%
   * - 1
     - chains by location
     - +2.0
     - +4.7
     - 421
     - 0
     - 7,192
     - 55.2%
   * - 2
     - base's chain order
     - +5.4
     - +2.2
     - 925
     - 0
     - 7,195
     - 55.3%
   * - 3
     - and no rebuilt logic
     - +10.5
     - +5.3
     - not read
     - 0
     - 7,317
     - 56.2%

WNS is setup at SS and hold at FF from the flow's final extraction. Overflow counts the congestion report's
entries at the first global route.

On the first layout, the equivalence target of the shrunk revision (in ``tools/``) proved the shrunk final netlist equal to the base's final
netlist and both equal to the RTL (EQUIVALENT, exit 0, 10 to 12 s each). Not run on the third layout: the
proofs, the floorplan check (run 1 passed it at 55.2%, and it failed the base at 49.6% against 56%), and
the whole sign-off run. The shrunk tile was floorplanned once (619.06 x 143.10 um, 1,807 pins from the base,
392 north pins lowered by 11.88 um) and not placed.
