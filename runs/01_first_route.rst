Run 01: first full netlist through detailed routing
====================================================

The first synthesized netlists of the partition (11,400 to 12,400 cells and about 3,480 flops while the RTL
still changed, with 12 macros) went through the whole flow on the first floorplan: flowlet bank rows 2.16 um apart, pin channels of 16.2 um, and the replica pair's channel
8.36 um east of the route pair's. The core came out 119.9 x 112.3 um, set by the macro rows rather than the
cell area.

Placement met timing (-11 ps at SS before the clock tree), but global routing did not:

.. code-block:: text

   5_1_grt: setup WNS -234.2 ps TNS -20909.7 ps (ss), hold WNS -22.5 ps TNS -122.8 ps (ff)
   [INFO GRT-9010] 318 gcell edges exceed the adjusted capacity by 428 tracks; all have free tracks.
   violation type: Horizontal congestion ... capacity:15 usage:21 ... bbox = (25.0800, 55.8600) ...
   [WARNING DRT-9910] 971 violations are left after 4 rounds; this layout does not close.
     67 at ( 41.89 54.85 ) - ( 42.97 56.09 ): more nets than tracks

Diagnosis
---------

- Below M6 nothing runs east-west over a macro: the macros block M1 to M4, and M5 runs north-south. The
  western pin channel (banks 0, 1, 4 and 5) is walled off by the back-to-back banks 1 and 2, so its 256
  read-data nets and the shared write data reach the bank mux only through the south band, the north band
  and the 2.16 um gap between the bank rows. The worst gcells lie in that gap, at x = 25 to 42 um.
- The west-facing banks 1 and 5 showed shorts and spacing faults at every pin, between the router's M4 stubs
  and the macros' own supply bars.

Fix
---

The bank rows stand 8.64 um apart, a horizontal routing channel of about 180 M4 tracks; the two east pin
channels line up into one corridor; a middle channel of at least 10.8 um sets the least core width.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - WNS at global route, before repair (ps)
     - -234
     - -49
   * - WNS after repair on global routes (ps)
     - -204
     - -26
   * - gcell edges over the adjusted capacity
     - 318
     - 158
   * - router violations
     - 971
     - 610

Run 02 used a later netlist (11,433 cells); the pin faults on banks 1 and 5 stayed, see run 03.
