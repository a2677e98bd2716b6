Tile run 13: repair on routed wires without its own slew aims
=============================================================

Run 12's flow, with each net over the library's slew limit at global route given one buffer
halfway to its farthest load, and repair on extracted wires kept to setup and hold with 2 ps of
hold in hand. The constraints had changed in the meantime (shift mode keeps the functional bound
into the time-base synchronizers, with no hold check there), so synthesis ran again: 16,508
cells, 6,852 flops.

.. code-block:: text

   slew buffers on long nets: 5
   Routed: setup slack 41.499, total 0.000, hold slack -6.174, pins at or over limits 3391.
   Round 1 kept: setup slack 41.488, total 0.000, hold slack 8.033, pins at or over limits 3409.
   5 pin(s) are past their library's limit of slew or load (5 when the repair began), the worst by 10 %

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Port registers (ps)
   * - clock tree
     - +26.0
     - +6.6
     - -23.1 to +16.0
   * - global route
     - +25.8
     - +3.0
     - -17.4 to +10.9
   * - detailed route
     - +41.5
     - -6.2
     -
   * - final, SPEF per corner
     - +41.5
     - +8.0
     - -12.4 to +13.9

One round of repair mended hold, and the route and final stages took 16 minutes. Five pins were
still over the slew limit on the final extraction, none of which the global route had read
over it:

.. code-block:: text

   u_qd_copy2.depth_out[40]$_DFF_P_/D    320.00  348.96  -28.96 (VIOLATED)
   rebuffer2467/A                        320.00  343.32  -23.32 (VIOLATED)
   u_qd_copy0.depth_out[23]$_DFF_P_/D    320.00  334.64  -14.64 (VIOLATED)

Routing adds up to 10% to these long nets' slew, so run 14 buffers every net past 80% of its
limit at global route (28 nets). With the constraints' change, the time-base root delay of
run 12 only moved the time-base registers 300 ps later, behind the scan input that feeds
them, and it is taken out again.
