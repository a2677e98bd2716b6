Runs 03 to 06: pin access of the west-facing SRAMs
==================================================

All four runs used one netlist (12,772 cells, 3,551 flops, 12 macros) on the floorplan of run 02, with a
core of 123.1 x 112.3 um. After run 02 the router's faults no longer lay in the channels but at the pins of
banks 1 and 5, the R0 banks of the western pair:

.. code-block:: text

   Short net:_03611_ net:VSS 25.6880 21.4080 25.7050 21.4320                     (M4)
   Metal Spacing net:_03612_ inst:u_flowlet_pipe.u_table.g_bank\[1\].u_ram.u_macro 23.5450 21.4080 ...

The M4 stubs that reach these pins end 40 to 65 nm inside the macro, where its M4 supply bars begin 48 nm
from the edge. The router lands a via on an M5 track just inside the macro, which the macro's obstructions
(M1 to M4 only) leave free, and joins it to the pin on M4. At the other R0 macros a supply strap covers
those tracks, so the router comes in from the channel side.

What was tried
--------------

- Run 03 moved the pin channels by 0.216 um. Banks 1 and 5 came clean and the replica macro at the east
  corridor took their faults instead (681 markers), so the fault follows the macro's place on the track grid.
- Run 04 put every macro's pin edge onto the 48 nm grid of M4 and M5 and made the first global placement
  routability-driven, which also cleared the congestion of the queue-depth pins in the south band. The count
  fell to 88, still at banks 1 and 5.
- Run 05 widened the row halo at the macros to 2.16 um at the sides and 1.08 um at the ends: 78 markers,
  now mostly at the lower corners of banks 1 and 5.
- Run 06 put a routing obstruction on M5 from 30 to 250 nm inside each macro's pin edge, full height. The
  router then reaches every pin from the channel, and the route closed with no marker.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS global route, before / after repair (ps)
     - gcell edges over capacity
     - router violations
   * - 03
     - channels moved 0.216 um
     - -399 / -29
     - 148
     - 681
   * - 04
     - pin edges on the 48 nm grid, routability-driven placement
     - -126 / +2.8
     - 68
     - 88
   * - 05
     - halos 2.16 and 1.08 um
     - -224 / +1.6
     - 153
     - 78
   * - 06
     - M5 keep-out inside each pin edge
     - -283 / +2.3
     - 29
     - 0

Global routing starts far behind in every run (-126 to -399 ps) because the first global route detours
around the full gcells near the SRAM pins; the repair on global routes then closes setup and hold, and the
repair on extracted wires after detailed routing ended run 06 at +5.2 ps setup and +8.3 ps hold by the
router's own extraction. The obstruction costs about four M5 tracks over each macro.
