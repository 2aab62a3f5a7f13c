Sign-off run 3: A0 from an empty build folder
=============================================

A clone of the repository with an empty build folder built A0 from
synthesis to GDS and ran ``signoff run`` whole in both modes and the own
checks. It ended::

   SIGNOFF PASS gau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

How it ran
----------

The clone started at commit 66a5f07 with ``make flow-route THREADS=10``
(synthesis to detailed routing, 3 h 34 min). When detailed routing ended
the clone moved to commit 81f99a7, which adds the extraction stage, the
last repair on the routed database and the emptied pending list, and ran
``make signoff THREADS=10 RECORD=1`` (39 min: the stages after detailed
routing, GDS, the whole command in 18 minutes, and the own checks). The
run took 4 h 13 min in all. The content checksums of the stages'
inputs left the stages up to detailed routing as built, since none of
their inputs differ between the two commits; the stages after it were
built at 81f99a7. The lock beside the clone was compared (2 of 2 items),
and the run wrote runs/signoff.csv.

Every database up to global routing was identical, byte for byte, to
route run 5's, which was built on 4 threads; detailed routing gave the
same marker count after every iteration, and the sign-off figures equal
sign-off run 2's.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - other
     - time (s)
   * - synthesis
     -
     -
     -
     - 53,200 cells
     - 209
   * - global placement, timing-driven
     -
     -
     -
     -
     - 1,925
   * - setup repair, ideal clocks
     - +0.1
     - 0
     - -6.1
     -
     - 574
   * - clock tree and its repair
     - -17.2
     - -0.05
     - 8.8
     -
     - 558
   * - global route and repair
     - -24.3
     - -0.06
     - 0.1
     - overflow 0
     - 694
   * - detailed route
     -
     -
     -
     - 0 violations in 7 iterations
     - 8,567
   * - extraction, last repair
     - +3.1
     - 0
     - -0.6
     - 52 cells to SLVT
     - 127
   * - fill, final database, extraction
     - +3.1
     - 0
     - -0.6
     -
     - 145

Slack in this table is the flow's, at SS (setup) and FF (hold). Sign-off
reads hold at FF as +0.4 ps on the same database; the flow's hold figure
includes paths that sign-off's per-corner runs time differently.

Detailed routing left 18,927, 2,597, 1,947, 41, 3, 3 and 0 markers after
iterations 0 to 6, in 30, 46, 31, 14, 6, 5 and 8 minutes (2 h 19 min for
the iterations, on a machine less loaded than in route run 5).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - setup, func
     - +3.1 ps
     - +138.6 ps
     - +207.4 ps
   * - hold, func
     - +16.2 ps
     - +9.6 ps
     - +0.4 ps
   * - setup, shift
     - +808.4 ps
     - +862.2 ps
     - +892.4 ps
   * - hold, shift
     - +16.2 ps
     - +9.6 ps
     - +0.4 ps

IR drop is 2.05% on VDD and 1.99% on VSS (14.3 mV worst), the worst clock
pin slew at TT 35.4 ps, power at TT on the workload 91.6 mW (macros 68.6
mW). DRC judged no marker on 56 of the die's 280 windows, LVS traced the
GDS to the cells' pins, and the router left no violation. Gate-level
simulation passed 22 of 22 tests, mutants 30 of 30 and 20 of 20, coverage
100% of lines and 99.6% of branches, and the goals 1,000 descriptors per
kcycle, 8 cycles of in-order latency and 257 cycles for a 1,024-entry
walk.

The worst setup path at SS ends at the behind flag of FIFO B's staying
head, through the flag's channel lookup and sequence compare: 26 stages,
18 of them SLVT after the last repair (abridged)::

   Startpoint: _96434_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: fifo_b.stay_behind_q$_DFF_P_
      0.3645 ^ _96434_/CLK (SDFHx1_ASAP7_75t_SL)
      0.4212 ^ _96434_/QN (SDFHx1_ASAP7_75t_SL)
      0.4957 ^ place20444/Y (BUFx6f_ASAP7_75t_SL)
      0.6238 v _63437_/Y (OR3x1_ASAP7_75t_R)
      0.7679 ^ place13679/Y (BUFx6f_ASAP7_75t_L)
      0.9120 ^ _77730_/Y (AND5x1_ASAP7_75t_R)
      1.0734 ^ _77784_/Y (MAJx2_ASAP7_75t_SL)
      1.2846 v fifo_b.stay_behind_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
              1.2846   data arrival time
     -0.0300    1.2854   clock uncertainty
      0.0207    1.3061   clock reconvergence pessimism
     -0.0184    1.2877   library setup time
              0.0031   slack (MET)

The worst hold path at FF is a scan input fed from a register behind a
clock gate, whose clock arrives 51 ps ahead of the capturing register's (abridged)::

   Startpoint: registers.channel[4].channel_len[8]$_SDFFE_PN0P_
   Endpoint: walker.egr_inv[37]$_SDFF_PN0_
      0.1784 ^ registers.channel[4].channel_len[8]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
      0.2147 v registers.channel[4].channel_len[8]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
      0.2320 v hold21786/Y (BUFx2_ASAP7_75t_R)
      0.2320 v walker.egr_inv[37]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
      0.2290 ^ walker.egr_inv[37]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
      0.0050    0.2340   clock uncertainty
     -0.0078    0.2262   clock reconvergence pessimism
      0.0053    0.2316   library hold time
              0.0004   slack (MET)

At the other corners the worst paths have room: hold at SS (+16.2 ps) is
worst from feed_b_desc[63] through its input buffer and one AO221 into
fifo_b.head_data[63], and setup at FF (+207.4 ps) from scan_en into
registers.channel[21].channel_len[6].

Own checks
----------

On the final netlist and database, each also run on its bad input, on
which it failed as it must (``make signoff`` runs them after the command):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bad input
   * - scan shift
     - 16 of 16 chains, 8,425 scan flops, 1,252 shifts
     - chains 4 and 9 with swapped scan inputs fail; a ``core_rst_n``
       pulse in mid-shift fails the reset assertion
   * - reset X-check
     - no control output unknown in 836 cycles
     - a lane flop without its reset fails
   * - utilization
     - 54.6% (target 52%, band 50 to 55%)
     - not its own case
   * - SLVT cells
     - 10.0% (5,820 of 58,400)
     - every cell SLVT fails
   * - hold buffers
     - 1.15% of cell area (1,336 buffers)
     - a limit of 0% fails
   * - clk_core skew, SS / FF
     - 55.8 / 37.4 ps
     - a 1 ps limit fails
   * - clk_core insertion at SS, registers and SRAMs
     - 305.4 to 361.2 ps, 355.1 to 369.9 ps
     - a database without a tree fails
   * - pin sides and order
     - 289 pins
     - two swapped feed pins fail

Open
----

- Setup at SS passes by 3.1 ps and hold at FF by 0.4 ps. B0 adds 10 ps of
  hold uncertainty, which the ECO has to meet.
- Utilization is 54.6% against the outline's 52%.
- Detailed routing took 2 h 19 min here and 2 h 51 min in route run 5,
  on 10 threads, against the hour aimed at.
