Release build: A0 and B0 from an empty build folder
===================================================

The release is to come from one ``make signoff THREADS=10 RECORD=1`` run
in a clone with an empty build folder. The build is longer than a working
session, so the session's end stops it. The same command at a commit with
the same stage inputs goes on from the stage it stopped in, since a stage
reruns only when the content of its inputs changes, but only while the
build folder survives. Two attempts have been made. This record is
written as the run goes.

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

Not yet run
-----------

The rest of the first round's routing, the second and third rounds, B0's
sign-off, the project's own checks on A0 and B0, the release runs and the
views.
