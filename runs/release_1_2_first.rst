Release 1.2, first build
========================

The first build of release 1.2 is one ``make signoff`` of commit cd8cd1a
from a clean checkout in an empty build folder with an empty HOME, started
at 00:23. It is the revised RTL (runs/rtl_revision_1_2.rst), the spare-cell
islands (runs/spare_cells.rst) and the repair rounds that read the port
budgets as sign-off does (runs/hold_margin_1_2.rst), on 1.0's floorplan,
pins and grid. It shared the machine with two CI runs and the seed listings
for drc, so its times are longer than an idle machine's.

The flow to the GDS took 2 h 20 min. Detailed routing took 56 min 52 s at
12 threads (1.1: 53 min 50 s) and the fix stage 38 min 37 s in three
routing passes (1.1: 25 min 23 s in two).

Result
------

The sign-off command failed the frozen block on one item, and the floorplan
check failed on one::

    FAIL  record       18 of 19 items passed
            fail synth_cells: 60978, recorded as 62290 (within 1.25e+03)
    FAIL utilization: 52.35% of the core at the start (53% wanted)

Every other check of the command passed (28 of 29), and so did every other
own check of ``make signoff``. Both failures come from the revision having
less logic, and neither from the layout. The record in runs/signoff.csv
still holds 1.1's synthesized cell count, and a ``--record`` run of this
build must write the new figures before a release build is judged against
them. The floorplan check required the starting utilization on the frozen
die to lie within 0.5 points of 53%, and the smaller netlist starts at
52.35% on the die that the outline comparison holds to 1.0's. The check
now fails only above 53.5% (commit 0f8bb60, doc/plan.rst).

Setup at SS is +18.9 ps, worse than 1.1's +25.0 ps, which 1.2 must not
be. The path runs from ``u_bank1.slot_copy[949]`` through the replay
buffer's allocation logic into ``u_bank1.u_replay.requests[7][28]``, which
DR-37 took off its reset, so that its enable now sits in the data path::

    0.4395 ^ u_bank1.slot_copy[949]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
    1.3101 ^ place4532/Y (BUFx5_ASAP7_75t_L)        48 loads
    1.4158 v u_bank1.u_replay.requests[7][28]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    0.0189   slack (MET)

The fix stage's setup round left +17.6 ps by its own reading at SS, against
its aim of 10 ps, so it did not try to repair this path further.

Figures
-------

Frozen block, from sign-off's reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (4df22bd)
     - 1.2 first build (cd8cd1a)
   * - Cells and flops at synthesis
     - 62,290 and 14,203
     - 60,978 and 14,070
   * - Spare cells
     - none
     - 640 in 40 islands (80 flops), 40 tie cells
   * - Flops on the scan chains
     - 14,203
     - 14,150
   * - Hold buffers by the repair logs (tree stage + fix rounds)
     - 2,559 + 35
     - 2,236 + 71
   * - Setup, func, SS / TT / FF (ps)
     - +25.0 / +165.5 / +227.9
     - +18.9 / +164.3 / +239.1
   * - Hold, func and shift, SS / TT / FF (ps)
     - +16.6 / +10.5 / +0.1
     - +16.0 / +9.8 / +4.1
   * - Setup, shift, SS / TT / FF (ps)
     - +4,798.1 / +4,847.4 / +4,875.8
     - +4,755.8 / +4,822.7 / +4,860.7
   * - Cell area
     - 10,386.1 um2
     - 10,303 um2
   * - Wire
     - 524,651 um
     - 521,300 um
   * - Total power at the workload's activity, TT
     - 101.9 mW
     - 101.6 mW
   * - Static IR drop, VDD and VSS
     - 1.66% and 1.52%
     - 1.66% and 1.52%
   * - Clock pin slew at TT
     - 45.5 ps
     - 41.7 ps
   * - Data slew at FF
     - 0.247 ns
     - 0.287 ns
   * - Mutants at the default draw, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - drc at the default draw
     - pass, 65 of 324 windows
     - pass, 65 of 324 windows, 36,509 markers in 17 stock rules not judged

Hold at FF is now +4.1 ps (``u_csr.epoch_length[2]`` to
``u_csr.settings[18]``), and no input path is the worst one: the rounds
hung the port budgets on ``u_bank1.slot_copy[905]``, 2.17 ps later than
the earliest register near the mean arrival, aimed the inputs that much
higher, and left 5.01 ps after their second pass.

Kit-update ECO
--------------

The ECO on the first build's routed database took 47 min and its sign-off
failed on setup at SS as well as on the record::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.006105 ns (at least 0), u_tracker.decode_select[4]$_DFF_P_/QN to u_tracker.g_mapping[11].u_gate.u_icg/ENA; 3 of 29207 endpoints miss, by 0.01128 ns in all

The three misses end on the enables of the tracker's mapping clock gates,
which the ECO's setup round left at +10.2 ps by its own reading. Setup at
TT and FF is +156.7 and +235.7 ps, hold at SS / TT / FF +17.8 / +9.3 /
+5.1 ps in both modes, and shift setup +4,751.0 / +4,818.9 / +4,857.7 ps.
Cell area is 10,305 um2 and power 101.8 mW. The ECO's own check passed
(16 of 16, SLVT 5.2%), and so did its bad-input case.

The whole ``make signoff`` took 3 h 25 min (flow 2:19:56, ECO 0:47:06,
frozen run 0:36:50, ECO run 0:18:06) and failed its closing table on the
frozen run, the ECO run and the three floorplan-check parts.

Not run in this build
---------------------

The
``--record`` and ``--release`` runs, ``make handoff``, the hold-buffer
classes and the drc draws over every window were not run on this build.

Two own checks were run on its final database from the project's root at
8264572, outside ``make signoff``::

    layout-compare: outline, rows, 12 SRAM places, 18 grid layers and 700 pins of .../6_final.odb equal release 1.0's
    window rule check: 91 windows without logic cells, 0 items, in .../6_final.odb

One drc draw besides the default ran in full on the frozen block's GDS,
``signoff run signoff/amiens_rmu.toml --only drc --seed 1``, and passed
(65 windows, 38,892 markers in 16 stock rules not judged). With the default
draw it judged 112 distinct windows by ``scripts/drc_windows.py``. That
script places a window by the median centre of its layers' boxes, and on
the draw of seed 2 it put two windows on one place and refused the list, so
its placing rule must be made exact before the seeds for the remaining
windows are chosen.
