Tile run 10: evening out the routed clock tree
==============================================

On run 09's routed database, in a session of its own, repair_clock_tree with the tree's skew limit and then
the usual repair on extracted wires gave:

.. code-block:: text

   before:              port registers from -32.0 to +27.7 ps about their mean; setup +2.31 ps, hold +8.08 ps
   after the tree:      port registers from -14.3 to +15.7 ps; setup -18.85 ps, TNS -56.74 ps, hold +1.56 ps
   after the repair:    port registers from -14.4 to +15.6 ps; setup +3.18 ps, TNS 0, hold +8.87 ps

So the route hook now evens out the tree before the repair. The run of ``make final-tile`` with that hook
was still in the repair after 44 minutes and was stopped, so build/rtr_tile holds run 09's database, GDS
and views, made with the hook before this change, and the next ``make final-tile`` routes again. The
figures above come from the repair's own extraction, which run 08 showed can differ from the final one;
they are not yet confirmed by a final stage.
