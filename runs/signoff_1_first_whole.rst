Sign-off run 1: the first whole run on a routed database
=========================================================

Route run 2 was carried from its global-routed database through detailed
routing, fill, the final database, extraction and GDS. ``signoff run``
then ran whole, in both modes (func and shift) at SS, TT and FF, and the
project's own checks ran on the final netlist and database.

How it ran
----------

The stages up to global routing were built on 2026-12-21 from inputs equal
by content to commit 0148c47 (the record "Route run 1: the first pass past
placement", section Route run 2). Detailed routing started in the working
checkout with ``make signoff THREADS=8``. Finish, GDS, the picture,
``signoff run`` and the own checks ran as ``make signoff THREADS=8
RECORD=1`` with ``signoff run -j 14`` in a fresh clone of commit 4007b9e
that shared the build folder; the content checksums of each stage's inputs
left only the stages after detailed routing to build. The flow,
constraints and RTL of commits 0148c47 and 4007b9e are equal. The slew
repairs of route run 3 (commit e46fa43) came later and are not in this
database.

The clone had no lock beside it, so ``lock`` was not applicable in that
run. A second whole run on the same database, from the repository at commit
a078bc0 with the pending rows of this record and ``-j 12``, compared the
lock (2 of 2 items) and the record (18 of 18 items) and ended::

   SIGNOFF OPEN gau (not signed off): 24 passed; open: routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Stages
------

Slack is the flow's own, at SS (setup) and FF (hold) with 5% derate and the
SDC's uncertainty; after finish it is on parasitics extracted with the
platform's rules, read per corner.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - other
     - time (s)
   * - setup repair, ideal clocks
     - -48.7
     - -3.6
     - 4.6
     -
     - 770
   * - clock tree and its repair
     - -65.6
     - -7.2
     - 8.2
     -
     - 545
   * - global route and repair
     - -93.0
     - -11.2
     - 1.4
     - overflow 0
     - 1,046
   * - detailed route
     -
     -
     -
     - 2 violations, 0 antenna violations
     - 13,371
   * - fill, final database, extraction
     - -90.8
     - -10.7
     - 3.8
     - 86,195 fill and decap cells
     - 160
   * - GDS
     -
     -
     -
     -
     - 16

Detailed routing ran 64 iterations on 8 threads. Violations after each of
the first eight, with the iteration's time:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations
     - 17,987
     - 2,864
     - 1,801
     - 50
     - 17
     - 5
     - 5
     - 2
   * - minutes
     - 37.7
     - 53.5
     - 44.7
     - 23.5
     - 16.6
     - 6.5
     - 2.3
     - 24.1

The last two stayed through iteration 63; the rest took seconds each. The
router's last lines::

   [INFO DRT-0199]   Number of violations = 2.
   Viol/Layer          M4
   Metal Spacing        2
   [INFO DRT-0267] cpu time = 21:21:32, elapsed time = 03:36:43, memory = 20301.55 (MB), peak = 23118.00 (MB)

Wire length is 487,852 um with 644,110 vias; M3 carries 176,000 um, M2,
M4 and M5 85,000 to 103,000 um each, M6 and M7 21,000 and 15,500 um. The
routed picture of this run was the first route.png (M3 in red, M4 in blue,
macro outlines); route run 5's has replaced it.

Verdict
-------

The first run took about 15 minutes and ended ``SIGNOFF FAIL gau (not signed
off): 22 passed; failed: routing, ir, slack, clocks, electrical``. Every
failing item now stands in signoff/pending with its figure, and the second
run ended in SIGNOFF OPEN.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - the tool's line or figure
   * - design, bench, coverage, mutants
     - pass
     - 15 of 15 bench runs; 100% lines, 99.6% branches; 30 of 30 and 20 of 20 mutants
   * - gatesim
     - pass
     - 22 of 22 (11 tests on the synthesized and the final netlist, three seeds and all ones)
   * - size, equiv, rtl, structure, crossings
     - pass
     - 47,384 synthesized cells; the final netlist proved equal
   * - placement, macros, grid
     - pass
     - 52,298 placed cells; taps within 12.42 um; both supplies fed and whole
   * - routing
     - fail
     - ``rules/Metal_Spacing/M4: 2 ... inst:reorder.bank_ram[2].ram.ram and reorder.bank_ram[0].ram.rdata[0] at 20.154 169.032 um, inst:reorder.bank_ram[3].ram.ram and reorder.bank_ram[1].ram.rdata[0] at 53.570 169.032 um``
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - drc
     - pass
     - 258 rules, 0 violations
   * - lvs
     - pass
     - 0 of 52,542 nets open, 0 shorts, 291 ports labelled
   * - power
     - pass
     - 92.77 mW at TT on ``test=workload`` (macros 68.64, clock 9.18, leakage 1.94)
   * - ir
     - fail
     - ``drop/VDD: 4.71 % (at most 3), 33 mV at walker.stale_bitmap.bank[3].ram.ram (114.474, 88.128)``; VSS 4.80%
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     - 44,321 timed endpoints, 11 exceptions over 18 endpoints
   * - slack
     - fail
     - ``setup/func/SS: -0.090788 ns ... fifo_a.head_data[60]$_DFFE_PP_/QN to fifo_b.head_data[51]$_DFFE_PP_/D; 175 of 26207 endpoints miss, by 10.72 ns in all``; ``removal/shift/SS: -0.070178 ns ... core_rst_n to core_reset.stage1$_DFF_PN0_/RESETN``
   * - clocks
     - fail
     - ``slew/func/TT: 86.422 ps (at most 60), seqwin.p1_member_len[7]$_DFF_P_/CLK; 36 of 8369 pins over``
   * - electrical
     - fail
     - ``slew/func/SS: 178 pins over; worst walker.walk_gate.gate/SE 1.928 ns (at most 0.16)``
   * - goals
     - pass
     - 1,000 descriptors per kcycle, latency 7 cycles, walk 257 cycles
   * - record
     - written
     - 16 figures to runs/signoff.csv
   * - lock, frozen, rebuilt, levels, faults
     - not applicable
     - no lock beside the clone; nothing frozen, rebuilt, hardened or planted

Slack by mode and corner, from the same run:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - -90.8 / +147.5 / +216.6
     - +17.4 / +10.0 / +3.8
   * - shift
     - +872.1 / +913.3 / +935.6
     - -70.2 / -53.3 / -44.8 (removal on the reset synchronizers)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, final netlist
     - pass: 16 of 16 chains, 8,365 scan flops, 1,244 shifts
   * - scan shift, bad input
     - did not run in the sign-off run: the script that breaks two chains
       stopped on the tree's dummy loads (buffers with no output). Fixed in
       commit a078bc0 and run again on the same netlist: chains 4 and 9
       fail as they must
   * - reset X-check, final netlist
     - pass: 834 cycles, no control output unknown after reset
   * - reset X-check, bad input
     - fails as it must: ``egr_desc kind [65:64] unknown in 23 cycles``
   * - targets
     - pass: utilization 53.1%, SLVT 10.6% of 52,298 cells, hold buffers
       2.01% of cell area (2,155), skew 94.5 ps SS and 59.4 ps FF,
       insertion 278.6 to 373.1 ps SS at the registers and 338.0 to
       387.5 ps at the SRAM clock pins, 289 pins in order
   * - targets, bad inputs
     - fail as they must (swapped pins, all cells SLVT, tightened limits,
       a database without a tree)

Cell area and the die for 52%
-----------------------------

The routed database holds 7,840.8 um2 of standard cells (fill and decap
aside) and 5,384.4 um2 of macros in a core of 25,136.8 um2 (die 137.70 x
192.78 um): 53.1% with the taps. The synthesized netlist had 6,396.2 um2
of cells and 609.8 um2 more for scan; placement, the tree and repair then
added 11.9%, where the floorplan allows 5.5%. The core that gives 52% at
this area is 25,670 um2; the die's grid of 5 x 7 steps of 0.54 um offers
25,137 um2 (53.1%) or, one step larger, 26,160 um2 (140.40 x 196.56 um,
51.0%).
