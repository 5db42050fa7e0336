Release 1.2.1
=============

Release 1.2.1 is the layout of commit 7fe1c51: release 1.2's RTL with one
change in the migration tracker (6bd564b, review row DR-41), built again
from synthesis on 1.0's floorplan, pins and grid, and one more flow stage
(``sync``) that the first build showed to be needed. The flow's other
settings and the kit-update ECO are those of release 1.2 (c976fb6). Between
6bd564b and 7fe1c51 the commits change tests, models and documents, and
7fe1c51 adds the stage; the later commits change documents and run records
only.

The fault
---------

The tracker freed a committing slot at the edge at which its response
choice handed the commit done to the west-end port, not when the port
presented it on ``ce_rsp_*``. The port holds an output register and a
three-place queue, so while ``ce_rsp_ready`` was low, or other responses
were ahead of the commit done, the banks' slot copies, the fill path, the
post checks and ``SLOT_BUSY`` all saw a free slot. ``make commit-hold-test``
runs the case: page 0x52D9E1B4 moves from HBM frame 0x0736EF to link frame
0xC59FBB in slot 8, an error response waits at the port with
``ce_rsp_ready`` low, the commit is taken at W, a write and a read of the
page are taken at W+11, and the fill responder answers the page with the old
mapping while slot 8 is busy. On the tracker before the change (34e2543) the
test fails 10 of its 20 checks::

    BENCH FAIL: fill requests for page P: 1, the first presented at W+19 with id 0, although slot 8 holds the page
    BENCH FAIL: write to P line 493 left on hbm lane 0 at frame 0736ef offset f680 write 1, expected link lane 0 frame c59fbb offset f680 write 1
    BENCH FAIL: read of P line 202 left on hbm lane 0 at frame 0736ef offset 6500 write 0, expected link lane 0 frame c59fbb offset 6500 write 0
    BENCH FAIL: post of P into slot 3, taken at W+20 while the commit done of slot 8 waited, got 1 responses, the first with status 0, expected one error (3)
    BENCH FAIL: 4 of 7 SLOT_BUSY reads while the commit done of slot 8 waited were wrong, the first 00000000 with its address taken at W+15, expected 00000100

The commit done was presented at W+30 and the write left for the old frame
at W+33.

The change
----------

The port now reports the slot of each commit done at the edge at which its
output register takes it, which is the edge from which it is presented. The
tracker registers that report at the centre end of the long wires and frees
the slot at the next edge, two edges after the presentation. A commit done
handed to the port is marked sent (``commit_sent``) and no longer offered to
the response choice. Requests whose Steer edge is up to three edges after
the presentation still see the committing slot and go to the new frame; a
command taken at or after the presentation edge finds the slot free. The
grant keeps its early state, which only a line done sent before its grant
can see (doc/interface.rst, Copy-engine errors).

With the change the test passes all 20 checks: both requests leave on the
link lane at frame 0xC59FBB (presented at W+17 and W+18), no fill is sent
and ``BANK0_MISSES`` does not step, ``SLOT_BUSY`` reads 0x00000100 at all
eight reads from W+3 to W+31, and both posts get an error. ``make
commit-hold-case`` rebuilds the old tracker from the new one and expects the
write's wrong frame.

The locked bench passes in all twelve runs, coverage stays at 99.9% of lines
and 99.4% of branches, and the default mutant draw catches 29 of 30 and 19
of 20, with the same two survivors as at 1.2 (``make test``). The other
draws of runs/mutant_draws.rst were not run again.

The Murphi message model had the same fault in its abstraction: it freed the
slot and the old frame when the tracker queued the commit done, and its
responder had the new mapping from the commit on, which is stricter than
the interface. It now frees both when the copy engine takes the commit done
from the response queue and lets the responder answer with the old mapping
until then. ``make model`` passes (14,354,234 states in 120 s; liveness
1,186,853 states). With the old rule, ``migration_no_commit_hold`` stops on
``cached mapping points at a frame of its page`` (918,465 states) and
``migration_no_commit_hold_post`` on ``bad command accepted`` (377 states).

First build: one check missed
-----------------------------

``make signoff`` of 6bd564b from a clean checkout in an empty build folder
with an empty HOME, started 21:22. The flow part took 3 h 1 min 22 s
(21:22:33 to 00:23:55), of which detailed routing took 1 h 6 min 2 s at 12
threads; the fix stage's routing session needed five passes before its rule
check found nothing (57, 5, 3 and 2 nets sent back), against two at 1.2.
Synthesis gives 61,787 cells and 14,089 flops (1.2: 60,978 and 14,070).
The fix stage read setup at SS +1.3 ps on the routed database, +15.0 ps
after its setup round and +10.9 ps routed.

Every own check passed (four-state, floorplan, scan, final, SLVT, spare,
scan simulation, hold census, each with its bad-input case). The frozen
run failed one item::

    FAIL  slack        35 of 36 items passed, 842 s
            fail hold/shift/FF: -0.004266 ns (at least 0), rst_n to u_core_reset.stage[0]$_DFF_P_/D; 1 of 29239 endpoints miss, by 0.004266 ns in all

In shift the reset pins are timed into the first stage of their
synchronizers with a hold check, which func leaves out, so none of the fix
stage's rounds sees these two paths. The tree stage buffers them to 10 ps on
placement estimates (``synchronizer on rst_n: 2 hold buffers added, last
measured slack 13.8 ps``), and in this layout the routed tree clocks
``u_core_reset.stage[0]`` at 255.1 ps at FF, 43 ps after the register that
carries the port budgets (212.0 ps), so the two buffers were no longer
enough. The run was stopped once this was read; 18 checks had passed by
then, and the ECO part was still routing.

The fix is a stage on the routed database, flow/sync_hold.tcl (7fe1c51): it
times both paths in shift on extracted wires at FF, adds BUFx2 hold buffers
at the first stage until the slack clears 10 ps, lets the fix stage's
routing session route the changed nets, and times the routed result again,
failing below 0 ps. On the first build's 5_fix.odb it read -4.2 ps, against
sign-off's -4.3 ps, and two buffers took the path to +18.0 ps on pin loads.

Release build
-------------

``make signoff`` of 7fe1c51 in the same build folder, started 00:53. The
stages up to ``fix`` kept the first build's results, since their inputs are
unchanged, and ``sync``, ``final`` and every part ran. Part times and
results (build/flow/signoff_logs)::

    flow             00:53:42 01:15:14  0:21:32  pass (sync, final)
    frozen-run       01:15:14 02:03:14  0:48:00  pass
    four-state, four-state-case, check-floorplan, floorplan-case,
    check-scan, scan-check-case, check-final, slvt-case, spare-case,
    scan-sim, scan-sim-case, hold-census, hold-census-case,
    check-eco-case   01:15:14 01:42:44           pass
    eco              01:15:14 02:22:04  1:06:50  pass
    eco-run          02:22:04 02:41:55  0:19:51  pass
    check-eco        02:22:04 02:22:10  0:00:06  pass

``make signoff`` exited 0 after 1 h 48 min 13 s; every part passed.

The sync stage::

    sync: rst_n to its first stage, hold in shift at FF -4.2 ps before
    sync: rst_n, 2 hold buffers added, 18.0 ps after
    sync: axil_aresetn to its first stage, hold in shift at FF 10.0 ps before
    sync: axil_aresetn, 0 hold buffers added, 10.0 ps after
    sync route: pass 1, 14 nets to route, 66328 wired nets held as special nets
    sync check: pass 2, 0 items between two nets, one of them routed in this session, 211 s
    sync verify: rst_n to its first stage, hold in shift at FF 23.1 ps on extracted wires
    sync verify: axil_aresetn to its first stage, hold in shift at FF 10.1 ps on extracted wires

Frozen block: ``SIGNOFF PASS amiens_rmu: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``. Setup, func, SS / TT / FF
+10.9 / +169.9 / +242.2 ps (``u_bank0.u_replay.held[7]`` to
``u_bank0.g_way[0].u_sram.u_macro/addr_in[3]``); hold, func and shift,
+18.0 / +10.3 / +3.8 ps (``u_bank0.g_counter[0].u_counter.writeback_data[53]``
to the counter SRAM's ``wdata_in[53]`` at FF); shift setup +4,763.7 /
+4,832.0 / +4,870.1 ps; 61,775 cells by sign-off's count at synthesis and
14,089 flops, 65,791 cells placed (608 spares), cell area 10,377.9 um2,
leakage 1.675 mW, power 101.6 mW at the workload's activity, wire 527,071
um, IR drop 1.66% VDD and 1.52% VSS, clock pin slew 48.4 ps at TT, data slew
at FF 0.249 ns. The default drc draw judged 65 of 324 windows with no
marker. Coverage 99.87% of lines and 99.43% of branches; default mutant draw
29 of 30 and 19 of 20. The record check passes against runs/signoff.csv
(1.2's figures, within 2%).

After the flow part, on the frozen database: ``make layout-compare`` equal
to 1.0's (outline, rows, 12 SRAM places, 18 grid layers, 700 pins); ``make
window-rule-check`` 89 windows without logic cells, 0 items; ``make
spare-list`` 608 spares in 38 islands, all free, distance from a standard
cell to the nearest island median 12.9 um, 99th percentile 25.7 um; ``make
hold-buffers`` 2,353 hold buffers on the tree stage's database and 2,476 on
the final one (scan across 629, data across 366, SRAM 522, input port 959).

Kit-update ECO (build/eco, from this frozen database)::

    eco before slow: setup WNS -14.7 ps, TNS -14.7 ps, 1 endpoints; hold WNS 19.5 ps
    eco 1_setup_slow after slow: setup WNS 41.1 ps
    eco 2_hold_fast after fast: hold WNS 5.2 ps
    eco 5_setup_slow after slow: setup WNS 41.1 ps
    eco routed slow: setup WNS 16.0 ps      (pass 1)
    eco routed slow: setup WNS 32.0 ps      (pass 3, the last)
    eco changes against the frozen database, fill left out: 21 cells added, 0 removed, 1 resized, 53 swapped to another threshold voltage, 1 moved (0 of them with their frozen master)
    eco final: 0 instances of banned cells, 6027 of 65474 cells SLVT (9.2%)

Its sign-off: ``SIGNOFF PASS amiens_rmu_eco: 30 passed; not applicable:
antenna, rebuilt, levels, faults``. Setup, func, SS / TT / FF +32.0 /
+177.9 / +240.1 ps (``u_fill.response_id[0]`` to the enable of
``u_fill.g_install[0].g_entry[7].u_gate.u_icg`` at SS); hold +19.5 / +10.3 /
+5.2 ps; shift setup +4,759.2 / +4,828.7 / +4,867.6 ps; 65,812 cells
placed, cell area 10,379.8 um2, leakage 1.676 mW, power 101.9 mW, IR drop
1.66% VDD and 1.52% VSS, clock pin slew 51.3 ps at TT; the frozen check
finds 0 changes of ports, logic, clock tree, pins, pin order and outline.
``make check-eco``: 16 passed, 0 failed (SLVT 9.2%, all 646 spare cells as
frozen). The routed setup at SS moved from +16.0 ps after the first routing
pass to +32.0 ps after the third, which rerouted the nets that the rule
check sent back; which nets moved the path was not traced.

Figures against 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (c976fb6)
     - 1.2.1 (7fe1c51)
   * - Cells and flops at synthesis
     - 60,978 and 14,070
     - 61,775 and 14,089
   * - Spare cells
     - 640 in 40 islands
     - 608 in 38 islands
   * - Setup, func, SS / TT / FF, frozen (ps)
     - +18.9 / +164.3 / +239.1
     - +10.9 / +169.9 / +242.2
   * - Hold, SS / TT / FF, frozen (ps)
     - +16.0 / +9.8 / +4.1
     - +18.0 / +10.3 / +3.8
   * - Setup, func, SS / TT / FF, ECO (ps)
     - +11.2 / +174.3 / +246.2
     - +32.0 / +177.9 / +240.1
   * - Hold, SS / TT / FF, ECO (ps)
     - +17.8 / +9.3 / +5.1
     - +19.5 / +10.3 / +5.2
   * - Cell area and power, frozen
     - 10,302.9 um2, 101.6 mW
     - 10,377.9 um2, 101.6 mW
   * - Hold buffers, final database
     - 2,313
     - 2,476
   * - Detailed routing at 12 threads
     - 1 h 1 min 49 s
     - 1 h 6 min 2 s

Release build from an empty folder
----------------------------------

``make signoff`` of 7fe1c51 in a new clone with an empty build folder and
an empty HOME, started 03:38, with drc draws and mutant draws beside it on
the same machine::

    flow             03:38:48 07:07:33  3:28:45  pass
    frozen-run       07:07:33 07:52:01  0:44:28  pass
    four-state ... check-eco-case (the 14 own checks and cases)
                     07:07:33 07:33:42           pass
    eco              07:07:33 08:04:22  0:56:49  pass
    eco-run          08:04:22 08:20:40  0:16:18  pass
    check-eco        08:04:22 08:04:27  0:00:05  pass

It rebuilt the release build's databases byte for byte: the synthesis
netlist and the floorplan, power-grid, scan, tree, route, fix, sync and
final databases of the frozen block, and the ECO's final database. The
placement database alone differs from the release build's copy, while the
scan database made from it is equal; the difference was not traced.
Both GDS files differ from the release build's only in the date fields of
their library and structure records. Both sign-off runs gave SIGNOFF PASS
(29 and 30 checks), and their 97 and 102 figures equal the release build's
but for the RTL simulation time (15.0 s and 10.7 s against 15.6 s). The
command exited 0 after 4 h 41 min 53 s (part table, verdicts and hashes in
runs/excerpts/release_1_2_1_empty_folder.txt). So the figures of this record and
of the README are those of one ``make signoff`` from an empty folder.

drc draws
---------

Each ``signoff run ... --only drc --seed S``, judged in full, all PASS with
no judged marker. On the frozen GDS, with the default draw of the frozen
run, seeds 1, 4, 21, 36, 23, 15, 16, 20 and 17 at three cores (15 to 17
minutes each) judged 239 distinct windows of 324 by scripts/drc_windows.py
(1.2: 237). On the ECO's GDS, seeds 1, 4, 21 and 36 at two cores judged
179 windows. No draw reaches every window, and ``make window-rule-check``
judges the 89 windows without a logic cell (0 items in the release build;
signoff/pending, ``drc_windows``).

After the release build
-----------------------

``make handoff`` (c654d91, 6 jobs of two threads, 4 min 24 s) wrote every
view of the frozen block and of its ECO from the release build's databases.
The GDS in the frozen folder is the release build's ``6_final.gds`` byte for
byte. The pin files of both equal 1.0's reference (700 pins) and each
other, and the two LEF abstracts are equal (354.186 x 88.560 um). Each
timing model was written in a session of its own, and the fast models'
clock-to-output stays below the slow ones' (the first value of each of the
models' 305 rising delay tables, at the smallest load)::

    frozen SS  361.8 to 676.2 ps     ECO SS  369.5 to 696.8 ps
    frozen TT  276.3 to 487.6 ps     ECO TT  282.1 to 502.3 ps
    frozen FF  226.8 to 381.6 ps     ECO FF  231.5 to 393.2 ps

The six mutant draws of runs/mutant_draws.rst were judged on the 1.2.1 RTL.
All pass both bars. One survivor is new, draw 11's control mutant 104
(``fetch_valid`` of bank 0's read counter set in every cycle), which
changes only the loads of word registers that nothing reads, and all
fifteen bench runs pass with it made by hand (runs/mutant_draws.rst).

Not done for 1.2.1
------------------

No ``--record`` or ``--release`` run, and no drc draws on the ECO's GDS
beyond seeds 1, 4, 21 and 36. The frozen block's setup at SS
(+10.9 ps) stays short of the 40 ps aim and of 1.1's +25.0 ps
(signoff/pending, ``setup_aim``); its worst path runs from bank 0's replay
register into a way SRAM's address, and no attempt was made on it here. The
code in flow/sync_hold.tcl that finds a synchronizer's first stage behind
the port's buffers repeats that of flow/repair.tcl, which was left as it is
so that the tree stage's inputs stay unchanged.
