Release 1.2: one head-flag lookup per FIFO, A0 laid out again and B0's ECO on it
=================================================================================

Release 1.1's mends took synthesis from 53,214 to 55,637 cells (Yosys
count) and A0's final database from 54.6% to 55.8% of the core, past the
figure that release 1.0 gave for its utilization miss, and the band of the
floorplan and target checks had been widened from 55% to 57% so that they
still passed. Release 1.2 takes the band back to 50% to 55% and recovers
the area in the port FIFOs; the function of release 1.1 and its runs are
kept.

The band
--------

``scripts/targets.mk`` holds ``UTILIZATION_BAND = 50 55`` again, and
``flow/config.mk`` no longer names a band. With that band, ``make
check-targets`` on release 1.1's final database (a copy of
``6_final.odb`` of commit a8e2214) fails::

    check_targets: FAIL utilization 55.8% is outside 50% to 55%

Where the area went
-------------------

Per-stage cell area of release 1.1's A0 (taps included, fill and macros
aside), read from the stage databases of its build:

.. list-table::
   :header-rows: 1

   * - stage
     - cell area (um2)
     - of it buffers (um2)
   * - floorplan (synthesized netlist)
     - 7,349.8
     - 696.6
   * - scan swap
     - 7,972.1
     - 696.6
   * - placement repair
     - 8,374.6
     - 1,076.9
   * - clock tree
     - 8,792.4
     - 1,442.9
   * - global routing and final
     - 8,930.2
     - 1,579.2

Synthesis against release 1.0 grew by 265 um2, spread over every gate
type (OAI22 +51, NOR2 +34, DFFHQN +33, BUF +19, ...). Four trials at
placement, each in a build folder of its own on release 1.1's RTL and
judged at the placement timing repair, found no flow setting that
recovers it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - trial
     - cell area after timing repair
     - worst setup slack
   * - release 1.1's flow
     - 8,376.6 um2
     - 0.0 ps
   * - ``remove_buffers`` at the floorplan (all 9,530 of ABC's buffers)
     - 8,329.8 um2
     - 0.0 ps
   * - the same and ``-keep_resize_below_overflow 0`` in global placement
     - 8,905.3 um2 after repair
     - -1,297.6 ps after repair (stopped)
   * - ``-keep_resize_below_overflow 0`` alone
     - not reached (global placement 1,853 s)
     - -3,981.1 ps after global placement (stopped)
   * - ``ABC_AREA = 1``
     - 8,581.6 um2
     - -0.2 ps

Timing-driven global placement keeps the repair it makes at an overflow
of 0.63 (7,872 buffers in 1,391 nets once ABC's were removed), so removing
ABC's buffers is undone there, and without the kept repair the placement
repair leaves the design 1.3 ns short. ABC's area script gives 131 um2
less in synthesis and 205 um2 more after placement. A trial of ``remove_buffers`` with
release 1.1's other settings also rebuilt stages of the main build folder
by content, and was stopped in detailed routing; the final database of
release 1.1 had been copied aside before.

The lookup
----------

Each port FIFO looked up the expected sequence for both candidates of its
next head, two 48-way selections of 32 bits on the whole channel state. A
synthesis of the FIFO alone (Yosys and ABC on RVT, no buffering) gave 754
um2 with both lookups and 630 um2 with the current head's removed. The
channel state changes between two cycles only by the write of the last
edge, so the sequence window now registers that write (valid, channel,
value) and a waiting head renews its behind flag from it; one lookup
serves the entry after the head. A head reloaded after a replay, or loaded
from the port, is not valid in its first cycle, so it cannot retire then,
and it takes the lookup in that cycle. The merge's flag assertion compares
every valid head's behind flag with the channel state of the cycle before,
in every run of the bench.

Runs on the new RTL (commit 8fc2b4a): bench 16 of 16, ``make directed``
(``hole_age``, ``filter_write``, ``far_jump``), mutants 30 of 30 and 20
of 20 with the extra bench, coverage and the reference lanes, all passed.

Synthesis and CI
----------------

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - area with macros (um2)
   * - release 1.0
     - 53,214
     - 12,113.8
   * - release 1.1
     - 55,637
     - 12,378.9
   * - release 1.2
     - 44,691
     - 11,504.6

OA211 (-417 um2), BUF (-350), NAND2 (-303) and OA33 (-151) account for
the drop: the selection trees of the two lookups and the buffers on the
channel state's 1,536 bits that fed them. CI's placement, which is not
timing-driven, fills 52.0% of the core, against 56.2%.

A clean clone of commit 8fc2b4a passed ``.ci/run`` under ``env -i`` with
an empty HOME and ``THREADS=6``, beside A0's flow, in 8 min 34 s (``make
test`` 514 s).

A0
--

The build folder was empty. ``make flow-gds THREADS=8`` ran with commit
8fc2b4a's RTL, flow and constraints (4,968 s).

.. list-table::
   :header-rows: 1

   * - stage
     - run time
   * - synthesis
     - 116 s
   * - floorplan, power grid, scan swap
     - 15 s, 15 s, 14 s
   * - global placement, stitch, repair, detailed placement
     - 345 s, 19 s, 68 s, 30 s
   * - timing repair, clock tree, tree repair
     - 190 s, 75 s, 165 s
   * - global routing
     - 394 s
   * - detailed routing (14 threads)
     - 3,282 s, 25.0 GB at its peak
   * - extraction, last repair, finish, GDS
     - 44 s, 79 s, 106 s, 11 s

Worst setup slack at SS in the flow's own timing: -104.3 ps after
detailed placement, -0.2 ps after timing repair, -22.6 ps after the tree
repair and -7.5 ps on global-route parasitics, with no overflow (M3 51%,
M2 47%). Detailed routing converged in five iterations::

   iteration      0       1       2     3    4
   markers   16,268   2,269   1,627    19    0

The last repair swapped 14 cells, leaving setup at +3.5 ps at SS and hold
at +0.3 ps at FF in the flow's timing. ``make signoff THREADS=10 RECORD=1
RELEASE=1`` then failed A0 on one endpoint::

    fail hold/func/FF: -0.004825 ns (at least 0), scan_in[11] to registers.channel[27].channel_timeout[4]$_SDFFE_PN0P_/SI; 1 of 26834 endpoints miss, by 0.004825 ns in all

(-0.9 ps at TT, and the same in shift mode). Both timers had the capturing
register's clock at 196.1 ps; the launch differed. The constraints time
the ports from the register that ``at_mean_arrival`` picks, the one
nearest the mean clock arrival at every corner loaded. Sign-off times each
corner alone and took ``walker.egr_inv[35]`` at FF (169.7 ps early
arrival), while the flow's session, with SS and FF loaded, took
``seqwin.forward_expected[12]`` (174.9 ps). A script run by hand on the
final database added the min input delay against the FF register
(``set_input_delay -min 0 -add_delay -reference_pin``) and reproduced
sign-off's -4.825 ps. The same path had +12.7 ps on global-route
parasitics, where the hold repair runs, so the global route's estimate
put it 12.4 ps above its routed figure.

In a script run by hand, two threshold-voltage swaps on that path (the
input buffer ``input16775`` and the capturing register to RVT) took it to
+4.2 ps in the flow's timing, not enough against the 5.1 ps difference. Commit c97ed56 added the hold budgets
against each corner's own register (flow/port_budgets.tcl) and the hold
step of the last repair, so the flow times hold against sign-off's
reference and its own; the ECO sources the same file. The last repair,
finish and GDS ran again on the same routed database (199 s)::

    port_budgets: clk_core at slow against registers.channel[38].channel_base[7]$_SDFFE_PN0P_/CLK
    port_budgets: clk_core at fast against walker.egr_inv[35]$_SDFF_PN0_/CLK
    worst slack min -4.8
    route_repair: hold round 0, 1 endpoints, 1 cells swapped
    route_repair: hold round 1, 1 endpoints, 1 cells swapped
    route_repair: hold round 2, 1 endpoints, 1 cells swapped
    route_repair: hold round 3, 1 endpoints, 0 cells swapped
    route_repair: 17 cells swapped
    worst slack max 3.5
    worst slack min 0.5

``make signoff THREADS=10 RECORD=1 RELEASE=1`` wrote 16 figures to
runs/signoff.csv (SIGNOFF PASS gau: 28 passed) and then::

    PASS  slack        39 of 39 items passed, 146 s
    PASS  gatesim      24 of 24 items passed, 572 s
    PASS  drc          3 of 3 items passed, 642 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release draw of mutants was caught 29 of 30 by the bench alone; the
survivor is the P0 read of one channel's "past 2^16 ticks" flag stuck at
0, which the ``hole_age`` directed run catches, as in release 1.1. Every
own check passed and failed on its bad inputs: scan shift 16 of 16
chains (8,575 flops), reset X-check 834 cycles, check-targets, and
reset-paths at SS, TT and FF. ``make views-a0`` gave a pin table and LEF
byte for byte those of release 1.1's A0.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - synthesized cells (signoff's count)
     - 55,623
     - 44,677
   * - placed cells, cell area
     - 61,179, 8,813.9 um2
     - 52,257, 8,041.3 um2
   * - utilization of the core
     - 55.8%
     - 52.8%
   * - wire
     - 568,785 um
     - 504,389 um
   * - setup, func, SS / TT / FF
     - +3.1 / +149.1 / +213.4 ps
     - +3.5 / +146.4 / +216.7 ps
   * - hold, func, SS / TT / FF
     - +16.4 / +9.3 / +3.8 ps
     - +9.8 / +6.8 / +0.5 ps
   * - reset assertion to the ready outputs, SS
     - 408.0 ps
     - 459.2 ps
   * - hold buffers
     - 1.12% (1,353)
     - 1.06% (1,171)
   * - clock skew, SS / FF
     - 63.3 / 45.7 ps
     - 57.2 / 37.4 ps
   * - IR drop, VDD / VSS; power at TT
     - 2.05% / 1.99%; 92.2 mW
     - 2.05% / 1.99%; 92.0 mW

The setup and hold rounds of the last repair were then made one
procedure (commit e85cff8), and the last repair, finish and GDS ran
again: the repaired database, the final DEF and the final netlist came out
byte for byte the same (the GDS, which carries its write date, was not
compared).

The worst setup path at SS is new: ``fifo_b.head_index[1]`` to
``fifo_b.stay_behind_q``, the renewal of the waiting head's flag, at
+3.5 ps after the last repair.

B0
--

``make signoff`` built B0's first ECO round on this A0 in the same run.
Its repair step finished (79 cells added, 0.15% of 52,257, 81 resized,
142 swapped, 36 moved, 66 of the swaps to a slower threshold voltage for
hold), and its routing step stopped before routing::

    eco: 295 cells take the access points of an unchanged cell of their class, 611 classes
    eco: 24 cells without an unchanged cell of their class, 12 moved, 36 kept wires removed
    Error: route.tcl, 310 eco: 12 cells have no unchanged cell of their class and cannot move to one: registers.channel\[21\].channel_len\[7\]$_SDFFE_PN0P_ (SDFHx1_ASAP7_75t_R R0 0 0 0 0 0 0 0 0 0), ...

Eleven of the twelve are registers that the ECO's hold step turned to
SDFHx1 RVT, a master that it offers because A0 now places one (the
register that A0's last repair swapped); the twelfth is the clock driver
that A0's last repair turned to BUFx12 SLVT. Neither master has an
unchanged cell in A0 to lend its access points. The LEF pins and
obstructions of SDFHx1 and BUFx12 are the same in the L, R and SL
libraries (compared by checksum), so an unchanged cell of the same
geometry in another threshold voltage could serve as the peer; the ECO
does not take one yet. B0 of release 1.2 has no database, sign-off or own
checks.

Not done
--------

- B0 of release 1.2 (above).
- A0's hold at FF passes by 0.5 ps. The hold repair before routing works
  on global-route parasitics, which put the failing path 12.4 ps above its
  routed figure, and before commit c97ed56 against the flow's reference
  register alone; it has not been run again with the corner references.
