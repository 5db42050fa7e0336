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
RTL. The frozen block's layout figures are from the second closure build,
every stage run by make from the files of commit a5ee641 in `build/flow`,
repaired on its routed database in a copy, `build/flow_fix3`: the repair
rounds of commit 47dfb09 and the routing session, its rule check after each
pass and the final stage of commit 3f5d5ff, run by the commands of `make fix`
and `make final` (runs/closure_route.rst). The sign-off figures are from
`signoff run signoff/amiens_rmu.toml -D flow=build/flow_fix3 -j 12 --release`,
which ended SIGNOFF PASS (runs/signoff_closure4.rst). Everything through an
SRAM rests on the typical-only SRAM views, so those figures, power and IR
drop are estimates. The block is one flat level, so its timing is already
flat.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput on hits to different banks | 2 requests a cycle | 2.0 | bench, `+test=workload` (in the sign-off run) |
| Hit latency without contention | at most 8 cycles | 7 | bench, `+test=workload` |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.4% of branches | signoff coverage |
| Mutants | survivors get better tests | 29 of 30 and 19 of 20 caught; two survivors that no port test can catch (below) | signoff mutants |
| Core clock at SS, 0.63 V, 100 C, func | 1.111 ns, setup slack 0 or more, 40 ps aimed for the kit update | +16.6 ps at SS (`u_tracker.g_mapping[2].bank` to `update[35]`), +175.1 at TT, +242.8 at FF; shift +4.79 ns at SS; the 40 ps aim is not reached | signoff slack, runs/signoff_closure4.rst |
| Hold, every corner, func and shift | no violation | +14.4 ps at SS, +7.5 at TT, +3.6 at FF (the `fill_rsp_id[1]` input) | signoff slack, runs/signoff_closure4.rst |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass at every corner and mode | signoff electrical |
| Standard cells | about 50,000 | 62,290 at synthesis; 69,674 placed after the tree, its repair and the repair rounds (6,828 hold buffers at FF, 146 of them from the rounds, and 5 on the reset pins in shift) | signoff placement and size, `build/flow_fix3` |
| Starting utilization | 53% | 52.90% (die 354.186 x 88.560 um, fixed), 59.6% after routing | floorplan stage, doc/plan.rst, signoff figures |
| Die aspect ratio and area | 4:1, 31,210 to 31,525 um2 | 3.999:1, 31,367 um2 | floorplan stage, signoff goals |
| Routing | no overflow, no marker | global route 0 overflow; detailed route 0 markers in 2 h 51 min at 12 threads; the repair's routing session 0 router markers in eight passes (89 min of routing and 62 min of rule checks; 50 check items after the first pass, none after the eighth); sign-off routing check passes | runs/closure_route.rst, signoff routing and drc |
| LVS | pass | pass | signoff lvs |
| Static IR drop | 3% per rail | 1.66% VDD (11.6 mV), 1.52% VSS (10.6 mV) | signoff ir, runs/signoff_closure4.rst |
| Equivalence of the final netlist with the RTL | pass | pass on the routed netlist; 44 of 44,961 compare points rest on 20,000 random cycles rather than proof | signoff rtl |
| Final netlist against synthesis, gate simulation, crossings, structure, placement, macros, grid, power, clocks, constraints | pass | pass | runs/signoff_closure4.rst |
| Kit-update ECO | signed off against every target, no banned cell | not signed off. On the signed-off frozen database the updated kit cost 31.8 ps of setup at SS (to -15.2 ps, no banned instance); the repair rounds and four routing passes took it to +15.4 ps setup at SS with no rule-check item, and the run was cut off before its final stage when its machine was replaced. On the previous repair: every timing item passed in sign-off (setup +14.4 ps at SS, hold +4.7 ps at FF), SIGNOFF FAIL on the routing check (69 items) and the record check | runs/eco_first.rst |
| Sign-off of the frozen block (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS at the release bars (`--release`), 29 checks pass, signoff/pending empty | runs/signoff_closure4.rst |
| Release 1.0 | `signoff run --release` on both configurations, tag v1.0 | the frozen block's release run passes (runs/signoff_closure4.rst); the ECO's is not yet run, so 1.0 is not made | |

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
(runs/closure_hold.rst), the `clk` pin's router markers went away, and
repair on the routed database became rounds of one corner that route
nothing, followed by a routing session that holds every wired net as a
special net and routes only what the rounds changed, in passes, with the
router's own rule check after each pass sending the held net of every pair
it finds back to routing, since the router does not judge corner spacing and
end-of-line rules against held wires; clock nets keep their wires
(runs/closure_route.rst, review rows DR-25 to DR-27). The same scripts serve
the kit-update ECO.

Closed: the frozen block is signed off. `signoff run --release` on the
repaired database ended SIGNOFF PASS with signoff/pending empty: setup +16.6
ps at SS, hold +3.6 ps at FF, routing check, kit deck and LVS clean, IR drop
1.66% VDD and 1.52% VSS (runs/signoff_closure4.rst). Of the project's own
checks on that database, the final-database check passed (71 items, SLVT
5.7%) and the scan shift simulation of its final netlist passed through all
eight chains (7,360 shift cycles); the four-state simulation and the
floorplan and scan checks ran in CI on a clean clone of 47dfb09.

Open: the frozen database was built by make's commands in copies of one
build folder and by scripts of three commits (a5ee641 up to the routed
database, 47dfb09 for the repair rounds, 3f5d5ff for the routing session),
not by one `make signoff` from a clean checkout of one commit; and its
routing session took two earlier forms of the rule check's release in its
first six passes (runs/closure_route.rst). That database and the ECO run on
it were lost when the build machine was replaced, before the ECO's final
stage; a rebuild of every stage from one commit was started in `build/flow`
and had not reached the routed database when these figures were written.
Setup keeps 16.6 ps at SS, short of the 40 ps aimed for the kit update,
which cost 31.8 ps there. The kit-update ECO is not signed off: its last
run reached a routed database with +15.4 ps of setup at SS and no rule-check
item, but not its final stage, its own check or `signoff run`
(runs/eco_first.rst). Release 1.0 needs the ECO's sign-off too and is not
made, and the ECO's hand-off views are not written. Detailed routing of the
whole block still takes 2 h 51 min, most of it in the rows that the 6,682
hold buffers of the tree stage fill.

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
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `route`, `fix`, `final` | the flow, each stage from the one whose inputs changed; `fix` repairs the routed database with extracted wires, one corner a round, and routes what the rounds changed with every other wired net held in place, in passes of one session each, and a stopped run goes on from its last finished round or checked pass (flow/fix_session.sh); `final` writes the GDS |
| `make check-floorplan`, `check-scan`, `check-final` | the floorplan, SLVT and scan check on the placed, stitched or final database |
| `make four-state`, `scan-sim` | the four-state simulation and the scan shift simulation |
| `make floorplan-case`, `slvt-case`, `scan-check-case`, `four-state-case`, `scan-sim-case` | each own check on a bad input, which it must reject |
| `make early` | `signoff run --early` on the placed database |
| `make kit-update`, `kit-update-cost` | the updated kit built from the installed one, and its cost on a routed database |
| `make eco` | the kit-update ECO on a copy of the frozen routed database (`build/eco`): timing with the updated kit, repair rounds one corner a session, one routing session (resumed as in `fix`), GDS and timing at every corner |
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

