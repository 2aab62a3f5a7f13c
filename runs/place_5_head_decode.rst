Placement run 5: channel fields decoded ahead of the FIFO heads
===============================================================

Every failing setup path of route run 2 that starts at a FIFO head starts
at a channel bit (``fifo_a.head_data[60]``, ``fifo_b.head_data[62]``):
the merge decodes the head's channel to one-hot, looks up the channel's
expected sequence and enable, compares, arbitrates and retires, and the
retire selects the next head. The trial moved the 6-to-48 decode of both
channel fields (descriptor channel and configuration channel) ahead of the
head register, as two one-hot registers per FIFO loaded beside the head
from the same two candidates. The bench passed on it (15 of 15) and
synthesis gave 48,166 cells against 47,398.

It was run from synthesis to the timing stage on the flow of commit
e46fa43 and stopped there; the RTL change was not kept.

.. list-table::
   :header-rows: 1

   * - stage
     - route run 2 WNS / TNS
     - run 5 WNS / TNS
   * - detailed placement
     - -176.8 ps / -31.9 ns
     - -177.5 ps / -46.6 ns
   * - setup repair, ideal clocks
     - -48.7 ps / -3.6 ns
     - -59.5 ps / -10.3 ns

The decode left the path, but the retire now selects 64 head bits and 96
one-hot bits in each FIFO, and its larger fanout took back more than the
decode gave: the worst paths run from ``fifo_a.head_channel[46]`` to the
one-hot registers of the other FIFO. A fix has to take the retire itself,
or the lookup and compare before it, out of the single-cycle loop from the
head register back to itself.
