Own checks on bad inputs
========================

Before any layout existed we ran each of our own checks once on a small input
made to miss its target, to see it fail. The inputs are in ``tests/cases``.
The three rows before the last came later, with the parasitics and clock
targets of flat timing and the first run on both levels' sign-off layouts. The
last row, the static drop with the partitions' load, came with its check on
the tile of the clean ``make signoff`` at 0f05201, and its other cases are in
"Static drop with the partitions' load".

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - scan shift (``make scan-shift``)
     - ``netlist_bad_part.v``, chain 2 cut after its first flop
     - fail: chain 2 out after 1 cycle with 129 of 261 bits wrong, 10 of 12
       flops on the chains
   * - four-state reset (``make four-state``)
     - ``netlist_bad_part.v``, ``ring_out_valid`` from a flop that loads itself
     - fail: ``ring_out_valid`` unknown in all 400 cycles after reset
   * - SLVT share (``make slvt-share``)
     - ``pins_base.def``, two SLVT cells in three
     - fail: 66.7%, at most 35%
   * - pin revisions (``make pin-revisions``)
     - ``pins_base.def`` against ``pins_shrunk_bad.def``, ``scan_en`` moved by
       48 nm and two north pins swapped
     - fail: one west pin moved, two north pins out of order
   * - flat timing (``make flat-timing``)
     - ``flat_bad_tile.v`` with four partitions, a 20 ps clock
       (``flat_bad.sdc``)
     - fail: setup -99.0 ps, hold -16.0 ps (hold on a port path; since setup
       and hold are judged between registers alone, the same case fails setup
       at -99.0 ps and passes hold at +52.0 ps)
   * - flat timing, parasitics
     - the same tile with ``flat_bad.spef``, which holds the clock net alone
     - fail: 13 loaded drivers without parasitics, 1 net partly annotated
   * - flat timing, clock arrival
     - ``flat_clock_tile.v`` with ``flat_clock_tile.spef`` and
       ``flat_clock_part.spef`` (written by ``gen_flat_clock_spef.py``) and
       ``flat_clock.sdc``: the input port
       register behind ten clock buffers, the output port register and the
       partitions on the clock pin
     - fail at SS: port registers 140.1 ps from their mean, every partition
       140.1 ps from the top's mean; setup, hold and parasitics pass
   * - flat timing, hold between registers
     - the clock case with ``flat_hold.sdc``, which asks 1,000 ps at least
       from ``in_reg`` to ``out_reg``
     - fail: hold -654.4 ps from ``in_reg`` to ``out_reg``; setup and
       parasitics pass
   * - pin revisions, no shrunk layout
     - the base layouts of both levels, with no shrunk revision built
     - fail: both shrunk DEFs reported missing
   * - static drop with the partitions' load (``make ir-partitions``)
     - a copy of the tile's final DEF from ``gen_ir_thin_straps.tcl``, with
       one M6 strap of 27 per net left over ``u_part0``
     - fail: tile 3.51% on VDD and 3.96% on VSS (at most 1%), ``u_part0``
       4.16% and 4.61% with its own drop (at most 3%)

Lines from the scan run::

   chain 1: 3 cycles, inverting, 0 of 259 bits wrong
   chain 2: 1 cycles, inverting, 129 of 261 bits wrong
   chains hold 10 rising-edge flops in all, the netlist has 12
   SCAN SHIFT FAIL: 2 faults

The same netlist with chain 2 whole passes the scan run (12 of 12 flops, 259
bits each). Every check also fails when its input file is missing. The
floorplan check is tested by a planted fault in the partition's sign-off
configuration instead.

The flat timing cases run through the make target, with the inputs named in
the environment, for example::

   TILE_NETLIST=tests/cases/flat_clock_tile.v PART_NETLIST=tests/cases/flat_clock_tile.v \
   TILE_SPEF=tests/cases/flat_clock_tile.spef PART_SPEF=tests/cases/flat_clock_part.spef \
   SDC=tests/cases/flat_clock.sdc make flat-timing

In the clock case the input register sits 280.2 ps down the clock at SS and
the output register at the pin, so the two port registers lie 140.1 ps either
side of their mean. The input budget of 400 ps keeps hold met at the late
register, so only the two clock targets miss::

   FAIL  clock/u_part0/func/SS: mean arrival 0.0 ps over 1 registers, top 140.1 ps
   FAIL  clock/ports/func/SS: 2 port registers within 140.1 ps of their mean arrival 140.1 ps, at most 30 (earliest out_reg 0.0 ps, latest in_reg 280.2 ps)
   FLAT TIMING FAIL func SS: 5

The runs on real layouts are recorded in "Own checks on the first layouts"
and "Own checks on the sign-off layouts".
