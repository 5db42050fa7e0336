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

Release 1.2.1 is the layout built from commit 7fe1c51. Its RTL is release
1.2's revision with one mend in the migration tracker (6bd564b): a
committing slot stays busy until the copy-engine port presents its commit
done (review row DR-41). The flow is 1.2's with one more stage, `sync`, which
buffers the reset pins' paths into their synchronizers to 10 ps of hold in
shift on the routed database. The floorplan, pins and power grid are those
of 1.0 (`make layout-compare`). The figures below are from `make signoff`
of 7fe1c51 from an empty build folder with an empty HOME, which took 4 h 42
min and gave SIGNOFF PASS for the frozen block (29 checks) and for its
kit-update ECO (30 checks), with every own check passing. It rebuilt the
final databases of the first release build byte for byte (runs/release_1_2_1.rst).
The commits after 7fe1c51 change documents and run records only.

Everything through an SRAM rests on the typical-only SRAM views, so those
figures, power and IR drop are estimates. The block is one flat level, so
its timing is already flat. Slack is worst slack from the sign-off
command's reports, extracted, one corner a session.

| Target | Specification | Frozen block | Kit-update ECO | Run |
|---|---|---|---|---|
| Throughput on hits to different banks | 2 requests a cycle | 2.0 | 2.0 (same RTL) | bench, `+test=workload`, in both sign-off runs |
| Hit latency without contention | at most 8 cycles | 7 | 7 | bench, `+test=workload` |
| Coverage | 90% of lines and branches | 99.87% of lines, 99.43% of branches | same | signoff coverage |
| Mutants | 26 of 30 and 14 of 20 caught at every draw; survivors get better tests | default draw 29 of 30 and 19 of 20, with 1.2's two survivors; draws 5, 11, 23, 532 and 638 pass, with one new survivor that changes only loads of registers nothing reads (runs/mutant_draws.rst) | same | signoff mutants |
| Setup, func, core clock 1.111 ns | 0 or more at SS, TT and FF; 40 ps aimed for at freeze | +10.9 ps at SS (`u_bank0.u_replay.held[7]` to `u_bank0.g_way[0].u_sram.u_macro/addr_in[3]`), +169.9 at TT, +242.2 at FF; the 40 ps aim is not reached | +32.0 ps at SS (`u_fill.response_id[0]` to the enable of `u_fill.g_install[0].g_entry[7].u_gate.u_icg`), +177.9 at TT, +240.1 at FF (updated kit) | signoff slack |
| Setup, shift | 0 or more | +4,763.7 ps at SS, +4,832.0 at TT, +4,870.1 at FF | +4,759.2, +4,828.7, +4,867.6 | signoff slack |
| Hold, func and shift | no violation | +18.0 ps at SS, +10.3 at TT, +3.8 at FF (`u_bank0.g_counter[0].u_counter.writeback_data[53]` to its SRAM) | +19.5, +10.3, +5.2 | signoff slack |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass at every corner and mode; data slew at FF 0.249 ns against 0.32 | pass; 0.249 ns at FF | signoff electrical |
| Clock pin slew | at most 60 ps | 48.4 ps at TT | 51.3 ps at TT | signoff clocks |
| Standard cells | about 50,000 | 61,775 at synthesis; 65,791 placed, 608 of them spare cells (2,476 hold buffers) | 65,812 placed (21 added, 1 resized, 53 swapped to another threshold voltage, 1 moved) | signoff size and placement, `make hold-buffers` |
| Starting utilization | 53% | 52.61% at placement by `make check-floorplan` (die 354.186 x 88.560 um, fixed), 58.6% after routing | 58.6% | `make check-floorplan`, signoff figures |
| Die aspect ratio and area | 4:1, 31,210 to 31,525 um2 | 3.999:1, 31,367 um2 | same outline (frozen check) | signoff goals, frozen |
| Routing | no overflow, no marker | detailed route 0 markers (1 h 6 min at 12 threads); 0 rule-check items after five passes of the fix stage and two of the sync stage | 0 router markers, 0 rule-check items | signoff routing, runs/release_1_2_1.rst |
| DRC, LVS | pass | pass; the drc check judges 65 of the die's 324 windows at each draw, and ten draws judged 239 windows with no marker (signoff/pending, `drc_windows`) | pass, on the same sample | signoff drc, lvs |
| Static IR drop | 3% per rail | 1.66% VDD (11.6 mV), 1.52% VSS (10.6 mV) | 1.66% VDD (11.6 mV), 1.52% VSS (10.6 mV) | signoff ir |
| Equivalence of the final netlist with the RTL | pass | pass | pass | signoff rtl |
| Gate simulation, crossings, structure, placement, macros, grid, power, clocks, constraints | pass | pass | pass | both sign-off runs |
| Kit-update bans | no banned instance, SRAMs as frozen, SLVT at most 28% | 0 banned instances | 0 banned instances; 12 SRAMs at their frozen place and orientation; SLVT 9.2% | `make check-eco`, signoff frozen |
| Pins, pin order, outline, SRAM places, power grid | as 1.0 | equal to 1.0's | 0 changes against the frozen block | `make layout-compare`, signoff frozen |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | runs/release_1_2_1.rst |
| Own checks | pass, and reject their bad inputs | all pass in `make signoff`, each bad-input case rejected | ECO check 16 of 16, its case rejected | runs/release_1_2_1.rst |

### Releases side by side

| Figure | 1.1 (4df22bd) | 1.2 (c976fb6) | 1.2.1 (7fe1c51) |
|---|---|---|---|
| Cells and flops at synthesis | 62,290 and 14,203 | 60,978 and 14,070 | 61,775 and 14,089 |
| Spare cells | none | 640 in 40 islands | 608 in 38 islands |
| Standard-cell area, frozen | 10,386.1 um2 | 10,302.9 um2 | 10,377.9 um2 |
| Leakage and total power, frozen | 1.652 and 101.9 mW | 1.642 and 101.6 mW | 1.675 and 101.6 mW |
| Setup, func, SS / TT / FF, frozen (ps) | +25.0 / +165.5 / +227.9 | +18.9 / +164.3 / +239.1 | +10.9 / +169.9 / +242.2 |
| Hold, func and shift, SS / TT / FF, frozen (ps) | +16.6 / +10.5 / +0.1 | +16.0 / +9.8 / +4.1 | +18.0 / +10.3 / +3.8 |
| Setup, func, SS / TT / FF, ECO (ps) | +14.7 / +165.7 / +229.4 | +11.2 / +174.3 / +246.2 | +32.0 / +177.9 / +240.1 |
| Hold, SS / TT / FF, ECO (ps) | +17.8 / +11.5 / +2.6 | +17.8 / +9.3 / +5.1 | +19.5 / +10.3 / +5.2 |
| Hold buffers, final database by class trace | 2,611 | 2,313 | 2,476 |
| Detailed routing at 12 threads | 53 min 50 s | 1 h 1 min 49 s | 1 h 6 min 2 s |
| `make signoff` | 2 h 46 min, SIGNOFF PASS both | flow 2 h 28 min, frozen PASS; ECO part failed on a full disk, its sign-off PASS after a resume | first run 3 h 1 min to the GDS (one check missed); second run 1 h 48 min (sync, final and every part), SIGNOFF PASS both; from an empty folder 4 h 42 min, SIGNOFF PASS both |

### Release 1.0 and release 1.1

| Figure | 1.0 (8db452e, as rebuilt at 1.0.1) | 1.1 (4df22bd) |
|---|---|---|
| Hold buffers, tree stage at FF + repair rounds (target at most 3,000) | 6,682 + 146 = 6,828 | 2,559 + 35 by the repair logs, 2,611 on the final database by the class trace; 5 more on the reset synchronizers in both |
| Hold buffers by class on the tree stage's database: scan across leaves, data across, SRAM, input port | 4,906, 407, 550, 824 | 571, 635, 538, 820 |
| Hold endpoints below the 8 ps aim at FF on the tree's database | 5,080, -27,961 ps | 1,850, -11,655 ps |
| Setup at SS, func, frozen (at least +16.4 ps, aim +40) | +16.4 ps | +25.0 ps |
| Setup at SS, func, ECO | +15.4 ps | +14.7 ps |
| Hold, func and shift, SS / TT / FF, frozen | +14.3 / +7.5 / +3.4 ps | +16.6 / +10.5 / +0.1 ps |
| Hold, SS / TT / FF, ECO | +13.9 / +7.9 / +4.8 ps | +17.8 / +11.5 / +2.6 ps |
| Standard cells placed, frozen | 69,674 | 65,600 |
| Standard-cell area, frozen | 10,673.7 um2 | 10,386.1 um2 |
| Leakage, frozen | 1.65 mW | 1.65 mW |
| Total power at the workload's activity, frozen | 101.9 mW | 101.9 mW |
| Wire, vias, frozen | 504,482 um, 742,882 | 524,651 um, 736,654 |
| Detailed routing at 12 threads | 1 h 10 min | 53 min 50 s (48 min 50 s in the first 1.1 build) |
| Fix stage: repair rounds and their routing session | 38 min | 25 min 23 s, two passes |
| `make signoff` from a clean checkout | 7 h 19 min, parts in sequence | 2 h 46 min, parts side by side |
| Sign-off | SIGNOFF PASS, both | SIGNOFF PASS, both |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review
table (doc/design_review.rst), the two Murphi models (`make model`), the RTL,
the self-checking testbench with its reference model, coverage and mutants,
the constraints for both modes, and our own stages from synthesis to the GDS.
Release 1.2.1's frozen block and its kit-update ECO give SIGNOFF PASS (29 and 30 checks)
in `make signoff` of 7fe1c51, with every own check passing (figures above,
runs/release_1_2_1.rst). Release 1.2.1 mends the migration tracker, which
freed a committing slot when it handed its commit done to the copy-engine
port rather than when the port presented it, so that a commit done waiting
behind other responses let requests to the page reach the old frame (review
row DR-41; `make commit-hold-test`, and the model runs
`migration_no_commit_hold` and `migration_no_commit_hold_post`).
doc/integration.rst says what changes for the chip.

Open: setup at SS is +10.9 ps in the frozen block and +32.0 ps in
the ECO, short of the 40 ps aim, and the frozen block is short of 1.1's
+25.0 ps (signoff/pending, `setup_aim`). The drc check judges 65 of the
324 windows at each draw and draws windows over the SRAMs seldom or never.
Ten draws judged 239 windows of 1.2.1's frozen GDS with no marker, and
`make window-rule-check` judges the 89 windows without a logic cell with
the router's own rule checker (0 items) (signoff/pending, `drc_windows`).
No `--record` or `--release` run of 1.2.1 was made. `make handoff` wrote
the hand-off views from its signed-off databases, and all six mutant draws
pass on its RTL with one new survivor, which changes only register loads
that nothing reads (runs/release_1_2_1.rst, runs/mutant_draws.rst).

Release 1.1 answers the hold buffers of 1.0: 5,080 endpoints at FF sat
below the tree stage's hold aim, most of them scan inputs fed across clock
leaves, because the chains were stitched before the tree. The chains are now
reordered on the tree (flow/scan_reorder.tcl, review row DR-30, the census
before and after in runs/hold_census.rst), which took the hold buffers from
6,828 to 2,611 and detailed routing from 1 h 10 min to under an hour. The
fix stage gained a clock round at TT that keeps every leaf at 54 ps of clock
pin slew or less, since the kit update's capacitance took one leaf over 60
ps in the ECO, which may not touch the tree (DR-31), and a slew round at FF
on the routed wires, since two nets' data slew at FF, which only the wires'
resistance shows, went over 0.32 ns in the first builds
(runs/release_1_1_first.rst, runs/release_1_1_second.rst,
runs/release_1_1.rst). The hold margin of the tree stage was measured
against the extracted wires and kept at 8 ps (runs/hold_census.rst).
`make signoff` now runs its parts side by side and took 2 h 46 min (1.0.1:
7 h 19 min in sequence).

Release 1.0.1 (88d25c5) changed the testbench, its runs and the documents,
and nothing that builds the layout: the bench counts a shared `clk` and
`axil_aclk` edge in whichever monitor runs first (DR-28), and eleven new
tests catch what the specification fixes at the ports
(runs/mutant_draws.rst, runs/release_1_0_1.rst). In the closure before 1.0
the outline became fixed numbers, timing repair moved to sessions of one
corner each, every port got a buffer, the clock-tree feeds were landed at
both corners (runs/closure_hold.rst), and repair on the routed database
became rounds of one corner that route nothing, followed by a routing
session in passes with the router's own rule check after each
(runs/closure_route.rst, DR-25 to DR-27, flow/fix_session.sh). The same
scripts serve the kit-update ECO.

Known weaknesses: mutants that no port test can catch survive at every
draw. Among them are bit 4 of the hot-page queue's head pointer (the head is
wrong only on the core cycles between `axil_clk` edges, where the register
block never samples it), a bank 1 install waiting one extra cycle at Issue
(the interface states no install latency), the reset synchronizer's
`test_mode` branch (the interface states no reset timing in test mode), and
the background sweep of the counters (a stale word reads as zero whether or
not the sweep has cleared it). runs/mutant_draws.rst gives every survivor
and its reason. The RTL revision of release 1.2 removes the logic that the
survivors showed to serve no function, among it the unused second place of
each bank's update queue, and gates the counters' Read-stage words
(runs/rtl_revision_1_2.rst). The tracker's hold of an update until the
bank's ready never acts in a run from reset, since the tracker already sends
a bank one update at a time, so a mutant there survives the locked bench;
`make bank-update-test` is its test (DR-38). The reference model queues two hot reports of one
edge in egress-lane order rather than bank 0's first, and records a
copy-engine response when it is first presented rather than when it is
taken; the tests that depend on either check it themselves. The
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
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `route`, `fix`, `sync`, `final` | the flow, each stage from the one whose inputs changed; `fix` repairs the routed database with extracted wires, one corner a round, and routes what the rounds changed with every other wired net held in place, in passes of one session each, and a stopped run goes on from its last finished round or checked pass (flow/fix_session.sh); `sync` buffers the reset pins' paths into their synchronizers to 10 ps of hold in shift at FF on extracted wires and routes them the same way; `final` writes the GDS |
| `make check-floorplan`, `check-scan`, `check-final` | the floorplan, SLVT and scan check on the placed, stitched or final database |
| `make four-state`, `scan-sim` | the four-state simulation and the scan shift simulation |
| `make floorplan-case`, `slvt-case`, `spare-case`, `scan-check-case`, `four-state-case`, `scan-sim-case` | each own check on a bad input, which it must reject |
| `make bank-update-test`, `init-reset-test`, `commit-hold-test`, `bank-update-case`, `init-reset-case`, `commit-hold-case` | unit tests outside the locked bench of the one-place update queue, of both banks leaving reset and of a commit done held at the copy-engine port, and each on a bad RTL copy, which it must reject |
| `make window-rule-check`, `window-rule-check-case` | the router's rule check of the windows that hold no logic cell, which the drc check never draws, and the same on a database with a wire across a supply strap, which it must reject |
| `scripts/drc_windows.py`, `scripts/drc_seed_windows.sh` | the windows that each drc draw judged and their union, and the windows that a seed draws, for choosing seeds |
| `make spare-list` | every spare cell's name, cell and place by island, and the distance from every standard cell to the nearest island, on the routed database (`SPARE_DB` names another) |
| `make early` | `signoff run --early` on the placed database |
| `make kit-update`, `kit-update-cost` | the updated kit built from the installed one, and its cost on a routed database |
| `make eco` | the kit-update ECO on a copy of the frozen routed database (`build/eco`): timing with the updated kit, repair rounds one corner a session, one routing session (resumed as in `fix`), GDS and timing at every corner |
| `make check-eco`, `check-eco-case` | the ECO's own check (no banned cell, SRAMs as frozen, SLVT at most 28%) on the ECO database, and on the frozen one, which it must reject |
| `make signoff` | every stage to the GDS and the updated kit, then side by side `signoff run` and every own check on the frozen block, and the ECO followed by `signoff run` on its configuration and its own checks, outside CI (hours). Each part keeps its log, start, end and status in `build/flow/signoff_logs/`, and the closing table of the parts (also in `times.txt` there) fails the target if any part did not pass |
| `make hold-census`, `hold-census-case` | hold census at FF on the tree stage's database before and after the scan reorder, by class (runs/hold_census.rst), and the census run on a database without a tree, which it must refuse |
| `make hold-buffers`, `hold-buffers-case` | hold buffers by the class of endpoint that they serve, after the tree stage's repair and on the final database, and the trace run on a database without hold buffers, which must fail |
| `make signoff-case` | two own checks run as parts of `make signoff`, one of them on a bad netlist, so that the table must fail on that part alone |
| `make layout-compare`, `layout-compare-case` | outline, rows, SRAM places, power grid, pins and pin order of the final database against release 1.0's, and the comparison on a database with a moved SRAM, which it must reject |
| `make picture` | the routed layout picture |
| `make handoff` | the hand-off views of the frozen block and of its ECO (doc/integration.rst) |
| `.ci/run` | what CI runs: `make test` and the unit tests beside the flow through placement and scan stitching, the four-state simulation, the floorplan check and its spare-cell case, the scan check and the early sign-off |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of every unit; rtl/models/ holds the SRAM models with the LEF pins |
| tb/ | the testbench and the reference model |
| model/ | the Murphi models and `make model` |
| flow/ | synthesis settings, constraints and our own Tcl stages |
| eco/ | the kit-update ECO stage (make rules, timing and final views); its repair rounds are flow/route_fix.tcl |
| signoff/ | the sign-off configurations of the frozen block and of its ECO, and the locked limits |
| scripts/, tests/cases/ | the project's own checks, the kit-update scripts, the bad inputs of the checks, and release 1.0's layout reference for `make layout-compare` |
| doc/ | plan, interface, models, review table, integration notes |
| runs/ | the table of runs, run records and report excerpts |

