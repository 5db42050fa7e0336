Release 1.0.1: both configurations signed off with the new testbench
====================================================================

Release 1.0.1 changes the testbench, its runs in design.json and the
documents (runs/mutant_draws.rst). No RTL, constraint, flow or sign-off
configuration file changed after 1.0, so the layouts of 1.0 stand. The build
folder had not survived from 1.0, so both layouts were built again from the
files of 8db452e in an empty ``build/flow`` and signed off with the bench of
1.0.1 (commit 91efe61)::

    make final FLOW_DIR=build/flow        02:25 to 04:55, 2 h 29 min (detailed routing 1 h 10 min at 12 threads)
    make kit-update
    make eco                              04:55 to 05:43, 48 min
    signoff run signoff/amiens_rmu.toml -D flow=build/flow -j 6 --release
    signoff run signoff/amiens_rmu_eco.toml -D frozen=build/flow -D eco=build/eco -j 8 --release

The build repeated 1.0's, wherever both gave a figure: 62,290 cells at
synthesis and 69,674 placed, 146 cells from the fast hold round, four passes
of the repair routing session, 504,482 um of wire and 742,882 vias, 101.9 mW,
and the same worst slack in every mode and corner. The ECO stage
again added 35 cells and swapped two to another threshold voltage, with
the update costing 31.8 ps at SS (+16.4 to -15.4 ps before repair).

Frozen block
------------

The run took 25 min and ended::

    SIGNOFF PASS amiens_rmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check passed (19 of 19 figures within 2% of runs/signoff.csv).
The bench check ran the twelve runs of 1.0.1 on the RTL (10.9 s together),
and gatesim ran them on the synthesized and final netlists from three random
starts and from all ones (24 of 24 pass, 17 min). The mutant check at its
default draw caught 29 of 30 and 19 of 20, and coverage was 99.867% of lines
and 99.402% of branches. An earlier run of the same command with the bench
of feb0a62 (before the last four tests) also passed, with the same figures
outside the bench.

.. list-table:: Worst slack in ps, extracted, one corner a session
   :header-rows: 1

   * - Mode, check
     - SS
     - TT
     - FF
   * - func setup
     - +16.4
     - +175.2
     - +242.6
   * - func hold
     - +14.3
     - +7.5
     - +3.4
   * - shift setup
     - +4,785.7
     - +4,835.5
     - +4,864.0

IR drop was 1.66% on VDD (11.6 mV) and 1.52% on VSS (10.6 mV). The drc
check ran the deck on 65 of the die's 324 windows of 10 um, as it does at its
default draw, and found no marker outside the 17 rules that stock blocks
break too.

Kit-update ECO
--------------

The ECO run took 20 min and ended::

    SIGNOFF PASS amiens_rmu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its frozen check found 0 changes to the ports, logic, clock tree, pins, pin
order and outline, and its record check passed (19 of 19). With the updated
kit the worst slack was +15.4 ps of setup at SS, +170.1 at TT and +241.6 at
FF, hold +13.9, +7.9 and +4.8 ps, and shift setup at least +4,781.4 ps. IR
drop was 1.66% and 1.52%, 69,709 cells were placed, and the bench, gatesim
(24 of 24), coverage and mutant checks gave the same results as the frozen
block's run. The drc check ran on the same 65 windows.

Own checks
----------

``make check-final scan-sim check-eco`` ran on this build, and every item passed: the
final check 71 of 71 (SLVT 5.7% of 69,374 cells, 8 chains holding all
14,203 scan flops), the scan shift simulation through all eight chains
(``SCAN SHIFT PASS: 8 chains, 7360 shift cycles at 100 MHz``), and the ECO
check 15 of 15 (no banned cell, the twelve SRAMs where they were frozen,
SLVT 5.7% of 69,409 cells). The
floorplan, scan and four-state checks run in CI on the placed database of
the same flow files. The checks' bad-input cases (``make floorplan-case`` and
the others) and ``make handoff`` were not run again, since none of their
scripts or inputs changed after 1.0 (runs/signoff_release.rst,
runs/eco_release.rst).
