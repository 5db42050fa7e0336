# Amiens-RMU

Amiens-RMU is the page-migration remap unit of one GPU memory partition. It
takes read and write commands from the L2 slice, looks each 64 KB page up in a
two-bank remap cache, and sends the command to HBM or to the attached-memory
link with the page number replaced by the device frame. A migration tracker
steers every access to the old or the new copy while the copy engine moves a
page, and per-page counters report hot pages over AXI4-Lite. The block is
`amiens_rmu`, one flat level on ASAP7 at 900 MHz, with 12 SRAM macros.

![Routed layout](runs/amiens_rmu_routed.png)

## Targets and results

The RTL is frozen at af3a636. The bench figures are from `make test` on that
RTL. The layout figures are from this machine's second closure build in
`build/flow`, every stage run by make from the files of commit a5ee641
(synthesis with the array fix, the clock tree with repeated feeds landed at
both corners, the `clk` pin drawn as an M4 wire), routed to the GDS without
the repair rounds on the routed database (`make final FIX_STEPS=`), and from
the full sign-off run on it, `signoff run signoff/amiens_rmu.toml -D
flow=build/flow -j 12` (runs/signoff_closure2.rst). The repair rounds ran on
a copy of the routed database (`build/flow_fix`); their routing session did
not finish in this session, so no figure below comes from a repaired
database. Everything through an SRAM rests on the typical-only SRAM views, so
those figures, power and IR drop are estimates. The block is one flat level,
so its timing is already flat.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput on hits to different banks | 2 requests a cycle | 2.0 | bench, `+test=workload` (in the sign-off run) |
| Hit latency without contention | at most 8 cycles | 7 | bench, `+test=workload` |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.4% of branches | signoff coverage |
| Mutants | survivors get better tests | 29 of 30 and 19 of 20 caught; two survivors that no port test can catch (below) | signoff mutants |
| Core clock at SS, 0.63 V, 100 C, func | 1.111 ns, setup slack 0 or more, 40 ps aimed for the kit update | +15.7 ps at SS, +175.4 at TT, +240.5 at FF; shift +4.79 ns at SS; the 40 ps aim is not reached | signoff slack, runs/signoff_closure2.rst |
| Hold, every corner, func and shift | no violation | +9.2 ps at SS, +3.0 at TT; -8.0 ps at FF on 48 endpoints (scan inputs, one SRAM data input), open; the repair rounds on the routed database reach +5.0 ps in their own view, their routing not finished | signoff slack, runs/signoff_closure2.rst |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass at every corner and mode | signoff electrical |
| Standard cells | about 50,000 | 62,302 at synthesis (62,290 counted by sign-off's size check), 72,390 after the tree and its repair (6,682 hold buffers at FF and 5 on the reset pins in shift) | `build/flow` |
| Starting utilization | 53% | 52.90% (die 354.186 x 88.560 um, fixed), 60% after routing | floorplan stage, doc/plan.rst |
| Die aspect ratio and area | 4:1, 31,210 to 31,525 um2 | 3.999:1, 31,367 um2 | floorplan stage, signoff goals |
| Routing | no overflow, no marker | global route 0 overflow; detailed route 0 markers in 2 h 51 min at 12 threads; routing check and DRC deck pass at the `clk` pin | runs/closure_route.rst, signoff routing and drc |
| LVS | pass | pass | signoff lvs |
| Static IR drop | 3% per rail | 1.66% VDD, 1.52% VSS | signoff ir solver lines |
| Equivalence of the final netlist with the RTL | pass | pass on the routed netlist; 44 of 44,961 compare points rest on 20,000 random cycles rather than proof | signoff rtl |
| Final netlist against synthesis, gate simulation, crossings, structure, placement, macros, grid, power, clocks, constraints | pass | pass | runs/signoff_closure2.rst |
| Kit-update ECO | signed off against every target, no banned cell | stage written and its repair rounds run on the first closure build's database (SS setup -17.9 to +10.2 ps, FF hold -12.4 to +5.1 ps, the one banned BUFx24 SLVT swapped); not routed, not signed off | runs/eco_first.rst |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF FAIL, not signed off: 23 checks pass; slack fails on hold at FF (-8.0 ps); record fails because runs/signoff.csv still held the first full sign-off run's figures (the run was not made with --record; a `--only slack --record` run then renewed the slack figures, and the wire length stays stale); rtl, routing, drc and electrical failed only on pending rows that no longer fail, removed after the run | runs/signoff_closure2.rst |
| Release 1.0 | `signoff run --release` on both configurations, tag v1.0 | not made: the block is not signed off | |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review
table (doc/design_review.rst), the two Murphi models (`make model`), the RTL
(frozen), the self-checking testbench with its reference model, coverage and
mutants, the constraints for both modes, and our own stages from synthesis to
the GDS. The project's own checks run from make: the floorplan and scan check
on any database, the four-state simulation, the scan shift simulation through
all eight chains and the ECO check, each with a bad input that it must
reject.

In the closure the outline became fixed numbers (doc/plan.rst), timing repair
moved to sessions of one corner each, every port got a buffer, the power
grid's M8 straps were doubled, scan stitching went from 599 s to 11 s, CI
runs the bench beside the flow, the rtl check's cause was fixed in synthesis,
the clock-tree feeds were repeated and landed at both corners
(runs/closure_hold.rst), the `clk` pin's router markers went away
(runs/closure_route.rst), and repair on the routed database became rounds of
one corner that route nothing, followed by one routing session, the same
scripts serving the kit-update ECO (runs/eco_first.rst).

Open: the block is not signed off. On the second closure build every check
of the sign-off run passes but hold at FF, which misses by 8.0 ps on 48
endpoints in both modes, and the record check, whose wire-length figure was not renewed. The repair rounds on the routed
database (`make fix`) ran on a copy of it and took hold at FF to +5.0 ps in
their own view with 146 hold buffers, but their routing session did not
finish in this session, so no repaired database has been signed off. Setup
keeps 15.7 ps at SS, short of the 40 ps aimed for the kit update. The
hold buffers stay many (6,682, against 6,919 before the feeds were landed at
both corners), and detailed routing still takes 2 h 51 min, most of it in the
first three iterations in the rows that they fill (runs/closure_route.rst).
The kit-update ECO stage is written and its repair rounds ran on the first
closure build's routed database, but it has not been routed, signed off or
run on this build; release 1.0 is not made. Of the project's own checks,
the floorplan and scan checks on the placed and stitched databases and the
four-state simulation of the synthesized netlist ran on this build's files
(in CI on a clean clone of a5ee641); the final-database check and the scan
shift simulation were not run on it. Each failing item stands in signoff/pending.

Known weaknesses: two mutants survive, and no test at the ports can catch
either. One inverts bit 4 of the hot-page queue's head pointer at its
register output, so the head alternates between entry k and k+16 on
successive core cycles. The head is read only by the register block on
`axil_clk`, whose phase is fixed by the core reset shared with the queue, and
it is always sampled in the cycle where it is correct. The other makes an
install in bank 1 wait one extra cycle behind any install or update at Issue,
whatever its set. It changes no mapping, order, count or report, and the
interface specification states no fill-to-replay latency or install rate. The
cell count stays above the planned 50,000 at the smallest allowed slot count
(runs/synthesis_first.rst). The fill responder and copy engine must follow
the restart sequence after a core reset in doc/interface.rst, since the block
cannot check it.

## Using it

The tools are the machine's: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, and the sign-off
command `signoff`, which is the project's sign-off (only SIGNOFF PASS is signed
off). Debian's rumur runs the Murphi models. Make `build/` a link to a scratch
folder before the first run.

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run signoff/amiens_rmu.toml --only lock,design,bench,coverage,mutants` |
| `make model` | both Murphi models (outside CI, about 5 minutes) |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `route`, `fix`, `final` | the flow, each stage from the one whose inputs changed; `fix` repairs the routed database with extracted wires, one corner a round, and routes what the rounds changed in one session; `final` writes the GDS |
| `make check-floorplan`, `check-scan`, `check-final` | the floorplan, SLVT and scan check on the placed, stitched or final database |
| `make four-state`, `scan-sim` | the four-state simulation and the scan shift simulation |
| `make floorplan-case`, `slvt-case`, `scan-check-case`, `four-state-case`, `scan-sim-case` | each own check on a bad input, which it must reject |
| `make early` | `signoff run --early` on the placed database |
| `make kit-update`, `kit-update-cost` | the updated kit built from the installed one, and its cost on a routed database |
| `make eco` | the kit-update ECO on a copy of the frozen routed database (`build/eco`): timing with the updated kit, repair rounds one corner a session, one routing session, GDS and timing at every corner |
| `make check-eco`, `check-eco-case` | the ECO's own check (no banned cell, SRAMs as frozen, SLVT at most 28%) on the ECO database, and on the frozen one, which it must reject |
| `make signoff` | every stage to the GDS, `signoff run` and every own check on the frozen block, then the ECO, `signoff run` on its configuration and its own checks (outside CI, hours) |
| `make picture` | the routed layout picture |
| `make handoff` | the hand-off views of the frozen block and of its ECO (doc/integration.rst) |
| `.ci/run` | what CI runs: `make test` beside the flow through placement and scan stitching, the four-state simulation, the floorplan and scan checks and the early sign-off |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of every unit; rtl/models/ holds the SRAM models with the LEF pins |
| tb/ | the testbench and the reference model |
| model/ | the Murphi models and `make model` |
| flow/ | synthesis settings, constraints and our own Tcl stages |
| eco/ | the kit-update ECO stage (make rules, timing and final views); its repair rounds are flow/route_fix.tcl |
| signoff/ | the sign-off configurations of the frozen block and of its ECO, and the locked limits |
| scripts/, tests/cases/ | the project's own checks, the kit-update scripts, and the bad inputs of the checks |
| doc/ | plan, interface, models, review table, integration notes |
| runs/ | the table of runs, run records and report excerpts |
