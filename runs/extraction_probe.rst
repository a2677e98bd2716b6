Extraction probe: the tile's hold at FF in the flow and in sign-off
===================================================================

The tile's routed hold repair works to a margin of 10 ps, because sign-off has read hold at FF below the
flow's timer on the same layout (``shrink_02_tile.rst``). This record looks for the cause on the layouts
of tile run 20 (base tile, partitions of sign-off 04) and their whole sign-off run.

``make extraction-probe-tile`` (``flow/rtr_tile/extraction_probe.tcl`` and
``flow/common/spef_compare.py``) reads the final tile at FF alone with the functional constraints, once
with the flow's parasitics (``views/rtr_tile.spef``, written by the final stage) and once with those of the
sign-off run (``parasitics/FF.spef``), each in a session of its own, and then compares the two files net
by net. It judges nothing. On tile run 20:

.. code-block:: text

   extraction probe, flow parasitics: worst hold at FF +9.933 ps at u_qd_east.depth_out[204]$_DFF_P_/D, clock at its register 234.874 ps
   extraction probe, sign-off parasitics: worst hold at FF +6.696 ps at u_ring.return_data[50]$_DFF_P_/SI, clock at its register 242.418 ps
   spef compare, clock nets: 627 nets in both, second over first: capacitance median 0.855, resistance median 1.022
   spef compare, other nets: 27639 nets in both, second over first: capacitance median 0.899, resistance median 1.016

Sign-off's own timing of the same layout reads +6.7 ps, and the flow's final stage +9.94 ps. The probe
gives each the same constraints, libraries and corner, so the 3.2 ps lie in the parasitics: sign-off's
extraction gives clock nets 15% less capacitance and the other nets 10% less than the flow's, and their
resistance 2% more.

A first guess was wrong
-----------------------

The technology LEF gives the cut layers no resistance, and sign-off sets each cut's resistance before it
extracts. A plain OpenROAD session that set the platform's cut resistances and extracted the sign-off run's
database reproduced sign-off's worst hold path exactly (+6.68 ps, the same clock arrivals). A flow change
that set the same resistances before each extraction was committed and then taken back before any run
landed: the place-and-route tool of the flow already gives the cut layers these resistances when it reads a
database (V1 17.2 ohm), so the change extracted the same file as before (the partition's final SPEF of
a run with it was byte for byte that of a run without). The gap is not in the vias.

What else was measured
----------------------

- Extracting the written final database again in a fresh session of the flow's tool gives more
  capacitance than the final stage's own extraction (sign-off over it: 0.68 on clock nets, 0.85 on the
  rest) and a worst hold of +8.65 ps. The final stage extracts in the session that placed the fillers,
  before it writes the database; the cause of the difference between the two sessions was not found.
- In that fresh session, neighbour reach and context depth set to 10 tracks and 5 layers changed nothing,
  and resistance from the LEF lowered resistance by 9% without changing capacitance.

The plain OpenROAD session of the first guess and the fresh extractions above ran from scratch scripts that
are not part of the project; only the probe's two readings and its comparison rebuild from committed files.

Outcome
-------

The difference sits in the two extraction engines' capacitance, which the flow cannot set to sign-off's. The
tile keeps its routed hold margin of 10 ps, and its hold cells stay where tile run 20 left them (2,416). The
probe stays in the flow, so that a later layout can be checked the same way after its sign-off run.
