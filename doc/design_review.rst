KINKAJOU-GAU design review
==========================

The plan was read against the requirements by readers who had no part in it,
each working concrete cases through it step by step. R1 to R12 come from the
first reading, before any design work. R13 to R17 come from a second reading
of the plan, made without running anything. R18 to R23 come from a third
reading, of the specification's revised I1 merge (head flags computed one
cycle ahead to cut the FIFO-head loop), made from the requirements and the
specification alone. It worked 23 concrete cases (copies 0 to 8 cycles
apart, copies against drains and gaps in flight, register writes of
``EXPECTED`` and ``ENABLE`` with descriptors at both heads, both feeds full,
a core reset in mid-traffic, the first cycle after a reset, and replays with
a twin on the other feed) and found no lost, doubled or reordered
descriptor. Its findings are places where the text allowed a reading that
fails, or left an outcome open. Every finding below was found to
hold for the plan as it then stood. The fix is in the specification
(KINKAJOU-GAU specification) and the RTL, and the last column names the bench
run (``+test=`` name) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Instrument X is on channels 1 and 2 and X's bit is set by channel 1's
       walk. Channel 2's 501 (instrument X) is held and then drained. The
       bitmap was read from the operation, which a drain does not know, so
       501 left untagged.
     - serious
     - The bitmap read is issued in P3 from the lane item for every
       operation, and the tag is resolved in P4.
     - stale
   * - R2
     - Both feeds at 0.5 per cycle fill a pipeline of one operation per
       cycle. Every loss owes drains that are never worked off, and the feed
       FIFOs fill.
     - serious
     - The merge drops duplicates without a pipeline slot, and membership
       writes are buffered outside the feed A path.
     - workload
   * - R3
     - A snapshot report for channel 1 queues clear(1) behind set(20), and
       the set of 20 that must follow the clear is refused as a duplicate.
       An instrument on channels 1 and 20 ends clear while 20 is gapped.
     - serious
     - Per-channel set and clear flags, clears before sets, and a report
       raises the set flag of every gapped channel.
     - stale, message model
   * - R4
     - Both lines lose 1000 to 1039 while 1005 and 1006 are held. The
       out-of-window 1040 declares a gap, the drain stops at 1007, and the
       replay declares another gap, forever.
     - serious
     - An out-of-window gap drains the held descriptors in skip mode and
       then sets the expected sequence to the arrival's own.
     - window, pipeline model
   * - R5
     - A runs 16 ahead and holds 1001 to 1016, 1016 in the slot of the
       expected 1000. B's 1000 is dropped, or sent twice.
     - serious
     - A per-channel head-held bit tells d = 0 from d = 16.
     - window
   * - R6
     - At 56 channels, 896 reorder slots are needed against 768 in six banks.
     - serious
     - The bank count follows ``NUM_CHANNELS``, a multiple of 8.
     - synthesis at the chosen size, floorplan script
   * - R7
     - A replay on another channel squashes a drain issued from a counter,
       and the next drain commits against the wrong slot.
     - moderate
     - Drains and timeout gaps come from per-channel flags cleared only at
       commit.
     - replay, pipeline model
   * - R8
     - core_rst_n falls just after an edge, ready stays high until the next
       edge, and a descriptor is taken while the FIFO is cleared.
     - moderate
     - Ready outputs are gated by the asynchronously asserted synchronized
       reset.
     - resets, ``make reset-paths``
   * - R9
     - With two holes and a lagging line, one hole time per channel declares
       a gap at T, before the second missing descriptor arrives at 1.3 T.
     - moderate
     - The head-hole time restarts whenever the expected sequence moves
       with descriptors still held.
     - timeouts
   * - R10
     - A list of 400 instruments whose low bits are 0 needs 400 words and
       cannot walk within 300 cycles.
     - moderate
     - The bound is stated for lists of at most 256 words.
     - walk
   * - R11
     - A core sized from synthesis reaches about 58% once scan, hold buffers
       and the tree are placed.
     - moderate
     - The die is set at RTL freeze from the first routed database.
     - floorplan check in CI
   * - R12
     - The locked ``cells`` value is twice the planned size.
     - moderate
     - None: it bounds only the synthesized count, as a ceiling. The placed
       count is reported in the README.
     - synthesis
   * - R13
     - Channels 5 and 6 are gapped. Reporting 6 raises clear(6) and set(5).
       Reporting 5 ten cycles later raises clear(5), but set(5) stays, so 5's
       instruments are invalidated again after its clear and stay stale with
       no gap pending.
     - serious
     - An applied report cancels its own channel's pending set flag. A set
       walk already running finishes first.
     - stale
   * - R14
     - A report for a snapshot fetched after channel 5's first gap arrives
       after a second gap, ends the gapped state and lets descriptors of the
       second hole's instruments leave untagged.
     - serious
     - Gap events carry a per-channel gap number, and a report is applied
       only if it returns the latest one.
     - stale, message model
   * - R15
     - A configuration write moves channel 9's expected sequence back. The
       filter, still seeing the old value, drops the new session's first
       descriptors on both lines, and a false gap follows.
     - serious
     - While a register write is in I1, P0 or P1, the merge neither filters
       nor issues descriptors.
     - config
   * - R16
     - A full window starts to drain and the next arrival (d = 16 with the
       head held) is out of window, declaring a gap with nothing lost.
     - serious
     - While the head is held, an arrival at d of 16 or more waits for the
       drain (replay) instead of declaring a gap.
     - window, pipeline model
   * - R17
     - A timeout raises the gap flag as the missing descriptor commits. The
       gap operation then commits with no hole at the head.
     - moderate
     - A timeout gap operation re-checks the head hole and the timeout in
       P1, and commits as a bubble if either is gone.
     - timeouts, pipeline model
   * - R18
     - Read with one channel state array for P0 and the flags, written from
       the write-back register, descriptors 100, 101 and 102 of one channel
       on consecutive cycles leave 102 judged against 101 in P1.
     - moderate
     - The specification states that P0 reads through the write-back
       forwarding and the P1 to P0 bypass, and the flags the stored state.
     - fill
   * - R19
     - Read with a waiting head keeping the flags it was loaded with,
       descriptor 60 behind an ``EXPECTED`` write of 50 (old value 100) is
       dropped as behind after the stall and lost.
     - moderate
     - The flags of the current head are computed again every cycle.
     - config, resets
   * - R20
     - In a replay cycle with a register write in P0, the replay decision
       let the filter drop on the old expected sequence while the write stall
       forbids it, so ``DUPLICATES`` was open by one.
     - minor
     - The filter does not drop while a register write stalls the merge,
       in a replay cycle too.
     - config
   * - R21
     - Read literally, the flags applied to every head: the first
       ``CONTROL`` write after a reset reads as a descriptor of disabled
       channel 8 and is dropped, and a feed B descriptor equal in bits
       [63:26] to a snapshot report is dropped.
     - minor
     - The flags and the filter terms apply to descriptors only and compare
       bits [63:26]; feed B's type 15 items and channels of 48 or more are
       stated.
     - config, resets
   * - R22
     - Descriptor 0 of a disabled channel on both feeds in the same cycle:
       the text allowed one drop per cycle or two, so the disabled count
       moved at one edge or at two.
     - minor
     - Both heads can be dropped in the same cycle.
     - config, resets
   * - R23
     - The round-robin pointer had no reset value or update rule, so the lane
       timing of two feeds carrying alternate sequences of one channel was
       open.
     - minor
     - The pointer favours feed A after a reset and flips after every cycle
       in which a feed item is issued without a replay.
     - fill
