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
RTL. The layout figures are from this machine's closure build of commit
c297f33 in `build/flow`, routed to the GDS but without the repair stage on
the routed database (`make final FIX_STEPS=`, because detailed routing took
3 hours and left no time for the repair rounds), and from a partial sign-off
run on it (`signoff run --only` all but rtl, lvs, drc, bench, coverage,
mutants and gatesim; runs/signoff_closure.rst). Everything through an SRAM
rests on the typical-only SRAM views, so those figures, power and IR drop are
estimates. The block is one flat level, so its timing is already flat.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput on hits to different banks | 2 requests a cycle | 2.0 | bench, `+test=workload` (twelve runs pass) |
| Hit latency without contention | at most 8 cycles | 7 | bench, `+test=workload` |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.4% of branches | signoff coverage |
| Mutants | survivors get better tests | 29 of 30 and 19 of 20 caught; two survivors that no port test can catch (below) | signoff mutants |
| Core clock at SS, 0.63 V, 100 C, func | 1.111 ns, setup slack 0 or more, 40 ps aimed for the kit update | +1.3 ps at SS (fill-unit clock-gate enables), +167.3 at TT, +244.1 at FF; shift +4.76 ns; the 40 ps aim is not reached | signoff slack, runs/signoff_closure.rst |
| Hold, every corner, func and shift | no violation | +8.0 ps at SS; -5.4 ps at TT (26 endpoints) and -11.4 ps at FF (188 endpoints), all hot-page queue scan inputs, open | signoff slack |
| Slew, capacitance, port buffers | Liberty and SDC limits | every port buffered (pass); slew over 320 ps on 9 pins at SS (worst 322.8 ps), 7 at TT, 22 at FF (worst 335.8 ps), open | signoff electrical |
| Standard cells | about 50,000 | 62,542 at synthesis, 72,868 after the tree and its repair (6,925 hold buffers, all for the fast corner) | `build/flow` |
| Starting utilization | 53% | 52.98% (die 354.186 x 88.560 um, fixed), 60% at global route | floorplan stage, doc/plan.rst |
| Die aspect ratio and area | 4:1, 31,210 to 31,525 um2 | 3.999:1, 31,367 um2 | floorplan stage |
| Routing | no overflow, no marker | global route 0 overflow; detailed route 3 h 4 min at 12 threads, 3 markers left at the `clk` pin, open | runs/closure_route.rst |
| Static IR drop | 3% per rail | 1.66% VDD, 1.67% VSS (2.29% and 2.93% before the M8 straps were doubled) | signoff ir solver lines, runs/signoff_closure.rst |
| Equivalence of the final netlist with the RTL | pass | fails on this build's netlist; cause found (Yosys widened two-entry arrays into one word) and fixed in synthesis at ca2f732, where rtl passes 7 of 7 on a stitched database | runs/closure_rtl.rst |
| Early sign-off on the placed database | pass | pass (lock, placement, exceptions, constrained, sdc) | `signoff run --early` |
| Final netlist against synthesis, crossings, structure, placement, macros, grid, power | pass | pass | runs/signoff_closure.rst |
| Sign-off (`signoff run`) | SIGNOFF PASS | not signed off: the partial run on this build failed slack (hold) and electrical (slew); rtl fails on this build's netlist and is fixed in synthesis since | runs/signoff_closure.rst |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review
table (doc/design_review.rst), the two Murphi models (`make model`), the RTL
(frozen), the self-checking testbench with its reference model, coverage and
mutants, the constraints for both modes, and our own stages from synthesis to
the GDS. The project's own checks run from make: the floorplan and scan check
on any database, the four-state simulation, and the scan shift simulation
through all eight chains, each with a bad input that it must reject.

In this closure the outline became fixed numbers (doc/plan.rst), timing
repair moved to sessions of one corner each, every port got a buffer, the
power grid's M8 straps were doubled, a repair stage on the routed database
was added (`make fix`), scan stitching went from 599 s to 11 s, CI runs the
bench beside the flow, and the cause of the rtl check's failure was found and
fixed in synthesis.

Open: the block is not signed off. On the closure build, routed but without
the repair rounds on the routed database, setup meets at every corner with
1.3 ps to spare at SS (the 40 ps aim for the kit update is not reached), and
hold misses by 11.4 ps at FF and 5.4 ps at TT on hot-page queue scan inputs.
The clock-tree feeds of gated branches land about 55 ps late at the fast
corner because their long wires do not scale like the register tree, which
also costs 6,925 hold buffers (runs/closure_hold.rst). Slew exceeds 320 ps on
up to 22 pins. The `clk` pin, redrawn 0.216 um along the edge, still leaves 3
router markers, and detailed routing spent 36 of its 40 iterations on them
(3 hours in all, runs/closure_route.rst). The repair stage on the routed
database (`make fix`) is written but has not run. The rtl check fails on this
build's netlist; its cause is fixed in synthesis (ca2f732) and needs a new
build. The kit-update ECO stage is not yet written into the repository. Each
item stands in signoff/pending.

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
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `route`, `fix`, `final` | the flow, each stage from the one whose inputs changed; `fix` repairs the routed database with extracted wires, `final` writes the GDS |
| `make check-floorplan`, `check-scan`, `check-final` | the floorplan, SLVT and scan check on the placed, stitched or final database |
| `make four-state`, `scan-sim` | the four-state simulation and the scan shift simulation |
| `make floorplan-case`, `slvt-case`, `scan-check-case`, `four-state-case`, `scan-sim-case` | each own check on a bad input, which it must reject |
| `make early` | `signoff run --early` on the placed database |
| `make kit-update`, `kit-update-cost` | the updated kit built from the installed one, and its cost on a routed database |
| `make signoff` | every stage to the GDS, then `signoff run` and every own check (outside CI, hours) |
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
| signoff/ | the sign-off configuration and the locked limits |
| scripts/, tests/cases/ | the project's own checks, the kit-update scripts, and the bad inputs of the checks |
| doc/ | plan, interface, models, review table, integration notes |
| runs/ | the table of runs, run records and report excerpts |
