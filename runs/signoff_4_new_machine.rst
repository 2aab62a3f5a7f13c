Sign-off run 4: A0 again from an empty build folder
===================================================

A0 was built once more from an empty build folder, on a build machine
that had been replaced and held no earlier build, to see whether the
flow repeats sign-off run 3 and to give B0's ECO a start database. A
clone of commit 6246f3c ran ``make flow-gds THREADS=10``. The clone was
then brought to commit 6f4cdc1, whose changes since 6246f3c touch the
ECO, B0's configuration and the bench, not A0's RTL, constraints or flow
stages, and ran ``make signoff-a0 THREADS=10 RECORD=1``. A CI trial and a
mutant study shared the machine during synthesis and placement, and the
ECO's first repair step ran beside the sign-off.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - run time
   * - synthesis
     - 215 s
   * - global placement
     - 1,433 s
   * - detailed routing
     - 11,597 s, 27.2 GB
   * - last repair, finish
     - 191 s, 199 s

Detailed routing went through the same seven iterations as in sign-off
run 3, 18,927 / 2,597 / 1,947 / 41 / 3 / 3 / 0 markers, and took 3 h 13
min against 2 h 19 min there, with the other jobs beside it.

Sign-off
--------

::

    PASS  gatesim      22 of 22 items passed, 1035 s
    PASS  slack        39 of 39 items passed, 376 s
    PASS  electrical   13 of 13 items passed, 365 s
    PASS  routing      6 of 6 items passed, 1146 s
    PASS  drc          3 of 3 items passed, 1221 s
    SIGNOFF PASS gau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 1,411 s. ``--record`` wrote runs/signoff.csv again, and the
file came out unchanged: every recorded figure of sign-off run 3 repeats
(setup +3.1 ps at SS, hold +0.4 ps at FF, 53,200 synthesized cells, the
IR drop and the power). Gate-level simulation ran the bench of commit
6f4cdc1, with its two new cases, on the synthesized and the final
netlist.

Not run
-------

The project's own checks (``scan-shift``, ``reset-xcheck``,
``check-targets`` and their bad inputs) were not run on this build, and
neither were B0's ECO past its first repair step, B0's sign-off or the
hand-off views. The ECO's first repair step gave the same figures as in
ECO run 1 (2,038 data pins over 110 ps at SS, hold -4.6 ps at FF, 193
cells added, 89 resized, 114 swapped, 30 moved, 930 nets touched).
