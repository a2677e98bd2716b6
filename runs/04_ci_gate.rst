Run 09: the CI gate's checks on bad inputs
==========================================

``make ci-part`` runs synthesis and the layout through placement, then ``flow/rtr_part/checks.tcl`` on
``3_place.odb``. Each check was run once on the placed database of run 06 as it is, and once on a copy made
bad on purpose:

.. list-table::
   :header-rows: 1

   * - Input
     - Exit
     - First line of ``3_checks.rpt``
   * - the flow's SDC and database
     - 0
     - ``0 failures``
   * - SDC with ``set_false_path -from [get_ports no_such_port]`` added
     - 1
     - ``constraint: [WARNING STA-0366] port 'no_such_port' not found.``
   * - SDC without the output delays of ``dec_valid`` and ``dec_data``
     - 1
     - ``unconstrained endpoints: Warning: There are 97 unconstrained endpoints.``
   * - bank 1 moved onto bank 2 and left unfixed
     - 1
     - ``macro u_flowlet_pipe.u_table.g_bank\[1\].u_ram.u_macro is not fixed``, then the overlaps
   * - the VDD pin of one flop disconnected
     - 1
     - ``supply pin u_path_select.load5\[16\]$_DFF_P_/VDD is unconnected``

The constraint check reads the messages of the SDC as it is loaded, so a name that matches nothing fails
whether the command warns that it was not found or that it does nothing. A check that cannot run (a missing
database, a tool error) ends the script with an error and fails too.
