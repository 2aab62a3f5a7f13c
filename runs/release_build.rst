Release build: A0 and B0 from an empty build folder
===================================================

The release is to come from one ``make signoff THREADS=10 RECORD=1`` run
in a clone with an empty build folder. A clone of commit 5675abc, which
pins detailed routing at 14 threads for A0 and for the ECO, started the
run. The build is longer than a working session, so the session's end
stops it; the same command at a commit with the same stage inputs then
goes on from the stage it stopped in, since a stage reruns only when the
content of its inputs changes. This record is written as the run goes.

A0
--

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

Every stage log up to global routing matches sign-off run 5's line for
line, times and memory aside. Detailed routing on 14 threads went through
the same seven iterations as on 10 threads in sign-off runs 3, 4 and 5
(18,927 / 2,597 / 1,947 / 41 / 3 / 3 / 0 markers) in 2 h 13 min against
2 h 52 min.

A0's sign-off ran beside the ECO's first round::

    PASS  slack        39 of 39 items passed, 243 s
    PASS  electrical   13 of 13 items passed, 236 s
    PASS  gatesim      24 of 24 items passed, 834 s
    PASS  ir           2 of 2 items passed, 934 s
    PASS  drc          3 of 3 items passed, 953 s
    PASS  rtl          6 of 6 items passed, 1120 s
    SIGNOFF PASS gau: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock comparison read not applicable: the clone had no lock folder
beside it when the run started. One was put in place during the ECO's
first round (``signoff lock``: LOCK PASS), and A0's sign-off runs again
when the command goes on, since it has no output file of its own.

B0's ECO
--------

.. list-table::
   :header-rows: 1

   * - round, step
     - run time
   * - 1, repair
     - 806 s, 6.8 GB
   * - 1, detailed routing (14 threads)
     - 6,274 s, 30.4 GB
   * - 1, finish
     - 44 s
   * - 2, repair
     - 514 s, 6.8 GB
   * - 2, detailed routing
     - running when this record was written

Both rounds' repair logs match ECO run 2's line for line, times aside,
and the first round's routing went through the same iterations (8,709 /
1,282 / 1,046 / 14 / 2 / 2 / 0 markers, 1 h 45 min against 2 h 12 min on
12 threads). The second round's first iteration left 4,221 markers, as
in ECO run 2.

Not yet run
-----------

The second round's routing to its end, the third round, B0's sign-off,
the project's own checks on A0 and B0, the release runs and the views.
