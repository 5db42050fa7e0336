Release 1.2
===========

Release 1.2 is the layout of commit c976fb6, built by one ``make signoff``
from a clean checkout in an empty build folder with an empty HOME. Its RTL
is the revision of runs/rtl_revision_1_2.rst, its spare cells those of
runs/spare_cells.rst and its hold rounds those of runs/hold_margin_1_2.rst,
on 1.0's floorplan, pins and grid. The first build (cd8cd1a,
runs/release_1_2_first.rst) failed on the record, on the floorplan check's
starting utilization and on setup at SS in the ECO (-6.1 ps). This record
gives the two trials that chose the setup aims of the routed repair
rounds, then the release build.

Setup aim of the fix stage: a trial at 40 ps
--------------------------------------------

The first build's fix stage aimed its setup round at 10 ps and signed off
at +18.9 ps at SS, below 1.1's +25.0 ps. Commit 5188543 raised the aim of
the routed setup rounds to 40 ps, and added a second repair session
(flow/fix_again.sh) that ran a setup round and a fast hold round again on
extracted wires when the routed database read less than 30 ps at SS. Its
fix stage ran in a scratch build folder from the first build's 5_route.odb,
whose inputs it shares, at the fix stage's thread counts (8 for the rounds,
12 for routing). Readings of the rounds and of the routing passes (rounds
on placement estimates for the nets they change, passes on extracted
wires; excerpt in runs/excerpts/trial_fix_aim_40.txt)::

    fix 5_2_fix_setup after slow: setup WNS 40.3 ps
    fix 5_3_fix_hold_fast: 71 cells new or resized
    fix 5_5_fix_hold_slow before slow: setup WNS 13.5 ps
    fix routed slow: setup WNS 23.7 ps      (pass 1)
    fix routed slow: setup WNS 18.1 ps      (pass 3, the last)
    fix_again: routed setup at the slow corner is 18.1 ps, below 30 ps
    fix 5_8_again_setup after slow: setup WNS 35.0 ps
    fix 5_9_again_hold_fast before fast: hold WNS -6.3 ps, TNS -120.5 ps, 39 endpoints
    fix 5_9_again_hold_fast: 130 cells new or resized
    fix routed slow: setup WNS 9.7 ps       (second session, pass 1)

The setup round reached its aim, and the fast hold round after it gave most
of it back: at SS the worst path then starts at the input ``ce_rsp_ready``
(600 ps of input delay at most, 0 ps at least), which now passes two hold
buffers (``hold9586``, ``hold8444``) before the tracker's port registers.
The hold round of this flow reads one corner, so it sees the fast corner's
setup slack (over 240 ps) and not the slow one's. Routed, the first session
read +18.1 ps, no better than the first build's +18.9 ps. In the second
session the setup round swapped the threshold voltage of 23 cells and
upsized 8; the fast round after it found 39 hold misses at FF, down to
-6.3 ps on ``u_csr.settings[*]``, and mended them with 130 cells, and
routing read setup at SS at +9.7 ps. Which of the first session's routing
and the second session's setup round moved those hold paths was not
traced. The trial was stopped there.

So the fix stage keeps the first build's recipe: one session, its setup
round aimed at 10 ps (Makefile, ``FIX_SETUP_MARGIN``), and
flow/fix_again.sh was removed (c976fb6). The 40 ps aim is not reached by
the frozen block; the cause is the hold rounds that follow the setup round
at one corner a session, on paths that start at inputs with a wide
window between their minimum and maximum delay.

Setup aim of the ECO: a trial at 40 ps
--------------------------------------

The ECO's last round is a setup round, so it keeps what it gains until
routing. c976fb6 aims both of its setup rounds at 40 ps
(``FIX_SETUP_MARGIN`` in eco/eco.mk). The trial ran ``make eco`` of
c976fb6 in a scratch build folder on the first build's frozen database,
which the release build remakes (same inputs, same thread counts), at a
lower priority beside the release build::

    eco before slow: setup WNS -7.5 ps, TNS -29.5 ps, 9 endpoints
    eco 1_setup_slow after slow: setup WNS 40.3 ps (34 cells new or resized)
    eco 2_hold_fast after fast: hold WNS 5.0 ps (12 cells)
    eco 4_hold_slow before slow: setup WNS 0.5 ps
    eco 5_setup_slow after slow: setup WNS 40.9 ps (3 cells)
    eco routed slow: setup WNS 11.2 ps      (pass 1, 32 rule-check items sent back)
    eco routed slow: setup WNS 11.2 ps      (pass 2, the last)
    eco after slow: setup WNS 11.2 ps, hold WNS 17.8 ps
    eco after typical: setup WNS 174.3 ps, hold WNS 9.3 ps
    eco after fast: setup WNS 246.2 ps, hold WNS 5.1 ps
    eco changes against the frozen database, fill left out: 36 cells added, 0 removed, 15 resized, 27 swapped to another threshold voltage, 3 moved
    eco final: 0 instances of banned cells, 3373 of 64593 cells SLVT (5.2%)

By the flow's own timing, setup at SS is +11.2 ps, against -6.1 ps at the
10 ps aim. The rounds read +40.9 ps before routing, and routing touched
only the nets that they changed and those that the rule check sent back,
so a path through those nets read about 30 ps slower routed than on
placement estimates (16 ps at the 10 ps aim). Which of the path's nets
moved most was not traced. The routed worst path runs from
``u_fill.response_id[0]`` through ``place6211``, the buffer that the kit
update's ban took from SLVT to LVT, which drives 92 loads (81.5 fF), into
the enable of ``u_fill.g_install[1].g_entry[1].u_gate.u_icg``, whose setup
at SS is 81.3 ps at an enable slew of 54 ps. As in the frozen block, the
fast hold round took the first setup round's +40.3 ps down to +0.5 ps; here
the last round repairs setup again.

Release build
-------------

``make signoff`` of c976fb6 from a clean checkout in an empty build folder
with an empty HOME, started 06:07. Its frozen database is byte for byte
the first build's (``cmp`` of 6_final.odb; ``strmcmp`` finds the GDS
equal, whose headers differ only in their dates), as its inputs to that
point are the same and the thread counts are pinned. Part times and
results (build/flow/signoff_logs/times.txt)::

    flow             06:07:08 08:35:34  2:28:26  pass
    eco              08:35:35 09:17:32  0:41:57  fail (exit 2)
    eco-run          skipped (eco did not pass)
    check-eco        skipped (eco did not pass)
    frozen-run       08:35:35 09:11:20  0:35:45  pass
    four-state, four-state-case, check-floorplan, floorplan-case,
    check-scan, scan-check-case, check-final, slvt-case, spare-case,
    scan-sim, scan-sim-case, hold-census, hold-census-case, check-eco-case: pass

Frozen block: ``SIGNOFF PASS amiens_rmu: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``. Setup, func, SS / TT / FF
+18.9 / +164.3 / +239.1 ps (``u_bank1.slot_copy[949]`` to
``u_bank1.u_replay.requests[7][28]``); hold, func and shift, +16.0 / +9.8 /
+4.1 ps (``u_csr.epoch_length[2]`` to ``u_csr.settings[18]``); shift setup
+4,755.8 / +4,822.7 / +4,860.7 ps; 60,978 cells and 14,070 flops at
synthesis, 64,897 cells placed (640 spares), cell area 10,302.9 um2,
leakage 1.642 mW, power 101.6 mW at the workload's activity, wire 521,303
um, IR drop 1.66% VDD and 1.52% VSS, clock pin slew 41.7 ps at TT.
Detailed routing took 1 h 1 min 49 s at 12 threads (machine shared with
the trials and drc draws).

The ECO part failed because the disk filled at 09:17, while its timing
session wrote after_typical.spef (STA-1670 on an empty file); the rounds
and the routing session had finished, with the same readings as the trial
above. The scratch folders were cleared, and the ECO was resumed in the
same build folder at 11:41 with ``make eco`` (its session state kept the
rounds and passes) and then its sign-off run by hand::

    eco final slow: setup WNS 11.2 ps, hold WNS 17.8 ps
    eco after typical: setup WNS 174.3 ps, hold WNS 9.3 ps
    eco changes against the frozen database, fill left out: 36 cells added, 0 removed, 15 resized, 27 swapped to another threshold voltage, 3 moved
    eco final: 0 instances of banned cells, 3373 of 64593 cells SLVT (5.2%)

Its sign-off run (``signoff run signoff/amiens_rmu_eco.toml -D
frozen=build/flow -D eco=build/eco -j 12``, 11:56 to 12:18) gave SIGNOFF PASS amiens_rmu_eco (30 checks), setup +11.2 / +174.3 / +246.2 ps and hold +17.8 / +9.3 / +5.1 ps at SS / TT / FF, power 101.8 mW, cell area 10,306.9 um2. ``make signoff`` as a whole failed on the ECO part, so the
release's single-run criterion is not met; ``check-eco`` was not rerun.

After the flow part, on the frozen database (build/post):
``make layout-compare`` equal to 1.0's (outline, rows, 12 SRAM places, 18
grid layers, 700 pins); ``make window-rule-check`` 91 windows without logic
cells, 0 items; ``make spare-list`` 640 spares in 40 islands, all free with
the script of 42eea7a; ``make hold-buffers`` 2,242 hold buffers on the tree
stage's database and 2,313 on the final one (scan across 493, data across
323, SRAM 522, input port 975; repair logs 2,236 + 71); the census (part of
``make signoff``) 4,615 endpoints below the 8 ps aim at FF before the scan
reorder and 1,355 after; ``make handoff-frozen`` wrote every view. The
``--record`` run of the frozen block stopped on the full disk, and no
``--release`` run was made.

drc draws
---------

Judged in full on the frozen GDS (the first build's, equal to the
release's), each ``signoff run signoff/amiens_rmu.toml --only drc --seed S
-j 2``, all PASS: the default draw (in the frozen run) and seeds 1, 4, 21,
36, 23, 15, 16, 20 and 17, 237 distinct windows of 324 by
scripts/drc_windows.py. On the trial ECO's GDS (equal to what the release's
ECO remakes): seeds 1, 4, 21, 36, 23 and 15, all PASS. Seeds 3 to 69,
listed without judging (scripts/drc_seed_windows.sh), draw the same
windows on both GDS; over all of them 271 windows are reachable and 53 are
never drawn, 50 of which hold no logic cell, so a cover of every window by
seeds is not possible, and the 91 windows without a logic cell are judged
by ``make window-rule-check``. No marker was found in any draw.
