Route run 1: the first pass past placement
==========================================

Run 1 took the RTL with the clock gates on ``test_mode`` through the whole
flow for the first time: clock tree, repair on the built tree, global and
detailed routing. It ran as ``make signoff THREADS=8`` in a clean clone of
the repository with an empty home directory. The clone was brought forward
while it ran, and every stage was built from inputs whose content equals
that of commit 7128a6a (the content checksums of flow/Makefile made no
stage rerun after a pull). The functional constraints changed after that
commit (``test_mode`` held low), so the next run rebuilds from global
placement.

Stages and figures
------------------

Slack is at SS (setup) and FF (hold) with 5% derate and the SDC's
uncertainty, from placement parasitics up to the tree repair and from
global-route parasitics after it. Setup repair after the tree runs with
clock reconvergence pessimism removal off, so its own figures are
pessimistic. Area is report_design_area's, cells and macros.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - area (um2)
     - time (s)
   * - global placement
     - -174.1
     - -33.0
     -
     -
     -
     - 1,543
   * - detailed placement
     - -183.0
     - -38.1
     - 4.6
     -
     - 12,769
     - 56
   * - setup repair, ideal clocks
     - -47.5
     - -3.9
     - 4.6
     -
     - 12,782
     - 711
   * - clock tree, before repair
     - -82.7
     - -46.7
     - -86.8
     -
     -
     - 155
   * - repair on the tree
     - -77.9
     - -9.1
     - 7.1
     -
     - 13,320
     - 396
   * - global route and repair
     - -101.2
     - -12.5
     - 8.1
     - 0
     - 13,349
     - 970
   * - detailed route
     - 8 violations after iteration 4; stopped in iteration 5 when the session ended
     -
     -
     -
     -
     - over 12,300

What the tools reported
-----------------------

The first tree, on an earlier placement, put all 49 clock gates near the
middle of the core, beside the stale-bitmap pins, and global routing
stopped::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (179, 155) usage=3414 limit=3400

The registers behind one gate (a channel's configuration, or the walker's)
are spread over the whole core, so every gated net left from that spot.
Each gate is now split into one ICGx2 for about 12 of its registers,
grouped by location and placed at the middle of its group::

   clock gates: 49 split into 150
   [INFO GRT-0096] Final congestion report:
   Total          3106834        834072           26.85%             0 /  0 /  0

After the tree, setup repair with clock reconvergence pessimism removal on
spent 13 minutes on its first iterations and left the worst slack at -89
ps. With it off, the same call took 130 s and cut the failing endpoints
from 1,705 to 213. Hold is repaired with it on::

   [INFO RSZ-0032] Inserted 1903 hold buffers.
   worst slack max -77.9
   worst slack min 7.1

Two more stops were mended on the way: detailed routing no longer takes
``-bottom_routing_layer`` (DRT-0509), and fill needs the filler cells of
every threshold voltage, since a gap takes its neighbours' implant
(DPL-0050).

Detailed routing
----------------

Detailed routing ran on 8 threads at 20 to 23 GB. Its iterations, with
the violations left after each::

   [INFO DRT-0199]   Number of violations = 17813.   (iteration 0, 37 min)
   [INFO DRT-0199]   Number of violations = 2726.    (iteration 1, 59 min)
   [INFO DRT-0199]   Number of violations = 1859.    (iteration 2, 50 min)
   [INFO DRT-0199]   Number of violations = 31.      (iteration 3, 29 min)
   [INFO DRT-0199]   Number of violations = 8.       (iteration 4, 7 min)

After iteration 2, M2 end-of-line keep-out (561), M3 spacing (281) and M1
spacing (208) led; iteration 3 cleared the M1 markers and left 31 on M2 to
M4::

   Viol/Layer          M2     M3     M4
   EOL                  1      0      0
   Metal Spacing        1     10      2
   Short                3      2      0
   eolKeepOut          12      0      0

Iteration 4 left 8, and iteration 5 had not ended when this record was
written, so fill, extraction, GDS, the routed picture and the whole
``signoff run`` were not reached.

Clock tree
----------

The project's targets check on the global-routed database, with parasitics
estimated from the global routes, one session per corner:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - skew between register clock pins
     - 96.6 ps
     - 58.2 ps
     - at most 100 ps
   * - insertion delay, min, mean, max
     - 320.4, 361.6, 417.0 ps
     - 174.8, 203.4, 232.9 ps
     - at most 450 ps
   * - SRAM clock pins
     - 380.6 to 448.4 ps
     - 215.2 to 273.6 ps
     - at most 450 ps
   * - hold buffers
     - 2,125, 1.98% of cell area
     -
     - under 8%
   * - SLVT share
     - 10.1% of 52,364 cells
     -
     - at most 35%
   * - utilization
     - 53.1%
     -
     - 52%

The gated registers reach 35 ps ahead of the others (mean 317.5 against
352.8 ps at SS after the tree repair), which costs the FIFO head paths
below up to 58 ps, since they launch from ungated heads and capture in
gated ones.

Worst paths
-----------

After global route the failing endpoints are almost all
``fifo_a.head_data`` and ``fifo_b.head_data``, the merge decision in I1
that chooses ``head_step`` or ``head_stay``: 26 logic levels from the head
register to the next head, about 1 ns at SS. ``merge.p0_select`` to the
``seqwin.p1`` classification follows, and ``scan_en`` misses its bound into
``timebase.ref_toggle`` by 1.3 ps, because the port's input delay carries
the 363 ps latency of its reference register.

Sign-off checks on the global-routed database
---------------------------------------------

While detailed routing ran, ``signoff run --only`` judged the checks that
need no extracted wiring, with a scratch configuration that named the
global-routed database in place of the final one:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, placement, macros, equiv
     - pass (2, 4, 15 and 6 items; equivalence with ``scan_en`` and
       ``test_mode`` low)
   * - gatesim
     - pass, 22 of 22 items
   * - structure
     - 4 constant outputs at first: ``egr_inv`` bits [0], [1], [14] and
       [26], which the slot fixes (interface manual, Invalidate lane).
       Listed under ``[[allow]]``, then 7 of 7
   * - crossings
     - 12,713 unlisted crossings at first. With the toggle synchronizer,
       both resets and ``test_mode`` listed, and ``test_mode`` held low in
       the functional constraints, 6 of 6
   * - grid
     - 8,888 supply pins of cells added by the tree and repair stages are
       on no net; the finish stage runs ``global_connect`` before the final
       database is written
   * - sdc, constrained, exceptions, power, ir
     - not judged: extraction found no routed net

The CI check of the placed database then found the clock gates' SE pins
unconstrained (49 endpoints), since ``test_mode`` had only a
``set_max_delay`` from an unclocked port. Holding ``test_mode`` low in the
functional constraints mends both that and the crossings.

Route run 2
-----------

Route run 2 rebuilt the same flow with ``test_mode`` held low in the
functional constraints (commit 0148c47, 8 threads) from synthesis to global
routing, while run 1 routed. Global placement then differs, and after the
tree the synchronized core reset into the 150 clock-gate enables led
(-221.5 ps) until the repair took it away:

.. list-table::
   :header-rows: 1

   * - stage, at SS and FF
     - run 1
     - run 2
   * - setup repair with ideal clocks, WNS / TNS
     - -47.5 ps / -3.9 ns
     - -48.7 ps / -3.6 ns
   * - repair on the tree, WNS / TNS / hold
     - -77.9 ps / -9.1 ns / +7.1 ps
     - -65.6 ps / -7.2 ns / +8.2 ps
   * - global route and repair, WNS / TNS / hold
     - -101.2 ps / -12.5 ns / +8.1 ps
     - -93.0 ps / -11.2 ns / +1.4 ps
   * - global route overflow
     - 0
     - 0

Its global-routed database is where the next detailed route starts.

Unchecked
---------

The own checks passed on the global-routed netlist and database: scan shift
through all 16 chains (8,365 flops), the four-state reset simulation (834
cycles) and the targets above. Detailed routing did not finish in time for
this record, so the pending list holds only the figures above.

Route run 2 was then routed in detail, filled and streamed to GDS, and
``signoff run`` ran whole on it: see the record "Sign-off run 1: the first
whole run on a routed database".
