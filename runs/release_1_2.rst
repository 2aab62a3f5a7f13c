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

B0, first attempt
-----------------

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
unchanged cell in A0 to lend its access points.

One build of A0 and B0
----------------------

Two commits came before the build. Commit d79e260 removes a sentence of
the port FIFO's comment on its flag registers that still spoke of a
lookup shared between the head candidates; it changes no logic. Commit
20bb8f8 gives the ECO's routing step a way past the stop above. A cell
that can neither borrow access points nor move is routed as its twin in
another threshold voltage whose outline, pins and routing obstructions
are the same, and it takes its own master again after routing. The
obstructions of SDFHx1 and BUFx12 differ between the L, R and SL
libraries only in their implant layers, and all twelve cells still held
the access points that they had as LVT cells in A0's route. The step, run by
hand up to the router on the stopped round's placement, took all twelve
as their LVT twins with their own access points.

A clone of commit d79e260 ran ``make flow-gds THREADS=8`` in a build
folder that started empty (4,392 s, detailed routing 2,976 s on 14
threads). Synthesis differed from the first build only in the source-line
attributes of the FIFO's flag registers, and every stage database, the
routed and repaired databases, the final DEF and the final netlist came
out byte for byte those of the first build (the SPEF differs in its date
line). The router took its markers through the same 16,268, 2,269,
1,627, 19 and 0.

The clone was then moved to commit 20bb8f8, and ``make signoff
THREADS=10 RECORD=1 RELEASE=1`` in the same folder kept every A0 stage by
content, built B0's ECO and ran both sign-offs and every own check. A
clean clone of commit 20bb8f8 passed ``.ci/run`` under ``env -i`` with
an empty HOME and ``THREADS=6``, beside A0's flow, in 8 min 32 s (``make
test`` 512 s).

.. list-table::
   :header-rows: 1

   * - ECO step
     - run time
     - peak memory
   * - first round: load, setup, transition, hold, placement
     - 442 s
     - 6.5 GB
   * - first round: detailed routing
     - 2,838 s
     - 26.4 GB
   * - second round: load, setup, transition, hold, placement
     - 471 s
     - 8.2 GB
   * - second round: detailed routing
     - 2,872 s
     - 25.9 GB
   * - third round: swaps only, finish, GDS
     - 550 s
     - 8.2 GB

The first round's routing step routed the twelve cells as their twins::

    eco: 295 cells take the access points of an unchanged cell of their class, 611 classes
    eco: 24 cells without an unchanged cell of their class, 12 moved, 36 kept wires removed, 12 routed as their twins: ...
    eco: 2514 kept nets meet a pin in another gcell than its access point and are routed again, 21 clock nets that do keep their wires

and the router took its markers from 7,205 to 1,134, 964, 7 and 0; the
second round's went from 4,607 to 860, 692, 8 and 0. A0's sign-off with
``--record`` renewed no figure of runs/signoff.csv, and with
``--release`` it ended ``SIGNOFF PASS gau: 29 passed``, record 18 of 18.
Every own check on A0 passed and failed on its bad inputs, with the
figures of the first build. B0's sign-off ended::

    FAIL  electrical   7 of 13 items passed, 154 s
            fail slew/func/SS: 6 pins over; worst _43975_/B1 0.1295 ns (at most 0.11), _43705_/B1 0.1287 ns (at most 0.11)
            fail slew/func/FF: 6 pins over; worst _43975_/B1 0.133 ns (at most 0.11), _43705_/B1 0.1321 ns (at most 0.11)
    SIGNOFF FAIL gau_b0 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Its ``--record`` run still wrote B0's figures to runs/signoff.csv, and the
release run did not start. Every other check of B0 passed: setup +9.8 /
+150.3 / +220.2 ps and hold +14.9 / +7.0 / +2.8 ps (SS / TT / FF),
equivalence with 137 outputs and 8,579 registers, frozen items
unchanged, 84 cells added (0.16% of A0's 52,257), routing, DRC, LVS, IR
drop and gate-level simulation. B0's own checks passed: scan shift 16 of
16 chains (8,575 flops), reset X-check 834 cycles, eco-targets
(utilization 52.9%, hold buffers 1.07% of the cell area) and
reset-paths (``feed_b_ready`` at 459.3 ps against 500 ps at SS), and
``eco-targets-bad`` failed both of its bad inputs. ``make views-a0`` and
``make views-b0`` in the same folder gave pin tables and LEFs byte for
byte equal to each other and to those of the first build's A0.

The six pins are loads of one net, ``net18772``, which the first round
made when it buffered a slow net: a BUFx16f (``wire18789``) drives 13
OAI22 and OA22 inputs over about 25 by 18 um. The first round judged the
new net from placement. Routed, it has 84 um of wire on M2 to M5 and 138
vias, and the extraction puts its far pins at 111 to 129.5 ps at SS
while the driver's own output switches in 25.6 ps. The second round found
the net, no size of its driver mended it, and ``rsz::repair_net_cmd`` on
it found one slew violation and added no buffer, in each of the step's
four passes. The third round swaps only, so nothing could split the net.
Why the repair added no buffer was not looked into; a session of the
repair on B0's database with the net's parasitics estimated crashed in
the estimator (``computeAverageCutResistance``), with and without the
incremental global route set up, and was not pursued. The miss stands in
signoff/pending with its figures, and with that row ``signoff run
signoff/gau_b0.toml`` on the same database ended ``SIGNOFF OPEN gau_b0
(not signed off): 29 passed; open: electrical``.

.. list-table::
   :header-rows: 1

   * - B0 figure
     - release 1.1
     - release 1.2
   * - cells added (share of A0's)
     - 284 (0.46%)
     - 84 (0.16%)
   * - setup, func, SS / TT / FF
     - +2.1 / +149.9 / +223.7 ps
     - +9.8 / +150.3 / +220.2 ps
   * - hold, func, SS / TT / FF
     - +11.4 / +4.7 / +2.3 ps
     - +14.9 / +7.0 / +2.8 ps
   * - data pins over 110 ps, SS / TT / FF
     - none
     - 6 / 5 / 6, worst 129.5 / 128.7 / 133.0 ps
   * - utilization
     - 55.9%
     - 52.9%
   * - hold buffers
     - 1.13% (1,376)
     - 1.07% (1,186)
   * - IR drop, VDD / VSS; power at TT
     - 2.05% / 1.99%; 92.2 mW
     - 2.05% / 1.99%; 92.0 mW
   * - sign-off
     - SIGNOFF PASS, release bars
     - SIGNOFF FAIL on electrical

B0 with the wire-length repair
------------------------------

The resizer's net repair times each wire of a net's Steiner tree from
its length and the per-length resistance and capacitance that the flow
sets, with no vias (by the resizer's source, its repair of one wire).
Extracted, ``net18772`` has 138 vias on 84 um of wire, so the repair
found the violation from the extraction, judged the tree under its
target, and inserted nothing. Commit 36ad672 makes the transition step
buffer such a net again: where ``rsz::repair_net_cmd`` adds no cell, it
runs once more with a limit on wire length of half the distance from
the driver to its farthest load. Run by hand on the first round's
routed database, the step buffered ``net18772`` at 14.4 um with 5
buffers, and the estimate then showed no data pin over the limit.

``make eco THREADS=10`` then ran in the same build folder on the same
A0 database, with the ECO scripts of commit 36ad672 (7,171 s, with
``make eco-compare``). The rule did not act in the first round, whose
log lines, counts and marker series (7,205, 1,134, 964, 7, 0) came out
as before. In the second round it acted on ``net18772`` alone::

    eco: transition round 1: 6 nets, 3 mended by a size
    eco: net18772 left over the limit, buffered again at most 14.4 um from a driver
    [INFO RSZ-0037] Found 1 long wires.
    [INFO RSZ-0055] Inserted 5 buffers in 1 nets.
    eco: transition: 3 drivers resized, 7 buffers added, 1 nets buffered again by wire length
    eco: cells: 10 added in this round, 89 in all (0.17% of A0's 52257), 1 resized, 12 swapped, 0 moved

Its router took the markers from 4,727 to 860, 678, 8 and 0 in 2,697 s.
The third round swapped one driver for a net over its 107.8 ps target
and 11 cells for setup and hold, and ``make eco-compare`` showed no data
pin over 110 ps at any corner in either mode.

Commit cee0c35 removes the row of signoff/pending, and ``make -j4
signoff-b0 checks-b0 THREADS=10 RECORD=1 RELEASE=1`` ran at that commit
(1,500 s). ``--record`` ended ``SIGNOFF PASS gau_b0: 29 passed`` and
renewed B0's rows of runs/signoff.csv, and ``--release`` ended::

    PASS  electrical   13 of 13 items passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gau_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

B0's own checks passed: scan shift 16 of 16 chains (8,575 flops), reset
X-check 834 cycles, eco-targets (utilization 52.9%, hold buffers 1.07%
of the cell area with 1,186 buffers, 15 of them added) and reset-paths
(``feed_b_ready`` at 459.1 ps against 500 ps at SS), and
``eco-targets-bad`` failed both of its bad inputs (1.07% against 1%,
and 3.18% added cells). ``make views-b0``
gave a pin table and LEF byte for byte equal to A0's.

.. list-table::
   :header-rows: 1

   * - B0 figure
     - first attempt
     - with the wire-length repair
   * - cells added (share of A0's)
     - 84 (0.16%)
     - 89 (0.17%)
   * - setup, func, SS / TT / FF
     - +9.8 / +150.3 / +220.2 ps
     - +9.9 / +147.6 / +217.5 ps
   * - hold, func, SS / TT / FF
     - +14.9 / +7.0 / +2.8 ps
     - +14.8 / +7.0 / +2.8 ps
   * - data pins over 110 ps, SS / TT / FF
     - 6 / 5 / 6, worst 129.5 / 128.7 / 133.0 ps
     - none, worst 109.9 / 100.0 / 100.1 ps
   * - nets wired differently from A0
     - 2,830
     - 2,850
   * - sign-off
     - SIGNOFF FAIL on electrical
     - SIGNOFF PASS, release bars

The worst data pin at SS (``place10163/A``) is 0.1 ps under the limit.
The transition step picks only nets over the limit and repairs them to
its target, so a net between the target and the limit is left as it
is. ``make eco-compare`` had printed the worst data transition over the
violators alone, 0.0 ps for B0; commit 16600d3 prints ``none`` there
and stops on a missing figure.

A build with the reset-during-walk case
---------------------------------------

Commit 4c76b81 adds the bench case ``reset_during_walk`` to the resets
run. It writes a 64-word membership list for channel 6, forces its gap,
and pulls ``core_rst_n`` low eight cycles into the set walk while the lane
carries walk words. The bench's check that both lanes are idle from the
first edge of a core reset to the first transfer after it then reaches
the walk pipeline's valid bits. On the RTL with the reset of the walker's
``member_valid`` removed, built with ``verilator --no-assert`` as the
signoff command simulates its mutants, the resets run failed::

    BENCH FAIL cycle 5579 (resets): a lane is not idle after core reset and before the first transfer (egr_desc 00000000000000000, egr_inv 1a9bd4daa6b534)

With assertions on, the stale bitmap's assertion that no walk writes
during its clear stops the same run one edge earlier. On the correct
RTL, ``make rtl-checks THREADS=6`` passed in 217 s: bench 16 of 16,
mutants 30 of 30 and 20 of 20, coverage 100% of lines and branches, the
reference lanes and the directed runs.

A clone of commit e5c79ef ran ``make flow-gds THREADS=8`` in a build
folder that started empty (5,637 s, detailed routing 3,588 s on 14
threads, its markers 16,268, 2,269, 1,627, 19 and 0 as in the earlier
builds). No flow stage reads the bench, so commit 4c76b81 changes no
input of the flow. At commit 4c76b81 in the same folder ``make eco
THREADS=10`` built B0 (7,713 s) beside ``make signoff-a0 checks-a0
THREADS=4 RELEASE=1`` (3,758 s), and ``make signoff-b0 checks-b0
THREADS=10 RELEASE=1`` then signed off B0. No run renewed
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - ECO step
     - run time
   * - first round: repair, route (markers 7,205, 1,134, 964, 7, 0), finish
     - 492 s, 3,248 s, 41 s
   * - second round: repair (net18772 buffered again at 14.4 um), route (4,727, 860, 678, 8, 0), finish
     - 339 s, 2,907 s, 30 s
   * - third round: swaps only, finish
     - 314 s, 38 s

A0's sign-off ended ``SIGNOFF PASS gau: 29 passed`` with ``record 18 of
18 items passed``, and with the release bars ``SIGNOFF PASS gau: 29
passed``. B0's ended ``SIGNOFF PASS gau_b0: 30 passed`` with ``record 19
of 19 items passed``, and with the release bars ``SIGNOFF PASS gau_b0: 30 passed``. Every
figure equals that of the earlier build: A0 setup +3.5 / +146.4 / +216.7
ps and hold +9.8 / +6.8 / +0.5 ps, 52,257 cells, 52.8%; B0 setup +9.9 /
+147.6 / +217.5 ps and hold +14.8 / +7.0 / +2.8 ps, 89 cells added, 246
resized or swapped, 49 moved, 52.9%; IR drop 2.05% and 1.99%, 92.0 mW.
Gate-level simulation passed 24 of 24 in each sign-off; the resets run
printed ``CASE reset_during_walk ok`` on the synthesized and the final
netlist from each of the four starts, in A0's and in B0's. The release
draw of mutants was caught 29 of 30 by the bench alone, as before. Every
own check of A0 and B0 passed and failed on its bad inputs, with the
figures of the earlier build (reset to ``feed_b_ready`` 459.2 ps on A0
and 459.1 ps on B0 at SS).

Not done
--------

- No single ``make signoff`` from an empty build folder ran at one
  commit. The last build ran four make commands in one folder that
  started empty: A0's flow at commit e5c79ef, and the ECO, both
  sign-offs and the own checks at commit 4c76b81, which differs from it
  only in the bench.
- B0's worst data transition at SS is 0.1 ps under the limit, and its
  hold at FF +2.8 ps, short of the hold step's 3 ps margin.
- A0's hold at FF passes by 0.5 ps. The hold repair before routing works
  on global-route parasitics, which put the failing path 12.4 ps above its
  routed figure, and before commit c97ed56 against the flow's reference
  register alone; it has not been run again with the corner references.
