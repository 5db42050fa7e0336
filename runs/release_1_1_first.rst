Release 1.1, first run of make signoff: not signed off
=======================================================

Commit ec8885a (the scan reorder on the clock tree, runs/hold_census.rst)
was cloned into an empty folder and built with one ``make signoff`` in an
empty build folder, with an empty ``HOME``, on the 15-core, 48 GB machine.
The parts ran as the Makefile sets them: the flow to the GDS and the updated
kit first, then in three slots the frozen sign-off run (``-j 3``) and the
own checks one at a time beside the ECO, and the ECO's run (``-j 8``) after
both. The closing table (build/flow/signoff_logs/times.txt)::

    part             start    end      duration  status
    flow             09:58:09 11:35:13  1:37:04  pass
    eco              11:35:14 12:06:04  0:30:50  pass
    eco-run          12:09:53 12:29:12  0:19:19  fail (exit 1)
    check-eco        12:06:04 12:06:10  0:00:06  pass
    frozen-run       11:35:14 12:09:53  0:34:39  fail (exit 1)
    four-state       11:35:13 11:35:34  0:00:21  pass
    four-state-case  11:35:34 11:35:54  0:00:20  pass
    check-floorplan  11:35:54 11:36:32  0:00:38  pass
    floorplan-case   11:36:32 11:37:11  0:00:39  pass
    check-scan       11:37:11 11:37:50  0:00:39  pass
    scan-check-case  11:37:50 11:38:27  0:00:37  pass
    check-final      11:38:27 11:39:12  0:00:45  pass
    slvt-case        11:39:12 11:39:52  0:00:40  pass
    scan-sim         11:39:52 11:46:31  0:06:39  pass
    scan-sim-case    11:46:31 11:53:53  0:07:22  pass
    hold-census      11:53:53 11:55:02  0:01:09  pass
    hold-census-case 11:55:02 11:55:03  0:00:01  pass
    check-eco-case   11:55:03 11:55:12  0:00:09  pass

The whole ``make signoff`` took 2 h 31 min (09:58 to 12:29), against 7 h 19
min for 1.0.1's with every part in sequence. Every own check passed, among
them the floorplan check on the routed database (which traces all eight
chains against the reordered chain list) and the scan shift simulation of
the routed netlist through every chain. Detailed routing took 48 min 50 s at
12 threads (1.0: 1 h 10 min), and the repair rounds with their routing
session 17 min (1.0: 38 min).

Both runs of the command failed::

    SIGNOFF FAIL amiens_rmu (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL amiens_rmu_eco (not signed off): 27 passed; failed: clocks, electrical, record; not applicable: antenna, rebuilt, levels, faults

- **electrical, both configurations**: data slew at FF over the Liberty
  limit of 0.32 ns on 7 pins in the frozen block (worst 0.3309 ns at
  ``_107488_/C``) and 12 in the ECO (0.3438 ns). The pins are C inputs of
  OR3x1 cells of bank 0's replay queue on ``net4748``, one BUFx10 driving 54
  pins. The repair rounds fix slew and capacitance only in the setup round at
  SS, whose Liberty allows a slower transition, so a net that is within the
  SS limit and over the FF one stays. 1.0's layout passed this check; the
  placement and buffering around bank 0 differ in this build (new hop
  buffers, fewer hold buffers), which is the likely reason, not yet traced.
- **clocks, ECO only**: clock pin slew at TT 60.503 ps against 60 ps on 3 of
  14,204 pins, at the leaf of ``u_tracker.g_mapping[4].old_frame[10]``. The
  frozen block has 57.372 ps at the same pin; the updated kit's 10% more
  capacitance takes it over, and the ECO may not touch the clock tree.
- **record**: cell area 10,385 um2 against 10,674 recorded and wire
  525k um against 504k, both outside the 2% band, as expected after the
  change; the record is renewed with ``--record`` once the layout signs off.

Figures of this build
---------------------

.. list-table:: Worst slack in ps, extracted, one corner a session
   :header-rows: 1

   * - Mode, check
     - Frozen SS
     - Frozen TT
     - Frozen FF
     - ECO SS
     - ECO TT
     - ECO FF
   * - func setup
     - +25.3
     - +167.7
     - +230.4
     - +14.4
     - +164.3
     - +229.2
   * - func hold
     - +15.4
     - +9.9
     - +0.8
     - +16.5
     - +11.1
     - +2.4
   * - shift setup
     - +4,797.6
     - +4,847.1
     - +4,875.5
     - +4,795.0
     - +4,845.0
     - +4,873.5
   * - shift hold
     - +15.4
     - +9.9
     - +0.8
     - +16.5
     - +11.1
     - +2.4

From the frozen run's report.json: 62,290 cells at synthesis and 65,586
placed (1.0: 69,674), cell area 10,384.9 um2 (10,673.7), wire 524,570 um and
736,348 vias (504,482 and 742,882), power 101.9 mW at the workload's
activity with leakage 1.652 mW (101.9 and 1.65), IR drop 1.66%, clock skew
48.8 ps and port skew 22.2 ps. The ECO added 13 cells and resized one.

Hold buffers (scripts/hold_buffer_classes.tcl, run by hand on the databases
of this build; 1.0's count from its repair sessions rerun on the same tree
database, build/flow/4_1_tree.odb at ec8885a, which gave 1.0's 6,682)::

    class             1.0 tree   1.1 tree (4_cts)   1.1 final (6_final)
    scan_across          4,906        571                 586
    data_across            407        635                 645
    sram                   550        538                 545
    input_port             824        820                 822
    scan_same_leaf           0          0                   1
    all                  6,687      2,564               2,599

The 1.1 tree stage's hold session at FF found 1,913 endpoints and inserted
2,559 hold buffers, with 5 more on the reset synchronizers; the fast hold
round on the routed database inserted 32 (1.0: 146). The class counts come
from a forward trace through buffers and gates to the first SRAM or register
pin, so a buffer shared by a scan and a data endpoint counts once.

What is open
------------

The two slew items and the record keep 1.1 from release. The layout of 1.0
(commit 88d25c5) stays the signed-off one.
