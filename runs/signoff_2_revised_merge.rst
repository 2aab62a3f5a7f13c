Sign-off run 2: the revised merge, routed and repaired
======================================================

Route run 5's database (the revised I1 merge, record "Route run 5: the
revised I1 merge") was routed in detail, filled, extracted and streamed to
GDS, and ``signoff run`` ran whole on it in both modes. Setup at SS and
four slew pins still missed, so a last repair stage on the routed database
was written, and a second whole run passed every check apart from the
record and the pending rows that nothing failed under any more.

How it ran
----------

The stages up to detailed routing were built from commit a4d88fb's RTL
with commit 70e77a2's flow, on 4 threads to global route and on 10 threads
for detailed routing. The checkout then moved to commit 66a5f07 and later
to commit 062767a. Between 70e77a2 and 66a5f07 only global_place.tcl
changed among the stages' inputs (CI's switch for a placement without
timing, whose default is the flow's timing-driven placement), so its
checksum differed while the placement it gives is the same; the routed
database was therefore kept with ``make -o`` on every stage up to
detailed routing, and only the stages after it were built. The clean
rebuild from an empty build folder is sign-off run 3.

Both whole runs used ``signoff run signoff/gau.toml -j 4`` (about 33
minutes each) with the pending rows of sign-off run 1 in place.

First whole run, as routed
--------------------------

Commit 66a5f07, finish and GDS straight after detailed routing::

   SIGNOFF FAIL gau (not signed off): 22 passed; failed: routing, ir, clocks, record; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Routing, IR drop and clocks failed only because nothing failed under their
pending rows any more: the M4 markers beside the stacked reorder SRAMs did
not come back, IR drop is 2.05% on VDD and 1.99% on VSS, and the worst clock
pin slew at TT is within 60 ps. What still missed::

   fail setup/func/SS: -0.01685 ns (at least 0), _96435_/QN to fifo_b.stay_behind_q$_DFF_P_/D; 3 of 26387 endpoints miss, by 0.04319 ns in all
   fail slew/func/SS: 4 pins over; worst place15158/A 0.1758 ns (at most 0.16), _94812_/B 0.1709 ns (at most 0.16)

The three endpoints are the behind flags of the FIFO heads, the paths that
route run 5 left at -24.3 ps after global routing. The four slew pins lie
on two nets, each with one load and a long wire: a BUFx2 in LVT driving
place15158 and an AND5x1 in RVT driving _94812_.

The last repair
---------------

A stage after detailed routing (5_3_repair.odb, flow/route_repair.tcl)
reads the routed database with its extracted parasitics and swaps
threshold voltage only. The driver of each pin over its transition limit
goes to SLVT, then on every path that misses setup at SS by less than
3 ps the slowest cell that is not yet SLVT goes to SLVT, and the paths are
timed again, until none is left. A swapped cell keeps its outline and
pins, so no wire changes and nothing is routed again; the stage stops if
any cell was added or changed its outline.

Two traps were met on the way:

- The resizer's own threshold-voltage move (``repair_timing -sequence
  vt_swap``) crashed on the routed database in the global router's
  callbacks (signal 11 in ``GlobalRouter::addDirtyNet``), and with
  incremental global routing started it stopped with RSZ-0074 (no tree
  from global routes). The swaps are therefore made with ``replace_cell``
  by the stage itself.
- Extraction in the stage's session rewrites the wires in its own order.
  The database written afterwards streamed to a GDS in which 13 M2 wires
  were missing (``lvs`` gds/wires; KLayout joined short end segments), so
  extraction runs in a stage of its own (5_2_route.spef,
  flow/route_spef.tcl) that never writes the database.

The stage swapped 52 cells in 156 s: two slew drivers and 50 cells on the
setup paths, 36 of them OA211x2 in the sequence compare, 7 OA33x2 and nine
others. SLVT cells went from 9.9% to 10.0% of all cells.

Second whole run
----------------

Commit 062767a::

   SIGNOFF FAIL gau (not signed off): 22 passed; failed: routing, ir, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every failing item but the record was a pending row with nothing under
it, and the pending list was emptied at commit bef54fa. The record fails
because runs/signoff.csv still holds sign-off run 1's figures; the final
run renews it.

.. list-table::
   :header-rows: 1

   * - item
     - sign-off run 1
     - as routed
     - after the last repair
   * - setup, func, SS / TT / FF
     - -90.8 / +147.5 / +216.6 ps
     - -16.9 ps at SS, 3 endpoints
     - +3.1 / +138.6 / +207.4 ps
   * - hold, func, SS / TT / FF
     - +17.4 / +10.0 / +3.8 ps
     - +0.4 ps at FF
     - +16.2 / +9.6 / +0.4 ps
   * - setup, shift, SS
     - +872 ps
     - not recorded
     - +808.4 ps
   * - data slew over 160 ps at SS
     - 178 pins, worst 1,928 ps
     - 4 pins, worst 175.8 ps
     - none
   * - worst clock pin slew at TT (limit 60 ps)
     - 86.4 ps
     - pass
     - 35.4 ps
   * - IR drop, VDD / VSS
     - 4.71% / 4.80%
     - 2.05% / 1.99%
     - 2.05% (14.3 mV)
   * - routing markers
     - 2 (M4)
     - 0
     - 0
   * - power at TT on the workload
     - 92.77 mW
     - 91.6 mW
     - 91.6 mW (macros 68.6)
   * - cells placed, cell area, utilization
     - 47,384 synthesized, 7,840.8 um2
     - 53,200 synthesized, 8,499.3 um2
     - 58,400 placed, 8,499.3 um2, 54.6%
   * - wire length, vias
     - 487,852 um, 644,110
     - 544,428 um, 711,512
     - 544,428 um, 711,512

The other checks passed in the second run: placement, size, structure,
design, grid, lvs, parasitics, corners, crossings, coverage (100% lines,
99.6% branches), equiv, bench, exceptions, constrained, sdc, power, macros,
gatesim (22 of 22), drc (0 judged markers on 56 of 280 windows), rtl,
mutants (30 of 30, 20 of 20) and goals (1,000 per kcycle, 8 cycles, 257
cycles).

Own checks
----------

On the final netlist and database of the second run, each with its bad
input failing as it must:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 16 of 16 chains, 8,425 scan flops, 1,252 shifts
   * - reset X-check
     - no control output unknown in 836 cycles
   * - utilization
     - 54.6% (target 52%, band 50 to 55%)
   * - SLVT cells
     - 10.0% (5,820 of 58,400)
   * - hold buffers
     - 1.15% of cell area (1,336 buffers)
   * - clk_core skew, SS / FF
     - 55.8 / 37.4 ps (sign-off run 1: 94.5 / 59.4)
   * - clk_core insertion at SS, registers and SRAMs
     - 305.4 to 361.2 ps, 355.1 to 369.9 ps
   * - pin sides and order
     - 289 pins

Open
----

- Setup at SS has 3.1 ps of margin and hold at FF 0.4 ps; both hold in
  sign-off, and B0's 10 ps of hold uncertainty is the ECO's to meet.
- Utilization is 54.6% against the 52% of the outline; the band of the
  own check ends at 55%.
- Detailed routing took 2 h 51 min on 10 threads.
