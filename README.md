# KINKAJOU-GAU

KINKAJOU-GAU (`gau`) is the gap arbitration and book invalidation unit of a
market-data feed NIC. It merges the A and B lines of one feed, restores
per-channel sequence order, declares a gap when a message is lost on both
lines, and marks every instrument of a gapped channel stale until the host
reports a snapshot applied. It is one flat ASAP7 block at 1.0 GHz with 48
channels and 14 SRAM macros. The statement of work plans about 48,000 placed
cells; the current RTL synthesizes to 44,677 and places to 52,257 with the
clock tree, taps and repair buffers.

![routed database after the last repair: macros, cell rows, M3 and M4, pins](runs/route.png)

The current build is release 1.2 (run record "Release 1.2: one head-flag
lookup per FIFO, A0 laid out again and B0's ECO on it", section "A build
with the reset-during-walk case"). A0 and B0 come from one build folder
that started empty. A clone of commit e5c79ef built A0 (`make flow-gds
THREADS=8`); commit 4c76b81 adds one bench case and changes no input of
the flow. At commit 4c76b81 in the same folder, `make eco THREADS=10`
built B0 on that A0, `make signoff-a0 checks-a0 THREADS=4 RELEASE=1`
signed off A0 and ran its own checks, and `make signoff-b0 checks-b0
THREADS=10 RELEASE=1` did the same for B0. Every sign-off figure equals
runs/signoff.csv, which the earlier build of sections "One build of A0
and B0" and "B0 with the wire-length repair" wrote. A0 is signed off at
52.8% utilization: `signoff run signoff/gau.toml --release` ended
`SIGNOFF PASS gau: 29 passed`.

B0 is A0 with the late change, 10 ps of hold uncertainty and a 110 ps
transition limit, made by the timing ECO in eco/ on A0's routed database.
B0 is signed off: `signoff run signoff/gau_b0.toml --release` ended
`SIGNOFF PASS gau_b0: 30 passed`. Every own check of A0 and B0 passed
and failed on its bad inputs. Release 1.0 is commit e8318de.

## Documents

| document | contents |
|---|---|
| doc/spec.rst | the specification: behaviour, pipeline and latency, resets, protocol models |
| doc/interface.rst | ports, lane formats, configuration packets, registers, collisions |
| doc/design_review.rst | review findings R1 to R23, their fixes and the runs that cover them |
| doc/integration.rst | the hand-off: placement of the two instances, pin table, clocks and resets, port budgets, supplies, scan, views |
| doc/b0_change.rst | the B0 change summary: what the ECO changed, timing before and after, what was checked |
| runs/index.rst | the table of implementation runs and a record of each decisive run |

## Targets and results

Every figure in this table comes from A0 of that build (commit 4c76b81),
whose `signoff run signoff/gau.toml --release` ended `SIGNOFF PASS gau:
29 passed`.

| target | limit | measured | check |
|---|---|---|---|
| throughput, both feeds at full rate | at least 1,000 descriptors per kcycle | 1,000 | `signoff` goals |
| in-order latency, pin to pin | at most 9 cycles | 8 | `signoff` goals |
| 1,024-entry walk after its gap | at most 300 cycles | 257 | `signoff` goals |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 (29 of 30 by the bench alone) | `signoff` mutants |
| RTL coverage | 90% of lines and branches | 100% of lines, 100% of branches | `signoff` coverage |
| gate-level simulation | every test, synthesized and final netlist | 24 of 24 | `signoff` gatesim |
| placed cells | about 48,000 | 44,677 synthesized, 52,257 placed (fill and macros aside) | `signoff` size, placement |
| setup slack, func, SS / TT / FF | not negative | +3.5 / +146.4 / +216.7 ps | `signoff` slack |
| hold slack, func, SS / TT / FF | not negative | +9.8 / +6.8 / +0.5 ps | `signoff` slack |
| setup and hold, shift | not negative | setup +784.4 ps at SS, hold +0.5 ps at FF | `signoff` slack |
| max transition, data | 160 ps | no pin over; worst 157.0 ps at SS | `signoff` electrical |
| max transition, clock pins, TT | 60 ps | 33.4 ps | `signoff` clocks |
| IR drop, static, VDD / VSS | at most 3% | 2.05% / 1.99% | `signoff` ir |
| power at TT on the workload | none set | 92.0 mW | `signoff` power |
| routing rules, DRC, LVS | clean | clean | `signoff` routing, drc, lvs |
| reset assertion to the ready outputs, SS / TT / FF | 500 ps (1.0 ns bound less the 500 ps output delay) | 459.2 / 331.0 / 257.9 ps | `make reset-paths` |
| reset assertion to the lane registers' resets, SS | 1.0 ns less setup | 753.9 ps (`egr_desc`), 799.5 ps (`egr_inv`) | `make reset-paths` |
| utilization of the core (cells, taps, macros) | 52% (check's band 50% to 55%) | 52.8% | `make check-targets` |
| SLVT share of cells | at most 35% | 9.4% | `make check-targets` |
| hold buffers | under 8% of cell area | 1.06% (1,171 buffers) | `make check-targets` |
| clock skew, registers, SS / FF | at most 100 ps | 57.2 / 37.4 ps | `make check-targets` |
| clock insertion delay, SS | at most 450 ps | 321.1 ps registers, 333.7 ps SRAMs | `make check-targets` |
| pin sides and order | as in the floorplan | all 289 pins | `make check-targets` |
| scan shift, 16 chains | every chain | 16 of 16, 8,575 flops | `make scan-shift` |
| control outputs known after reset | every cycle | 834 cycles, none unknown | `make reset-xcheck` |

The die is fixed at 139.05 x 194.67 um (27,069 um2, a locked goal). The
final database holds 8,041.3 um2 of standard cells and 5,384.4 um2 of
macros in a core of 25,645.9 um2, and 504,389 um of wire.

`NUM_CHANNELS` is 48. The RTL before the merge revision synthesized to
42,756 cells at 40 channels, 47,398 at 48 and 53,287 at 56 (run record
"Synthesis at 40, 48 and 56 channels"), so 48 channels was the size nearest
the planned 48,000. The revised merge, which judges each FIFO head by
flags taken a cycle earlier, and the hole-age flags and feed A stop of
release 1.1 bring 48 channels to 44,677 cells.

### B0

B0 adopts 10 ps of hold uncertainty and a 110 ps transition limit (the
late change) as a timing ECO on A0's routed database. Every figure in
this table comes from B0 of the same build (`make eco THREADS=10`, then
`make signoff-b0 checks-b0 THREADS=10 RELEASE=1`, at commit 4c76b81),
whose `signoff run signoff/gau_b0.toml --release` ended `SIGNOFF PASS
gau_b0: 30 passed`.
B0's change summary is doc/b0_change.rst. No script or patch
of an ECO is tied to one layout: eco/ and the bad-input cases in
tests/cases act on whichever database they are given, so none is left
over from an earlier release.

| target | limit | measured | check |
|---|---|---|---|
| setup slack, func, SS / TT / FF | not negative | +9.9 / +147.6 / +217.5 ps | `signoff` slack |
| hold slack, func, SS / TT / FF, 10 ps uncertainty | not negative | +14.8 / +7.0 / +2.8 ps | `signoff` slack |
| setup and hold, shift | not negative | setup +784.4 ps at SS, hold +2.8 ps at FF | `signoff` slack |
| max transition, data, SS / TT / FF | 110 ps | no pin over; worst 109.9 / 100.0 / 100.1 ps (A0: 1,455 / 71 / 45 pins over) | `signoff` electrical |
| max transition, clock nets | 110 ps | 63.1 ps at SS | `make eco-compare` |
| equivalence to A0's final netlist | proved | 137 of 137 outputs, 8,579 of 8,579 registers | `signoff` equiv |
| function, clock tree, pins, pin order, outline | frozen | 0 changes each | `signoff` frozen |
| added cells | under 3% of A0's 52,257 | 89 (0.17%) | `signoff` goals |
| hold buffers | under 10% of cell area | 1.07% (1,186 buffers, 15 of them added) | `make eco-targets` |
| cells changed | resized, swapped or moved only | 246 resized or swapped in threshold voltage, 49 moved, none removed | `signoff` frozen |
| routing rules, DRC, LVS | clean | clean (2,850 nets wired differently from A0) | `signoff` routing, drc, lvs |
| IR drop, VDD / VSS; power at TT | 3%; none set | 2.05% / 1.99%; 92.0 mW | `signoff` ir, power |
| gate-level simulation | every test, A0's final and B0's final netlist | 24 of 24 | `signoff` gatesim |
| scan shift, reset X-check | as A0 | 16 of 16 chains, 834 cycles clean | `make scan-shift`, `reset-xcheck` on B0's netlist |
| reset assertion to the ready outputs, SS | 500 ps | 459.1 ps | `make reset-paths` on B0 |
| utilization, SLVT share, skew at SS | as A0 | 52.9%, 9.4%, 57.2 ps | `make eco-targets` |

## Tools

The project needs the installed `signoff` command (its sign-off), Verilator,
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`
with the ASAP7 platform, and Python 3. The protocol models need rumur
(Debian package `rumur`), the own checks need Icarus Verilog, and the
pictures need KLayout's Python module.

## RTL freeze

The RTL was frozen at commit 9ce3d7a; the run records in runs/ give each
change after it with the runs that it led to. The I1 merge judges each FIFO head by enable and behind flags taken a
cycle earlier, which costs one cycle of in-order latency (8 of the 9
allowed). Each FIFO looks up one expected sequence a cycle, for the entry
after its head or for a head just loaded, and a waiting head renews its
behind flag from the last state write. A head hole carries two age flags, past 2^15 and past 2^16
ticks, so an old hole stays expired. Feed A's configuration packets wait
while a feed B copy that a dropped feed A head relied on is replayed.
Coverage is measured in CI.

## Test command

    make test

This runs, side by side, the RTL checks (`signoff run signoff/gau.toml
--only lock,design,bench`, `--only mutants`, `--only coverage`, the
bench's lanes against the Python reference model on the cases in
tests/cases, and the directed runs) and the flow in build/ci: synthesis, floorplan, power grid,
scan swap, global placement, scan stitch, repair and detailed placement.
It then checks the placed database for unconstrained endpoints,
constraints that match nothing, illegal macros and unconnected supplies,
runs `signoff run --early` on it, and runs the floorplan and scan check,
once on the database and once on each of two bad inputs, on which it must
fail. `.ci/run` installs GNU time where it is missing, calls it and
prints each step's time. A clean clone of commit 3580f5c, under `env -i`
with an empty HOME and `THREADS=8` on an idle machine, passed `.ci/run`
in 10 min 7 s (`make test` 607 s). Synthesis calls the
flow's Makefile with `-j1`, so that `make test`'s `-j2` never runs two
yosys sessions in one folder.

The signoff command's bench takes twelve runs, all in use, so three
directed runs of the same bench run beside it (`make directed`):
`hole_age` (head holes past 65,535 ticks, and `TIMEOUT` set on holes
past 2^16 + 2^15 ticks on every channel, about 648,000 cycles),
`filter_write` (a feed A register write behind a descriptor whose feed B
copy is replayed) and `far_jump` (late copies behind an out-of-window
jump of 2^31 - 1). Both sign-off configurations list them as an extra bench,
which counts for coverage and mutants but not at a release.

At every core reset the bench checks that both lanes are idle from the
first edge of the reset to the first transfer after it. The resets run
makes one of these resets eight cycles into the set walk of a 64-word
membership list (case `reset_during_walk`), while the walk pipeline
holds valid words, so that the check reaches the pipeline's valid bits.

CI's global placement is not timing-driven (`PLACE_TIMING_DRIVEN=0`), so
CI checks the constraints, legality, supplies, floorplan and scan chains of
a placement whose buffering and slack say nothing about the flow's. Repair
and detailed placement stay in CI because the floorplan check and
check_placement need legal cells: on the stitched global placement cells
still sit in the macro halos. Timing-driven placement and the setup repair
after it run only in `make flow-place`, `make flow-timing` and
`make signoff`.

`make signoff` runs outside CI. It builds A0's flow to GDS (clock tree,
repair on the tree, global and detailed routing, a last repair on the
routed database, fill, extraction and stream-out) and B0's ECO on A0's
final database (`make eco`), runs the whole `signoff run` of each
(signoff/gau.toml and signoff/gau_b0.toml) in both modes, and the
project's own checks on each final netlist and database. A0's sign-off
and own checks run beside B0's ECO, and B0's own checks beside its
sign-off. The checks below fail on their bad inputs once, on A0, and
`eco-targets-bad` on B0. With `RECORD=1` the run renews runs/signoff.csv,
against which `signoff` compares its main figures, and with `RELEASE=1`
each sign-off runs once more with the release bars (the command takes
`--record` and `--release` only in separate runs). `make release` runs
the release bars alone, on the builds of `make signoff`.

On the current build machine A0's flow from an empty folder took 1 h 13
min and 1 h 34 min in the last two builds, 50 and 60 min of it in
detailed routing on 14 threads. A sign-off of A0 takes about 12 min with
10 jobs, and took 24 min with 4 jobs beside B0's ECO. B0's ECO takes
about 2 h (two detailed routes of the whole block).

| target | checks | bad input |
|---|---|---|
| `scan-shift` | a marker and a 128-bit pattern through each of the 16 chains, in Icarus, with an assertion that neither reset moves while `scan_en` is high | two chains with swapped scan inputs; a `core_rst_n` pulse in mid-shift (`scan-shift-reset-bad`) |
| `reset-xcheck` | no control or lane output unknown from reset on, in four-state Icarus | a lane flop without its reset |
| `check-targets` | utilization, SLVT share, hold-buffer area, clock skew and insertion delay per corner, pin sides and order | swapped feed pins, every cell SLVT, tightened limits, a database without a tree |
| `eco-targets` | B0: A0's targets with hold buffers under 10% of the cell area | a 1% hold-buffer limit; a copy of B0 with buffers past 3% of A0's cells, on which the added-cell goal fails |
| `reset-paths` | the assertion of `core_rst_n` and `ref_rst_n` through the synchronizers' clear pins, timed with clear arcs enabled against the functional constraints' bound, at SS, TT and FF on the extracted database: to the ready outputs, the `egr_desc` and `egr_inv` registers and every endpoint | a bound of 50 ps from the reset pins |

Other targets: `make model` (the two Murphi models, outside CI, about four
minutes), `make flow-place` (the flow to detailed placement), the stage
targets `flow-timing`, `flow-cts`, `flow-cts-repair`, `flow-grt`,
`flow-route`, `flow-route-repair`, `flow-final` and `flow-gds`, and the pictures `flow-picture`
and `flow-route-picture`. A stage reruns when the content of its inputs
changes. `make eco` builds B0 in build/eco, `make eco-compare` times A0
and B0 under B0's constraints, one session per mode and corner, and
`make views` builds the hand-off views of both (doc/integration.rst,
section Views).

The last repair (flow/route_repair.tcl) only swaps threshold voltage on
the routed database: drivers of pins over their transition limit, and the
slowest cells of paths that miss setup at SS, go to SLVT. On each path
under 2 ps of hold at FF the first data cell that is not RVT goes to RVT,
else the capturing register, else the driver of its clock pin goes to
SLVT, and the stage stops if setup is then negative. A swap keeps the
cell's outline and pins, so no wire is routed again, and the stage stops if
a cell was added or changed its outline. The port budgets of the
constraints are taken against the register nearest the mean clock arrival
at every corner loaded, while the signoff command times each corner
alone, so its reference can differ from the flow's (at FF by 5 ps on the
first layout of release 1.2). The last repair and the ECO therefore add
the hold budgets against each corner's own register
(flow/port_budgets.tcl) and time hold against both. The routed database is extracted
in a stage of its own (flow/route_spef.tcl) because extraction rewrites
the wires in memory and a database written after it loses short wire ends
in the GDS.

## Open work

- Release 1.2's sign-offs ran in one build folder that started empty,
  but not from one `make signoff` at one commit: A0's flow ran at commit
  e5c79ef, and the ECO, both sign-offs and the own checks ran at commit
  4c76b81, as four make commands. The two commits differ only in the
  bench, which no flow stage reads.
- Area: utilization is 52.8% on A0's final database, 52.9% on B0's and
  52.0% on CI's placement, against the outline's 52% target; the floorplan and target
  checks hold a band of 50% to 55%.
- The signoff command times no path through a clear or preset pin, so
  the reset assertion to the ready outputs and the synchronous resets is
  judged by `make reset-paths` alone, on A0 and B0.
- Margins: A0's setup at SS passes by 3.5 ps after the last repair and
  hold at FF by 0.5 ps (`scan_in[11]` to the first register of chain 11,
  after three threshold-voltage swaps that are all the last repair can
  make on that path), and the reset assertion reaches `feed_b_ready` 41 ps
  inside its bound at SS. Hold is repaired with buffers only before
  routing, on global-route parasitics, which put that path 12 ps above
  its routed figure. B0's hold at FF passes by 2.8 ps, short of the
  ECO's 3 ps aim, and its worst data transition at SS is 109.9 ps, 0.1
  ps under the limit, because the ECO repairs only nets over the limit.
- A0's detailed routing takes 50 to 60 min on 14 threads (16,268 markers
  after the first iteration). Padding kept through detailed placement, against
  the M2 end-of-line keep-out at cell pins that leads the first
  iteration, has not been tried.
- The clock gates hang on a shallow tree of their own, about 140 ps ahead
  of the registers before the tree repair (route run 5), which costs setup
  on their enables and is mended by repair rather than by the tree.
- B0's ECO took 2 h 0 min and 2 h 9 min in the last two builds on the
  current build machine, most of it in two detailed routes of the whole
  block, whose first iteration visits every routing window. The router
  raises DRT-1231 where a kept wire ends or lands a via on a pin's shape
  in a routing window that holds none of the access points of the pin's
  class, and the ECO routes again every kept net whose wire meets a pin
  in another gcell than the pin's preferred access point, about 2,500 a
  round. A probe (a Python script run by hand and not kept, which read
  each class's access points from the process's memory because the
  bindings return them as an unwrapped vector) applied the router's own
  condition with all of a class's access points. It counted 32 such kept
  nets on A0's final database of the release build, the DRT-1231 pin of
  sign-off run 5 among them, and 30 on the first round's placement after
  the changed cells took their peers' access points. A trial of the first
  round's route with only those 30 routed again ran without DRT-1231 and
  took its markers from 5,874 to 0 in seven iterations and 2,983 s, its
  first iteration at low priority beside B0's sign-off, against 8,709 to
  0 in 3,115 s with the ECO's rule. The narrower rule would therefore
  save little; the time goes to the windows of the nets that the change
  rewires. The ECO keeps its rule, with which the release was built. A
  route confined to the windows that the change touches has not been
  tried.
- The ECO's setup swaps (eco/eco.tcl) repeat the loop of the last repair
  in flow/route_repair.tcl, and eco/procs.tcl its reading of the slew
  report. A0's script is left as it is, so that A0 rebuilds unchanged.
- Mutants drawn with a second seed (not the one CI uses) are all caught,
  30 of 30 and 20 of 20 (`signoff run signoff/gau.toml --only mutants
  --seed 2 -j 4 --out build/signoff/mutants2`, 248 s on 4 threads). Three
  bench cases were written for the survivors of that draw. The resets run
  releases `ref_rst_n` edge by edge with `clk_ref` stopped and checks that
  `TICKS` holds over the two release edges (the `clk_ref` reset
  synchronizer's first stage), and the window run holds the same slot
  words in one channel of every reorder bank (reorder bank 5's chip
  enable stuck high). These two passed gate-level simulation on the
  synthesized and the final netlist in sign-off run 4. The third is the
  `reset_bypass` run, for a lost reset of the tagger's lane valid. With
  `test_mode` low a reset spans at least two `clk_core` edges and the lane
  valid takes P2's idle kind at the second, so no port shows that fault in
  functional mode. The run holds `test_mode` high from time zero with
  `scan_en` low, which bypasses the `clk_core` reset synchronizer. It
  sends back-to-back reads of the global registers on feed A, whose
  responses ride the descriptor lane, pulls `core_rst_n` low a quarter
  period after one `clk_core` edge while a read is in P2 and releases it
  a quarter period after the next, and then reads every global register
  again. On every core reset the bench checks that both lanes are idle
  from the first edge after the reset until the first transfer after it,
  and with `test_mode` high it expects ready at edge 34 after the release
  instead of 36. The lost reset puts the read that P2 held on `egr_desc`
  three edges after the reset edge. The run uses no channel because of
  the weakness below. It passed gate-level simulation on the synthesized
  and the final netlist in sign-off run 5.
- A probe found that descriptor traffic with `test_mode` high is not
  defined. `test_mode` opens every clock gate, and a channel's clock gate
  is the only write enable of its registers. Every channel register
  therefore loads at every `clk_core` edge from whatever P1 holds. An idle
  P1 reads as a write of 0 to `CONTROL`, which disables every channel at
  the next edge, and descriptors are then dropped as disabled. A first
  form of the `reset_bypass` run that sent descriptors failed this way on
  the correct RTL before its reset pulse.
- The specification leaves open whether the merge issues one more surplus
  drain in the cycle in which the last drain of a run commits; the RTL does
  not, and the bench accepts either.
