Tile run 08: longer repair on extracted wires
=============================================

Run 07's database from the global route on, with the route hook's repair given five rounds, the further
rounds of ``-more_rounds`` and 1 ps of hold in hand. The router again left no marker. By the repair's own
extraction, which prices exactly only the nets near a limit, the route met hold and nearly met setup; the
final stage's full extraction read setup far worse:

.. code-block:: text

   route stage:  worst slack max -5.06   tns max -13.38    worst slack min 0.41
   final stage:  worst slack max -120.48 tns max -2066.41  worst slack min 0.41
   scan_out[14] (output)                1203.87 1324.34 -120.48 (VIOLATED)
   u_part0/time_now[4] (rtr_part)       1164.96 1223.84  -58.88 (VIOLATED)
   u_part3/qd_depth[75] (rtr_part)       698.97  752.70  -53.73 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Final stage
     - Run 07
     - Run 08
   * - setup WNS (ps)
     - -6.4
     - -120.5
   * - setup TNS (ps)
     - -33.1
     - -2,066
   * - hold WNS (ps)
     - -0.8
     - +0.4

The extra rounds moved wires that the repair's sample did not price, among them the scan output of chain 14
and time_now on its way past the keep-out to u_part0. We kept the repair of run 07, and the final stage, not
the route stage, is the figure to judge a route by.
