KINKAJOU-GAU interface
======================

This manual gives everything that can be seen at the ports of ``gau``: the
pins, the lane formats, the configuration packets and the registers. The
behaviour behind them is in the specification (KINKAJOU-GAU specification).
Bit ranges are inclusive and numbered from 0. All sequence arithmetic is
modulo 2^32.

Ports
-----

Every input is sampled, and every output changes, at the rising edge of its
clock. Feed and lane ports belong to ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 5 7 64

   * - port
     - width
     - dir
     - edge
     - description
   * - ``clk_core``
     - 1
     - in
     - south
     - core clock, 1.0 GHz
   * - ``clk_ref``
     - 1
     - in
     - south
     - reference clock, 156.25 MHz, asynchronous to ``clk_core``; time base of
       the timeouts only
   * - ``core_rst_n``
     - 1
     - in
     - south
     - core reset, active low, asynchronous assertion
   * - ``ref_rst_n``
     - 1
     - in
     - south
     - reference reset, active low, asynchronous assertion
   * - ``feed_a_valid``
     - 1
     - in
     - west
     - feed A descriptor or configuration packet is valid
   * - ``feed_a_ready``
     - 1
     - out
     - west
     - feed A can accept
   * - ``feed_a_desc``
     - 64
     - in
     - west
     - feed A descriptor, or configuration packet (type 15)
   * - ``feed_b_valid``
     - 1
     - in
     - west
     - feed B descriptor is valid
   * - ``feed_b_ready``
     - 1
     - out
     - west
     - feed B can accept
   * - ``feed_b_desc``
     - 64
     - in
     - west
     - feed B descriptor
   * - ``egr_desc``
     - 66
     - out
     - east
     - descriptor lane to the book builder, no backpressure
   * - ``egr_inv``
     - 53
     - out
     - east
     - invalidate lane to the book builder, no backpressure
   * - ``scan_en``
     - 1
     - in
     - south
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     - south
     - test mode; bypasses both reset synchronizers and opens every clock gate
   * - ``scan_in``
     - 16
     - in
     - south
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - south
     - scan chain outputs; tied low in the RTL, stitched by the flow

Feed handshake
--------------

A transfer takes place at a rising edge of ``clk_core`` at which both
``feed_x_valid`` and ``feed_x_ready`` are high. ``feed_x_ready`` does not
depend combinationally on ``feed_x_valid``. A source may raise or drop
``feed_x_valid`` and change ``feed_x_desc`` in any cycle; no transfer is
assumed until the edge at which both are high. The cycle that ends with that
edge is the descriptor's input cycle.

Both ready outputs are low while ``core_rst_n`` is low, from the moment it
falls, and for the whole of the reset sequence that follows (the
specification, Core reset). No transfer can happen in that time, whatever
``feed_x_valid`` does. The first transfer after a core reset can take place
at the first edge at which ready is high again.

Descriptor
----------

A descriptor is 64 bits wide on both feeds.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - [63:58]
     - channel
     - feed channel, 0 to ``NUM_CHANNELS`` - 1
   * - [57:26]
     - sequence
     - per-channel message sequence number
   * - [25:14]
     - instrument
     - instrument index, 0 to 4095
   * - [13:10]
     - type
     - message type; 15 on feed A is a configuration packet
   * - [9:0]
     - handle
     - payload handle, carried through unchanged

A descriptor whose channel is ``NUM_CHANNELS`` or higher, or whose channel is
not enabled, is dropped and counted in ``DISABLED_DROPS``. A descriptor of
type 15 on feed B is dropped and counted in ``FEED_B_CONFIG_DROPS``. Types 0
to 13 on either feed, and 14 on feed B, are ordinary descriptors.

Type 14 on feed A is an ordinary descriptor too. On ``egr_desc`` it leaves
with kind 1 or 2, so it cannot be mistaken for a gap event, which has kind 3.

Descriptor lane
---------------

``egr_desc`` is a registered output and carries at most one item per cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - [65:64]
     - kind
     - 0 idle, 1 descriptor, 2 stale-tagged descriptor, 3 event
   * - [63:0]
     - body
     - the descriptor as received (kinds 1 and 2), an event (kind 3), or
       zero (kind 0)

Events are told apart by the type field [13:10] of the body: 14 is a gap
event and 15 is a configuration response.

Gap event
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [63:58]
     - channel
     - the gapped channel
   * - [57:26]
     - first missing
     - the expected sequence at the moment the gap was declared
   * - [25:18]
     - gap number
     - the channel's gap count after this gap, modulo 256; the host returns
       it in its snapshot report
   * - [17:16]
     - cause
     - 1 timeout of the head hole, 2 out-of-window arrival
   * - [15:14]
     - reserved
     - zero
   * - [13:10]
     - type
     - 14
   * - [9:0]
     - reserved
     - zero

Configuration response
~~~~~~~~~~~~~~~~~~~~~~

A response is sent for every register read and every snapshot report, in the
order in which the packets were received on feed A.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - [63:61]
     - opcode
     - the request's opcode (2 register read, 4 snapshot report)
   * - [60:55]
     - channel
     - the request's channel
   * - [54:51]
     - register
     - the request's register (zero for a snapshot report)
   * - [50:19]
     - value
     - the register's value (register read), zero for a snapshot report
   * - [18:15]
     - reserved
     - zero
   * - [14]
     - accepted
     - register read: 1. Snapshot report: 1 if it was applied, 0 if it was
       ignored
   * - [13:10]
     - type
     - 15
   * - [9:0]
     - tag
     - the request's tag

Invalidate lane
---------------

``egr_inv`` is a registered output. It carries one membership word of a walk
per cycle, and is idle when all four valid bits are low.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - [52]
     - op
     - 1 invalidate (set walk), 0 clear (clear walk)
   * - [51:39]
     - slot 3
     - {valid, instrument[11:0]}
   * - [38:26]
     - slot 2
     - {valid, instrument[11:0]}
   * - [25:13]
     - slot 1
     - {valid, instrument[11:0]}
   * - [12:0]
     - slot 0
     - {valid, instrument[11:0]}

Slot k only ever carries an instrument whose bits [1:0] equal k. An invalid
slot is all zero, and a membership word with no valid slot leaves the lane
idle for that cycle. In an idle cycle the whole lane is zero.

Configuration packets
---------------------

A configuration packet is a feed A item whose type field [13:10] is 15. Its
opcode is in bits [63:61].

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - opcode
     - name
     - action
   * - 1
     - register write
     - writes ``value`` to register ``register`` of channel ``channel``
   * - 2
     - register read
     - returns the register in a configuration response
   * - 3
     - membership write
     - writes one membership word
   * - 4
     - snapshot report
     - reports that the host has applied a snapshot of ``channel`` that
       covers gap ``gap number``
   * - 0, 5 to 7
     - none
     - dropped and counted in ``BAD_CONFIG_DROPS``

Register write, register read and snapshot report:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [63:61]
     - opcode
     - 1, 2 or 4
   * - [60:55]
     - channel
     - 0 to ``NUM_CHANNELS`` - 1, or 63 for the global registers
   * - [54:51]
     - register
     - register index (register write and read)
   * - [50:19]
     - value
     - register write: the new value. Snapshot report: bits [26:19] are the
       gap number, the rest is ignored
   * - [18:14]
     - reserved
     - ignored
   * - [13:10]
     - type
     - 15
   * - [9:0]
     - tag
     - returned in the response

Membership write:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [63:61]
     - opcode
     - 3
   * - [60:58]
     - reserved
     - ignored
   * - [57:47]
     - slot 3
     - {valid, instrument[11:2]} of an instrument whose bits [1:0] are 3
   * - [46:36]
     - slot 2
     - {valid, instrument[11:2]}, bits [1:0] are 2
   * - [35:25]
     - slot 1
     - {valid, instrument[11:2]}, bits [1:0] are 1
   * - [24:14]
     - slot 0
     - {valid, instrument[11:2]}, bits [1:0] are 0
   * - [13:10]
     - type
     - 15
   * - [9:0]
     - word
     - membership word address, 0 to 1023

Membership words live in four banks of 256 words. Word address bits [9:8]
select the bank and bits [7:0] the row. The contents of the membership
memory are not cleared by either reset.

Registers
---------

Registers of channel c are reached with channel = c. A channel field from
``NUM_CHANNELS`` to 62 reaches nothing: a write is ignored and a read returns
zero. Reads of an undefined register return zero, and writes to it or to a
read-only register are ignored. Bits outside a register's fields read as
zero, and writes to them are ignored. Every register is cleared by a core
reset.

Channel registers:

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - index
     - name
     - access
     - fields
   * - 0
     - ``CONTROL``
     - rw
     - [0] enable. A disabled channel drops its descriptors.
   * - 1
     - ``EXPECTED``
     - rw
     - [31:0] the expected sequence. A write also empties the channel's
       reorder window (the specification, Configuration).
   * - 2
     - ``TIMEOUT``
     - rw
     - [15:0] head-hole timeout in ticks of ``clk_ref`` (6.4 ns each); 0
       disables timeouts on the channel
   * - 3
     - ``MEMBERSHIP``
     - rw
     - [9:0] first membership word, [26:16] list length in words (0 to
       1024); the list wraps from word 1023 to word 0. A length above 1024
       is not meaningful: the walk then passes words more than once
   * - 4
     - ``STATUS``
     - ro
     - [0] holding (a descriptor is held), [1] gapped, [2] head held,
       [3] drain pending, [4] set walk pending, [5] clear walk pending,
       [15:8] gap number, [31:16] reorder slot occupancy

Global registers (channel 63):

.. list-table::
   :header-rows: 1
   :widths: 8 24 8 60

   * - index
     - name
     - access
     - fields
   * - 0
     - ``ID``
     - ro
     - [7:0] ``NUM_CHANNELS``, [11:8] reorder banks
   * - 1
     - ``DUPLICATES``
     - ro
     - duplicate descriptors dropped, wrapping at 2^32
   * - 2
     - ``DISABLED_DROPS``
     - ro
     - descriptors dropped for a disabled or nonexistent channel
   * - 3
     - ``FEED_B_CONFIG_DROPS``
     - ro
     - type 15 items dropped on feed B
   * - 4
     - ``BAD_CONFIG_DROPS``
     - ro
     - configuration packets with an undefined opcode
   * - 5
     - ``GAPS``
     - ro
     - gaps declared, over all channels
   * - 6
     - ``SNAPSHOTS_IGNORED``
     - ro
     - snapshot reports ignored
   * - 7
     - ``TICKS``
     - ro
     - [15:0] the timeout tick counter

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - two descriptors of one channel in consecutive cycles
     - the second sees the first's update of the channel state; lane order
       is commit order
   * - the same descriptor on feeds A and B
     - exactly one copy is delivered, whichever is taken first; the other is
       a duplicate
   * - an expected-sequence write and descriptors of its channel behind it
       on feed A
     - no descriptor of that channel is filtered or classified against the
       old value; descriptors received on feed A after the packet are judged
       against the new value
   * - a register write and a read of the same register
     - taken in feed A order; the read returns the written value
   * - a register write and a descriptor on feed B
     - the order between feeds is free
   * - a register write behind a descriptor on feed A whose feed B copy is
       replayed
     - the message is judged before the write, whichever copy is delivered
   * - walker read and membership write on one bank
     - the walker's read goes first; the write waits in the two-entry
       membership buffer, and feed A is held only while the buffer is full
   * - a membership write to a list that a walk is reading
     - the order is free: the walk sees the old word or the new one
   * - a ``MEMBERSHIP`` write and the start of that channel's walk
     - the order is free; the walk uses the old value or the new one, never a
       mix
   * - walker write and tagger read on one bitmap word
     - the descriptor is tagged (the specification, Tagging)
   * - a snapshot report during a walk
     - the running walk finishes; the report's clear walk follows, ahead of
       every pending set walk
   * - a snapshot report for a channel whose set walk is pending
     - the pending set walk is cancelled
   * - a snapshot report whose gap number is not the channel's latest, for
       a channel that is not gapped, or for channel ``NUM_CHANNELS`` or above
     - ignored, answered with accepted 0, and counted
   * - a core reset during a transfer
     - the transfer does not happen: ready falls with the reset
   * - a reference reset during traffic
     - ticks stop, so timeouts pause; no gap is declared for a timeout
       while it lasts
