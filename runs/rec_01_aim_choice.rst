Release 1.2: the flow's timing model
====================================

Release 1.2's layouts time with the router's aim for a sign-off by the libraries' tables alone. This record
gives the measurements behind that choice, by the timer correlation record's method: the 100 worst
endpoints of a reading, setup at SS and hold at FF, each set against the sign-off command's slack at the same
endpoint.

Final stage, release 1.0's partition
------------------------------------

``make correlation-part CORRELATION_DIR=build/corr_s8`` on release 1.0's final partition and its sign-off 06
run, with the two new cases ``placed`` and ``plain`` (``tools/hooks/correlation_aim.tcl``). Each case reads
the flow's own extraction and the flow's constraints, and differs from the final stage's reading in the aim
alone. Flow minus sign-off over the flow's 100 worst endpoints (ps):

.. list-table::
   :header-rows: 1

   * - Aim
     - Setup at SS: mean, range
     - Hold at FF: mean, range
   * - release 1.0's default aim
     - -156.1, -265.0 to -94.5
     - -33.7, -89.9 to -3.8
   * - off
     - -12.8, -29.1 to -2.8
     - -2.8, -29.8 to +3.3
   * - ``-placed``
     - -12.8, -29.1 to -2.8
     - -2.8, -29.8 to +3.3
   * - ``-plain``
     - -13.0, -29.2 to -3.0
     - -2.9, -29.9 to +3.1

``-placed`` reads as the aim turned off, and ``-plain`` within 0.2 ps of it. The 13 ps of setup pessimism
left is the flow's heavier extraction. Over sign-off's own 100 worst hold endpoints all three read up to
12.9 ps better than sign-off (mean +6.9): those are port ends, whose budgets the flow's two-corner session
places at another mean clock arrival. This is why the last repair of each level is timed on the sign-off
command's extraction with the mode's constraints (the ``eco`` case of the correlation record, -0.5 ps mean
and +0.1 ps at most over the same ends).

The aims are chosen over no aim because they keep the virtual clocks of the port budgets following the
built tree, as release 1.0's stages do; with ``-off`` they keep the latency they have.

Placement and clock tree, release 1.2's base partition
------------------------------------------------------

``make aim-choice-rec`` times release 1.2's base partition at placement (``3_place.odb``) and after the
clock tree and its repair (``4_cts.odb``), on the stage's estimated wires, under release 1.0's aim, ``-placed``
and none, and sets each reading against the sign-off run of the final layout (stage minus sign-off over the
stage's 100 worst endpoints, ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Aim
     - Setup at SS: mean, median, range
     - Hold at FF: mean, median, range
   * - placement
     - release 1.0's
     - -163.1, -162.1, -256.2 to -66.8
     - -53.8, -48.5, -99.2 to -43.7
   * - placement
     - ``-placed`` and none
     - +11.2, +17.5, -698.8 to +107.2
     - -25.0, -24.4, -36.1 to -22.0
   * - clock tree
     - release 1.0's
     - -242.5, -238.8, -327.5 to -171.7
     - -94.8, -85.5, -169.1 to -48.6
   * - clock tree
     - ``-placed`` and none
     - -21.6, -8.3, -185.5 to +32.0
     - -2.7, -0.5, -21.7 to +5.7

``-placed`` and no aim read the same at both stages. At placement the clocks are ideal and the hold cells
not yet there, so neither reading is close; after the tree, 74 of the 100 worst hold endpoints and the median
of setup lie within 5 ps and 8 ps of sign-off, where release 1.0's aim reads setup 240 ps and hold 95 ps
below it. The endpoints whose setup reads far below sign-off at both stages are the SRAM inputs, whose
paths the later stages rebuffer.

Final stage, release 1.2
------------------------

The last stage of each level reads sign-off's extraction of its routed start for every net it left alone and
its own extraction for the nets it routed again, with the mode's constraints and the aim off.
``make correlation-rec`` sets that reading against each configuration's sign-off run, over the union of the
100 worst endpoints of both readings, and fails if an endpoint reads more than 3 ps better in the flow. On the
base partition of the working build (flow minus sign-off, ps):

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Mean
     - Median
     - Range
     - Over +3 ps
   * - func, setup at SS
     - -3.5
     - -0.6
     - -26.9 to +0.0
     - 0
   * - func, hold at FF
     - -0.1
     - +0.0
     - -3.9 to +0.1
     - 0
   * - shift, setup at SS
     - -3.5
     - -0.6
     - -26.9 to +0.0
     - 0
   * - shift, hold at FF
     - -0.1
     - +0.0
     - -3.9 to +0.1
     - 0

The shrunk partition and the tiles are in the record of the release's layouts.
