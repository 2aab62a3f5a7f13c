Release build: A0 and B0 from an empty build folder
===================================================

Release 1.0 comes from one build of A0 and B0 in a clone with an empty
build folder, ended by ``make signoff THREADS=10 RELEASE=1``: A0's flow to
GDS, B0's ECO on A0's final database, ``signoff run --release`` on both
configurations and the project's own checks on both. A stage reruns only
when the content of its inputs changes, so the same command at a commit
with the same stage inputs goes on from the stage that an earlier
invocation reached, as long as the build folder survives. The first two
attempts lost their build folders between working sessions, since the
build took longer than a session on the machine of the day. The third
ended.

Third attempt: release 1.0
--------------------------

The build machine had been replaced again, by a faster one (15 cores of
an AMD EPYC), and its build folder was empty. A clone of commit 3a3d58c
ran ``make flow-gds THREADS=10``. Commit e8318de then changed only the
``signoff`` recipe of the Makefile, which now runs A0's own checks
beside B0's ECO and B0's beside its sign-off and takes ``RELEASE=1``, and
``make signoff THREADS=10 RELEASE=1`` at e8318de in the same folder kept
every A0 stage by the content of its inputs and built and judged the
rest. A CI trial shared the machine for 16 minutes of A0's detailed
route, and a routing trial of the ECO (below) ran at low priority beside
B0's sign-off.

A0
~~

.. list-table::
   :header-rows: 1

   * - stage
     - run time
   * - synthesis
     - 112 s
   * - floorplan, power grid, scan swap
     - 14 s, 14 s, 16 s
   * - global placement, stitch, repair, detailed placement
     - 824 s, 16 s, 53 s, 27 s
   * - timing repair, clock tree, tree repair
     - 205 s, 74 s, 174 s
   * - global routing
     - 400 s
   * - detailed routing (14 threads)
     - 4,025 s, 28.3 GB
   * - extraction, last repair, finish, GDS
     - 41 s, 79 s, 108 s, 14 s

``make flow-gds`` took 6,196 s. Detailed routing went through the same
seven iterations as in sign-off runs 3 to 5 and the two earlier
attempts (18,927 / 2,597 / 1,947 / 41 / 3 / 3 / 0 markers), and the last
repair made the same 52 swaps (setup +3.1 ps at SS).

A0's sign-off with the release bars ran beside B0's first repair::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 282 s
    PASS  gatesim      24 of 24 items passed, 470 s
    PASS  drc          3 of 3 items passed, 612 s
    PASS  routing      6 of 6 items passed, 670 s
    PASS  rtl          6 of 6 items passed, 712 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the run equals the one that runs/signoff.csv holds, to
the file's rounding. A0's own checks passed and each bad input failed,
as it must::

    scan shift: 16 of 16 chains (SCAN SHIFT PASS); two swapped chains fail 4 and 9; a reset pulse in mid-shift fails
    xcheck: 834 cycles checked (RESET XCHECK PASS); a lane flop without its reset: FAIL control egr_desc kind [65:64] unknown in 23 cycles
    check_targets: PASS; swapped feed pins, every cell SLVT, tightened limits and a database without a tree each FAIL

B0
~~

.. list-table::
   :header-rows: 1

   * - round
     - repair
     - detailed routing (14 threads)
     - markers by iteration
     - finish
   * - first
     - 581 s
     - 3,115 s, 30.4 GB
     - 8,709 / 1,282 / 1,046 / 14 / 2 / 2 / 0
     - 31 s
   * - second
     - 366 s
     - 2,664 s, 30.0 GB
     - 4,221 / 777 / 643 / 9 / 2 / 2 / 0
     - 30 s
   * - third (swaps only)
     - 206 s
     - nothing to route
     - none
     - 29 s

Every count in the three rounds' logs is ECO run 2's: 215 cells added in
the first round and 9 in the second (224, 0.38% of A0's 58,400), 2,487
and 2,473 kept nets routed again, 81 data pins over 110 ps on 15 nets
after the first route, and nothing left for the third round. ``make
eco-compare`` gave ECO run 2's table digit for digit (setup +3.2 ps at
SS, hold +1.9 ps at FF, no data pin over 110 ps).

B0's sign-off with the release bars took 933 s beside B0's own checks::

    PASS  equiv        6 of 6 items passed, 132 s
    PASS  electrical   13 of 13 items passed, 216 s
    PASS  slack        39 of 39 items passed, 221 s
    PASS  frozen       5 of 5 items passed, 271 s
    PASS  routing      6 of 6 items passed, 766 s
    PASS  gatesim      24 of 24 items passed, 768 s
    PASS  drc          3 of 3 items passed, 851 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gau_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures, too, equal runs/signoff.csv's (setup +3.23 ps at SS, hold
+1.91 ps at FF, 0.38% cells added, 8,524.05 um2 of cells). B0's own
checks passed on its final netlist and database, and ``eco-targets-bad``
failed both bad inputs::

    SCAN SHIFT PASS (16 chains, 8,425 scan flops)
    xcheck: 834 cycles checked (RESET XCHECK PASS)
    check_targets: PASS
    check_targets: FAIL hold buffers take 1.17% of the cell area, not under 1%
    goals: fail b0_added_cells_pct: 3.3973 (at most 3)

``make signoff`` took 8,111 s and exited 0, and the whole build 14,307 s
(3 h 58 min). B0's ECO took 1 h 57 min to its final GDS, and its sign-off
ended 2 h 15 min after the command started. The route picture of A0
came out identical to runs/route.png. ``make -j4 views`` then built the
hand-off views of both in 140 s, and B0's pin table equals A0's byte for
byte.

Routing trial
~~~~~~~~~~~~~

Beside B0's sign-off, the first round's routing step was tried on a copy
of the first round's placement with a narrower rule for the kept nets
that it routes again. The router raises DRT-1231 where a kept wire ends
or lands a via on a pin's shape in a routing window that holds none of
the access points of the pin's class, not only the preferred one. A
Python script run by hand (not kept in the repository) applied that
condition gcell by gcell. The bindings return a class's access points as
an unwrapped vector, so the script read them from the process's memory.
It stopped on a bad input (a cell given an access index that its master
does not have) on the flow's example design. On A0's final database it
counted 32 such kept nets, ``seqwin.state_hole_start[3][16]/SE`` (the DRT-1231 pin
of sign-off run 5) among them, with the 57 pins of A0's last-repair swaps
left out, and on the first round's placement 30, against 2,487 by the
ECO's rule::

    pin_reach: 57648 kept nets, 30 meet a pin in a gcell without its access points, 0 of them clock nets; 3040 access classes read
    eco: 30 kept nets routed again from their guides

The route ran without DRT-1231, on 14 threads at low priority, its first
iteration beside B0's sign-off and the views:

.. list-table::
   :header-rows: 1

   * - kept nets routed again
     - markers by iteration
     - detailed routing
     - step
   * - 2,487 (the ECO's rule)
     - 8,709 / 1,282 / 1,046 / 14 / 2 / 2 / 0
     - 49 min 30 s
     - 3,115 s
   * - 30 (the router's condition)
     - 5,874 / 1,060 / 906 / 13 / 2 / 2 / 0
     - 48 min 40 s
     - 2,983 s

A third fewer markers after the first iteration saved little time, since
the first iteration visits every window and the next ones rework the
windows of the nets that the change rewires. The rule was left as it is,
so the trial's database went no further and was not timed or signed off.

First attempt
-------------

A clone of commit 5675abc, which pins detailed routing at 14 threads for
A0 and for the ECO, started the run.

.. list-table::
   :header-rows: 1

   * - stage
     - run time
   * - synthesis
     - 246 s
   * - floorplan, power grid, scan swap
     - 32 s, 27 s, 30 s
   * - global placement, stitch, repair, detailed placement
     - 1,410 s, 23 s, 84 s, 38 s
   * - timing repair, clock tree, tree repair
     - 381 s, 135 s, 317 s
   * - global routing
     - 680 s
   * - detailed routing (14 threads)
     - 7,991 s, 29.8 GB
   * - extraction, last repair, finish, GDS
     - 49 s, 123 s, 134 s, 15 s

Every stage log up to global routing matched sign-off run 5's line for
line, times and memory aside. Detailed routing on 14 threads went through
the same seven iterations as on 10 threads in sign-off runs 3, 4 and 5
(18,927 / 2,597 / 1,947 / 41 / 3 / 3 / 0 markers) in 2 h 13 min against
2 h 52 min. A0's sign-off ran beside the ECO's first round and ended
``SIGNOFF PASS gau: 27 passed``, with the lock comparison not applicable
because the clone had no lock folder beside it when the run started.

B0's ECO repeated ECO run 2 through its first round (repair 806 s;
detailed routing 6,274 s on 14 threads at 30.4 GB, 8,709 / 1,282 / 1,046
/ 14 / 2 / 2 / 0 markers; finish 44 s) and through the second round's
repair (514 s). The second round's routing was in its first iteration
(4,221 markers, as in ECO run 2) when the session ended. The build folder
did not survive to the next session, so this attempt ended there.

Second attempt
--------------

A clone of commit 27043c4 (the same stage inputs as 5675abc; the later
commit changes documents and records) started the run again with an
empty build folder and the lock folder beside it.

Its first step, ``make -k -j2 signoff-a0 signoff-b0``, stopped in
synthesis after four minutes::

    ERROR: TCL interpreter returned an error: Traceback (most recent call last):
      File "/opt/orfs/flow/scripts/mem_dump.py", line 112, in <module>
    json.decoder.JSONDecodeError: Expecting value: line 32200 column 24 (char 1192116)
    make[3]: *** [/opt/orfs/flow/Makefile:268: do-yosys] Error 1
    make[1]: Target 'signoff-a0' not remade because of errors.

The flow's Makefile builds the synthesized netlist and its SDC by one rule
with two targets. The synthesis stage called that Makefile under the
parallel make of ``make signoff``, which therefore ran the rule once for
each target: two yosys sessions in one folder, their pass lines
interleaved in the log, and one of them read the ``mem.json`` that the
other was writing. The stage now calls the flow's Makefile with ``-j1``
(commit de68cf7). A trial of ``make -j2 flow-synth`` ran one yosys
session with the flag and two without it. CI's ``make test`` runs the same
stage under ``-j2``, and its synthesis log of this session shows the two
sessions as well; both finished there.

The failing step's other work was abandoned (``-k``), and the command's
next step, the own checks on A0, built A0's flow as their prerequisite,
reusing the netlist of the yosys session that finished. Its content is
identical to the netlist of the one-session trial above (same MD5).

.. list-table::
   :header-rows: 1

   * - stage
     - run time
   * - synthesis (the failed step), then its last part
     - 219 s, 33 s
   * - floorplan, power grid, scan swap
     - 30 s, 28 s, 27 s
   * - global placement, stitch, repair, detailed placement
     - 1,378 s, 32 s, 102 s, 40 s
   * - timing repair, clock tree, tree repair
     - 341 s, 140 s, 326 s
   * - global routing
     - 733 s
   * - detailed routing (14 threads)
     - 9,348 s, 29.5 GB
   * - extraction, last repair, finish, GDS
     - 47 s, 118 s, 139 s, 17 s

Detailed routing again went through the same seven iterations (18,927 /
2,597 / 1,947 / 41 / 3 / 3 / 0 markers), in 2 h 36 min on this machine.
Since this invocation of the command could no longer run ``signoff``,
it was stopped in the own checks, and ``make signoff THREADS=10
RECORD=1`` was started again at commit de68cf7 in the same folder. It
kept every A0 stage by the content of its inputs and went on with A0's
sign-off beside B0's ECO.

A0's sign-off, this time with the lock compared, took 1,302 s beside the
ECO's first round::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 326 s
    PASS  lvs          7 of 7 items passed, 515 s
    PASS  gatesim      24 of 24 items passed, 826 s
    PASS  ir           2 of 2 items passed, 1043 s
    PASS  drc          3 of 3 items passed, 1165 s
    PASS  rtl          6 of 6 items passed, 1302 s
    SIGNOFF PASS gau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It rewrote runs/signoff.csv with ``--record``, and the file came out
unchanged, so every recorded A0 figure of sign-off runs 3 to 5 repeats.

B0's ECO
~~~~~~~~

The first round's repair took 1,023 s beside A0's sign-off, and its log
repeats ECO run 2's figures (2,038 data pins over 110 ps and hold -4.6 ps
at FF under B0's constraints before it; 215 cells added, 89 resized, 92
swapped, 31 moved; 993 nets touched). Its routing step counted the same
2,487 kept nets to route again, and its first four iterations left
8,709, 1,282, 1,046 and 14 markers, as in ECO run 2, in about 1 h 35 min
on 14 threads (the CI trial ran beside it for 25 minutes). The route was
still running when this record was last written.

The build folder of this attempt did not survive to the next session either.
