Tile run 14: final layout on the wider partition
================================================

Run 13's flow without the time-base root delay, and with a buffer at global route on every net
past 80% of its slew limit (22 nets). The partition is the one of 131.76 x 114.48 um, and the
tile 619.06 x 154.98 um. Figures rest on the partition's abstract and the master table's
typical-only view, and are estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Port registers (ps)
     - Notes
   * - placement
     - +103.1
     - +14.5
     -
     -
   * - clock tree
     - +26.0
     - +6.6
     - -23.1 to +16.0
     -
   * - global route
     - +39.0
     - +0.4
     - -13.2 to +11.0
     - 144 edges one track over the adjusted capacity, all with free tracks
   * - detailed route
     - +43.0
     - -3.3
     -
     - 0 router markers
   * - repair on routed wires
     - +42.9
     - +6.7
     -
     - one round, kept
   * - final, SPEF per corner
     - +42.9
     - +6.7
     - -15.8 to +10.8
     - mean 433.8 ps at SS

The route and final stages took 16 minutes. Cells without fill and taps: 29,749 with the
partitions and memories, of which 9,923 buffers and 3,283 hold buffers. By the flow's own
extraction two pins stayed over the slew limit, which sign-off's extraction does not read:

.. code-block:: text

   u_qd_copy0.depth_out[10]$_DFF_P_/D    320.00  333.98  -13.98 (VIOLATED)
   u_qd_copy1.depth_out[136]$_DFF_P_/D   320.00  320.20   -0.20 (VIOLATED)

Sign-off (``--only slack,clocks,electrical,routing``, clean checkout at c53fc24 on this build):

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: qd_valid
   FAIL  slack        36 of 37 items passed
         fail pending/setup/func/SS: nothing fails under the pending row rtr_tile:slack:setup/func/SS: remove the row
   PASS  routing      6 of 6 items passed
   FAIL  clocks       13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row rtr_tile:clocks:slew/*: remove the row
   slew/func/TT: 34.127 ps (at most 60), u_south1.spare_valid$_DFF_P_/CLK; 0 of 6853 pins over
   port_skew/func/FF/clk: 0.015863 ns (at most 0.05), u_south0.head_valid$_DFF_P_/CLK at 0.2608, mean 0.2449
   figures: setup_slack_ns=0.049009 hold_slack_ns=0.006292

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Sign-off 01 (run 09's flow)
     - Run 14
   * - setup, worst (ps)
     - -14.1
     - +49.0
   * - hold, worst, functional (ps)
     - met
     - +6.3
   * - clock pin slew at TT, worst (ps)
     - 60.4
     - 34.1
   * - port registers, worst from their mean (ps)
     - not read
     - 15.9 (FF), 15.5 (TT), 13.1 (SS)
   * - data slew at SS, worst (ps)
     - met
     - 315.5 of 320

Setup and hold pass in every mode and corner, and the slew limits pass. ``qd_valid`` had lost
its port buffer to the placement stage's repair, so it drove its OR gate straight from the pin.
The flow now gives any input that lost its buffer a new one at its pin after placement, the
clock tree and global route, and the repair on routed wires takes out no buffer. A run of the
stages from placement to global route with that change mended one input (``qd_valid``) after
placement and none later, and read +35.2 ps of setup, +6.2 ps of hold and the port registers
from -15.0 to +13.6 ps at global route. That change has not been through sign-off.

The stages of the committed flow were then run one by one from run 14's floorplan (make would
first rebuild the partition there). They ended at +50.1 ps of setup, +2.2 ps of hold and the
port registers from -11.7 to +15.8 ps, with one pin over the slew limit by the flow's own
extraction (``u_qd_copy2.depth_out[267]$_DFF_P_/SI`` at 328.5 ps). That layout was not taken
through sign-off.
