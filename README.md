# KINKAJOU-GAU

KINKAJOU-GAU (`gau`) is the gap arbitration and book invalidation unit of a
market-data feed NIC. It merges the A and B lines of one feed, restores
per-channel sequence order, declares a gap when a message is lost on both
lines, and marks every instrument of a gapped channel stale until the host
reports a snapshot applied. It is one flat ASAP7 block at 1.0 GHz with 48
channels and 14 SRAM macros. The statement of work plans about 48,000 placed
cells; the current RTL synthesizes to 53,200 and places to 58,400 with the
clock tree, taps and repair buffers.

![routed database after the last repair: macros, cell rows, M3 and M4, pins](runs/route.png)

A0 is signed off. Sign-off run 3 built it from an empty build folder to
GDS, `signoff run` ended SIGNOFF PASS in both modes at SS, TT and FF with
the lock compared, and the project's own checks passed, each failing on
its bad input. The B0 ECO, the hand-off views, the integration manual and
the release are still open (see Open work).

## Documents

| document | contents |
|---|---|
| doc/spec.rst | the specification: behaviour, pipeline and latency, resets, protocol models |
| doc/interface.rst | ports, lane formats, configuration packets, registers, collisions |
| doc/design_review.rst | review findings R1 to R23, their fixes and the runs that cover them |
| runs/index.rst | the table of implementation runs and a record of each decisive run |

## Targets and results

Every figure in this table comes from sign-off run 3 (run record "Sign-off
run 3: A0 from an empty build folder"): `make flow-route THREADS=10` from
commit 66a5f07 in a clone with an empty build folder, then
`make signoff THREADS=10 RECORD=1` at commit 81f99a7, which kept the
stages up to detailed routing by the content of their inputs. Later
commits do not change A0's RTL, constraints or flow stages; they add B0's
files and the records.

| target | limit | measured | check |
|---|---|---|---|
| throughput, both feeds at full rate | at least 1,000 descriptors per kcycle | 1,000 | `signoff` goals |
| in-order latency, pin to pin | at most 9 cycles | 8 | `signoff` goals |
| 1,024-entry walk after its gap | at most 300 cycles | 257 | `signoff` goals |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | `signoff` mutants |
| RTL coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | `signoff` coverage |
| gate-level simulation | every test, synthesized and final netlist | 22 of 22 | `signoff` gatesim |
| placed cells | about 48,000 | 53,200 synthesized, 58,400 placed (fill and macros aside) | `signoff` size, placement |
| setup slack, func, SS / TT / FF | not negative | +3.1 / +138.6 / +207.4 ps | `signoff` slack |
| hold slack, func, SS / TT / FF | not negative | +16.2 / +9.6 / +0.4 ps | `signoff` slack |
| setup and hold, shift | not negative | setup +808.4 ps at SS, hold +0.4 ps at FF | `signoff` slack |
| max transition, data | 160 ps | no pin over | `signoff` electrical |
| max transition, clock pins, TT | 60 ps | 35.4 ps | `signoff` clocks |
| IR drop, static, VDD / VSS | at most 3% | 2.05% / 1.99% | `signoff` ir |
| power at TT on the workload | none set | 91.6 mW (macros 68.6) | `signoff` power |
| routing rules, DRC, LVS | clean | clean | `signoff` routing, drc, lvs |
| utilization of the core (cells, taps, macros) | 52% | 54.6% | `make check-targets` |
| SLVT share of cells | at most 35% | 10.0% | `make check-targets` |
| hold buffers | under 8% of cell area | 1.15% (1,336 buffers) | `make check-targets` |
| clock skew, registers, SS / FF | at most 100 ps | 55.8 / 37.4 ps | `make check-targets` |
| clock insertion delay, SS | at most 450 ps | 361.2 ps registers, 369.9 ps SRAMs | `make check-targets` |
| pin sides and order | as in the floorplan | all 289 pins | `make check-targets` |
| scan shift, 16 chains | every chain | 16 of 16, 8,425 flops | `make scan-shift` |
| control outputs known after reset | every cycle | 836 cycles, none unknown | `make reset-xcheck` |

The die is fixed at 139.05 x 194.67 um (27,069 um2, a locked goal). The
final database holds 8,499.3 um2 of standard cells and 5,384.4 um2 of
macros in a core of 25,645.9 um2, and 544,428 um of wire.

`NUM_CHANNELS` is 48. The RTL before the merge revision synthesized to
42,756 cells at 40 channels, 47,398 at 48 and 53,287 at 56 (run record
"Synthesis at 40, 48 and 56 channels"), so 48 channels was the size nearest
the planned 48,000. The revised merge looks up the channel state for two
head candidates in each FIFO and brings 48 channels to 53,200 cells.

## Tools

The project needs the installed `signoff` command (its sign-off), Verilator,
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`
with the ASAP7 platform, and Python 3. The protocol models need rumur
(Debian package `rumur`), the own checks need Icarus Verilog, and the
pictures need KLayout's Python module.

## RTL freeze

The RTL was frozen at commit 9ce3d7a. It has changed once since, for the
setup miss of sign-off run 1: the I1 merge judges each FIFO head by enable
and behind flags computed a cycle earlier, which takes the channel lookup
and the sequence compare out of the head reload loop (commits 70bd963 and
a4d88fb). The specification was changed first, reviewed again from the
requirements and the specification alone (review cases R18 to R23), and the
bench was extended from the review's cases. The revision costs one cycle of
in-order latency (8 of the 9 allowed). Coverage is measured in CI.

## Test command

    make test

This runs, side by side, the RTL checks (`signoff run signoff/gau.toml
--only lock,design,bench`, `--only mutants`, `--only coverage`, and the
bench's lanes against the Python reference model on the cases in
tests/cases) and the flow in build/ci: synthesis, floorplan, power grid,
scan swap, global placement, scan stitch, repair and detailed placement.
It then checks the placed database for unconstrained endpoints,
constraints that match nothing, illegal macros and unconnected supplies,
runs `signoff run --early` on it, and runs the floorplan and scan check,
once on the database and once on each of two bad inputs, on which it must
fail. `.ci/run` calls it and prints each step's time. A clean clone of commit
18f4d0c (later commits change a comment and documents only), run under
`env -i` with an empty HOME and `THREADS=8` beside a 4-thread ECO route,
passed `.ci/run` in 19 min 10 s; flow synthesis (5.3 min) and repair
(6.9 min) take the most.

CI's global placement is not timing-driven (`PLACE_TIMING_DRIVEN=0`), so
CI checks the constraints, legality, supplies, floorplan and scan chains of
a placement whose buffering and slack say nothing about the flow's. Repair
and detailed placement stay in CI because the floorplan check and
check_placement need legal cells: on the stitched global placement cells
still sit in the macro halos. Timing-driven placement and the setup repair
after it run only in `make flow-place`, `make flow-timing` and
`make signoff`.

`make signoff` runs outside CI and took 4 h 13 min on 10 threads in
sign-off run 3, 2 h 23 min of it in detailed routing. It builds the flow to GDS (clock tree,
repair on the tree, global and detailed routing, a last repair on the
routed database, fill, extraction and stream-out), runs the whole `signoff run signoff/gau.toml`
in both modes, and then the project's own checks on the final netlist and
database, each of which must also fail on its bad input. With `RECORD=1`
the run renews runs/signoff.csv, against which `signoff` compares its main
figures.

| target | checks | bad input |
|---|---|---|
| `scan-shift` | a marker and a 128-bit pattern through each of the 16 chains, in Icarus, with an assertion that neither reset moves while `scan_en` is high | two chains with swapped scan inputs; a `core_rst_n` pulse in mid-shift (`scan-shift-reset-bad`) |
| `reset-xcheck` | no control or lane output unknown from reset on, in four-state Icarus | a lane flop without its reset |
| `check-targets` | utilization, SLVT share, hold-buffer area, clock skew and insertion delay per corner, pin sides and order | swapped feed pins, every cell SLVT, tightened limits, a database without a tree |

Other targets: `make model` (the two Murphi models, outside CI, about four
minutes), `make flow-place` (the flow to detailed placement), the stage
targets `flow-timing`, `flow-cts`, `flow-cts-repair`, `flow-grt`,
`flow-route`, `flow-route-repair`, `flow-final` and `flow-gds`, and the pictures `flow-picture`
and `flow-route-picture`. A stage reruns when the content of its inputs
changes.

The last repair (flow/route_repair.tcl) only swaps threshold voltage on
the routed database: drivers of pins over their transition limit, and the
slowest cells of paths that miss setup at SS, go to SLVT. A swap keeps the
cell's outline and pins, so no wire is routed again, and the stage stops if
a cell was added or changed its outline. The routed database is extracted
in a stage of its own (flow/route_spef.tcl) because extraction rewrites
the wires in memory and a database written after it loses short wire ends
in the GDS.

## Open work

- Area: the revised merge added 12% of cells, and utilization is 54.6%
  against the outline's 52% (the own check's band ends at 55%). Renewing a
  waiting head's behind flag from the last state write, instead of a
  second lookup, saved about 2,800 cells in a trial and has not been
  combined with the port-word wait.
- Margins: setup at SS passes by 3.1 ps after the last repair and hold at
  FF by 0.4 ps. B0's 10 ps of hold uncertainty is for its ECO to meet.
- Detailed routing takes 2 h 51 min on 10 threads against the hour aimed
  at. The first iteration is led by M2 end-of-line keep-out at cell pins
  (6,228 of 18,927 markers in route run 5); padding kept through detailed
  placement has not been tried.
- The clock gates hang on a shallow tree of their own, about 140 ps ahead
  of the registers before the tree repair (route run 5), which costs setup
  on their enables and is mended by repair rather than by the tree.
- B0, the late change (10 ps of hold uncertainty, 110 ps of max
  transition): its constraints (constraints/gau_func_b0.sdc and
  gau_shift_b0.sdc), its sign-off configuration (signoff/gau_b0.toml, which
  `signoff validate` accepts and which has not been run), its own targets
  (`make eco-targets`, `eco-targets-bad`), the ECO stage (eco/, targets in
  eco/eco.mk) and the hand-off view targets (flow/views.mk, `make views`)
  are in the repository. The ECO has run only to its routing step, on route
  run 5's database as routed, before A0's last repair: under B0's
  constraints A0 there had 2,038 data pins over 110 ps and hold -4.6 ps at
  FF; after the transition and hold steps no pin was over and hold was
  +3.0 ps at FF, with 193 cells added, 89 resized and 114 swapped in
  threshold voltage; its window-by-window routing then rerouted 930 nets. `signoff run
  signoff/gau_b0.toml` on that result ended SIGNOFF FAIL: equivalence to
  A0's netlist, the frozen logic, tree, pins and outline, LVS and gate-level
  simulation passed, and it failed on 85, 30 and 31 data pins over 110 ps at
  SS, TT and FF (worst 143.6 ps, on nets rerouted longer than estimated or
  coupled to rerouted ones), 202 routing and 13 DRC markers beside kept
  wires that the window router does not check against, and A0's own setup
  miss of that database (-17.4 ps). `eco-targets-bad` failed on both bad
  inputs (a 1% hold-buffer limit, buffers past 3% of cells).
  Every clock net of that database is under 110 ps at every corner (worst
  60.0 ps at SS, 50.9 at TT, 47.8 at FF), so the frozen tree needs no
  change. Not done: the ECO on sign-off run 3's database, B0's GDS,
  sign-off and equivalence, the views, the integration manual, the B0
  change summary and release 1.0.
- CI's placed utilization is 54.9% against the floorplan check's band of
  50% to 55%, with repair buffers from a placement that is not
  timing-driven; a few more cells will fail that check.
- Mutants drawn with a second seed (not the one CI uses) are caught 27 of
  30 and 20 of 20. Three survive: a lost reset of the tagger's lane valid
  (P4 is reset at the next edge, so the pins cannot show it), the first
  stage of the `clk_ref` reset synchronizer, and reorder bank 5's chip
  enable stuck high. None has a test yet.
- The specification leaves open whether the merge issues one more surplus
  drain in the cycle in which the last drain of a run commits; the RTL does
  not, and the bench accepts either.
