Sign-off run 5: A0 with its own checks, B0 routed among A0's wires
===================================================================

The build machine had been replaced again and its build folder was empty.
A0 was built once more from an empty build folder and signed off with the
project's own checks, and B0's ECO ran in its new form, which routes the
nets that the change rewires among A0's kept wires with A0's access
points, for the first time on the block.

A clone of commit 90c2c28 started ``make signoff THREADS=10 RECORD=1``
and was stopped during global routing, so that the ECO's routing step
could take two changes (commit c2e2979) before the flow reached it. The
clone then ran ``make flow-gds THREADS=10`` from global routing on, with
the stages before it kept by the content of their inputs, and
``make signoff THREADS=10 RECORD=1`` at commit 9c7342c, whose changes
since 90c2c28 touch the ECO, the bench and the documents, not A0's RTL,
constraints or flow stages. A CI trial and two bench studies on 4
threads shared the machine during detailed routing.

A0
--

.. list-table::
   :header-rows: 1

   * - stage
     - run time
   * - synthesis
     - 235 s
   * - global placement
     - 1,267 s
   * - timing repair, clock tree, tree repair
     - 321 s, 124 s, 295 s
   * - global routing (run again after the stop)
     - 775 s
   * - detailed routing
     - 10,330 s, 27.4 GB
   * - extraction, last repair, finish, GDS
     - 49 s, 115 s, 131 s, 13 s

Detailed routing went through the same seven iterations as in sign-off
runs 3 and 4 (18,927 / 2,597 / 1,947 / 41 / 3 / 3 / 0 markers).

::

    PASS  bench        16 of 16 items passed, 228 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  slack        39 of 39 items passed, 236 s
    PASS  electrical   13 of 13 items passed, 231 s
    PASS  gatesim      24 of 24 items passed, 862 s
    PASS  mutants      2 of 2 items passed, 1011 s
    PASS  drc          3 of 3 items passed, 1015 s
    SIGNOFF PASS gau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off took 1,053 s. ``--record`` wrote runs/signoff.csv again and
the file came out unchanged, so every recorded figure of sign-off runs 3
and 4 repeats. Gate-level simulation ran the bench of commit 9c7342c,
with the new ``reset_bypass`` run, on the synthesized and the final
netlist.

The project's own checks ran on the final netlist and database, and each
failed on its bad input:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bad input
   * - ``scan-shift``
     - SCAN SHIFT PASS, 16 of 16 chains
     - chains 4 and 9 fail with swapped scan inputs, the reset assertion fires on a mid-shift reset
   * - ``reset-xcheck``
     - RESET XCHECK PASS, 834 cycles
     - ``egr_desc`` kind unknown in 23 cycles without the flop's reset
   * - ``check-targets``
     - PASS: utilization 54.6%, SLVT 10.0%, hold buffers 1.15%, skew 55.8 ps at SS
     - swapped pins, all SLVT, tightened limits and a database without a tree each fail

B0's ECO
--------

The first round's repair (eco/eco.tcl, 816 s, 6.8 GB) gave the figures
of ECO run 1 up to the transition step. It may now only choose masters
that A0 places, and it resized 167 drivers and added 189 buffers, where
ECO run 1 had resized 89 and swapped the rest. No data pin was left over
110 ps by the estimate, hold at FF went from -4.6 ps to +2.0 ps with 14
cells swapped to a slower threshold voltage and 26 hold buffers
(1.90 um2), and setup at SS stayed at +3.1 ps. In all, 215 cells were
added (0.37% of A0's 58,400), 89 resized, 92 swapped and 31 moved; 993
nets lost their wires (480 of them only for crossing a changed cell) and
57,669 wires were kept through the incremental global route.

The routing step first stopped before the router started::

    eco: 430 cells take the access points of an unchanged cell of their class, 660 classes
    eco: 16 cells without an unchanged cell of their class, 15 moved, 21 kept wires removed
    Error: route.tcl, 279 eco: 1 cells have no unchanged cell of their class and cannot move to one:
      seqwin.state_expected\[6\]\[15\]$_SDFFCE_PN0P_ (SDFHx2_ASAP7_75t_L MX 0 0 0 0 0 0 0 0 0 30)

The register was a threshold-voltage swap with its clock wire kept, so it
could not move. Its class held the offset to the M4 tracks, because the
script counted the tracks of two routing layers above a cell's pins,
where the router counts one (read from the router's source). With M2
pins, the M4 offset differs from row to row, and that split the
registers' classes eightfold. Commit 12427ff counts one layer above, and
the routing step ran again on the same placement (``make eco
THREADS=10``)::

    eco: 993 nets without wires
    eco: 431 cells take the access points of an unchanged cell of their class, 591 classes
    eco: 15 cells without an unchanged cell of their class, 15 moved, 21 kept wires removed

The 15 moved cells went at most one row and a few sites
(reports/access_moves.tsv).

The router ran its first iteration on 12 threads (the step took 1,886 s
and 28.0 GB). The markers
grew to 4,533 at 90%, and the iteration ended on the error that stopped
the second way in ECO run 1, at the same pin of a cell that the ECO left
alone, 25 minutes in::

    [ERROR DRT-1231] Pin seqwin.state_hole_start\[3\]\[16\]$_SDFFCE_PN0P_/SE does not have access point

The cell (SDFHx1_ASAP7_75t_L) was neither changed nor moved, its access
index was A0's and every signal pin held A0's preferred access point (SE
on M1, 0.225 um by 0.045 um from the origin), in A0's database and in
the ECO's alike. So the access points that the router reads are not the
cause, and the cause given after ECO run 1 was wrong. The router's source
(the worker's net setup, ``FlexDRWorker::initNet_term_helper``) takes,
for each pin of a net in a routing window, the access points of the
pin's class that lie inside the window, and stops with DRT-1231 when
there are none. In the first iteration a net with kept wires is set up
from those wires (``initNets_searchRepair``), so a pin comes into a
window where a kept wire meets its shape, and where every access point of
the pin lies in the next window, the error follows. A net routed from its
guides brings a pin only into the window of its access point.

The geometry at the pin agrees. The SE pin's preferred access point is at
(71.829, 51.885) um, 9 nm east of the gcell line at x = 71.820 um. The
pin's shape begins at x = 71.815 um, west of the line, and the kept M2
wire of ``scan_enable_leaf78_net`` comes in from the west and ends on
the access point (M2 from 71.568 to 71.820 um and a patch from 71.811 to
71.829 um). The window west of the line sees the wire meet the pin's
shape, and the pin's access points all lie east of it. Routing windows
are made of whole gcells, so commit ca7952e routes again, from its
guides, every kept net whose wire meets one of its pins in another gcell
than the pin's preferred access point. On this round's placement that is
2,487 nets (found in 159 s), and 19 clock nets that meet the rule keep
their wires, since the tree is frozen.

The routing step ran again with this rule on the same placement (``make
eco THREADS=10`` at commit ca7952e). The first iteration finished without
DRT-1231 in 29 min on 12 threads, peak 25.8 GB, and left 8,709 markers::

    eco: 2487 kept nets meet a pin in another gcell than its access point and are routed again, 19 clock nets that do keep their wires
    [INFO DRT-0199]   Number of violations = 8709.

The later iterations were still running when this record was written, and
their outcome is not known.

Not run
-------

The routing step past its first iteration with the new rule, the later
steps, B0's second and third rounds, its sign-off and own checks, and the
hand-off views were not run to the end on this build. B0's figures
in the README and in signoff/pending remain those of ECO run 1. They
were run in the same build folder afterwards, as ECO run 2.
