KINKAJOU-GAU B0 change
======================

B0 is the second stepping of ``gau``. After fast-corner correlation on a
sister part's first silicon, B0 adopts a hold uncertainty of 10 ps and a
maximum transition of 110 ps, where A0 has 5 ps and 160 ps. A0 tapes out
on its own targets. B0 is a timing ECO on A0's routed database, and A0's
RTL, constraints and flow stay as they are, so that make rebuilds A0's
database unchanged.

Every figure here comes from ECO run 1 (runs, record "ECO run 1: B0 on
sign-off run 3's database"): the ECO of commit 8651660 on A0's final
database of sign-off run 3, with 4 threads for repair and 12 for
detailed routing. The ECO has changed since in its routing and in its
number of rounds, as described below. That version ran on the block once,
in sign-off run 5, and its routing step stopped on the router's DRT-1231
(section The ECO), so B0's figures are still those of ECO run 1.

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

A0 holds 58,400 standard cells, counted as every core cell that is not a
spacer or a well tap: fill and decap cells (class CORE SPACER), taps (CORE
WELLTAP) and the SRAMs (blocks) are left out, and the platform places no
endcaps. This is the count to which the 3% applies, so at most 1,751 cells
may be added. Sign-off's ``synth_cells`` of A0's final netlist is the same
58,400, and the goal ``b0_added_cells_pct`` divides the cells that the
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
     - 1,573
     - 60.0 ps
     - ``clknet_6_53__leaf_clk_core_regs``
     - 3
     - none
   * - TT
     - 1,573
     - 50.9 ps
     - the same net
     - 1
     - none
   * - FF
     - 1,573
     - 47.8 ps
     - the same net
     - none
     - none

The worst pin is the input of the leaf buffer
``clkbuf_leaf_431_clk_core_regs``. Both modes give the same figures, since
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
   its driver resized until the net is under 99 ps, first to a faster
   threshold voltage of the same size, then to larger sizes. A resize
   stands only if no net at the driver's inputs goes over the limit. Nets
   that no size mends are buffered one at a time.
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
   tracks of its pin layers and the layer above). A cell whose class
   keeps no unchanged member moves to the nearest free sites, in its own row or up to two
   rows away, whose class has one, and its nets are routed again too
   (reports/access_moves.tsv lists these moves). A cell on a clock net
   never moves, and a cell with nowhere to go stops the run. For the same
   reason a cell may only become a master that the start already places.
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

ECO run 1 had two rounds, the second of swaps alone, and routed every
signal net of the first round again from its guides, A0's for the nets
that the change left alone. That was the third way that was tried. The
first, on an earlier A0 database, routed the ECO's nets window by window
with every other wire held as special wiring, which the router checks
for spacing but not for the end-of-line and corner rules, and left 202
routing and 13 DRC markers beside held wires. The second kept A0's wires
and let the router route the ECO's nets among them on the whole block,
with access points found afresh. Where it ripped up a kept net to make
room, it stopped with DRT-1231 at a pin of a cell that the ECO had not
touched (``seqwin.state_hole_start[3][16]``, pin SE, after the first
iteration, 25 minutes in, and with that net's wires removed,
``registers.channel[0].channel_base[3]``, pin SI, in the third
iteration, 74 minutes in).

The router raises DRT-1231 when a pin of a net in a routing window has
none of its access points inside that window. After ECO run 1 the cause
was taken to be a fresh pin access that gave some classes other access
points than A0's wires end on, and the ECO now reads A0's access points
from the database instead. In sign-off run 5 the routing stopped all the
same, at the same pin (``seqwin.state_hole_start[3][16]``, pin SE, 25
minutes into the first iteration), on a cell that kept A0's access index
and points. By the router's source (the worker's net setup), a net with
kept wires is set up from those wires, so a pin comes into every window
in which a kept wire meets its shape, and the router stops where none of
the pin's access points lies in that window. At the pin above, the
pin's shape crosses a gcell line that its kept M2 wire crosses too, and
its access point lies on the other side. The routing step therefore also
routes again, from its guides, every kept net whose wire meets one of
its pins in another gcell than the pin's preferred access point (2,487
nets on the first round of sign-off run 5), and leaves the wires of the
clock nets that meet the rule (19) as they are. With that rule the first
routing iteration of sign-off run 5 finished without DRT-1231 and left
8,709 markers; the later iterations have not been run to the end.

Routing every net afresh, as ECO run 1 did, left no marker, but it
changed the wires of every net, and 186 pins on 33 nets came out over
110 ps at SS before the second round.

Run times of ECO run 1:

.. list-table::
   :header-rows: 1

   * - step
     - run time
     - peak memory
   * - first round: load, setup, transition, hold, placement
     - 711 s
     - 6.8 GB
   * - first round: detailed routing, seven iterations
     - 8,250 s
     - 27.8 GB
   * - first round: fill, outputs, extraction
     - 63 s
     - 0.6 GB
   * - second round: load, setup, transition, hold
     - 846 s
     - 8.8 GB
   * - second round: routing (nothing to route), finish, GDS
     - 79 s
     - 0.7 GB

The router took its seven iterations from 19,204 markers to 2,765, 1,944,
34, 4, 4 and 0, much as A0's own route did (18,927 to 0 in 2 h 19 min on
10 threads).

What changed
------------

.. list-table::
   :header-rows: 1

   * - change
     - first round
     - second round
     - remark
   * - added
     - 193
     - none
     - 189 buffers of the transition repair (103 isolating loads, 86 along
       wires) and 4 hold buffers, 0.33% of A0's cells
   * - resized
     - 89
     - none
     - drivers of slow nets, to larger sizes
   * - swapped in threshold voltage
     - 114
     - 29
     - first round: 78 faster for transition, 36 slower for hold; second
       round: 2 faster for setup, 21 faster for transition, 6 slower for
       hold
   * - moved
     - 30
     - none
     - all of them resized cells, by 0.41 um on average and 2.05 um at most

The 4 hold buffers (BUFx2_ASAP7_75t_R) take 0.29 um2 of 8,520.6 um2 of
cells. The first round removed the wires of 930 nets: 470 at cells that
were added, moved or changed pins, and 460 whose M1, V1 or M2 wires
crossed such a cell. Its detailed route then routed every signal net
again, 58,640 in all, clock nets included.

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
     - +3.1 / +4.1
     - +138.6 / +135.8
     - +207.4 / +205.2
   * - hold WNS (ps)
     - +11.2 / +14.8
     - +4.6 / +7.8
     - -4.6 / +2.9
   * - hold failing endpoints
     - 0 / 0
     - 0 / 0
     - 9 / 0
   * - data pins over 110 ps
     - 2,038 / 88
     - 78 / 28
     - 74 / 28
   * - worst data transition (ps)
     - 159.7 / 134.8
     - 126.0 / 125.4
     - 120.3 / 126.6
   * - worst clock transition (ps)
     - 60.0 / 59.9
     - 50.9 / 50.7
     - 47.8 / 47.7

No setup endpoint fails in either. In shift mode hold goes from +13.9,
+6.5 and -0.4 ps to +18.1, +8.5 and +2.9 ps at SS, TT and FF, setup stays
over 800 ps, and the transition figures are those of the functional mode.

After the first round and its routing, the extraction gave +1.9 ps of
setup at SS, +2.1 ps of hold at FF and 186, 28 and 28 data pins over
110 ps at SS, TT and FF on 33 nets (worst 134.8 ps): the first round had
timed the nets that it rewired from placement, and the route changed
every other net's wires too. The second round's swaps mended 21 of the 33
nets and brought setup at SS to +4.1 ps. The 88 pins left at SS lie on
12 nets whose drivers no threshold-voltage swap mends, such as
``place14602`` and the drivers of ``_93909_/B`` and ``_52528_/A2``.
Resizing or buffering them needs another detailed route of the block.

Checks
------

``signoff run signoff/gau_b0.toml -j 11 --record`` on B0's database and
GDS ended in SIGNOFF FAIL: 28 checks passed and electrical failed, with
antenna (the kit has no rules), rebuilt, levels, faults and record (whose
figures the run wrote) not applicable.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equiv
     - pass: 137 of 137 outputs and 8,429 of 8,429 registers' next states,
       clocks and resets proved equal to A0's final netlist
   * - frozen
     - pass: logic, clock tree, pins, pin order and outline unchanged;
       193 cells added, none removed, 232 changed in size or threshold
       voltage, 30 moved, 29,269 nets wired differently from A0
   * - slack
     - pass: every mode and corner, setup +4.1 ps at SS and hold +2.9 ps
       at FF at worst
   * - electrical
     - fail: 88 pins over 110 ps at SS and 28 at TT and FF in both modes,
       worst 134.8 ps on ``place14602/A``
   * - routing, drc, lvs
     - pass: no router violation, short or open, and no marker of the
       kit's deck
   * - ir, power
     - pass: 2.05% on VDD and 1.99% on VSS, 91.6 mW at TT on the workload
   * - goals
     - pass: ``b0_added_cells_pct`` 0.33 (at most 3)
   * - bench, coverage, mutants, gatesim, rtl, crossings, clocks, sdc and
       the rest
     - pass

B0's own checks passed on its final netlist and database: ``make
scan-shift`` (16 of 16 chains, 8,425 flops), ``make reset-xcheck`` (834
cycles, no control output unknown) and ``make eco-targets`` (utilization
54.7%, SLVT cells 10.1%, hold buffers 1.15% of the cell area with 1,340
buffers, skew 55.9 ps at SS and 37.6 ps at FF, insertion within 450 ps,
all 289 pins in their order). ``make eco-targets-bad`` failed both of its
bad inputs, as it must: the hold-buffer target against a limit of 1%, and
the added-cell goal on a copy of B0 with buffers past 3% of A0's cells.
The hand-off views of B0 (``make views-b0``) were built, and its pin table
equals A0's.

Not checked
-----------

- B0 does not meet its transition limit and is not signed off. The
  twelve nets left need resizing or buffering. The ECO's present form
  (three rounds, routing among A0's wires with A0's access points) has
  run on the block only to its first round's placement step; its routing
  was tried on the flow's small example design, where the rerouted nets
  reached 0 markers and 3 of 407 kept wires changed.
- B0 was built in a clone that held a copy of sign-off run 3's flow
  outputs, not by one ``make signoff`` from a clean checkout, and its
  first round's repair and route sessions were started by hand (run
  record "ECO run 1").
- Rerouted nets run beside the clock nets, whose wires were routed again
  too. Nothing bounds the coupling onto the clock beyond the routing
  rules, though the clock transitions and insertion delays measured above
  stayed within 1 ps of A0's.
- The SRAM timing views are typical only, so every path through an SRAM,
  the IR drop and the power are estimates.
