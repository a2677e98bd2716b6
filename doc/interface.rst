Clarion-RTR interface specification
===================================

Clarion-RTR is the flowlet path-selection tile of the switch. It serves four
400G ports. For each port it takes one parsed-header descriptor per cycle on a
south link and returns one routing decision per cycle on a north link. This
note gives everything that is seen at the tile's pins and registers, and the
partition's pins, so that the tile can be verified from it. Sizes and field
positions are those of the package ``rtr_pkg``.

Bits are numbered from 0 at the least significant end. All transfers on a
valid/ready link happen at a rising edge of ``clk`` where both valid and ready
are high. A sender never withdraws a valid transfer.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous at the pin
   * - ``desc<N>_valid``, ``desc<N>_ready``, ``desc<N>_data``
     - in, out, in
     - 1, 1, 176
     - south
     - descriptor link of port N (0 to 3)
   * - ``dec<N>_valid``, ``dec<N>_ready``, ``dec<N>_data``
     - out, in, out
     - 1, 1, 96
     - north
     - decision link of port N
   * - ``qd_valid``, ``qd_depth``
     - in
     - 1, 512
     - east
     - queue-depth vector, 4 bits for each of the 128 egress ports
   * - ``ntf_valid``, ``ntf_ready``, ``ntf_data``
     - in, out, in
     - 1, 1, 19
     - east
     - congestion notifications
   * - ``cfg_valid``, ``cfg_ready``, ``cfg_data``, ``cfg_last``
     - in, out, in, in
     - 1, 1, 64, 1
     - east
     - configuration packets
   * - ``cfg_rsp_valid``, ``cfg_rsp_data``
     - out
     - 1, 64
     - east
     - read responses, one cycle each, never stalled
   * - ``tbase_clk``
     - in
     - 1
     - east
     - time-base clock, 312.5 MHz, asynchronous to ``clk``
   * - ``tbase_rst_n``
     - in
     - 1
     - east
     - time-base reset, active low, asynchronous at the pin
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - west
     - scan shift enable and chains, used in shift mode only

Every input is registered at the tile boundary and every output, the ready
outputs included, is driven from a register.

Partition ports
---------------

The partition ``rtr_part`` is placed four times (``u_part0`` to ``u_part3``,
west to east). The four copies are one netlist.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock; synchronous reset from the tile's reset tree
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - 1, 1, 176
     - descriptor link from the tile's south port register
   * - ``dec_valid``, ``dec_ready``, ``dec_data``
     - out, in, out
     - 1, 1, 96
     - decision link to the tile's north port register
   * - ``qd_depth``
     - in
     - 512
     - the partition's copy of the queue-depth vector
   * - ``time_now``
     - in
     - 24
     - time base in ticks of 3.2 ns
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 80
     - configuration ring, from the upstream hop
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 80
     - configuration ring, to the downstream hop
   * - ``part_id``
     - in
     - 2
     - position of the copy, tied at the tile
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

Every input but ``qd_depth`` and every output is registered at the partition's
boundary. ``qd_depth`` feeds the candidate multiplexers directly, so the tile
drives it from a register placed under the partition.

The two links between the tile and a partition differ because of where their
ready is registered.

- Descriptor link. ``desc_ready`` is a partition register. A descriptor is
  transferred at each edge where ``desc_valid`` and ``desc_ready`` are both
  high, and the tile holds it until then.
- Decision link. The partition registers ``dec_ready`` at its boundary, so it
  sees the tile's ready one cycle late. Every cycle with ``dec_valid`` high
  carries one decision, which the tile always takes. The partition raises
  ``dec_valid`` at an edge only if ``dec_ready`` was high at the edge before,
  as seen in its boundary register. The tile lowers ``dec_ready`` early
  enough to hold the two decisions that can still arrive.

Data formats
------------

Descriptor (176 bits)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - source IPv4 address
   * - 63:32
     - destination IPv4 address
   * - 79:64
     - source L4 port
   * - 95:80
     - destination L4 port
   * - 103:96
     - protocol
   * - 111:104
     - destination group
   * - 125:112
     - length
   * - 173:126
     - descriptor tag
   * - 175:174
     - traffic class

Bits 103:0 are the 5-tuple.

Decision (96 bits)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - descriptor tag, copied
   * - 54:48
     - egress port
   * - 55
     - path class: 0 minimal, 1 through an intermediate group
   * - 63:56
     - group: byte ``s`` of route word A for the slot sent, or the destination group with no route
   * - 77:64
     - length, copied
   * - 79:78
     - traffic class, copied
   * - 89:80
     - flowlet index
   * - 90
     - new flowlet: the path was chosen afresh
   * - 91
     - tag collision
   * - 92
     - corrected error in the flowlet entry read
   * - 93
     - uncorrectable error in the flowlet entry read
   * - 94
     - no route: no valid candidate
   * - 95
     - reserved, 0

Hash
~~~~

The hash ``h`` is the 64-bit CRC of the 5-tuple with the polynomial
0x42F0E1EBA9EA3693, a zero start value and no reflection. The bits are fed
from bit 103 down to bit 0. In each step the register shifts left by one, and
the polynomial is added when the bit shifted out, XORed with the input bit,
is 1. The fields are:

.. list-table::
   :header-rows: 1

   * - Hash bits
     - Use
   * - 9:0
     - flowlet index (bank 9:7, row 6:0)
   * - 46:10
     - flowlet tag, 37 bits
   * - 50:47
     - rotation: the first intermediate slot looked at is 1 + (h[50:47] mod 7)

Flowlet entry (64 bits)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - slot of the chosen path (0 minimal, 1 to 7 intermediate)
   * - 18:3
     - last-seen stamp
   * - 55:19
     - flowlet tag
   * - 56
     - valid
   * - 63:57
     - check bits of a (64,57) SEC-DED code (extended Hamming, distance 4)

The entry stores the slot, not the port or group. A descriptor that keeps its
flowlet's path takes the port and group from its own route entry at the stored
slot, so two flows of different destination groups that share an index each
reach their own group.

Route entry
~~~~~~~~~~~

A route entry is indexed by destination group and has two 64-bit words. Slot
``s`` takes byte ``s`` (bits 8s+7 to 8s) of each.

.. list-table::
   :header-rows: 1

   * - Word
     - Byte ``s``
   * - A
     - group of slot ``s``: the destination group itself for slot 0, an intermediate group for slots 1 to 7
   * - B
     - bit 7: the slot is valid; bits 6:0: its egress port

Queue-depth vector
~~~~~~~~~~~~~~~~~~

``qd_depth[4p+3:4p]`` is the depth of egress port ``p``, from 0 to 15. The tile
loads the vector at each edge where ``qd_valid`` is high and keeps it until the
next.

Notification (19 bits)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - congestion sample
   * - 10:8
     - slot
   * - 18:11
     - group

Ring flit (80 bits)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - data
   * - 66:64
     - slot (congestion updates)
   * - 74:67
     - address: register number or group
   * - 76:75
     - partition
   * - 79:77
     - type: 1 register write, 2 register read, 3 read response, 4 route word A,
       5 route word B, 6 route write done, 7 congestion update

The ring runs from the tile through ``u_part3``, ``u_part2``, ``u_part1`` and
``u_part0`` back to the tile, one flit per cycle and a register in every hop.
It never stalls. A partition takes the register and route flits that carry its
number, and writes every congestion update into its replica. It replaces a
register read with a read response and a route word B with a done flit in the
same slot, and every other flit it takes with an empty slot. Congestion
updates pass on to the next hop.

Operation
---------

Decision rule
~~~~~~~~~~~~~

Each port's decisions are those of the following sequence, taken one
descriptor at a time in the order of the port's descriptors.

1. Compute the hash, the index ``i`` and the tag ``t``.
2. Read route entry ``g`` (the destination group) and the replica word of
   ``g``, whose byte ``s`` is the remote congestion of slot ``s``.
3. Candidates: slot 0 if valid, and then the first ``CANDIDATES - 1`` valid
   slots among 1 to 7, looking from slot 1 + (h[50:47] mod 7) upwards and
   wrapping from 7 to 1. Fewer are scored where fewer are valid.
4. Score each candidate:
   ``hops * (qd(port) + congestion) + (slot == 0 ? 0 : bias)``, with
   ``hops`` the minimal or the other hop weight of the score register.
5. The best candidate has the lowest score; the lowest slot wins a tie.
6. Read flowlet entry ``i``, as written by every earlier descriptor of the
   port. The stamp is ``time_now[r+15:r]``, with ``r`` the resolution, and the
   gap is ``(stamp - stored stamp) mod 2^16``.
7. Keep the stored path if the entry is valid, the gap is at most the
   threshold, and slot ``e.slot`` of this descriptor's route entry is valid.
   The port and group are then those of that slot. Otherwise take the best
   candidate and set the new-flowlet flag. With no candidate set the no-route
   flag as well, and send egress port 0, class minimal and the destination
   group.
8. Set the tag-collision flag where the entry is valid, the gap is at most
   the threshold and the stored tag differs from ``t``. The tag takes no other
   part in the rule.
9. Write entry ``i`` back: valid where a path was sent (kept or chosen),
   tag ``t``, this stamp and the slot sent.

Because the gap is counted in whole units of the stamp, a true gap shorter than
the threshold times the unit is always kept, and one of more than the
threshold plus one unit never is. The threshold must therefore be programmed at
least one unit above the worst path skew. The gap is taken modulo 2^16, so a
flowlet idle for 2^16 units or more may read a short gap and keep its path,
which never reorders packets.

An entry read from the table is checked and corrected. A single error sets the
corrected flag and the corrected entry is used, a flipped check bit
included. A double error sets the
uncorrectable flag, and the entry counts as invalid. An entry written by a
descriptor that is still in the pipeline is used as written, and its flags are
clear. The write-back always stores a clean entry.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With ``decN_ready`` held high and descriptors offered every cycle, each port
accepts a descriptor and delivers a decision in every cycle, except one cycle
for each route entry written to that partition. The latency from the edge that
accepts a descriptor at the south pins to the edge that accepts its decision at
the north pins is 9 cycles with no backpressure, and at most 11. Decisions of a
port leave in the order of its descriptors. When ``decN_ready`` is low,
decisions wait; no decision is lost or repeated, and ``descN_ready`` falls at
the latest once the partition's output buffer can take no more. While the
output buffer holds decisions, ``descN_ready`` can fall before the buffer is
full, so after ``decN_ready`` has been low no rate is specified until the buffer
is empty again.

Queue depth and time seen by a descriptor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The vector loaded at edge ``e`` is used by every descriptor accepted at the
south pins at edge ``e + 1`` or later, until the next vector is loaded, and
may be used by one accepted up to four cycles earlier, since the partitions
take their copies at different times.

The vector, the congestion bytes, the route entry and the partition registers
are read after the descriptor enters the partition. A descriptor held in the
south buffer behind a stopped partition therefore enters late and can use any
vector, congestion byte, route entry or partition register value in force up
to the edge at which its decision is accepted at the north pins.

``time_now`` follows the ``tbase_clk`` count through a synchronizer. The stamp
is taken when the descriptor enters the partition, so it can differ by one tick
from the count at its acceptance at the south pins, and a descriptor held in
the south buffer behind a stopped partition takes a later stamp.

Congestion notifications
~~~~~~~~~~~~~~~~~~~~~~~~

A notification updates byte ``slot`` of group ``group`` in the master table
by an exponentially weighted average. With ``d = sample - avg`` and ``k`` the
shift of the EWMA register:

- ``d > 0``: ``avg' = avg + ceil(d / 2^k)``
- ``d < 0``: ``avg' = avg - ceil(-d / 2^k)``
- ``d = 0``: unchanged

A nonzero difference therefore always moves the average, and a steady sample
is reached exactly. The new byte is then sent on the ring to every
partition's replica. ``ntf_ready`` is low in the cycle after each accepted
notification, so at most one is accepted every two cycles. Two notifications
to one byte or one word are applied in the order accepted; the second sees
the first one's result.

A notification accepted 16 cycles or more after the data flit of an EWMA write
uses the new shift, and one accepted earlier may use the old or the new.

A descriptor accepted at the south pins 16 cycles or more after a
notification was accepted uses the updated byte. One accepted earlier may see
the old or the new byte. A replica write to the row that a descriptor reads
in the same cycle is seen by that descriptor.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet is one header flit and its data flits, the last with ``cfg_last``
high. Header fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - opcode
   * - 59:57
     - target: 0 to 3 a partition, 4 the tile
   * - 55:48
     - address: register number or group
   * - others
     - 0

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Flits
     - Action
   * - 1
     - register write
     - header, data
     - writes the register with the data flit
   * - 2
     - register read
     - header
     - one response flit with the register, 0 for an unused number
   * - 3
     - route write
     - header, word A, word B
     - writes route entry ``address`` of partition ``target`` (0 to 3)
   * - 4
     - congestion read
     - header, target 4
     - one response flit: master table group ``address``, slot ``s`` in byte ``s``

A packet with another opcode, target or length is dropped up to its
``cfg_last`` and counts in the error register. ``cfg_ready`` is low while a
read waits for its response and while a route write waits for its done flit,
so responses return in the order of the reads. A read's response, and the rise
of ``cfg_ready`` that ends a route write, come within 32 cycles of the
packet's last flit. Responses appear on
``cfg_rsp_valid`` for one cycle each and cannot be stalled.

A route write is made in a cycle in which the partition takes no descriptor:
the partition lowers ``desc_ready`` for one cycle, and both words are written
in the bubble. A descriptor accepted at the south pins after ``cfg_ready``
rises again at the end of the route write uses the new entry. One accepted
between the header's acceptance and that edge may use the old or the new
entry.

A descriptor accepted at the south pins 16 cycles or more after the data flit
of a partition register write uses the new value, and one accepted between the
header and then may use the old or the new value. Writes to different
registers take effect each in its own window, so a descriptor can use a later
write to one register with the old value of another. A partition register read
returns the value at the time the ring delivers it.

Registers
---------

Tile registers (target 4)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - read
     - 0x52540001
     - identity and revision
   * - 0x01
     - EWMA
     - read, write
     - 2
     - 2:0 shift ``k``
   * - 0x02
     - NTF_COUNT
     - read
     - 0
     - 31:0 notifications accepted, wrapping
   * - 0x03
     - CFG_ERR
     - read
     - 0
     - 31:0 packets dropped, wrapping
   * - 0x04
     - TIME
     - read
     - 0
     - 23:0 ``time_now``

Partition registers (target 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - FLOWLET
     - read, write
     - 0x00000040
     - 15:0 threshold in stamp units; 19:16 resolution ``r``, 0 to 8 (larger values read as 8)
   * - 0x01
     - SCORE
     - read, write
     - 0x00000021
     - 2:0 minimal hop weight; 6:4 other hop weight; 15:8 bias of the other slots
   * - 0x02
     - INJECT
     - read, write
     - 0
     - 63:0 mask XORed into the next flowlet entry written to the table, then cleared; a descriptor that takes that entry by forwarding sees it clean
   * - 0x03
     - STATUS
     - read
     -
     - 1:0 ``part_id``; 6:4 ``CANDIDATES``; 8 table clear in progress
   * - 0x10
     - DECISIONS
     - read
     - 0
     - 31:0 decisions sent, wrapping
   * - 0x11
     - NEW
     - read
     - 0
     - 31:0 decisions with the new-flowlet flag
   * - 0x12
     - COLLIDE
     - read
     - 0
     - 31:0 decisions with the tag-collision flag
   * - 0x13
     - CORRECTED
     - read
     - 0
     - 31:0 decisions with the corrected flag
   * - 0x14
     - UNCORRECT
     - read
     - 0
     - 31:0 decisions with the uncorrectable flag
   * - 0x15
     - NO_ROUTE
     - read
     - 0
     - 31:0 decisions with the no-route flag

Writes to read-only or unused numbers are ignored. Bits outside the listed
fields read 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two descriptors of one flowlet index, any spacing
     - the later sees the entry written by the earlier
   * - Two flows of one index, same or different destination group
     - one entry; each keeps the stored slot, taken from its own route entry, where that slot is valid there; the collision flag is set and counted either way
   * - Route write and a descriptor of that group
     - old or new entry in the window given above; never a mix of the two words
   * - Replica write and a descriptor read of that row in one cycle
     - the descriptor sees the written byte
   * - Two notifications to one byte or word
     - applied in order, the second on the result of the first
   * - Congestion read and a notification to that word
     - order free for a notification accepted less than 8 cycles before the read's header: the read returns the value before or after the update
   * - Configuration read and write of one register
     - applied in packet order, since ``cfg_ready`` holds a packet until the previous read returns
   * - INJECT written and a descriptor in flight
     - the mask applies to the first write-back made after the register write reaches the partition

Resets
------

``rst_n`` resets everything in the ``clk`` domain: registers take their reset
values, counters clear, buffers empty, and descriptors and decisions in flight
are dropped. The time-base counter keeps running, and ``time_now`` takes its
count again once the reset ends, even where that is lower. After the reset
ends each partition clears its flowlet, route and replica tables and the tile
clears the master table. ``descN_ready``, ``ntf_ready`` and ``cfg_ready`` are
low from at most three cycles after ``rst_n`` falls until the clear is over,
263 or 264 cycles after ``rst_n`` rises at the pin. A transfer accepted after
``rst_n`` falls is dropped. ``qd_valid`` is ignored while ``rst_n`` is low and
may be ignored for up to 8 cycles after it rises. The queue-depth vector reads
0 after the reset until the first ``qd_valid`` that is taken.
``decN_valid`` and ``cfg_rsp_valid`` are low from at most three cycles after
``rst_n`` falls until new traffic arrives. The minimum length of ``rst_n`` is
four ``clk`` cycles.

``tbase_rst_n`` resets the time-base counter to 0 and nothing else. The core
keeps working. ``time_now`` holds its last value while the synchronized
time-base reset is asserted and for at least 12 cycles after it, then counts on
from that value, so a time-base reset alone never moves it backwards. It steps
again at most 32 cycles after ``tbase_rst_n`` rises. A gap that spans a
time-base reset reads shorter than it was, which can only keep a path. The
minimum length of ``tbase_rst_n`` is four ``tbase_clk`` periods. Both resets
may be asserted together, in any order.
