Release 1.1: make signoff from a clean checkout, SIGNOFF PASS
===============================================================

Commit 4df22bd was cloned into an empty folder and built with one ``make
signoff`` in an empty build folder, with an empty ``HOME``, on the 15-core,
48 GB machine. Its flow differs from the second build's
(runs/release_1_1_second.rst) by the slew round described below and by an
empty signoff/pending. During the first 20 minutes of the flow (synthesis to
placement), 1.0's floorplan and power grid were built beside it for the
layout comparison below, and the drc draws with another seed and ``make
handoff`` ran beside the ECO's parts; the times include that load.

The slew round
--------------

The first two builds of 1.1 ended with the data slew at FF over the 0.32 ns
limit on one BUFx10 net of 54 OR3x1 pins in bank 0's replay queue (0.331 ns
in the frozen block, 0.344 ns in the ECO). The repair rounds after the first
see a net that an earlier round changed without its wires, as a lumped load,
so the wire's resistance, which makes this slew, was never seen by a repair.
The new first round of the fix stage and of the ECO
(``5_0_fix_slew:fast:slew`` and ``0_slew_fast:fast:slew``, flow/route_fix.tcl
step ``slew``) runs at FF while every net still has its router wires, and
splits every data net whose worst load pin is over 256 ps (80% of the
limit): the loads farther from the driver than the median go to a new
BUFx6f at their centroid. In this build it found two nets, the bank-0 net
and its twin in bank 1 (5_0_fix_slew.log)::

    fix slew: 2 data nets over 256 ps at fast
    fix slew: net4748 at 272.9 ps, 27 of 54 loads from 21.8 um on to BUFx6f_ASAP7_75t_L at (133.0, 69.5) um
    fix slew: net4895 at 271.4 ps, 27 of 54 loads from 30.8 um on to BUFx6f_ASAP7_75t_L at (239.5, 27.2) um

The round's extraction put the bank-0 net at 272.9 ps where sign-off had read
331 ps on the first build, which is why its aim is 80% of the limit. The
ECO's slew round found no net over 256 ps with the updated kit
(build/eco/0_slew_fast.log). Sign-off's worst data slew at FF is now 0.2472
ns in the frozen block and 0.2543 ns in the ECO, both at ``place4874/A``.

The closing table
-----------------

build/flow/signoff_logs/times.txt::

    part             start    end      duration  status
    flow             17:52:40 19:45:54  1:53:14  pass
    eco              19:45:54 20:16:04  0:30:10  pass
    eco-run          20:20:54 20:39:08  0:18:14  pass
    check-eco        20:16:04 20:16:08  0:00:04  pass
    frozen-run       19:45:54 20:20:54  0:35:00  pass
    four-state       19:45:54 19:46:12  0:00:18  pass
    four-state-case  19:46:13 19:46:25  0:00:12  pass
    check-floorplan  19:46:25 19:47:04  0:00:39  pass
    floorplan-case   19:47:04 19:47:43  0:00:39  pass
    check-scan       19:47:43 19:48:22  0:00:39  pass
    scan-check-case  19:48:22 19:49:01  0:00:39  pass
    check-final      19:49:01 19:49:46  0:00:45  pass
    slvt-case        19:49:46 19:50:23  0:00:37  pass
    scan-sim         19:50:23 19:56:46  0:06:23  pass
    scan-sim-case    19:56:46 20:03:43  0:06:57  pass
    hold-census      20:03:43 20:04:48  0:01:05  pass
    hold-census-case 20:04:48 20:04:49  0:00:01  pass
    check-eco-case   20:04:49 20:04:58  0:00:09  pass

The whole ``make signoff`` took 2 h 46 min 28 s and exited 0. Detailed
routing took 53 min 50 s at 12 threads (first build: 48 min 50 s; 1.0: 1 h
10 min), and the fix stage, its rounds and two routing passes, 25 min 23 s
(5_route.odb at 19:14:12 to 5_fix.odb at 19:39:35; the first build's took
17 min in one pass; 1.0: 38 min). The first pass's rule check sent 33 nets
back, the second found nothing. Own checks: the final check 71 of 71, scan
shift through all 8 chains (7,360 shift cycles), the census as before (5,080
and 1,850 endpoints), the ECO check 15 of 15 with SLVT at 6.1%, and every
bad-input case rejected its input.

Both runs of the command::

    SIGNOFF PASS amiens_rmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS amiens_rmu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures
-------

.. list-table:: Worst slack in ps, sign-off, extracted, one corner a session
   :header-rows: 1

   * - Mode, check
     - Frozen SS
     - Frozen TT
     - Frozen FF
     - ECO SS
     - ECO TT
     - ECO FF
   * - func setup
     - +25.0
     - +165.5
     - +227.9
     - +14.7
     - +165.7
     - +229.4
   * - func hold
     - +16.6
     - +10.5
     - +0.1
     - +17.8
     - +11.5
     - +2.6
   * - shift setup
     - +4,798.1
     - +4,847.4
     - +4,875.8
     - +4,795.4
     - +4,845.4
     - +4,873.8
   * - shift hold
     - +16.6
     - +10.5
     - +0.1
     - +17.8
     - +11.5
     - +2.6

Setup at SS: ``u_bank0.g_counter[0].u_counter.fetch_address[2]`` to
``u_bank0.u_install_queue.places[0][58]`` in the frozen block, and
``u_tracker.g_mapping[2].bank`` to ``u_tracker.update[35]`` in the ECO.
Hold at FF in both: ``l2_wr_addr[33]`` to ``u_ingress.skid_addr[1][81]``,
+0.104 ps in the frozen block; the next four are input ports too
(``scan_in[2]`` among them), all under +0.5 ps. The repair rounds aim at 5 ps with their own
extraction; sign-off reads these input paths about 5 ps tighter.

From the runs' report.json, frozen block and ECO: 65,600 and 65,610 cells
placed (62,290 at synthesis), cell area 10,386.1 and 10,386.8 um2, wire
524,651 and 524,665 um with 736,654 and 736,763 vias, power 101.9 and 102.1
mW at the workload's activity with 1.652 mW of leakage in both, static IR
drop 1.66% on VDD (11.6 mV) and 1.52% on VSS (10.6 mV) in both, clock pin
slew at TT 45.5 and 48.1 ps, clock skew 48.1 and 50.8 ps, port skew 21.9 and
23.5 ps. The ECO against the frozen database: 10 cells added, 0 removed, 0
resized, 1 swapped to another threshold voltage, 0 moved (build/eco/6_final.log).

Hold buffers
------------

By the repairs' own logs: the tree stage's session at FF found 1,913
endpoints and inserted 2,559 hold buffers, 5 more went on the reset
synchronizers, and the fast round on the routed database inserted 35 (the
other rounds none). By the forward trace of scripts/hold_buffer_classes.tcl
on this build's databases (run by hand with the committed script)::

    class             1.0 tree   1.1 tree (4_cts)   1.1 final (6_final)
    scan_across          4,906        571                 590
    data_across            407        635                 654
    sram                   550        538                 545
    input_port             824        820                 822
    all                  6,687      2,564               2,611

The trace counts every cell named as a hold buffer on the final database,
47 more than after the tree stage where the fast round's log gives 35, so
2,611 is taken as the count against the target of at most 3,000 (1.0:
6,828). The causes of the classes that keep buffers are in
runs/hold_census.rst.

Layout against 1.0
------------------

``make layout-compare`` was run on a copy of this build's
build/flow/6_final.odb (``LAYOUT_DB``): outline, rows, the 12 SRAM places,
the 18 grid layers' shapes and all 700 pins with their order equal 1.0's,
whose reference files were written from the power-grid stage of 88d25c5::

    layout-compare: outline, rows, 12 SRAM places, 18 grid layers and 700 pins of .../frozen_6_final.odb equal release 1.0's

``make layout-compare-case`` rejects a database with bank 0 way 2 moved by
3 um. ``make handoff`` then wrote both sets of views; the frozen block's and
the ECO's pin files are equal to each other and to 1.0's reference, and
their LEF abstracts are equal.

drc with another seed
---------------------

``signoff run ... --only drc --seed 7`` on each final GDS::

    frozen, default draw: PASS, 65 of 324 windows; 37,094 markers in 17 rules that stock blocks break too, not judged
    frozen, seed 7:       PASS, 65 of 324 windows; 35,776 markers in 16 such rules, not judged
    ECO, default draw:    PASS, 65 of 324 windows; 37,102 markers in 17 such rules, not judged
    ECO, seed 7:          PASS, 65 of 324 windows; 35,783 markers in 16 such rules, not judged

Counted by the centres of each window's shapes, 24 of seed 7's windows are
among the default draw's, so the two draws judged 106 distinct windows of
the 324 in each configuration; the other 218 were not run.

Record and release runs
-----------------------

On the same build folder, ``--record`` and ``--release`` cannot be given
together, so the record came first: ``signoff run signoff/amiens_rmu.toml
-D flow=build/flow --record -j 7`` and ``signoff run
signoff/amiens_rmu_eco.toml -D frozen=build/flow -D eco=build/eco --record
-j 7``, side by side (20:46 to 21:06), both SIGNOFF PASS. Against the second
build's record they moved cell area and wire by less than 0.1%, the frozen
block's hold from +0.763 to +0.104 ps and the ECO's setup from +14.705 to
+14.658 ps (runs/signoff.csv). Then the same two runs with ``--release`` in place of ``--record``
(21:12 to 21:32, about 20 minutes each, side by side)::

    SIGNOFF PASS amiens_rmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS amiens_rmu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both report.json files give verdict PASS, release true and no check not
run. The full verdict lists are in runs/excerpts/release_1_1_frozen.txt and
runs/excerpts/release_1_1_eco.txt.

Own checks' bad-input cases outside ``make signoff``, on this build folder:
``make hold-buffers-case`` (refused the database without hold buffers),
``make signoff-case`` (the table failed on the four-state part alone) and
``make layout-compare-case`` (rejected the moved SRAM), each as it must.

CI (``.ci/run`` with an empty HOME on a clean clone of 262668e, whose flow
is that of 4df22bd) passed in 24 min 7 s, beside the record runs.
