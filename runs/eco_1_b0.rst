ECO run 1: B0 on sign-off run 3's database
===========================================

The B0 ECO (eco/) was run on A0's final database of sign-off run 3, in a
clone whose build folder held a copy of that run's flow outputs. The first
round's repair session ran the ECO script of commit 44e1386, which differs
from commit 8651660's only in the setup step and the budget file. The
setup step had nothing to swap there, since A0's worst setup slack at SS
(+3.1 ps) is above its 3 ps margin, and the budget file was written from
the round's log (58,400 cells of A0, 193 added). The first round's
detailed route was started by hand with eco/route.tcl of commit 8651660,
and everything after it was built by ``make eco`` at that commit, with
``-o`` on the first round's databases. The route session's script file
was replaced while it ran, and the session stopped on a Tcl parse error
after writing 4_route.odb; that database was read back and holds wires on
all 58,640 signal nets. Repair ran on 4 threads, detailed routing on 12.

A0 under B0's constraints
-------------------------

``make eco-measure-a0``, one OpenROAD session per mode and corner, on
sign-off run 3's final database:

.. list-table::
   :header-rows: 1

   * - functional mode
     - SS
     - TT
     - FF
   * - setup WNS (ps)
     - +3.1
     - +138.6
     - +207.4
   * - hold WNS (ps)
     - +11.2
     - +4.6
     - -4.6, 9 endpoints
   * - data pins over 110 ps
     - 2,038
     - 78
     - 74
   * - worst clock transition (ps)
     - 60.0
     - 50.9
     - 47.8

No clock net is over 110 ps, so the frozen tree needs no change.

First round
-----------

::

    eco: a0 hold FF: WNS -4.6 ps, TNS -20.0 ps, 9 endpoints
    eco: a0 transition violations: 2038 on data pins, 0 on clock pins
    eco: transition round 1: 249 nets, 165 mended by a size
    eco: transition: 167 drivers resized, 189 buffers added
    eco: hold: 36 cells swapped to a slower threshold voltage
    eco: hold hold FF: WNS 3.0 ps, TNS 0.0 ps, 0 endpoints
    eco: cells: 193 added (0.33% of A0's 58400), 89 resized, 114 swapped, 30 moved
    eco: hold buffers added: 4, 0.29 um2 of 8520.6 um2 of cells
    eco: 460 nets cross a changed cell and are routed again, 20 clock nets that do are kept
    eco: 930 nets touched, 737 wires destroyed

Routing
-------

Three ways of routing the ECO's nets were run.

.. list-table::
   :header-rows: 1

   * - routing
     - database
     - result
   * - window by window, every other wire held as special wiring
     - route run 5 before its last repair
     - 930 nets routed in about 2 h on 4 threads; sign-off found 202
       routing and 13 DRC markers beside held wires, whose end-of-line and
       corner rules the router does not check against special wiring
   * - whole block, A0's wires kept, the ECO's nets routed among them
     - sign-off run 3
     - stopped on DRT-1231 after the first iteration (1,466 s, 28.0 GB);
       again, with that net's wires removed, in the third iteration
       (4,441 s, 28.7 GB, 5,458 and 1,066 markers after the first two)
   * - whole block, every signal net routed afresh from its guides
     - sign-off run 3
     - seven iterations, 19,204 / 2,765 / 1,944 / 34 / 4 / 4 / 0 markers,
       8,250 s on 12 threads, 27.8 GB

The two stops of the second way::

    [ERROR DRT-1231] Pin seqwin.state_hole_start\[3\]\[16\]$_SDFFCE_PN0P_/SE does not have access point
    [ERROR DRT-1231] Pin registers.channel\[0\].channel_base\[3\]$_SDFFE_PN0P_/SI does not have access point

Neither cell was changed by the ECO, and both pins had preferred access
points in the database, before and after a fresh ``pin_access``. Each
time the router had ripped up a kept net (``scan_enable_leaf78_net``
first) and found none of the pin's access points inside the box of the
worker that was routing it. The cause inside the router was not found.
The third way gives up A0's wires: the added cells change the base layers,
so every mask of B0 is new in any case.

Second round
------------

The second round starts from the first round's extraction and swaps
threshold voltages only::

    eco: a0 setup SS: WNS 1.9 ps, TNS 0.0 ps, 0 endpoints
    eco: a0 hold FF: WNS 2.1 ps, TNS 0.0 ps, 0 endpoints
    eco: a0 transition violations: 186 on data pins, 0 on clock pins
    eco: setup: 2 cells swapped to SLVT on paths under 3 ps at SS
    eco: transition round 1: 33 nets, 21 mended by a size
    eco: transition round 2: 12 nets, 0 mended by a size
    eco: hold: 6 cells swapped to a slower threshold voltage
    eco: cells: 0 added in this round, 193 in all (0.33% of A0's 58400), 0 resized, 29 swapped, 0 moved
    eco: 0 nets without wires

Result
------

``signoff run signoff/gau_b0.toml -j 11 --record`` on the second round's
database and GDS::

    FAIL  electrical   7 of 13 items passed, 369 s
            fail slew/func/SS: 88 pins over; worst place14602/A 0.1348 ns (at most 0.11), _93909_/B 0.1298 ns (at most 0.11)
            fail slew/func/TT: 28 pins over; worst place14602/A 0.1254 ns (at most 0.11), _52528_/A2 0.1227 ns (at most 0.11)
            fail slew/func/FF: 28 pins over; worst _52528_/A2 0.1266 ns (at most 0.11), _52492_/A2 0.1263 ns (at most 0.11)
    PASS  slack        39 of 39 items passed, 391 s
    PASS  frozen       5 of 5 items passed, 498 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  routing      6 of 6 items passed, 1078 s
    PASS  drc          3 of 3 items passed, 1238 s
    PASS  lvs          7 of 7 items passed, 740 s
    SIGNOFF FAIL gau_b0 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - under B0's constraints
     - A0
     - B0 after round 1
     - B0 after round 2
   * - setup WNS at SS (ps)
     - +3.1
     - +1.9
     - +4.1
   * - hold WNS at SS / TT / FF (ps)
     - +11.2 / +4.6 / -4.6
     - +14.8 / +7.8 / +2.1
     - +14.8 / +7.8 / +2.9
   * - data pins over 110 ps at SS / TT / FF
     - 2,038 / 78 / 74
     - 186 / 28 / 28
     - 88 / 28 / 28
   * - worst data transition at SS (ps)
     - 159.7
     - 134.8
     - 134.8
   * - worst clock transition at SS (ps)
     - 60.0
     - 59.9
     - 59.9

The 88 pins lie on 12 nets that the second round could not mend with a
threshold-voltage swap. B0's own checks passed (scan shift 16 of 16
chains, reset X-check 834 cycles, ``eco-targets``), and
``eco-targets-bad`` failed both bad inputs::

    check_targets: FAIL hold buffers take 1.15% of the cell area, not under 1%
    goals: fail b0_added_cells_pct: 3.3425 (at most 3)

The slew miss stands in signoff/pending. Resizing or buffering the twelve
nets needs a third round with another detailed route of every net, about
2 h 20 min, which was not run.
