Release 1.2 layouts in the working build
========================================

Release 1.2's four configurations laid out from the patched RTL of ECO 1 by ``make layout-part-rec``,
``make layout-part-shrink-rec``, ``make final-tile-rec`` and ``make final-tile-shrink-rec`` in the working
build, with the scripts of commits a575515 to the end of this work; the partitions on 8 and 4 threads, the
tiles on 6 and 7. Figures below are from the sign-off command's whole runs of these layouts (with
``--record`` for both partitions and the base tile) and from our own checks on them. This is not the clean
release run that the release needs; that run has still to be made.

First layouts and what changed
------------------------------

- The first base partition took its pins from release 1.0's floorplan script, which places them by the
  netlist: 859 of 989 pins moved against release 1.1's, which the frozen check of its sign-off run found. The
  pins now come from committed pin-and-outline DEFs of release 1.1's layouts (``flow/released/``); the
  frozen check then passed on every configuration that ran (ports, pins, pin order, outline and the macros'
  places). On a copy of the base partition's DEF with ``dec_valid`` moved 0.43 um the check failed:
  ``pins: 1 changes``, ``pin_order: 3 changes``.
- SRAM clock gates. Hung straight on the tree net that release 1.0's SRAM buffer hung from, twelve gates
  shared one net and the bank clocks came 85 ps behind their registers at SS on the flow's extraction.
  As sinks of the tree, every SRAM clock came 40 to 55 ps behind its registers. On a copy of that net's
  driver for each SRAM's gates (kept) the offsets of the SRAM clocks from the mean register clock moved
  -29.8 to +7.5 ps at SS against release 1.0's on the base partition, and -6.3 to +11.7 ps on the shrunk
  one, with every slew under 44 ps (limit 227). The miss is listed in ``signoff/pending``
  (``sram-clocks-rec``).
- The tile's last repair first kept the tile stages' 20 ps setup margin and reworked 634 nets for four
  ends, leaving the router 1,768 markers; with no setup margin it repairs only what misses. The first base
  tile of release 1.2's partition then ended with one slew-buffer net over the slew limit (BUFx4, 52 loads,
  0.344 ns against 0.32 at SS), now taken by the next stronger buffer, and with 1,275 M1 markers where new
  hold cells stood under other nets' M1 wires, now routed again by the nets that the markers name.
- The shrunk tile's last repair first ended with 6 router markers at one crowded spot of its south band
  (x 383 um, y 26.6 um, M4 to V6) after two rerouting passes, and finish_route left 2. A mend that
  rerouted the nets of ``drt::check_drc``'s report found none named when it read the report back; rerouting
  the nets that the last route's markers name closed it, but the passes had also routed clock nets again,
  which moved the clocks and left hold at FF at -19.2 ps (TNS -4,359 ps). With clock nets kept, the shrunk
  tile's last repair closes with no marker: 240 nets for its hold cells, 509 and 579 in the two passes, setup
  +26.1 ps and hold +2.2 ps on its final reading, 1,093 own hold cells (release 1.0: 2,557).

Partitions
----------

.. list-table:: Whole sign-off runs (SS setup, FF hold, TT power on the workload run)
   :header-rows: 1

   * - Figure
     - ``rtr_part_rec``
     - ``rtr_part_shrink_rec``
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - placed cells (release 1.1)
     - 15,730 (18,422)
     - 15,863 (18,969)
   * - hold cells, goal at most 800 (release 1.0)
     - 430 (1,603)
     - 431
   * - SLVT share, goal at most 9.0% (release 1.1)
     - 4.8% (18.1%)
     - 7.8% (17.8%)
   * - cell area (um2) and utilization (release 1.1)
     - 2,565, 47.2% (2,757, 48.5%)
     - 2,575, 52.8% (2,806, 54.6%)
   * - power (mW), goal at most release 1.1's
     - 54.78 (55.05)
     - 54.92 (55.31)
   * - setup at SS, hold at FF (ps)
     - +54.6, +5.8
     - +21.5, +6.1
   * - port-register skew, clock slew (ps)
     - 20.8, 30.1
     - 15.2, 31.2
   * - mean register insertion at SS, TT, FF (ps; release 1.1)
     - 188.9, 139.3, 110.9 (222.1, 165.1, 132.6)
     - 192.9, 142.4, 113.4 (223.7, 165.2, 131.7)
   * - static drop (%)
     - 0.40
     - 0.40

The final netlist of each partition was proved equal to the patched RTL by the runs' ``equiv`` and ``rtl``
checks, the shrunk partition equal to the base one by the equivalence tool (EQUIVALENT; its make target is in tools/),
and the base partition equal to release 1.1's final netlist of the same level by the sign-off command's
``equiv`` with ``SYNTH`` set to it (6 of 6 items: 179 outputs, 3,587 registers' next states, 3,567 clocks and
resets, 1,610 macro inputs).

Base tile
---------

``rtr_tile_rec``'s whole run with ``--record``: SIGNOFF FAIL on its static-drop row alone (1.92% on VDD,
1.51% on VSS against 1%), which the sign-off command reads with each partition's power along one row of its
straps, as for every tile; ``signoff/pending`` lists it as a 'tool:' row, and the run is SIGNOFF OPEN with it.
Every other check passed: 29 of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rtr_tile_rec``
     - release 1.1 (``rtr_tile_eco1``)
   * - own placed cells
     - 24,931
     - 26,091
   * - own hold cells, goal at most 1,520
     - 699
     - 2,416
   * - power (mW), goal at most 233.7
     - 232.2
     - 233.7
   * - setup at SS, hold at FF (ps)
     - +45.1, +1.9
     - +43.1, +6.7
   * - port-register skew, clock slew (ps)
     - 30.1, 28.8
     - 16.9, 25.1
   * - port registers' mean insertion at SS (ps)
     - 333.4
     - 395.0
   * - mutants, control mutants
     - 96.7%, 100%
     - 96.7%, 100%

The tile's hold cells fell because its clock tree is shorter: each partition's latest register now arrives
208 ps after its clock pin at SS (249 ps in release 1.1), so the port registers' mean insertion fell from
about 440 to 333 ps, and the 5% derate on it costs the input ports less hold. 581 hold cells came from the
flow and 118 from the last repair, which found the flow reading hold at FF up to 4.2 ps above sign-off.

Own checks on the base revision
-------------------------------

.. code-block:: text

   flat timing     setup +50.6 ps at SS, hold +1.9 ps at FF; partitions within 15.2 ps of the top's mean
                   at SS (10.3 ps at FF); 4,110 port registers within 27.8 ps of their mean; FLAT TIMING PASS
                   in func and shift at SS and FF
   ir-partitions   tile 0.34% and 0.32%, partition plus tile at most 0.50% of 3%: IR PARTITIONS PASS
   scan shift      4 partition chains and 16 tile chains, 0 bits wrong: SCAN SHIFT PASS
   four-state      control outputs of both levels known for 400 cycles after reset: FOUR STATE PASS
   floorplan       partition 47.2% (plan 47%), shrunk partition 52.8% (plan 52.5%), tile channels 10.37 um:
                   FLOORPLAN PASS
   SLVT share      4.8%, 7.8% and 3.0% (tile): SLVT SHARE PASS
   recovery goals  RECOVERY GOALS PASS (shrunk tile not yet laid out)
   SRAM clocks     slew within the limit; offsets missed as listed (sram-clocks-rec)
   correlation     partition and shrunk partition: no endpoint over +3 ps; base tile: one endpoint,
                   u_qd_east.depth_out[405]/D, reads setup +114.7 ps in the flow against +107.7 ps in
                   sign-off (+7.0), listed (correlation-rec)

DRC with two further draws of windows (``make drc-seeds-rec REC_DRC_CONFIGS="rtr_part_rec
rtr_part_shrink_rec"``, one core a run, about 28 minutes each):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Seed
     - Windows
     - Result
     - Markers in rules that stock blocks break too (not judged)
   * - ``rtr_part_rec``
     - 2, 3
     - 36 of 168 each
     - PASS, PASS
     - 11,889 and 11,210
   * - ``rtr_part_shrink_rec``
     - 2, 3
     - 36 of 154 each
     - PASS, PASS
     - 12,072 and 10,946

CI (``.ci/run``) on a clean clone of commit 54017f7 with an empty HOME, the flow gate now on release 1.2's
partition through placement with its equivalence to the patched RTL: 10 passed, 0 failed, 882 s.

The base tile's last repair ran with the repair script as it stood before the mend steps and the shared
reroute procedure were added; its first routing ended with no marker, so those steps would have found nothing
to do, but the base tile has not been rebuilt with the committed script. ``duplicates`` still finds the
sign-off session preamble of both repair scripts repeated from ECO 1's scripts, which are left as they are so
that release 1.1 rebuilds from unchanged inputs.

On the shrunk tile, before its sign-off run: pin revisions of the four release 1.2 DEFs (0 south, east and
west pins moved, 0 pins added, 0 north pins out of order: PIN REVISIONS PASS), its floorplan (channels 10.37
um: FLOORPLAN PASS), SLVT 4.2% of 24,956 cells, 1,093 own hold cells (RECOVERY GOALS PASS), and the north pin
map written from both release 1.2 tiles, identical to the committed map but for its header line (392 north
pins in the same order).

Shrunk tile
-----------

``rtr_tile_shrink_rec``'s whole run with ``--record``: SIGNOFF FAIL on its static-drop row (2.25% on VDD,
2.12% on VSS; listed as a 'tool:' row) and on DRC: one marker of rule V0.M1.AUX.3 (a V0 not as wide as its M1)
at (574.86, 63.85) um in the 186 windows that the deck drew, in the area that the last repair's marker passes
routed again. Every other check passed (28): power 233.6 mW (release 1.1: 234.9), setup +26.4 ps, hold +2.0 ps,
port-register skew 26.8 ps, clock slew 24.3 ps, frozen pins, pin order, outline and macro places. The DRC
marker is open; the shrunk tile is not signed off in this build.

Not run in this build: flat timing, simulations and the static drop with the partitions' load on the shrunk
revision, the DRC seeds of the tiles, and ``make handoff`` of release 1.2.
