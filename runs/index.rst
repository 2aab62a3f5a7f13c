Runs
====

Each row is one run of the flow in flow/ on the RTL of the day, at
``NUM_CHANNELS`` = 48. Slack is at SS (setup) and FF (hold) with 5% derate
and the SDC's uncertainty: with ideal clocks and placement parasitics up to
setup repair, with the built tree after it, from global-route parasitics
after global routing, and from extracted parasitics after detailed
routing. Hold is not repaired before the clock tree. DRC counts the
router's violations. Area is report_design_area's, cells and macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - :doc:`place_1_scan_enable` (run 1)
     - detailed placement
     - -827.1
     - -2,667.5
     - -0.5
     - not routed
     - not routed
     - 12,651
   * - :doc:`place_1_scan_enable` (run 2)
     - detailed placement
     - -155.2
     - -161.1
     - -0.5
     - not routed
     - not routed
     - 12,652
   * - :doc:`place_3_repair_timing` (run 3)
     - detailed placement
     - -178.4
     - -34.4
     - -6.8
     - not routed
     - not routed
     - 12,756
   * - :doc:`place_3_repair_timing` (run 3)
     - setup repair after placement
     - -49.7
     - -3.7
     - -6.8
     - not routed
     - not routed
     - 12,768
   * - :doc:`place_4_current` (run 4)
     - detailed placement
     - -204.6
     - -40.5
     - 3.0
     - not routed
     - not routed
     - 12,767
   * - :doc:`place_4_current` (run 4)
     - setup repair after placement
     - -37.5
     - -3.5
     - 3.0
     - not routed
     - not routed
     - 12,783
   * - :doc:`route_1_first_pass` (route run 1)
     - setup repair, ideal clocks
     - -47.5
     - -3.9
     - 4.6
     - not routed
     - not routed
     - 12,782
   * - :doc:`route_1_first_pass` (route run 1)
     - clock tree and its repair
     - -77.9
     - -9.1
     - 7.1
     - not routed
     - not routed
     - 13,320
   * - :doc:`route_1_first_pass` (route run 1)
     - global route and repair
     - -101.2
     - -12.5
     - 8.1
     - 0
     - not run
     - 13,349
   * - :doc:`route_1_first_pass` (route run 2)
     - setup repair, ideal clocks
     - -48.7
     - -3.6
     - 4.6
     - not routed
     - not routed
     - 12,782
   * - :doc:`route_1_first_pass` (route run 2)
     - clock tree and its repair
     - -65.6
     - -7.2
     - 8.2
     - not routed
     - not routed
     - 13,312
   * - :doc:`route_1_first_pass` (route run 2)
     - global route and repair
     - -93.0
     - -11.2
     - 1.4
     - 0
     - not run
     - 13,340
   * - :doc:`signoff_1_first_whole` (route run 2)
     - detailed route, fill and extraction
     - -90.8
     - -10.7
     - 3.8
     - 0
     - 2
     - 13,340
   * - :doc:`route_3_electrical` (route run 3)
     - global route and repair, from route run 2's placement
     - -95.3
     - -11.5
     - 7.3
     - 0
     - not run
     - 13,338
   * - :doc:`place_5_head_decode` (run 5)
     - setup repair after placement, RTL trial not kept
     - -59.5
     - -10.3
     - 4.8
     - not routed
     - not routed
     - not recorded
   * - :doc:`route_4_floorplan_tree` (route run 4)
     - global route and repair; detailed routing stopped in iteration 1
     - -111.0
     - -12.0
     - 5.8
     - 0
     - 15,978 after iteration 0
     - 13,354
   * - :doc:`route_5_head_flags` (route run 5)
     - global route and repair, revised I1 merge
     - -24.3
     - -0.06
     - 0.1
     - 0
     - not run
     - 14,000
   * - :doc:`signoff_2_revised_merge` (route run 5)
     - detailed route, fill and extraction
     - -16.8
     - -0.04
     - -0.6
     - 0
     - 0
     - 14,000
   * - :doc:`signoff_2_revised_merge` (route run 5)
     - last repair on the routed database, fill and extraction
     - 3.1
     - 0
     - -0.6
     - 0
     - 0
     - 14,000
   * - :doc:`signoff_3_clean` (sign-off run 3)
     - empty build folder to GDS, last repair, SIGNOFF PASS
     - 3.1
     - 0
     - -0.6
     - 0
     - 0
     - 14,000
   * - :doc:`eco_1_b0` (ECO run 1)
     - B0: two ECO rounds on sign-off run 3's database, every net routed again, fill and extraction
     - 4.1
     - 0
     - 2.9
     - 0
     - 0
     - 13,905
   * - :doc:`signoff_4_new_machine` (sign-off run 4)
     - empty build folder to GDS on a new machine, SIGNOFF PASS, figures of sign-off run 3 repeated
     - 3.1
     - 0
     - 0.4
     - 0
     - 0
     - 14,000
   * - :doc:`signoff_5_access_points` (sign-off run 5)
     - A0 from an empty build folder, SIGNOFF PASS and own checks; B0's ECO stopped in its first routing step (DRT-1231)
     - 3.1
     - 0
     - 0.4
     - 0
     - 0
     - 14,000
   * - :doc:`eco_2_b0` (ECO run 2)
     - B0: three ECO rounds on sign-off run 5's database, routed among A0's wires, fill and extraction; SIGNOFF PASS at release
     - 3.2
     - 0
     - 1.9
     - 0
     - 0
     - 13,909
   * - :doc:`release_build` (release build)
     - release 1.0 (third attempt, commit e8318de): A0 and B0 from an empty build folder, both SIGNOFF PASS with the release bars and every recorded figure repeated; the first two attempts lost their build folders
     - 3.1
     - 0
     - 0.4
     - 0
     - 0
     - 14,000
   * - :doc:`release_1_1` (release 1.1, A0)
     - A0 of release 1.1 (mended RTL, commit a8e2214) from an empty build folder to GDS, SIGNOFF PASS with the release bars
     - 3.1
     - 0
     - 3.8
     - 0
     - 0
     - 14,315
   * - :doc:`release_1_1` (release 1.1, B0)
     - B0: three ECO rounds on release 1.1's A0, routed among A0's wires (ECO scripts of commit c21a3c9); SIGNOFF PASS with the release bars, own checks pass
     - 2.1
     - 0
     - 2.3
     - 0
     - 0
     - 14,232
   * - :doc:`release_1_2` (release 1.2, A0, first sign-off)
     - A0 of release 1.2 (one head-flag lookup per FIFO, commit 8fc2b4a) from an empty build folder to GDS; SIGNOFF FAIL on one hold endpoint (scan_in[11], -4.8 ps at FF)
     - 3.5
     - 0
     - -4.8
     - 0
     - 0
     - 13,542
   * - :doc:`release_1_2` (release 1.2, A0)
     - the same database after the last repair of commit c97ed56 (port hold budgets against each corner's register, hold swaps); SIGNOFF PASS with the release bars, own checks pass
     - 3.5
     - 0
     - 0.5
     - 0
     - 0
     - 13,542
   * - :doc:`release_1_2` (release 1.2, B0)
     - B0's ECO on release 1.2's A0: stopped before its first route, 12 changed cells without an unchanged cell of their class
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - :doc:`release_1_2` (release 1.2, one build, A0)
     - A0 from an empty build folder at commit d79e260, every database byte for byte the first build's; SIGNOFF PASS with the release bars, own checks pass
     - 3.5
     - 0
     - 0.5
     - 0
     - 0
     - 13,542
   * - :doc:`release_1_2` (release 1.2, one build, B0)
     - B0: three ECO rounds on that A0 (ECO scripts of commit 20bb8f8); SIGNOFF FAIL on electrical, 6 pins of one net over 110 ps (129.5 ps at SS)
     - 9.8
     - 0
     - 2.8
     - 0
     - 0
     - 13,439
   * - :doc:`release_1_2` (release 1.2, B0 with the wire-length repair)
     - B0: three ECO rounds on the same A0 (ECO scripts of commit 36ad672), net18772 buffered again by wire length; SIGNOFF PASS with the release bars, own checks pass
     - 9.9
     - 0
     - 2.8
     - 0
     - 0
     - 13,439
   * - :doc:`release_1_2` (release 1.2, build with the reset-during-walk case, A0)
     - A0 from an empty build folder (flow at commit e5c79ef), signed off at commit 4c76b81 with the release bars, figures as before, own checks pass
     - 3.5
     - 0
     - 0.5
     - 0
     - 0
     - 13,542
   * - :doc:`release_1_2` (release 1.2, build with the reset-during-walk case, B0)
     - B0: three ECO rounds on that A0 at commit 4c76b81, figures as before; SIGNOFF PASS with the release bars, own checks pass
     - 9.9
     - 0
     - 2.8
     - 0
     - 0
     - 13,439
   * - :doc:`place_global_runtime`
     - detailed placement, routability-driven global placement only
     - -1,127.3
     - -175.6
     - 0.8
     - not routed
     - not routed
     - 13,265

ECO runs 1 and 2 and the B0 rows of releases 1.1 and 1.2 are B0's ECO (eco/) on A0's database, and their rows
give B0's slack under B0's constraints as sign-off timed it, cells and
macros for area. :doc:`synth_sizes` gives the cell counts at 40, 48 and 56 channels. The
placement picture of release 1.2's A0 after timing repair is place.png:
macros in yellow, flops in blue, other cells in green, taps in grey and
signal pins in red. The routed picture of release 1.2's A0 after its last
repair is route.png: macros in gold,
cell rows in grey, M3 in blue and M4 in green (wires longer than 5 um
only), signal pins in red outside the die edge.
