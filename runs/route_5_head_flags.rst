Route run 5: the revised I1 merge
=================================

Route run 5 is the first run of the revised I1 merge (commit a4d88fb's
RTL) with route run 4's flow (commit 70e77a2), from synthesis to global
routing on 4 threads. Detailed routing ran from its global-routed database
on 10 threads and ended clean; the sign-off of its database is in
:doc:`signoff_2_revised_merge`.

Cause
-----

Setup at SS missed by 90.8 ps in sign-off run 1. Of the failing endpoints
at global route in route run 2, 141 of 227 start at a FIFO head register:
each head reloads on the retire of the merge decision, and the decision
needs the head's channel state (a 48-to-1 lookup of 32 bits across the
core) and a 32-bit compare, all in one cycle. The revision computes each
head's enable and behind flags a cycle earlier.

Two trials failed on the way, both on one database each:

.. list-table::
   :header-rows: 1

   * - RTL
     - worst path
     - slack at SS
   * - flags of both candidates picked by the retire, then registered
       (commit 70bd963)
     - seqwin.forward_delta through P1, the retire and a lookup to
       fifo_a.head_behind: synthesis shared one lookup between the two
       candidates and put the retire back in front of it
     - -339.8 ps after setup repair, placement estimate; -117.7 ps at
       synthesis
   * - both candidates' flags registered, picked by the registered retire
     - feed_a_desc[59] to fifo_a.step_behind_q: a head loaded from the
       port is looked up in its input cycle, which starts 450 ps late
     - -175.2 ps at synthesis

Fix
---

Both candidates' flags are registered and the registered retire picks
them (the lookup cannot be shared), and flags are computed from stored
words only, so a head loaded straight from the port waits one cycle for
its flags. At synthesis, without wires, the flag paths then had +165 ps
and the retire loop +270 ps. The wait costs one cycle of in-order latency
(8 of the 9 allowed) and no throughput (1,000 per kcycle on the bench).

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - route run 4 (old merge)
     - route run 5
   * - synthesized cells, area (um2, macros included)
     - 47,398, 11,541.6
     - 53,214, 12,117.3
   * - setup repair, ideal clocks (WNS / TNS)
     - -75.1 ps / -9.35 ns
     - +0.1 ps / 0
   * - after the tree, before its repair
     - -119.6 ps / -20.0 ns
     - -155.0 ps / -38.2 ns
   * - after the tree and its repair (hold at FF)
     - -103.9 ps / -11.8 ns (+7.7 ps)
     - -17.2 ps / -0.05 ns (+8.8 ps)
   * - global route, before its repair
     - -127.2 ps
     - -32.9 ps
   * - global route, after its repair (hold at FF)
     - -111.0 ps / -12.0 ns (+5.8 ps)
     - -24.3 ps / -0.06 ns (+0.1 ps)
   * - overflow
     - 0
     - 0
   * - area after the tree repair (um2), utilization of the core
     - 13,329, 52.0%
     - 13,987, 54.5%
   * - area after global routing and its repair
     - 13,354, 52.1%
     - 14,000, 54.6%
   * - global route wire length, hold buffers added there
     - 589,146 um, 223
     - 658,475 um, 116

With the tree in, the worst paths before repair ran from the core reset
synchronizer through the synchronous-reset fanout to the enables of the
clock gates, whose clocks arrive 140 ps ahead of the registers' (the gates
hang on a shallow tree of their own). Repair on the tree closed them. The
worst paths left after it are the flag lookups themselves (head_index to
step_behind_q, -17.2 ps), and global routing took 16 ps more.

Detailed routing
----------------

The first iteration took 35 minutes on 10 threads and left 18,927
markers, against 15,978 in route run 4 with the old merge; M2 end-of-line
keep-out leads again (6,228)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    206      0    325      0
   EOL                  0    802      0    105      0    128      0     10
   Metal Spacing      374    345      0    914      0    382      0    225
   Recheck             10   3014      0   1900      0    750      0    238
   Short                0    878     29    220      9    251     45    226
   eolKeepOut           0   6228      0    401      0    619      0     84

The extra markers follow the extra cells: 12% more wire at global route
and 2.5 points more utilization. The route then converged in seven
iterations, with no marker left, in 2 h 51 min (2 h 58 min for the stage,
pin access included, 27.6 GB at its peak)::

   iteration      0       1       2     3    4    5    6
   markers   18,927   2,597   1,947    41    3    3    0
   minutes       35      47      43    21    8    6   11

Sign-off run 1's two M4 markers beside the stacked reorder SRAMs did not
come back: with 1 um between stacked macros the sign-off routing check
passes on this database.

Open
----

- Cells grew by 12% and utilization after the tree repair is 54.5%
  against the 52% of the outline (band 50 to 55%). A head that stays could
  renew its behind flag from the last state write instead of a second full
  lookup, which saved about 2,800 cells in a trial that still looked up the
  port word (it failed on the input budget); the two ideas have not been
  tried together.
- The clock gates' early clocks cost setup on their enables and show as
  the 235 ps spread between the earliest and latest clock pins.
- Detailed routing takes about three hours on 10 threads, against the
  hour aimed at. The first iteration is led by M2 end-of-line keep-out at
  cell pins; padding kept through detailed placement has not been tried.
