KINKAJOU-GAU B0 change
======================

B0 is the second stepping of ``gau``. After fast-corner correlation on a
sister part's first silicon, B0 adopts a hold uncertainty of 10 ps and a
maximum transition of 110 ps, where A0 has 5 ps and 160 ps. A0 tapes out
on its own targets. B0 is a timing ECO on A0's routed database, and A0's
RTL, constraints and flow stay as they are, so that make rebuilds A0's
database unchanged.

Every figure here comes from B0 of release 1.2 (runs, record "Release
1.2: one head-flag lookup per FIFO, A0 laid out again and B0's ECO on
it", section "A build with the reset-during-walk case"): ``make eco
THREADS=10`` at commit 4c76b81, on A0's final database from the same
build folder, with 4 threads for repair and 14 for detailed routing, then
``make signoff-b0 checks-b0 THREADS=10 RELEASE=1`` at the same commit:
the sign-off of its result and its own checks. The ECO's repair and
routing scripts are those of commit 36ad672, and every figure equals that
of the earlier build in that record's section "B0 with the wire-length
repair". B0 is signed off with the release bars (section Checks).

What B0 keeps
-------------

B0 keeps A0's function, clock tree, pins, pin order and outline. Cells may
only be resized, swapped to another threshold voltage, moved or added as
buffers, and no clock-tree cell is touched. The limits are those of A0
with the two new values:

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - maximum transition
     - 160 ps
     - 110 ps
   * - setup uncertainty, on-chip variation
     - 30 ps, 5% (10% on the SRAMs)
     - the same
   * - added cells
     - none
     - under 3% of A0's standard cells
   * - hold buffers
     - under 8% of the cell area
     - under 10% of the cell area

constraints/gau_func_b0.sdc and gau_shift_b0.sdc read A0's two modes and
set the two new values after them, so that every exception and its reason
stays in one file. signoff/gau_b0.toml includes A0's locked limits, runs
both modes on B0's constraints and judges B0's database. Its ``[frozen]``
table names A0's final database as the start and keeps the logic, the
clock tree (its cells, places and sinks), the pins, their order and the
outline. Equivalence is proved against A0's final netlist, scan chains
included.

A0 holds 52,257 standard cells, counted as every core cell that is not a
spacer or a well tap: fill and decap cells (class CORE SPACER), taps (CORE
WELLTAP) and the SRAMs (blocks) are left out, and the platform places no
endcaps. This is the count to which the 3% applies, so at most 1,567 cells
may be added. Sign-off's ``synth_cells`` of A0's final netlist is the same
52,257, and the goal ``b0_added_cells_pct`` divides the cells that the
frozen check counts as added by it.

Clock nets
----------

A clock net over 110 ps cannot be mended in B0, since the tree is frozen.
Every clock net of A0 was measured under B0's constraints, one OpenROAD
session per corner with the extracted parasitics (``make eco-measure-a0``):

.. list-table::
   :header-rows: 1

   * - corner
     - clock nets
     - worst slew
     - on
     - over 50 ps
     - over 110 ps
   * - SS
     - 1,540
     - 62.4 ps
     - ``clk_core_pin17275``
     - 5
     - none
   * - TT
     - 1,540
     - 58.0 ps
     - the same net
     - 1
     - none
   * - FF
     - 1,540
     - 56.4 ps
     - the same net
     - 1
     - none

The worst pin is the input of the tree's first buffer for the registers,
``clkbuf_regs_0_clk_core``. Both modes give the same figures, since
the tree is the same and ``test_mode`` only enters the clock gates'
enables.

No clock net is near the limit, so B0 needs no change to A0's tree.

The ECO
-------

``make eco`` runs three rounds on the start database, ``ECO_START``
(build/flow/6_final by default), and saves a database after each step.
A round (eco/eco.tcl) reads B0's constraints with the extraction of the
database before it, at SS, TT and FF in one session, and then:

#. Setup (0_setup.odb). On every path at SS with less than 3 ps of slack,
   the slowest cell that is not yet SLVT takes its SLVT twin, which keeps
   its outline and pins.
#. Transition (1_slew.odb). Every data net over 110 ps at any corner has
   its driver resized until the net is under 99 ps (107.8 ps in a round
   of swaps alone, which keeps every wire), first to a faster
   threshold voltage of the same size, then to larger sizes. A resize
   stands only if no net at the driver's inputs goes over the limit. Nets
   that no size mends are buffered one at a time. The buffering times a
   wire by its length and the per-length resistance alone, without vias,
   so it can leave a routed net that the extraction puts over the limit
   as it was. Such a net is buffered again with a limit on wire length of
   half the distance from its driver to its farthest load. The setup swaps of
   step 1 then run again, up to 0.1 ps above the worst slack before this
   step, since larger drivers and buffers can slow a path that held its
   margin. The hold step below ends the same way.
#. Hold (2_hold.odb). The cells of each path under 3 ps of hold slack at
   any corner take a slower threshold voltage, from the endpoint back, as
   long as the setup slack at their pins stays positive and setup at SS
   loses nothing. Hold buffers at the sinks take what is left, within the
   added-cell budget.
#. Placement (3_place.odb). Only added and resized cells are legalized,
   every other cell is locked, and the wires of every net whose pins moved
   or changed are removed, as are those of nets with M1, V1 or M2 shapes
   across a changed cell, clock nets aside. The incremental global route
   gives those nets new guides, with every other wire set aside while it
   runs.
#. Routing (eco/route.tcl, 4_route.odb). The nets without wires are
   routed in detail from their guides among A0's wires, which stay. The
   router reads A0's access points from the database, and every cell
   that the change added, resized, swapped or moved takes those of an
   unchanged cell of its class (master, orientation and offset to the
   tracks of its pin layers and the layer above) that connects at least
   the same pins. The router finds access points only on connected
   pins, and the clock tree's dummy loads leave their outputs open, so
   such a load serves no driver. A cell whose class keeps no such member
   moves to the nearest free sites, in its own row or up to two rows
   away, whose class has one, and its nets are routed again too
   (reports/access_moves.tsv lists these moves). A cell on a clock net
   never moves. A cell that can neither borrow nor move is routed as its
   twin in another threshold voltage, whose outline, pins and routing
   obstructions are the same, where the cell keeps access points of that
   twin or the twin has such a peer in the cell's class, and it takes its
   own master again after routing. A cell left without any of these stops
   the run, and so does a connected pin left without access points. For
   the same reason a cell may only become a master that the start places
   with every signal pin connected.
   A kept net whose wire meets a pin in another gcell than the pin's
   preferred access point is routed again too, clock nets aside. Every
   other kept wire is ripped up only where a marker is.
#. Fill, outputs and extraction (eco/finish.tcl, 5_final), then the GDS.

Setup at SS is read after each repair step, and a step that makes the
worst slack, the total or the number of failing endpoints worse stops the
run. The timer reads the start's extraction, and only the nets that the
change rewires are estimated from placement.

The first round works from A0's extraction. The second works from the
first round's, so it sees the routed wires of the nets that the first
could only estimate, and repairs them in the same way. The third works
from the second's and swaps threshold voltages alone: no cell is added,
resized or moved, no wire changes and its routing step has nothing to
do.

Routing only the ECO's nets among A0's wires was the fourth way that was
tried. ECO run 1 routed every signal net of its first round again from
its guides. That left no marker, but it changed the wires of every net,
and 186 pins on 33 nets came out over 110 ps at SS before its second
round, of which 12 nets no threshold-voltage swap mended. An earlier
trial routed the ECO's nets window by window with every other wire held
as special wiring, which the router checks for spacing but not for the
end-of-line and corner rules, and left 202 routing and 13 DRC markers
beside held wires. Routing among kept wires stopped twice with DRT-1231
at a pin of a cell that the ECO had not touched
(``seqwin.state_hole_start[3][16]``, pin SE), first with fresh access
points and then with A0's.

The router raises DRT-1231 when a pin of a net in a routing window has
none of its access points inside that window. By the router's source
(the worker's net setup), a net with kept wires is set up from those
wires, so a pin comes into every window in which a kept wire meets its
shape. At the pin above, the kept M2 wire meets the pin's shape across a
gcell line from its access point (run record "Sign-off run 5"). Routing
such kept nets again from their guides removes the cause. The router
leaves wires of this kind on every route, A0's included, so each round
routes about 2,500 kept nets again, and the clock nets among them (21)
keep their wires. No clock net's pin met the error in B0.

Run times (2 h 0 min in all, with ``make eco-compare``):

.. list-table::
   :header-rows: 1

   * - step
     - run time
     - peak memory
   * - first round: load, setup, transition, hold, placement
     - 548 s
     - 6.5 GB
   * - first round: detailed routing, five iterations
     - 3,011 s
     - 26.7 GB
   * - first round: fill, outputs, extraction
     - 35 s
     - 0.5 GB
   * - second round: load, setup, transition, hold, placement
     - 329 s
     - 5.5 GB
   * - second round: detailed routing, five iterations
     - 2,697 s
     - 26.3 GB
   * - third round: swaps only, nothing to route, finish, GDS
     - 317 s
     - 5.5 GB

The first round's router took its markers from 7,205 to 1,134, 964, 7
and 0, and the second round's from 4,727 to 860, 678, 8 and 0. Each took
about as long as A0's own route (16,268 to 0 in 2,976 s on 14 threads), because its first iteration visits every routing window of
the block and the rerouted kept nets put markers in most of them.

What changed
------------

.. list-table::
   :header-rows: 1

   * - change
     - first round
     - second round
     - third round
     - remark
   * - added
     - 79
     - 10
     - none
     - 74 buffers of the transition repair and 15 hold buffers, 89 in
       all, 0.17% of A0's cells
   * - resized
     - 81
     - 1
     - none
     - drivers of slow nets, to larger sizes
   * - swapped in threshold voltage
     - 142
     - 12
     - 12
     - faster for transition and setup, slower for hold
   * - moved
     - 36 by legalization, 12 to a free site of their access class
     - 2 to a free site of their access class
     - none
     - the access moves went at most one row (reports/access_moves.tsv)
   * - routed as a twin
     - 12
     - 12
     - none
     - 11 registers that the hold step turned to RVT and a clock driver
       that A0's last repair turned to SLVT, routed as LVT

The 15 hold buffers (12 of the first round, 3 of the second) take
1.09 um2 of 8,054.9 um2 of cells. The first round removed the wires of
471 nets (250 of them for crossing a changed cell) and the second those
of 25, and each round's routing step also routed again the kept nets
whose wire meets a pin across a gcell line from its access point (2,514
and 2,493).

Timing before and after
-----------------------

Both databases were timed under B0's constraints, one OpenROAD session
per mode and corner with their extracted parasitics (``make
eco-compare``), A0 / B0:

.. list-table::
   :header-rows: 1

   * - functional mode
     - SS
     - TT
     - FF
   * - setup WNS (ps)
     - +3.5 / +9.9
     - +146.4 / +147.6
     - +216.7 / +217.5
   * - hold WNS (ps)
     - +4.8 / +14.8
     - +1.8 / +7.0
     - -4.5 / +2.8
   * - hold failing endpoints
     - 0 / 0
     - 0 / 0
     - 13 / 0
   * - data pins over 110 ps
     - 1,455 / 0
     - 71 / 0
     - 45 / 0
   * - worst data transition (ps)
     - 157.0 / 109.9
     - 130.3 / 100.0
     - 130.4 / 100.1
   * - worst clock transition (ps)
     - 62.4 / 63.1
     - 58.0 / 58.6
     - 56.4 / 57.1

No setup endpoint fails in either. B0's worst data transitions are
sign-off's (``make eco-compare`` gives the worst only of pins over the
limit). In shift mode hold goes from +7.0, +3.5 and -1.8 ps to +15.8,
+8.6 and +3.2 ps at SS, TT and FF, setup stays over 780 ps, and the
transition figures are those of the functional mode.

After the first round and its routing, the extraction gave +5.5 ps of
setup at SS, +2.1 ps of hold at FF and 19 data pins over 110 ps: the
first round had timed the nets that it rewired from placement, and the
rerouted kept nets changed too. The second round gave 3 drivers a larger
or faster cell, buffered 3 nets and added 3 hold buffers, and swapped 12
cells. One of the buffered nets was ``net18772``, which the first round
made when it buffered a slow net, with a BUFx16f (``wire18789``) driving
13 OAI22 and OA22 inputs. Routed, it has 84 um of wire on M2 to M5 and
138 vias, and its far pins reached 129.5 ps at SS while the driver's own
output switched in 25.6 ps. No size of the driver mended it, and the
buffering left it as it was, so it was buffered again with at most
14.4 um of wire from a driver (5 buffers). The third round swapped one
driver to a faster cell for a net over its 107.8 ps target, and 11 more
cells for setup and hold. Setup at SS ended at +9.9 ps and hold at FF at
+2.8 ps, short of the hold step's 3 ps margin.

Checks
------

``signoff run signoff/gau_b0.toml --record`` on B0's database and GDS
ended ``SIGNOFF PASS gau_b0: 29 passed`` and wrote B0's figures to
runs/signoff.csv, and the run with the release bars then ended
``SIGNOFF PASS gau_b0: 30 passed``, with the record compared (19 of 19).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equiv
     - 137 of 137 outputs and 8,579 of 8,579 registers' next states,
       clocks and resets proved equal to A0's final netlist, and 1,168 of
       1,168 macro inputs
   * - frozen
     - logic, clock tree, pins, pin order and outline unchanged; 89
       cells added, none removed, 246 changed in size or threshold
       voltage, 49 moved, 2,850 nets wired differently from A0
   * - slack
     - every mode and corner; setup +9.8 ps at SS, hold +2.8 ps at FF at
       worst
   * - electrical
     - no pin over 110 ps, worst 109.9 ps at SS (``place10163/A``),
       100.0 ps at TT and 100.1 ps at FF, in both modes; no pin over its
       capacitance limit
   * - routing, drc, lvs
     - no router violation, short or open; no marker of a judged rule of
       the kit's deck (29,208 markers in rules that stock blocks break
       too); the kit has no LVS deck, so LVS traced the GDS's metal to
       the cells' pins
   * - ir, power
     - 2.05% on VDD and 1.99% on VSS, 92.0 mW at TT on the workload
   * - goals
     - ``b0_added_cells_pct`` 0.17 (at most 3)
   * - gatesim
     - 24 of 24, on A0's final netlist and on B0's
   * - bench, coverage, mutants, rtl, crossings, clocks, sdc and the rest
     - pass

Sign-off's shift-mode hold figures (+14.8, +7.0 and +2.8 ps) equal its
functional ones and are lower than those of ``make eco-compare`` above.
The cause of the difference has not been looked into.

B0's own checks passed on its final netlist and database: ``make
scan-shift`` (16 of 16 chains, 8,575 flops), ``make reset-xcheck`` (834
cycles, no control output unknown), ``make eco-targets`` (utilization
52.9%, SLVT cells 9.4%, hold buffers 1.07% of the cell area with 1,186
buffers, skew 57.2 ps at SS and 37.6 ps at FF, insertion within 450 ps,
all 289 pins in their order) and ``make reset-paths`` (the reset
assertion reaches ``feed_b_ready`` in 459.1 ps against 500 ps at SS).
``make eco-targets-bad`` failed both of its bad inputs, as it must: the
hold-buffer target against a limit of 1% (1.07%), and the added-cell
goal on a copy of B0 with buffers past 3% of A0's cells (3.18%). The
hand-off views of B0 (``make views-b0``) were built, and its pin table
and LEF equal A0's.

Not checked
-----------

- Rerouted nets run beside the clock nets, whose wires were kept.
  Nothing bounds the coupling onto the clock beyond the routing rules,
  though the clock transitions measured above stayed within 0.1 ps of
  A0's.
- The worst data transition at SS is 0.1 ps under the limit
  (``place10163/A``). The transition step repairs only nets over the
  limit, to its target, so nets between the target and the limit stay
  as they are.
- The 3 ps margin of the hold step was not reached (+2.8 ps at FF).
- The SRAM timing views are typical only, so every path through an SRAM,
  the IR drop and the power are estimates.
