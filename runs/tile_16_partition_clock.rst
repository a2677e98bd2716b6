Tile run 16: partition clock arrival balanced on the mean register
=================================================================

The flat run of ``make signoff`` at 0f05201 found every partition's
registers 35 to 49 ps ahead of the top's mean at SS, and 13 to 26 ps at FF.
The partition's views are written one corner a session, from constraints
without driving cells, so neither the slow delays in the fast view nor the
driving cell's 25 ps explain it.

The views give the tree builder the partition's insertion as its clock tree
paths. At SS these read 196 ps for the earliest register and 255 ps for the
latest, at the smallest input slew. The same session measures a mean
register insertion of 219.6 ps (earliest 201.4, latest 250.6). A tree that
balances the partition's clock pin on the latest register leaves the mean
about 31 ps early, and the flat run measured 35 to 49 ps. The tile's tree
was therefore balanced on a figure that the specification does not hold.

The fix is in the tile's tree and in what the views carry. The partition's
view stage now writes the mean, earliest and latest register insertion of
its corner beside the view (``rtr_part_CORNER.clock``). After the tree is
built, the tile's clock-tree stage compares each partition's mean register
arrival, its pin arrival plus that mean, with the port registers' mean at
SS, and puts ``BUFx4_ASAP7_75t_L`` buffers in front of the partition's clock
pin. Each buffer adds about 25 ps at SS and 12 ps at FF. The check itself is
unchanged.

A first run (scratch build ``lead3``) added a buffer while the shortfall
exceeded half a buffer, and u_part2 got two. The routed partitions then came
out 4 to 20 ps later against the top than the placement estimates had said,
and u_part2 missed on the late side. The stage now adds a buffer only while
the shortfall exceeds a whole buffer. Every partition then took one buffer.

Flat run (``signoff/flat_timing.tcl``), func mode, partitions' mean register
arrival minus the top's mean, in ps. Setup and hold between registers pass
in all three runs, in both modes.

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - u_part0
     - u_part1
     - u_part2
     - u_part3
   * - make signoff at 0f05201
     - SS
     - -35.5
     - -38.2
     - -48.9
     - -41.5
   * -
     - FF
     - -12.6
     - -22.5
     - -25.6
     - -23.8
   * - lead3, half-step rule
     - SS
     - +11.3
     - +14.9
     - +37.4
     - +18.4
   * -
     - FF
     - +3.6
     - +10.5
     - +31.5
     - +17.9
   * - run 16, whole-step rule
     - SS
     - -10.1
     - -6.4
     - +16.2
     - -9.6
   * -
     - FF
     - -8.0
     - -0.8
     - +19.5
     - +0.8

Run 16 was built from the scripts of b0b56cb in a checkout of its own, with
the partition of run 15, and it carries the balanced scan stitch of tile run
15. Each partition took one buffer, and the clock-tree stage read shortfalls
of 7.6 to 20.6 ps left at SS. Other figures of run 16:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, sign-off ``--only slack``
     - +45.0 ps (func, SS)
   * - hold, sign-off ``--only slack``
     - +3.4 ps (FF)
   * - flat setup and hold between registers
     - +38.6 ps at SS, +3.9 ps at FF
   * - port registers, flat
     - within 23.7 ps of their mean at SS, 20.2 ps at FF
   * - hold buffers inserted
     - 635 at the tree, 4 at global route, 2,304 after routing
   * - router markers at the end
     - 0

The flat run before the fix is the one in record "Sign-off 03",
and lead3's was made with a scan stitch that was then being worked on.

Not checked here: the partition's mean insertion is measured at a zero input
slew, where the tile gives about 13 ps at the partition's pin, and the
partitions' flat figures use the parasitics of the partition's sign-off run at
0f05201, whose layout is bit-identical to this one.
