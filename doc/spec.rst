KINKAJOU-GAU specification
==========================

KINKAJOU-GAU (``gau``) is the gap arbitration and book invalidation unit of a
market-data feed NIC. It takes the parsed descriptors of the A and B lines of
one feed, merges the two copies of every message, restores per-channel
sequence order, declares a gap when a message is lost on both lines, and marks
every instrument of a gapped channel stale until the host reports that it has
applied a snapshot. It is one flat block in ASAP7 with one core clock at
1.0 GHz. The pins, formats and registers are given in KINKAJOU-GAU interface.

The block is sized by ``NUM_CHANNELS`` (40, 48 or 56, a multiple of 8). The
release value is given in Implementation.

Normal operation
----------------

Every channel has an expected sequence, the next sequence number that it will
deliver. A descriptor whose sequence equals the expected sequence is in order.
It is sent on ``egr_desc`` and the expected sequence moves on by one. The same
message normally arrives twice, once on each line. Whichever copy is taken
first is delivered and the other is a duplicate, which is dropped.

When a message is missing on one line, the copy from the other line fills the
hole. A descriptor that arrives ahead of its turn (early) is held in the
channel's reorder window until the descriptors before it have been delivered,
and is then sent from the window (drained). Descriptors therefore leave each
channel in sequence order, and every message that reached either line is
delivered exactly once, unless a gap has been declared over it.

When a message is missing on both lines, the channel is gapped. A gap event
is sent on ``egr_desc``, the channel skips the hole and goes on, and the
invalidation walker reads the channel's membership list and invalidates each
of its instruments on ``egr_inv``, setting the instrument's bit in the stale
bitmap. From then on, every descriptor of a stale instrument leaves tagged
(kind 2), whichever channel it arrived on. The host fetches a snapshot and
reports it applied with a configuration packet that returns the gap number of
the event. The channel is then no longer gapped, and a clear walk sends
clears on ``egr_inv`` and clears the bits.

Throughput is one descriptor per cycle with both feeds at full rate (each
feed 0.5 descriptors per cycle, two 100GbE ports at 500 million minimum-size
messages per second). Because the second copy of a message is dropped in the
merge without using a pipeline slot, the pipeline carries about 0.5
operations per cycle in that case, and the rest serves drains, gap
operations, replays and configuration. The rate holds for two lines that
carry the same messages. Drains and timeout gaps are served ahead of the
feeds, so after losses ready can fall until they are done.

Descriptor classes
------------------

A descriptor of channel c is judged against c's state when it reaches the
classify stage (P1). With d = sequence - expected, taken modulo 2^32 as a
signed number:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - d
     - head held
     - class and action
   * - negative
     - either
     - duplicate: dropped, counted
   * - 0
     - clear
     - in order: sent, expected + 1
   * - 0
     - set
     - duplicate (the held copy is the expected descriptor)
   * - 1 to 15
     - either
     - early: held in slot sequence[3:0], or a duplicate if that slot is
       already occupied
   * - 16
     - clear
     - early: held in slot sequence[3:0], the expected sequence's own slot
   * - 16
     - set
     - wait: replayed behind the drain, no gap
   * - above 16
     - set
     - wait: replayed behind the drain, no gap
   * - above 16
     - clear
     - out of window: a gap is declared at once (Gap declaration)

Reorder window and head-held bit
--------------------------------

Each channel has 16 reorder slots, one 64-bit word each. Slot i holds the
early descriptor whose sequence[3:0] is i. An occupancy map of 16 bits tells
which slots are full. Because a descriptor 16 ahead uses the expected
sequence's own slot, a per-channel head-held bit tells the two apart: it is
set when the expected sequence moves onto an occupied slot, meaning that the
expected descriptor itself is held. While it is set, d = 0 is a duplicate and
any d of 16 or more waits (review case R16: a full window that starts to drain must not declare a
gap).

Reorder words live in ``NUM_CHANNELS`` / 8 banks of 128 words. Channel c uses
bank c / 8, words (c mod 8) x 16 + slot.

Drains
------

When the expected sequence moves onto an occupied slot, the head-held bit and
the channel's drain flag are raised. A drain is an internal operation: it
reads the slot of the expected sequence, sends the held descriptor, clears
the slot and moves the expected sequence on by one. If the next slot is also
full the head-held bit and the drain flag stay raised, otherwise both are
cleared. A drain that finds the head-held bit clear does nothing (a bubble)
and clears the flag.

Pending flags are cleared only when their operation commits in P1. An
internal operation that is squashed by a replay is therefore issued again,
and a surplus one commits as a bubble.

Timeouts and the head-hole time
-------------------------------

A channel that holds descriptors while its expected sequence is not held has
a hole at the head. The time at which the current head hole opened is kept
per channel, in ticks. It is restarted whenever the expected sequence moves
while descriptors stay held and the new expected sequence is not held (the
first early descriptor into an empty window, a drain that stops, or an in-order
descriptor that fills a hole below another). A timeout therefore always
measures the hole now at the head (review case R9).

Ticks come from ``clk_ref``: one tick per ``clk_ref`` cycle (6.4 ns). The
gap arbiter visits one channel per cycle in turn. It raises the channel's gap
flag when the channel has a head hole, ``TIMEOUT`` is not zero, and the time
since the hole opened is at least ``TIMEOUT`` ticks. A timeout is declared,
its gap operation committing in P1 four cycles before the gap event is
sampled on ``egr_desc``, up to ``NUM_CHANNELS`` + 8 cycles after it expires,
and 3 cycles later for each timeout of another channel that is declared in
that time.

The start is kept modulo 2^16 ticks, with two flags per channel that the
scan sets once the hole's age has passed 2^15 and 2^16 ticks. The scan
visits each channel many times in 2^15 ticks, so neither flag is missed. A
hole that has reached ``TIMEOUT`` ticks therefore counts as expired at any
age, in the scan and in the P1 re-check alike, until it ends or ``TIMEOUT``
changes. A restart clears both flags.

Gap declaration
---------------

A gap is declared by a timeout gap operation or by an out-of-window
descriptor. In both cases the channel becomes gapped, its gap number goes up
by one (modulo 256), a gap event is sent on ``egr_desc`` in the lane position
of the operation that declared it, the channel's set flag is raised, and
``GAPS`` counts it. A channel that is already gapped can be gapped again; its
event carries the new gap number.

A timeout gap operation re-checks in P1 that the channel still has a head
hole and that its timeout has still expired. If not, it clears the gap flag
and commits as a bubble (review case R17). Otherwise the expected
sequence moves to the lowest held descriptor, and the head-held bit and the
drain flag are raised.

An out-of-window descriptor (d above 16, head-held clear) declares a gap.

* With an empty window, the expected sequence is set to the descriptor's own
  sequence and the descriptor is replayed. It commits in order behind its gap
  event, since the lane takes one item per cycle.
* With descriptors held, the expected sequence moves to the lowest held
  descriptor, the drain flag is raised, and the channel enters skip mode with
  the descriptor's sequence as its target. The descriptor itself is replayed.
  In skip mode, each drain moves the expected sequence to the next held
  descriptor, skipping holes, and the last one moves it to the target, which
  ends skip mode. A descriptor held at or beyond the target (one that
  arrived during skip mode) ends skip mode at the target as well; it stays
  held and is drained in its turn. The replayed descriptor then commits in
  order (review case R4). One channel at a time can be in skip mode; an
  out-of-window descriptor of another channel meanwhile waits (it is
  replayed) without declaring anything.

The first missing sequence in the gap event is the expected sequence at the
moment the gap was declared.

Replay and squash
-----------------

Each port FIFO holds eight entries, and its ready output is high while an
entry is free. Port FIFO entries are removed only when their operation
commits in P1, or when the merge drops them. A descriptor that waits is
replayed: the operations behind it in I1 and P0 are squashed and each port
FIFO is read again from its oldest uncommitted entry. The same happens to the
operation behind any operation that moves its channel's expected sequence by
more than one (a gap, a skip drain, a configuration write), if it is of the
same channel, because the P1 to P0 bypass covers only a change of 0 or 1. If
that operation is an internal one, it is squashed alone and the port FIFOs
are not read again. After a replay both head registers are loaded again, with
their flags, so neither FIFO has a head in the next cycle.

Internal operations come from per-channel flags, so a replay never loses
them (review case R7). A replay behind a drain always makes progress, since
the merge serves internal operations first. A timeout gap operation directly
behind an update of its own channel is not judged in P1, because its expiry
was computed before that update. Its flag stays raised, and it is issued
again.

Merge and duplicate filter
--------------------------

The merge looks at the head of each port FIFO every cycle. Each head
carries two flags: its channel's enable bit, and whether its sequence is
behind its channel's expected sequence (d negative). The flags are computed
in the cycle before the head is judged, from the channel state of that
cycle, so the channel lookup and the sequence compare are kept out of the
single-cycle loop from the head register through the arbitration back to
itself.

In every cycle each FIFO computes the flags of both candidates for its next
head: the current head, whose flags are therefore renewed every cycle while
it waits, and the entry after it. Both pairs of flags are registered, and
the retire of that cycle, registered beside them, picks one pair in the next
cycle. One expected-sequence lookup serves the entry after the head. The
head's behind flag is renewed from the state write of the last edge, which
is the only change of the channel state since the flag was taken; a head
reloaded after a replay, or loaded from the port, is not valid in its first
cycle and takes the lookup then. Flags are computed from stored words only. The port's word arrives
450 ps into its cycle, too late for the lookup, so a head that is loaded
straight from the port (its FIFO was empty) has no flags in its first
cycle and waits there. This wait is the one cycle that the pipeline table
shows between I0 and I1.

P0 reads the channel state through the write-back forwarding and the P1 to
P0 bypass, so it sees every commit. The flags read the stored state alone.

The channel state that the flags are computed from is written from the
write-back register, one edge after the P1 commit. A head judged in cycle n
therefore carries the enable bit and expected sequence of cycle n - 1, which
include the commits of every operation that is in P4 or later in cycle n.
The commits of the two operations in P2 and P3 are not included. The flags
and the terms below apply to descriptors only, and the compares take the
channel and sequence (bits [63:26]). A descriptor at the head whose enable
flag is clear is dropped and counted as disabled, which includes every
channel number of ``NUM_CHANNELS`` or more. Otherwise the merge drops a head
as a duplicate, without a pipeline slot, when any of the following holds:

* its flag says that it is behind,
* its channel and sequence equal those of a descriptor in P0 or P1,
* its channel and sequence equal those of a descriptor in P2 or P3 that
  committed in P1,
* it equals the head issued from the other port in the same cycle.

A descriptor that P1 replays is not compared in P2 and P3. Its entry is read
again, and two cycles after the replay it would be at the head and be
dropped as a copy of itself.

A feed A head that is dropped against a feed B descriptor in I1, P0 or P1
that has not committed relies on that copy. If a replay sends the copy back
to its FIFO, the merge issues no configuration packet from feed A until
feed B has judged every entry that it held at the replay. The message is
thus judged ahead of every register write and read behind its feed A copy.
Feed B descriptors are issued meanwhile, and a waiting write does not stall
them.

A head that the older expected sequence puts behind is dropped, even where a
large move in P2 or P3 (an out-of-window arrival or a skip drain) would class
it otherwise. The in-flight compare covers the descriptors that have
committed since. The one exception is a register write, which can move the expected sequence
back and change the enable bit. While a register write is at the head of
feed A or in P0, P1, P2 or P3, the merge therefore neither filters nor
issues any descriptor (review case R15). The state holds the write's value
from the cycle in which the write is in P3, so the flags that judge heads
in the next cycle include it. The merge retires at most one head of each
feed per cycle: at most one of the two is issued, and either or both can
be dropped in the same cycle. A configuration packet at the head of feed A
is never dropped by the filter. A type 15 item on feed B is dropped and
counted in ``FEED_B_CONFIG_DROPS`` whatever its channel bits, except while
a register write stalls the merge.

A copy is not caught by these terms when a drain or a gap in P0 to P3
moves its channel past it, or when its first copy was held early and has
left P3. It is issued and dropped in P1 as a duplicate, which costs a
pipeline slot. When both lines carry the same messages in order, the second
copy of each reaches the merge in the same cycle as the first, while the
first is in P0 to P3, or after the first's commit has reached the flags, so
it never takes a slot.

Among what is left, internal operations go first (timeout gaps, then
drains, the drains of skip mode included), then feed A and feed B in fair
round-robin. The round-robin pointer favours feed A after a reset. After
every cycle in which a feed item (a descriptor or a configuration packet)
is issued and P1 does not replay, it favours the feed that did not issue
it, whether or not the pointer favoured the issuing feed in that cycle.
The feeds' drop counters count each drop when it is made, so an entry that is
dropped, replayed and dropped again is counted twice. An entry dropped while
nothing of its feed is in P0 or P1 leaves its FIFO at once, in a replay
cycle too, so it is counted once.

Gap flags and walk order
------------------------

Each channel has a set flag and a clear flag. The walker serves every pending
clear before any pending set, and serves clears and sets each in round-robin
order by channel, with a pointer for each kind. After a reset each kind
starts from the lowest pending channel. A walk takes its flag when it starts. A walk that has started
always runs to its end.

A snapshot report (opcode 4) is applied only if its channel is gapped and its
gap number is the channel's latest. It then, in one commit:

* ends the gapped state of the channel,
* raises the channel's clear flag,
* cancels the channel's own pending set flag (review case R13: two
  close reports must not leave a recovered channel stale),
* raises the set flag of every other channel that is still gapped, because an
  instrument can sit on four channels and the clear would otherwise remove a
  bit that another gap still needs (review case R3).

A report with an older gap number, for a channel that is not gapped, or for
channel ``NUM_CHANNELS`` or above, is ignored, answered with accepted 0 and counted (review case R14: an
old snapshot must not clear a newer gap).

Invalidation walker
-------------------

A walk of channel c reads c's membership list, starting at word
``MEMBERSHIP`` [9:0] and running for ``MEMBERSHIP`` [26:16] words (wrapping
after word 1023), one word per cycle. Each word holds four slots; slot k
holds an instrument whose bits [1:0] are k, stored as {valid,
instrument[11:2]}. For every word the walker sends one item on ``egr_inv``
(op 1 for a set walk, 0 for a clear walk) and writes the valid slots into the
four stale-bitmap banks, slot k into bank k.

A list of 1,024 instruments spread evenly over the four banks is 256 words
and walks in 256 cycles. Its last invalidate leaves within 300 cycles of its
gap event when no other walk is queued (Pipeline and latency gives the
count). A list whose instruments are unevenly spread needs more words and
walks at the same one word per cycle, so the 300-cycle bound is stated only
for lists of at most 256 words (review case R10).

Stale bitmap and tagging
------------------------

Bank k of the stale bitmap holds the instruments whose bits [1:0] are k, as 32
words of 32 bits: word instrument[11:7], bit instrument[6:2]. A walk sets or
clears single bits through the write mask, without a read.

A descriptor leaves tagged (kind 2) when any of these holds at its lookup:

* its instrument's bit is set,
* its own channel is gapped,
* a set or clear flag is raised or a walk is running,
* a bitmap write happened within the last cycles before its bitmap read,
  as many as separate a write from a read that sees it.

The lookup uses the lane item, so a drained descriptor is looked up like any
other (review case R1). The rule is defined in lane order: after a gap event
has left on ``egr_desc``, no descriptor for an instrument on that channel
leaves untagged until the channel's clear walk, and the set walks raised with
it, have finished. This holds because the set flag is raised in the same
commit that sends the gap event, and every descriptor behind it in the lane
is looked up after that commit.

Configuration
-------------

Configuration packets arrive in-band on feed A (type 15). Register writes,
register reads and snapshot reports go through the pipeline like descriptors,
so their effects and responses keep feed A order. Membership writes go to a
two-entry buffer outside the pipeline, which writes its bank in any cycle
that the walker does not read that bank. Feed A is held only while the buffer
is full. A packet with an undefined opcode is dropped and counted.

A write of ``EXPECTED`` sets the expected sequence and empties the channel's
reorder window: the occupancy map, the head-held bit, the drain flag and skip
mode are cleared, and held descriptors are discarded. The gapped state and
the walk flags are not changed.

Resets
------

Each reset is synchronized in its own clock domain: it asserts at once and
is released two edges of its clock after the pin rises. ``test_mode`` passes
the pin straight through for scan.

Core reset
~~~~~~~~~~

``core_rst_n`` resets everything in the ``clk_core`` domain. Both ready
outputs fall at once, as the pin falls, because they are gated by the
synchronizer's output. The port FIFOs are emptied, every channel returns to
idle and disabled, the gap queue is emptied and the registers and counters
are cleared. After release the whole stale bitmap is cleared, one word of
every bank per cycle for 32 cycles, while both ready outputs stay low.
Counting the rising edges of ``clk_core`` from the first one after the pin
rises, the synchronizer releases at edge 2, the clear takes edges 3 to 34,
and ready is high after edge 35, so the first transfer can take place at
edge 36. Both lanes are idle from the first clock edge after the reset is
applied until the first item after it. The membership memory keeps its
contents but is unused until a channel is configured again.
The tick counter is cleared with the other core registers and counts on
from zero (it can count one tick as the reset ends), since ``clk_ref``'s
domain is not touched.

Reference reset
~~~~~~~~~~~~~~~

``ref_rst_n`` resets the ``clk_ref`` domain alone. The tick source stops, so
the tick counter holds (after at most one tick as the reset is applied), the
timeouts pause and no timeout gap is declared for that time. Descriptors flow
as usual. The ticks resume when the reset is released. If ``clk_ref`` stops,
``TICKS`` holds and no timeout is declared.

Pipeline and latency
--------------------

Every operation passes through one in-order pipeline, so the channel state
has a single writer (P1) and the descriptor lane carries at most one item per
cycle without an egress arbiter.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - stage
     - ends at edge
     - work
   * - I0
     - 0
     - the input cycle: the port is written straight into its FIFO, and
       into the head register when the FIFO is empty
   * - (flags)
     - 1
     - a head loaded from the port gets its enable and behind flags; a head
       taken from the FIFO got them in the cycle before
   * - I1
     - 2
     - merge: duplicate filter on both heads from their flags and the
       descriptors in P0 to P3, internal operations first, round-robin
       between the feeds, configuration decode
   * - P0
     - 3
     - read the channel state, compute d for both bypass cases
   * - P1
     - 4
     - classify, update the channel state, reorder bank read or write
   * - P2
     - 5
     - register the reorder read; the lane item is complete
   * - P3
     - 6
     - stale-bitmap read address from the lane item's instrument
   * - P4
     - 7
     - select the stale bit, tag, format into the ``egr_desc`` register

An in-order descriptor without contention is sampled at edge 0 and is
loaded into the ``egr_desc`` register at edge 7, so the book builder samples
it at edge 8. The in-order latency is counted in edges from the one that
samples the descriptor at the input to the one at which it is sampled at the
output: 8 cycles, against the specification's bound of 9. The flag cycle
costs one cycle of latency and no throughput, because a head taken from a
FIFO that holds more than one entry has its flags already.

Floorplan and clocking
----------------------

``NUM_CHANNELS`` is 48. The same RTL synthesizes to 42,756 cells at 40
channels, 47,398 at 48 and 53,287 at 56, and placement adds about 1%, so 48
channels (47,835 placed cells) is the size nearest the planned 48,000.

The outline was fixed at RTL freeze from the first routed database, which
held 7,840.8 um2 of cells (taps, scan, the tree, repair and hold buffers
included) and 5,384.4 um2 of macros, 13,225.2 um2 in all. At 52%
utilization the core must be 25,433 um2, and with a core margin of 2.16 um
on every side a 1.4 to 1 die of 139.0 x 194.6 um gives it. The die is drawn
in steps of 1.35 x 1.89 um, 25 and 7 site widths and row heights, so the
outline stays at 1.4 to 1 exactly and every edge sits on the site and row
grid: 103 steps give 139.05 x 194.67 um (27,069 um2), a core of 134.73 x
190.35 um (25,646 um2) and 51.6% for the first routed database's area.
Closure changes the cell area, and the utilization is measured on every
run rather than the die recomputed.

Data flows west to east through the middle band. The six reorder banks stand
in the west half, four in the north band and two in the south band, and the
four membership banks in the east half, one pair north and one pair south.
Every macro has its pins on its left edge, so the banks stand in back-to-back
pairs (N and FN) with their pins facing vertical channels of 18 um: 2 um
halos on each side leave 14 um of rows, the least that still gets taps. No
macro is turned by 90 degrees, which would take its M4 pins off the track
grid. The four stale-bitmap banks form a 2 x 2 back-to-back group beside the
tagger, 18 um in from the east edge so that the lane pins keep a channel.
Macros stacked in one column stand 1 um apart, because their first and last
pins lie 48 nm and 216 nm from the edge and a wire leaving them must not run
beside the next macro's obstruction. Channels beside macro pins hold at most
half their area in cells.

Feed pins are on the west edge and lane pins on the east edge, both in the
middle band, alternating on M4 and M6. Clocks, resets and scan are on the
south edge on M5, with ``clk_core`` at the middle. The power grid has M1 and
M2 rails, M5 and M6 straps, M5 straps over every macro down to its M4 supply
pins, and M7 straps that are the block's supply pins. The SRAMs get an M5
strap pair every 2.7 um. The register files of the stale bitmap are only
6.08 um wide, so they get a pair every 0.864 um: with one or two straps each,
their 0.5 mW dropped 17 to 33 mV in sign-off run 1, against a 3% budget of
21 mV. Signals route on M1 to M7.

``clk_core`` is built as one tree from its south pin. The tree uses LVT
buffers (BUFx4 to BUFx12) and is estimated and routed on M4 and above. A
BUFx12 beside the pin drives the roots, which stand near the middle of the
core. The SRAM clock pins are taken off the net while the tree is built, so
that the SRAMs are clocked with the registers around them rather than by a
macro tree of their own. Each macro clock pin loads 25 fF, as much as fifty
flops, so each then gets a BUFx8 leaf of its own beside the pin, fed from the
parent of the nearest register leaf. Sharing a register leaf took that
leaf's clock slew to 86 ps at TT in sign-off run 1 (the limit is 60 ps). ``clk_ref`` clocks only the timebase toggle flop and its reset
synchronizer.

Each channel's registers and the walker's share one clock gate in the RTL,
but the registers behind a gate are spread over the whole core. Before the
tree is built, every gate is split into one ICGx2 for each group of about 12
of its registers, grouped by location, and each is placed at the middle of
its group (49 gates become about 150). All clock gates take their test
enable from ``test_mode``, which is static during tests, so that scan
enable drives only the scan flops. ``test_mode`` gets its own buffer tree
after the clock tree is built. A channel's clock gate is the only write
enable of its registers, so with ``test_mode`` high every channel register
loads at every edge from P1, and descriptor traffic is not defined in test
mode. Register reads and the core reset are, and the bench's
``reset_bypass`` run uses only those.

Scan uses 16 chains stitched by location: chains 0 to 14 hold the
``clk_core`` flops, and chain 15 holds the ``clk_ref`` toggle flop alone, so
no chain crosses between the clocks and none ends on a synchronizer's first
stage.

The clock targets are a skew of at most 100 ps and an insertion delay of at
most 450 ps at SS, between every register and SRAM clock pin of
``clk_core``, measured on the routed database. On the first global-routed
database the registers are reached from 320 to 417 ps at SS (96.6 ps of
skew) and the SRAM clock pins from 381 to 448 ps. The gated registers come
about 35 ps ahead of the others.

Protocol models
---------------

Two Murphi models in model/ check the ordering and tagging rules of this
specification. ``make model`` translates them with rumur, compiles each
checker with ``-O2 -mcx16`` and runs it on four threads. Both are cut to the
smallest size at which requests collide: two channels, a reorder window of two
slots (d = 2 stands for d = 16), sequence numbers modulo 16, gap numbers
modulo 4, and one instrument on the one-word membership list of both
channels. After every step each channel's numbers are rotated so that its
expected sequence and gap number are 0, and late copies and old reports are
folded onto one value each. In the pipeline model only the copies behind the
expected sequence of the step before are folded, since its filter tells the
others apart. The models behave alike under these maps, so this only merges
equivalent states.

An observer in the place of the host and the book builder reads the lane in
lane order and treats every item that its state does not expect as an error.
Both models check the following.

* Each channel's descriptors leave once and in sequence order.
* Sequence numbers are skipped only inside a declared gap, from a gap event
  to the descriptor that closes it (the out-of-window arrival, or the lowest
  held descriptor after a timeout). A gap event starts at the next sequence
  not yet sent and carries the next gap number.
* A snapshot response is accepted exactly when its report carries the gap
  number of the channel's latest gap event and no accepted report has
  followed that event.
* The tagging rule holds in lane order. A set walk that a report cancels
  before it starts counts as finished.
* No reachable state has only itself as a successor.

The message model takes one whole operation per step (an arrival from line A
or B, a drain, a timeout gap, a snapshot report, or the start or bitmap write
of a walk). A line delivers a copy of any sequence from the expected one to
three ahead, which covers losses on one line or both, skew and duplicates.
A timeout can expire whenever there is a head hole. The host reports the
latest gap number it has seen through a one-entry queue, so a report that a
new gap event overtakes arrives late with an old number.

The pipeline model takes one clock edge per step, with the port FIFOs and the
state of each entry, the merge with its filter and round-robin pointer, P0 to
P4, the channel table with its pending flags, the walker and the stale bit.
The model writes the channel table at the P1 commit, without the RTL's
write-back register, so its merge sees every commit one cycle earlier than
the RTL's. Its filter keeps a lag of one cycle behind that table. A head is
judged against the expected sequence of the step before, and compared with
the descriptors in P0 and P1 and with the descriptor that committed in the
step before, which stands in for P2 and P3.

The pipeline model also checks that P1 never judges an operation against an
expected sequence that has moved by more than one since its P0 read, and
that the merge drops a descriptor only while its message has been passed,
is held, or has another copy in a port FIFO. A livelock is reported when an
entry of one port is replayed for the fourth time with no entry of that port
committed or dropped in between. Run with a replayed descriptor taken as
committed, the model finds a drop with no copy left after 250 states: a
descriptor out of window is replayed behind its gap event and dropped as its
own copy.

The figures below come from one run of ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - model
     - states
     - rules fired
     - run time
     - result
   * - messages
     - 15,041,988
     - 96,741,054
     - 166 s
     - no error, every cover point reached
   * - pipeline
     - 4,346,631
     - 19,326,580
     - 124 s
     - no error, every cover point reached

Neither model covers register writes, so the expected-sequence write and the
merge stall of review case R15 are not checked. Membership writes, register
reads, disabled channels, resets, the tick counter and walks longer than one
word are left out too, and so is the flag cycle of a head loaded straight
from the port, which only delays a head by one cycle. In the message model
channel 1 arrives on line B only and never on the expected sequence's own
slot. In the pipeline model at most one transfer arrives per cycle, feed A
has a two-entry FIFO and feed B a one-entry FIFO, channel 1 arrives on feed B
only and either in order or out of window, and only channel 0 times out.
The pipeline model serves pending clears lowest channel first.
These cuts keep each run under five minutes.

Decisions
~~~~~~~~~

Where this specification leaves a detail open, the models assume the
following, and the RTL must agree.

#. P1 takes every field of the channel state other than the expected
   sequence through the bypass. Only the sequence comparison is prepared in
   P0.
#. In a cycle in which P1 replays, I1 issues nothing and its round-robin
   pointer holds, but its filter still drops, unless a register write
   stalls the merge.
#. A dropped entry behind an issued one stays in its FIFO until the entries
   ahead of it commit, and after a replay it is read and dropped again.
#. A flag that P1 raises at the edge at which the walker takes it stays
   raised.
#. A walk takes its flag at the edge before its membership read, and writes
   the bitmap and sends its invalidate one cycle later. A bitmap read issued
   in a later cycle than the write sees it. A longer walker pipeline is as
   safe if the tagger counts each of its stages as a running walk.
#. The tagger samples the flags, the running walk and the gapped state in P4,
   the latest point it can. The recent-write term must then include a write
   in the cycle of the P3 read (finding 3). Sampling them in P3 covers that
   write through the running walk.
#. Internal operations of one kind are served lowest channel first.
#. A timeout gap operation is directly behind an update of its channel when
   the operation that committed in P1 one cycle earlier changed that
   channel's expected sequence, occupancy map or head-held bit.

Findings
~~~~~~~~

Each finding has a bench case among the stimulus files in tests/cases.

1. The message model, run with skip mode as first written (each skip drain
   moves to the next held descriptor and the last one to the target), sends
   a descriptor twice. With the expected sequence at 100, A's 102 is held in
   the slot of 100. A's 103 is out of window: the gap event starts at 100,
   the expected sequence moves to 102 and skip mode starts with target 103.
   The replayed 103 is one ahead of 102 and is held. The drain of 102 moves
   to 103, and the drain of 103 finds nothing else held and sets the expected
   sequence to the target, 103, which has just left. B's copy of 103 is then
   in order and leaves again. With sixteen
   slots the same happens to 1000 expected, 1010 held and 1020 arriving.
   Gap declaration now ends skip mode at a held descriptor at or beyond the
   target, and both models pass with it. The pipeline model passes with the
   first text too, because the drain flag stays raised for the whole of skip
   mode and internal operations go first, so no descriptor reaches P1 while
   its channel skips. Bench case: skip_target_held.

2. The pipeline model, run without the squash behind a move of more than one,
   judges an operation against a stale expected sequence. Counting cycles
   from the first transfer, with 100 expected:

   * cycles 1 to 5: B's 100 leaves in order and A's 102 is held;
   * cycle 8: B's 104 commits out of window, the gap event starts at 101, the
     expected sequence moves to 102 and skip mode starts with target 104;
   * cycle 14: the drain of 102 moves the expected sequence from 102 to 104
     while a second drain of the channel, issued before the flag cleared,
     is in P0;
   * cycle 15: that drain reaches P1 with comparisons for 102 and 103 only.

   Bench case: gap_held_window, whose last skip drain moves the expected
   sequence from 1006 to 1040, with B's 1041 one cycle behind A's 1040.

3. The pipeline model, run with a recent-write term that leaves out a write
   in the cycle of the P3 read, lets a descriptor leave untagged behind a gap
   event:

   * cycle n: the timeout gap of channel 0 commits and raises the set flag;
   * cycle n + 1: a channel 1 descriptor of the shared instrument commits,
     and the walker takes the flag;
   * cycle n + 2: the walker reads the membership word;
   * cycle n + 3: the walker writes the stale bit, and the descriptor's P3
     read misses it;
   * cycle n + 4: in P4 no flag is raised, no walk runs and channel 1 is not
     gapped.

   Bench case: walk_write_lookup, in which channel 15 carries the instrument
   of channel 14's list in every cycle around channel 14's set walk.
