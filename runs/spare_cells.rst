Spare cells at placement
========================

Release 1.2 adds islands of spare cells for metal-only changes
(doc/plan.rst, Spare cells). The placement stage was run from release 1.1's
synthesis, floorplan and power-grid databases with ``make place
NUM_CORES=4``, followed by ``make scan``, ``make check-floorplan``, ``make
check-scan``, ``signoff run signoff/amiens_rmu.toml --early
build/flow/3_place.odb`` and the tree stage up to ``4_1_scan.odb``, all at 4
threads. Release 1.1's placement ran at the Makefile's 8, so its figures
below differ by the thread count as well as by the spares.

The placement made 39 islands of 16 spares and a tie cell, 624 spares in
all, 1.02% of the 61,036 standard cells of the placed database. Seven
islands come from the regions' register names, the other 32 from the
covering. The stage log shows the spares left alone by the steps after
them: ``repair_tie_fanout`` inserted the same 52 TIELO and 256 TIEHI cells as
in 1.1, since it skips the islands' dont_touch tie cells, and the electrical
repair found the same 7 slew violations. From ``make spare-list`` on the
placed database::

    spare list: 624 spare cells in 39 islands against 61036 standard cells (1.02%)
    spare list: distance from a standard cell to the nearest island centre: median 12.905 um,
      99th percentile 25.149 um, largest 27.899 um (u_hot_queue.g_entry\[16\].value\[20\]$_DFF_P_, ...)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (8 threads)
     - With spares (4 threads)
   * - worst setup slack at SS, placement (ps)
     - +6.5
     - +6.4
   * - total negative setup slack (ps)
     - 0.0
     - 0.0
   * - worst hold slack at FF, ideal clocks (ps)
     - -6.9
     - -6.9
   * - design area, utilization
     - 16,647 um2, 57%
     - 16,735 um2, 57%
   * - scan flops on the chains
     - 14,203
     - 14,281 (78 spare)
   * - scan wire between cell centres (um)
     - 29,922
     - 30,187
   * - register tree sinks, tree stage
     - 9,082
     - 9,156 (74 spare)
   * - worst setup slack at SS, tree stage before repair (ps)
     - -16.4
     - -20.5
   * - worst clock pin slew, tree stage (ps)
     - 86.2
     - 104.4

Every own check passed on the new databases: the floorplan check (64 of 64)
and the scan check (72 of 72), which hold the spare gates and ties to
dont_touch and fixed and count the 78 spare flops on the chains, and the
early sign-off (5 checks, SIGNOFF PARTIAL as an early run gives). Against
the placed database, the stitched database and both tree databases keep
every spare gate and tie cell with its cell, place and orientation; the
spare flops moved only in legalization and all sit on clock-tree leaves,
the two registers islands' four on the ``axil_clk`` subtree, 78 flops on
49 leaves with at most three on one. The tree stage's worst clock pin slew
(104.4 ps, before any repair) is on a bank 0 counter register whose leaf
drives four registers and no spare; its setup slack before the repair
sessions is 4.1 ps below 1.1's. Neither was followed further, since the
repair sessions and the fix stage's clock round, which set both figures at
sign-off, were not run.

Three earlier runs decided the script. Islands seeded at the cell farthest
from all others took 39 islands on release 1.1's placement where the
covering by most cells reached took 35, so the covering stayed. A run that
counted global placement's cells where they lay made 41 islands, four of
them aimed at cells over the SRAMs and then moved into the rows next to
other islands, and a run that left those cells out made 35 but left a cell
of the west end 40.9 um from any island once legalization had moved it
there. The run above counts such a cell at the nearest edge of its keep-out.
The first run also showed that ``global_connect`` skips dont_touch cells
(ODB-0383), so the script now joins the spares' supplies before it marks
them, and that ``swapMaster`` refuses a dont_touch cell (ODB-0368), which
stopped ``make slvt-case`` until its bad database left the spares alone.

Open: one island (``spare_bank0_12``) was aimed at cells in the channel
between two SRAMs of bank 1, whose keep-outs leave no row. Counted at the
keep-out edge, they still pointed into the channel, and the island was then
placed in the nearest rows, next to ``spare_fill_2``. Counting a cell in a
channel at the keep-out's lower edge would free those 16 cells. The repair
sessions, routing, the fix stage, the kit-update ECO and the full sign-off
were not run with the spares.
