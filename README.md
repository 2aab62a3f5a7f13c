# KINKAJOU-GAU

KINKAJOU-GAU (`gau`) is the gap arbitration and book invalidation unit of a
market-data feed NIC. It merges the A and B lines of one feed, restores
per-channel sequence order, declares a gap when a message is lost on both
lines, and marks every instrument of a gapped channel stale until the host
reports a snapshot applied. It is one flat ASAP7 block at 1.0 GHz with 48
channels, about 48,000 placed cells and 14 SRAM macros.

![routed database, M3 and M4](runs/route.png)

The design is not signed off. The A0 database has been routed, filled and
streamed to GDS, and `signoff run` has run whole on it in both modes: DRC,
LVS, power, gate-level simulation, equivalence and the constraint checks
pass; setup at SS, shift-mode removal on the reset synchronizers, clock
slew, slew on `test_mode`, IR drop and two routing markers fail and stand
in signoff/pending (see Open work).

## Documents

| document | contents |
|---|---|
| doc/spec.rst | the specification: behaviour, pipeline and latency, resets, protocol models |
| doc/interface.rst | ports, lane formats, configuration packets, registers, collisions |
| doc/design_review.rst | review findings R1 to R17, their fixes and the runs that cover them |
| runs/index.rst | the table of implementation runs and a record of each decisive run |

## Targets and results

The RTL is frozen at commit 9ce3d7a (see RTL freeze). Every figure below
comes from sign-off run 1 (run record "Sign-off run 1: the first whole run
on a routed database"): the flow of commit 0148c47, whose flow,
constraints and RTL equal those of commit 4007b9e, built to GDS by
`make signoff THREADS=8`, then `signoff run` whole and the own checks on
the final netlist and database. Commit e46fa43 and later change the flow
after that run (run record "Route run 3: slew repair from the clock tree")
and have not been routed.

| target | limit | measured | check |
|---|---|---|---|
| throughput, both feeds at full rate | at least 1,000 descriptors per kcycle | 1,000 | `signoff` goals |
| in-order latency, pin to pin | at most 9 cycles | 7 | `signoff` goals |
| 1,024-entry walk after its gap | at most 300 cycles | 257 | `signoff` goals |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | `signoff` mutants |
| RTL coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | `signoff` coverage |
| gate-level simulation | every test, synthesized and final netlist | 22 of 22 | `signoff` gatesim |
| placed cells | about 48,000 | 47,384 synthesized, 52,298 placed after the tree and repair (fill and macros aside) | `signoff` size, placement |
| setup slack, func, SS / TT / FF | not negative | -90.8 / +147.5 / +216.6 ps, 175 endpoints miss at SS | `signoff` slack |
| hold slack, func, SS / TT / FF | not negative | +17.4 / +10.0 / +3.8 ps | `signoff` slack |
| hold and removal, shift, SS / TT / FF | not negative | -70.2 / -53.3 / -44.8 ps, removal on the reset synchronizers | `signoff` slack |
| max transition, data | 160 ps | 1,928 ps on `test_mode`, 178 pins over at SS | `signoff` electrical |
| max transition, clock pins, TT | 60 ps | 86.4 ps, 36 of 8,369 pins over | `signoff` clocks |
| IR drop, static, VDD / VSS | at most 3% | 4.71% / 4.80% | `signoff` ir |
| power at TT on the workload | none set | 92.77 mW (macros 68.64) | `signoff` power |
| routing rules, DRC, LVS | clean | 2 M4 spacing markers; DRC clean; LVS clean | `signoff` routing, drc, lvs |
| utilization of the core (cells, taps, macros) | 52% | 53.1% | `make check-targets` |
| SLVT share of cells | at most 35% | 10.6% | `make check-targets` |
| hold buffers | under 8% of cell area | 2.01% (2,155 buffers) | `make check-targets` |
| clock skew, registers, SS / FF | at most 100 ps | 94.5 / 59.4 ps | `make check-targets` |
| clock insertion delay, SS | at most 450 ps | 373.1 ps registers, 387.5 ps SRAMs | `make check-targets` |
| pin sides and order | as in the floorplan | all 289 pins | `make check-targets` |
| scan shift, 16 chains | every chain | 16 of 16, 8,365 flops | `make scan-shift` |
| control outputs known after reset | every cycle | 834 cycles, none unknown | `make reset-xcheck` |

The routed database holds 7,840.8 um2 of standard cells and 5,384.4 um2 of
macros, the cell area from which the die for 52% is set (see Open work).

`NUM_CHANNELS` is 48. The same RTL synthesized to 42,756 cells at 40
channels, 47,398 at 48 and 53,287 at 56 (run record "Synthesis at 40, 48
and 56 channels"). Placement adds about 1%, so 48 channels, at 47,835
placed cells, is the size nearest the planned 48,000.

## Tools

The project needs the installed `signoff` command (its sign-off), Verilator,
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`
with the ASAP7 platform, and Python 3. The protocol models need rumur
(Debian package `rumur`), the own checks need Icarus Verilog, and the
pictures need KLayout's Python module.

## RTL freeze

The RTL is frozen at commit 9ce3d7a, whose last change took the clock
gates' test enable from `test_mode` after the first clock tree. Line and
branch coverage is 100% and 99.6% on it, and CI measures coverage from now
on. A later change to rtl/ needs a reason from a report, a review or a
failing test, recorded in its commit.

## Test command

    make test

This runs `signoff run signoff/gau.toml --only lock,design,bench`,
`--only mutants` and `--only coverage`, and compares the bench's lanes with
the Python reference model on the cases in tests/cases. It then runs the
flow from synthesis to detailed placement and checks the placed database
for unconstrained endpoints, constraints that match nothing, illegal macros
and unconnected supplies, runs `signoff run --early` on it, and runs the
floorplan and scan check, once on the database and once on each of two bad
inputs, on which it must fail. `.ci/run` calls it.

`make signoff` runs outside CI and takes hours. It builds the flow to GDS
(clock tree, repair on the tree, global and detailed routing, fill,
extraction and stream-out), runs the whole `signoff run signoff/gau.toml`
in both modes, and then the project's own checks on the final netlist and
database, each of which must also fail on its bad input. With `RECORD=1`
the run renews runs/signoff.csv, against which `signoff` compares its main
figures.

| target | checks | bad input |
|---|---|---|
| `scan-shift` | a marker and a 128-bit pattern through each of the 16 chains, in Icarus | two chains with swapped scan inputs |
| `reset-xcheck` | no control or lane output unknown from reset on, in four-state Icarus | a lane flop without its reset |
| `check-targets` | utilization, SLVT share, hold-buffer area, clock skew and insertion delay per corner, pin sides and order | swapped feed pins, every cell SLVT, tightened limits, a database without a tree |

Other targets: `make model` (the two Murphi models, outside CI, about four
minutes), `make flow-place` (the flow to detailed placement), the stage
targets `flow-timing`, `flow-cts`, `flow-cts-repair`, `flow-grt`,
`flow-route`, `flow-final` and `flow-gds`, and the pictures `flow-picture`
and `flow-route-picture`. A stage reruns when the content of its inputs
changes.

## Open work

Each failing item of sign-off run 1 stands in signoff/pending under its
check's key; the whole run now ends in SIGNOFF OPEN.

- Setup at SS: -90.8 ps, 175 endpoints, TNS -10.72 ns. The FIFO heads
  reload on the retire of the merge decision in I1, a single-cycle loop
  from the head registers back to themselves through the channel lookup,
  the sequence compare and the arbitration. Decoding the channel ahead of
  the heads did not help (run record "Placement run 5: channel fields
  decoded ahead of the FIFO heads"); the loop itself has to be cut.
- Shift mode: the reset pins miss removal on the two synchronizers
  (-70.2 ps at SS). The shift constraints lack the functional constraints'
  hold exception on the resets.
- Slew: `test_mode` was left unbuffered under case analysis (1,928 ps on
  the clock gates' SE). Route run 3 buffers it, with a buffer at the clock
  pin and larger SRAM leaves, and leaves 2 flow-reported misses at global
  route; it has not been routed.
- Clock slew at TT: 86.4 ps on 36 leaf pins against 60 ps.
- IR drop: 4.71% on VDD and 4.80% on VSS against 3%. The four register
  files of the stale bitmap drop 16.9 to 33.0 mV at their pins, the SRAMs
  at most 4.9 mV and the standard cells at most 3.7 mV, so their grid
  connection is what needs mending.
- Routing: two M4 spacing markers between the rdata[0] wires of
  reorder.bank_ram[0] and [1] and the macros above them.
- The die for 52% (review case R11): the routed cell area needs a core of
  25,670 um2; the die's grid gives 53.1% now or 51.0% one step larger.
- The B0 hold and transition ECO.
- CI takes 45 to 50 minutes, against an aim of 20, because timing-driven
  global placement takes 28 (run record "Global placement run time").
