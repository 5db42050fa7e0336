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

Release 1.0 is commit 8db452e. Release 1.0.1 is named by its commit under
"What is closed and what is open" below; it changes the testbench, its runs
and the documents, and nothing that builds the layout, so the RTL (frozen at
af3a636) and the layout of 1.0 stand. The figures below are from one build
of every stage by make in an empty `build/flow` (`make final`) from the
files of 8db452e, whose flow, constraint and RTL files are those of 1.0.1,
and from `make kit-update` and `make eco` on a copy of that routed
database. The build gave the same figures as 1.0's (runs/release_1_0_1.rst).
The sign-off runs, with the testbench of 1.0.1:

- frozen block: `signoff run signoff/amiens_rmu.toml -D flow=build/flow --release`, SIGNOFF PASS
- ECO: `signoff run signoff/amiens_rmu_eco.toml -D frozen=build/flow -D eco=build/eco --release`, SIGNOFF PASS

Everything through an SRAM rests on the typical-only SRAM views, so those
figures, power and IR drop are estimates. The block is one flat level, so
its timing is already flat. Slack is worst slack from the sign-off
command's reports, extracted, one corner a session.

| Target | Specification | Frozen block | Kit-update ECO | Run |
|---|---|---|---|---|
| Throughput on hits to different banks | 2 requests a cycle | 2.0 | 2.0 (same RTL) | bench, `+test=workload`, in both sign-off runs |
| Hit latency without contention | at most 8 cycles | 7 | 7 | bench, `+test=workload` |
| Coverage | 90% of lines and branches | 99.867% of lines, 99.402% of branches, as at 1.0 | same | signoff coverage |
| Mutants | 26 of 30 and 14 of 20 caught at every draw; survivors get better tests | default draw 29 of 30 and 19 of 20; draws 5, 11 and 23: 27 and 17, 29 and 18, 29 and 18; draws 532 and 638, picked once the tests were final: 25 and 16 (FAIL) and 27 and 17, then 27 and 17 and 27 and 18 after four more tests; every survivor left has its reason (runs/mutant_draws.rst) | same | signoff mutants |
| Setup, func, core clock 1.111 ns | 0 or more at SS, TT and FF; 40 ps aimed for at freeze | +16.4 ps at SS (`u_tracker.g_mapping[2].bank` to `update[35]`), +175.2 at TT, +242.6 at FF; the 40 ps aim is not reached | +15.4 ps at SS, +170.1 at TT, +241.6 at FF (updated kit) | signoff slack |
| Setup, shift | 0 or more | +4,785.7 ps at SS, +4,835.5 at TT, +4,864.0 at FF | +4,781.4, +4,832.0, +4,861.0 | signoff slack |
| Hold, func and shift | no violation | +14.3 ps at SS, +7.5 at TT, +3.4 at FF (`fill_rsp_id[1]`) | +13.9, +7.9, +4.8 | signoff slack |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass at every corner and mode | pass | signoff electrical |
| Standard cells | about 50,000 | 62,290 at synthesis; 69,674 placed after the tree, its repair and the repair rounds (6,682 hold buffers at FF from the tree stage, 146 cells from the rounds) | 69,709 (35 added, 2 swapped to another threshold voltage) | signoff size and placement |
| Starting utilization | 53% | 52.90% (die 354.186 x 88.560 um, fixed), 59.6% after routing | 59.6% | floorplan stage, signoff figures |
| Die aspect ratio and area | 4:1, 31,210 to 31,525 um2 | 3.999:1, 31,367 um2 | same outline (frozen check: 0 changes) | signoff goals, frozen |
| Routing | no overflow, no marker | detailed route 0 markers (1 h 10 min at 12 threads); repair session 0 router markers and 0 rule-check items after four passes | 0 router markers, 0 rule-check items after four passes | signoff routing, runs/release_1_0_1.rst |
| DRC, LVS | pass | pass; the drc check runs the deck on a sample of the die's 10 um windows, 65 of 324 at the default draw | pass, on the same sample | signoff drc, lvs |
| Static IR drop | 3% per rail | 1.66% VDD (11.6 mV), 1.52% VSS (10.6 mV) | 1.66% VDD, 1.52% VSS | signoff ir |
| Equivalence of the final netlist with the RTL | pass | pass; 44 of 44,961 compare points rest on 20,000 random cycles rather than proof | same | signoff rtl |
| Gate simulation, crossings, structure, placement, macros, grid, power, clocks, constraints | pass | pass | pass | both sign-off runs |
| Kit-update bans | no banned instance, SRAMs as frozen, SLVT at most 28% | 0 banned instances | 0 banned instances; 12 SRAMs at their frozen place and orientation; SLVT 5.7% | `make check-eco`, signoff frozen |
| Pins, pin order, outline | as frozen | | 0 changes | signoff frozen |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS at the release bars, 29 checks pass, signoff/pending empty | SIGNOFF PASS at the release bars, 30 checks pass (record included), signoff/pending empty | runs/release_1_0_1.rst (1.0: runs/signoff_release.rst, runs/eco_release.rst) |
| Own checks | pass, and reject their bad inputs | final check (floorplan, SLVT, scan chains) 71 of 71 and scan shift through all eight chains pass on this build; four-state simulation and the placed checks pass in CI; each check rejected its bad input at 1.0 | ECO check 15 of 15 passes on this build, and rejected a banned cell at 1.0 | runs/release_1_0_1.rst, runs/signoff_release.rst, runs/eco_release.rst |
| Releases | `signoff run --release` on both | 1.0 (8db452e) and 1.0.1 pass | both pass | runs/signoff_release.rst, runs/release_1_0_1.rst |

### Release 1.1, in progress: hold buffers recovered at the clock tree

Main's flow now reorders the scan chains on the clock tree (flow/scan_reorder.tcl,
runs/hold_census.rst), so `make` at main builds the 1.1 candidate and no longer
the layout of 1.0. The 1.1 candidate is not signed off: its first `make
signoff`, from a clean checkout of ec8885a in an empty build folder, failed
the electrical check in both configurations (data slew at FF over 0.32 ns on
7 and 12 pins), the clocks check in the ECO (clock pin slew at TT 60.5 ps
against 60 ps on 3 pins) and the record check (runs/release_1_1_first.rst).
A second build (runs/release_1_1_second.rst) adds a clock round to the fix stage, which cleared the ECO's clock slew (45.5 ps at TT in the frozen block) and, with a new record, the record check; the data slew at FF on one bank-0 net stays open in both configurations and is the one item in signoff/pending. Until 1.1 signs off, the released
layout is 1.0's, built from 88d25c5.

| Figure | 1.0 (8db452e, as rebuilt at 1.0.1) | 1.1 candidate (ec8885a) |
|---|---|---|
| Hold buffers, tree stage at FF + repair rounds (target at most 3,000) | 6,682 + 146 = 6,828 | 2,559 + 32 = 2,591, and 5 on the reset synchronizers in both |
| Hold endpoints below the 8 ps aim at FF on the tree's database | 5,080, -27,961 ps | 1,850, -11,655 ps |
| Setup at SS, func, frozen (at least +16.4 ps, aim +40) | +16.4 ps | +25.3 ps |
| Setup at SS, func, ECO | +15.4 ps | +14.4 ps |
| Hold, func and shift, SS / TT / FF, frozen | +14.3 / +7.5 / +3.4 ps | +15.4 / +9.9 / +0.8 ps |
| Hold, SS / TT / FF, ECO | +13.9 / +7.9 / +4.8 ps | +16.5 / +11.1 / +2.4 ps |
| Standard cells placed, frozen | 69,674 | 65,586 |
| Standard-cell area, frozen | 10,673.7 um2 | 10,384.9 um2 |
| Leakage, frozen | 1.65 mW | 1.65 mW |
| Total power at the workload's activity, frozen | 101.9 mW | 101.9 mW |
| Wire, vias, frozen | 504,482 um, 742,882 | 524,570 um, 736,348 |
| Detailed routing at 12 threads | 1 h 10 min | 48 min 50 s |
| Repair rounds and their routing session | 38 min | 17 min |
| `make signoff` from a clean checkout | 7 h 19 min, parts in sequence | 2 h 31 min, parts side by side |
| Sign-off | SIGNOFF PASS, both | SIGNOFF FAIL, both: electrical (slew at FF), clocks (ECO, slew at TT), record |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review
table (doc/design_review.rst), the two Murphi models (`make model`), the RTL
(frozen), the self-checking testbench with its reference model, coverage and
mutants, the constraints for both modes, and our own stages from synthesis to
the GDS. The frozen block is signed off from one build of one commit's
files, and the kit-update ECO on its routed database is signed off too
(figures above). The hand-off views of both are written by `make handoff`
(doc/integration.rst).

Release 1.0.1 (see the end of this section for its commit) answers the
mutant check at other draws. At draw 11 every run of 1.0's testbench failed
with no mutant on, because the simulator ran the bench's `axil_aclk` monitor
before its `clk` monitor at shared edges and the bench counted the edge in
the `clk` monitor alone; the design's ports were the same edge by edge in
both orders (review row DR-28). The bench now counts the edge in whichever
monitor runs first, and eleven new tests catch what the specification fixes
at the ports: `hot_pairs`, `counter_sweep`, `counter_way_address`,
`tracker_slots`, `tracker_full_lanes`, `fill_reset_ids`,
`queue_reset_burst`, `slot_response_backlog`, `slot_older_phases`,
`slot_lane_traffic` and `bank_commit_count`. Every draw judged now passes
both bars (runs/mutant_draws.rst). No RTL, constraint or flow file changed,
so both released layouts stand, and both sign off again with the new
testbench (runs/release_1_0_1.rst).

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
(runs/closure_route.rst, review rows DR-25 to DR-27). The rounds and passes
keep each finished step, so a stopped run goes on from there
(flow/fix_session.sh). The same scripts serve the kit-update ECO.

Open: setup keeps 16.4 ps at SS in the frozen block, short of the 40 ps
aimed for at freeze; the update cost 31.8 ps there, and the ECO closed it
with 35 added cells and two threshold-voltage swaps, without SLVT registers.
Detailed routing of the whole block took 1 h 10 min at 12 threads in the
build of 1.0.1's figures (1 h 16 min for 1.0's, and 2 h 51 min on an earlier
machine), most of it in the rows that the 6,682 hold buffers of the tree
stage fill. CI (`.ci/run` with
an empty HOME on a clean clone) took 21 min 3 s at 121e3f7, whose testbench
is that of 1.0.1, beside the ECO's sign-off run, and 19 min 46 s at 2c63be7
on an otherwise idle machine. The whole of `make signoff` from a clean
checkout was not run as one command: its parts ran by their make targets in
the same build folder (make final, make kit-update, make eco, both sign-off
runs, and the final, scan shift and ECO checks). The own checks' bad-input
cases and `make handoff` were not run again for 1.0.1, since none of their
scripts or inputs changed.

Known weaknesses: mutants that no port test can catch survive at every
draw. Among them are bit 4 of the hot-page queue's head pointer (the head is
wrong only on the core cycles between `axil_clk` edges, where the register
block never samples it), a bank 1 install waiting one extra cycle at Issue
(the interface states no install latency), the reset synchronizer's
`test_mode` branch (the interface states no reset timing in test mode), and
the reset or second place of each bank's update queue. That queue has two
places, but the tracker sends a bank one in-place update at a time, so its
second place (65 flops a bank in the synthesized netlist) is never used
and serves no function.
It stays, since the RTL is frozen. runs/mutant_draws.rst gives every
survivor and its reason. The reference model queues two hot reports of one
edge in egress-lane order rather than bank 0's first, and records a
copy-engine response when it is first presented rather than when it is
taken; the tests that depend on either check it themselves. The
cell count stays above the planned 50,000 at the smallest allowed slot count
(runs/synthesis_first.rst). The fill responder and copy engine must follow
the restart sequence after a core reset in doc/interface.rst, since the block
cannot check it.

Release 1.0.1 is commit 88d25c5. The commit that follows it only adds this
paragraph to the README.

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
| `make signoff` | every stage to the GDS and the updated kit, then side by side `signoff run` and every own check on the frozen block, and the ECO followed by `signoff run` on its configuration and its own checks, outside CI (hours). Each part keeps its log, start, end and status in `build/flow/signoff_logs/`, and the closing table of the parts (also in `times.txt` there) fails the target if any part did not pass |
| `make hold-census`, `hold-census-case` | hold census at FF on the tree stage's database before and after the scan reorder, by class (runs/hold_census.rst), and the census run on a database without a tree, which it must refuse |
| `make hold-buffers`, `hold-buffers-case` | hold buffers by the class of endpoint that they serve, after the tree stage's repair and on the final database, and the trace run on a database without hold buffers, which must fail |
| `make signoff-case` | two own checks run as parts of `make signoff`, one of them on a bad netlist, so that the table must fail on that part alone |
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

