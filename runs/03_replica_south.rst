Runs 07 and 08: the replica pair moves south
=============================================

Both runs placed one netlist (12,800 cells, 2,307 um2 of cells after the scan swap) on a core of 123.1 x
112.3 um. Run 07 kept the route pair on the south of the east half and the replica pair above it; run 08
swapped them.

With the route pair south, the worst paths at placement were the queue-depth pull of stage 5:

.. code-block:: text

   u_path_select.cand_port4[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)       76.6   76.6
   rebuffer1011/Y (BUFx3_ASAP7_75t_R)                                  83.4  320.3
   load_slew3915/Y ... load_slew3920/Y (BUFx6f to BUFx12f, six in a row)      157.6  756.7
   _20376_/CON ... _20509_/CON (FAx1_ASAP7_75t_SL)                           ...  882.8
   u_path_select.load5[17]$_DFF_P_/D                                         991.4
   -61.2   slack (VIOLATED)

The 128-way multiplexer sits by the queue-depth pins in the south band, but the adder that adds the replica's
congestion byte was drawn towards the replica word's registers by the macros at 65 to 99 um, and six buffers
carried the multiplexer's output up to it.

With the replica pair on the south of the corridor, next to the multiplexers, the adders stay in the south
band, and the queue-depth pull has 20 ps of slack at placement. The route words are read at stage 3 and go
through one register before the candidate fields, so they afford the longer way.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run 07, route pair south
     - Run 08, replica pair south
   * - WNS after global placement (ps)
     - -201.6
     - +28.4
   * - WNS after design repair and legalization (ps)
     - -42.7
     - -20.2
   * - TNS after legalization (ps)
     - -450.1
     - -39.1
   * - worst queue-depth pull path (ps)
     - -38.8
     - +19.6
   * - worst path
     - queue-depth pull
     - hash to the flowlet bank address (stage 3)
