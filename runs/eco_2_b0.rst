ECO run 2: B0 routed among A0's wires
======================================

The B0 ECO in its three-round form ran to the end for the first time, on
A0's final database of sign-off run 5, in the same build folder. ``make
eco THREADS=10`` at commit 6f8797b (whose ECO scripts are those of commit
ca7952e) kept the first round's repair and placement of sign-off run 5
by the content of their inputs and ran everything after them. Repair
ran on 4 threads and detailed routing on 12, with nothing else on the
machine.

First round
-----------

The first round's repair is that of sign-off run 5 (816 s, 6.8 GB)::

    eco: a0 hold FF: WNS -4.6 ps, TNS -20.0 ps, 9 endpoints
    eco: a0 transition violations: 2038 on data pins, 0 on clock pins
    eco: transition: 167 drivers resized, 189 buffers added
    eco: hold: 14 cells swapped to a slower threshold voltage
    eco: hold hold FF: WNS 2.0 ps, TNS 0.0 ps, 0 endpoints
    eco: cells: 215 added in this round, 215 in all (0.37% of A0's 58400), 89 resized, 92 swapped, 31 moved
    eco: hold buffers added: 26, 1.90 um2 of 8522.3 um2 of cells
    eco: 993 nets touched, 778 wires destroyed

Its routing step routed the 993 nets without wires and the 2,487 kept
nets that meet a pin in another gcell than the pin's access point among
A0's other wires, which stayed::

    eco: 993 nets without wires
    eco: 431 cells take the access points of an unchanged cell of their class, 591 classes
    eco: 15 cells without an unchanged cell of their class, 15 moved, 21 kept wires removed
    eco: 2487 kept nets meet a pin in another gcell than its access point and are routed again, 19 clock nets that do keep their wires
    [INFO DRT-0267] cpu time = 20:32:03, elapsed time = 02:09:11, memory = 25539.31 (MB), peak = 29647.41 (MB)

No DRT-1231 stopped it. Seven iterations took the markers from 8,709 to
1,282, 1,046, 14, 2, 2 and 0, in 7,948 s at a peak of 30.4 GB. The
first iteration alone took 33 minutes, since the router visits every
routing window of the block in it, and the next two, which rip up every
net in a window with a marker, another 55 minutes. The whole step took
about as long as A0's own detailed route.

Second round
------------

The second round repaired from the first round's extraction, which holds
the routed wires of the nets that the first round could only estimate::

    eco: a0 setup SS: WNS 0.5 ps, TNS 0.0 ps, 0 endpoints
    eco: a0 hold FF: WNS 1.9 ps, TNS 0.0 ps, 0 endpoints
    eco: a0 transition violations: 81 on data pins, 0 on clock pins
    eco: setup: 1 cells swapped to SLVT on paths under 3 ps at SS
    eco: transition round 1: 15 nets, 11 mended by a size
    eco: transition: 12 drivers resized, 7 buffers added
    eco: hold: 2 cells swapped to a slower threshold voltage
    eco: cells: 9 added in this round, 224 in all (0.38% of A0's 58400), 3 resized, 11 swapped, 1 moved
    eco: hold buffers added: 2, 0.15 um2 of 8524.1 um2 of cells
    eco: 49 nets touched, 40 wires destroyed

ECO run 1 had left 186 data pins over 110 ps on 33 nets after its first
route, where every net was routed afresh. Keeping A0's wires left 81
pins on 15 nets, and setup at SS fell to +0.5 ps on the rerouted nets,
which one SLVT swap brought back to +3.2 ps. The repair took 551 s.

Its routing step routed the 49 nets without wires and again the kept
nets that meet a pin across a gcell line from its access point, 2,473 of
them. These are not the ECO's doing: the router leaves such wires on
every route, A0's included, and the rule finds them wherever they are::

    eco: 49 nets without wires
    eco: 20 cells take the access points of an unchanged cell of their class, 591 classes
    eco: 3 cells without an unchanged cell of their class, 3 moved, 8 kept wires removed
    eco: 2473 kept nets meet a pin in another gcell than its access point and are routed again, 19 clock nets that do keep their wires

Seven iterations took the markers from 4,221 to 777, 643, 9, 2, 2 and 0,
in 7,861 s at a peak of 30.0 GB. With only 49 nets changed, the step took
as long as the first round's, because the first iteration visits every
window and the rerouted kept nets put markers in most of them.

Third round
-----------

The third round, threshold-voltage swaps only, found nothing to do::

    eco: a0 setup SS: WNS 3.2 ps, TNS 0.0 ps, 0 endpoints
    eco: a0 hold FF: WNS 1.9 ps, TNS 0.0 ps, 0 endpoints
    eco: a0 transition violations: 0 on data pins, 0 on clock pins
    eco: cells: 0 added in this round, 224 in all (0.38% of A0's 58400), 0 resized, 0 swapped, 0 moved
    eco: 0 nets without wires

It took 391 s, its routing step 3 s, fill, outputs and extraction 56 s
and the GDS 16 s. ``make eco`` took 17,384 s in all.

Result
------

.. list-table::
   :header-rows: 1

   * - under B0's constraints
     - A0
     - ECO run 1
     - after round 1
     - ECO run 2
   * - setup WNS at SS (ps)
     - +3.1
     - +4.1
     - +0.5
     - +3.2
   * - hold WNS at SS / TT / FF (ps)
     - +11.2 / +4.6 / -4.6
     - +14.8 / +7.8 / +2.9
     - +14.4 / +6.9 / +1.9
     - +14.4 / +6.9 / +1.9
   * - data pins over 110 ps
     - 2,038 / 78 / 74 at SS / TT / FF
     - 88 / 28 / 28 at SS / TT / FF
     - 81 at any corner
     - none
   * - cells added
     - none
     - 193
     - 215
     - 224
   * - nets wired differently from A0
     - none
     - 29,269
     - not measured
     - 3,333

A0's and ECO run 2's columns are from ``make eco-compare``, the first
round's from the second round's log and ECO run 1's from its sign-off.

``signoff run signoff/gau_b0.toml -j 10 --record`` (1,246 s) passed every
check but one item, which asked for the pending row of ECO run 1 to be
removed::

    FAIL  electrical   13 of 14 items passed, 289 s
            fail pending/slew/*: nothing fails under the pending row gau_b0:electrical:slew/*: remove the row
    PASS  slack        39 of 39 items passed, 303 s
    PASS  frozen       5 of 5 items passed, 380 s
    PASS  equiv        6 of 6 items passed, 185 s
    PASS  gatesim      24 of 24 items passed, 976 s
    figures: ... setup_slack_ns=0.00323 hold_slack_ns=0.001913 ... b0_added_cells_pct=0.38356

Its electrical items read, at SS, TT and FF in both modes::

    slew/func/SS pass 0 pins over; worst _78072_/A 0.1099 ns (at most 0.11)
    slew/func/TT pass 0 pins over; worst place20190/A 0.09943 ns (at most 0.11)
    slew/func/FF pass 0 pins over; worst _85452_/A1 0.09782 ns (at most 0.11)

The row was removed (commit 0164dfa) and the recorded figures committed
(commit 4f263d2). B0's own checks passed on its final netlist and
database in 668 s: scan shift 16 of 16 chains (8,425 flops), reset
X-check 834 cycles, ``eco-targets`` (hold buffers 1.17% of the cell
area, 1,364 buffers; utilization 54.7%; SLVT 10.1%; skew 55.8 ps at SS),
and ``eco-targets-bad`` failed both bad inputs::

    check_targets: FAIL hold buffers take 1.17% of the cell area, not under 1%
    goals: fail b0_added_cells_pct: 3.3973 (at most 3)

``make -j4 views`` built the views of A0 and B0 in 361 s, and their pin
tables are the same file byte for byte.

Release
-------

At commit 4f263d2, in the same build folder, ``signoff run --release``
ran on both configurations side by side on 7 jobs each::

    SIGNOFF PASS gau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release a0: 1630.51 s
    SIGNOFF PASS gau_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release b0: 1724.79 s

Both compared their main figures with runs/signoff.csv (record: 18 of
18 and 19 of 19 items passed). Release 1.0 was named at commit 4f263d2
then; the release build (record "Release build: A0 and B0 from an empty
build folder") later built both from an empty build folder, A0 by
``make flow-gds`` at commit 3a3d58c and B0 by ``make signoff RELEASE=1``
at commit e8318de, which became release 1.0.

What was not run
----------------

B0 was not built by one ``make signoff`` from a clean checkout; A0's
stages were those of sign-off run 5 in the same build folder. A route
confined to the windows that the change touches, which would shorten
the two detailed routes, was not tried.
