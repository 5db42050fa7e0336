Second closure build: full sign-off run
=======================================

This run judges the second closure build, built in ``build/flow`` on this
machine by make from the files of commit a5ee641 (RTL of af3a636): synthesis
with unpacked arrays mapped to registers, the clock tree with feeds repeated
and landed at both corners, the ``clk`` pin drawn as an M4 wire. The final
stage ran on the routed database without the repair rounds, because the
routed database's repair needs a second detailed route of about an hour::

    make scan; make cts; make route          (threads 8, routing 12)
    make final FIX_STEPS=
    signoff run signoff/amiens_rmu.toml -D flow=build/flow -j 12 --out build/signoff/closure2

Every check ran. The verdict and the failing items are at the end.

Timing
------

Worst slack in ps, from the check's reports (timing/MODE/CORNER/setup.rpt
and hold.rpt), extracted, one corner a session:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - SS
     - TT
     - FF
   * - func setup
     - +15.7
     - +175.4
     - +240.5
   * - func hold
     - +9.2
     - +3.0
     - -8.0 (48 endpoints)
   * - shift setup
     - +4,785.8
     - +4,835.5
     - +4,864.1
   * - shift hold
     - +9.2
     - +3.0
     - -8.0 (48 endpoints)

::

    FAIL  slack        34 of 38 items passed, 494 s
            fail pending/hold/func/TT: nothing fails under the pending row amiens_rmu:slack:hold/func/TT: remove the row
            fail pending/hold/shift/TT: nothing fails under the pending row amiens_rmu:slack:hold/shift/TT: remove the row
            fail hold/func/FF: -0.007974 ns (at least 0), scan_in[2] to u_csr.aw_addr_held[9]$_DFFE_PP_/SI; 48 of 29385 endpoints miss, by 0.07911 ns in all
            fail hold/shift/FF: -0.007974 ns (at least 0), scan_in[2] to u_csr.aw_addr_held[9]$_DFFE_PP_/SI; 48 of 29387 endpoints miss, by 0.07911 ns in all

The worst setup path at SS is ``u_tracker.g_mapping[2].bank`` to
``u_tracker.update[35]`` (+15.7 ps); the fill unit's clock-gate enables are
no longer the worst. The worst hold paths at FF are scan inputs fed from scan
ports and from neighbouring flops (``scan_in[2]`` into the register block,
``scan_in[0]`` into the hot-page queue, hot-queue state flops into queue
entries), and one SRAM write-data input of bank 0. OpenROAD's own extraction
of the same routed database at FF gave -4.6 ps on 47 endpoints, and the
fast-corner repair round on it (flow/route_fix.tcl) put in 146 hold buffers
and reached +5.0 ps in its own view; that round's routing session had not
finished when this record was written, so the repaired database has no
sign-off figure yet.

Electrical, routing, decks
--------------------------

Every slew, capacitance and port-buffer item passes at every corner and mode
(the slew rows of the previous build are removed). Detailed routing ended
with no marker, and the routing check and the kit's DRC deck find nothing at
the ``clk`` pin any more: their only failures are the stale pending rows of
the old pin. LVS passes.

::

    FAIL  electrical   13 of 19 items passed, 485 s     (six stale pending slew rows)
    FAIL  routing      5 of 6 items passed, 1476 s      (the stale Rect_Only row)
    FAIL  drc          3 of 5 items passed, 1698 s      (the stale M4.AUX.3 and M4.W.3 rows)
            note: the deck ran on 65 of the die's 324 windows; --seed draws others
            note: 36116 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 623 s

Static IR drop from the ir check's solver (ir/VDD.log, ir/VSS.log), at the
workload's power::

    VDD  Worstcase IR drop: 1.16e-02 V   Percentage drop  : 1.66 %
    VSS  Worstcase IR drop: 1.06e-02 V   Percentage drop  : 1.52 %

Passed
------

::

    PASS  lock, design, bench, coverage, placement, size, structure, grid,
          crossings, parasitics, corners, equiv, lvs, macros, power, gatesim,
          ir, exceptions, constrained, clocks, sdc

Not ended
---------

The rtl check (and goals, which waits for it) had run 37 minutes without an
end when this record was written; its folder holds the proof step's output
(``abc.cases`` ends in ``# DONE``) and no points.txt yet. On the same
synthesis, rtl passed 7 of 7 on the synthesized and on the stitched database
(runs/closure_rtl.rst). Its pending rows stay until it passes on a routed
database.

Verdict
-------

The run had not printed its verdict when this record was written. Every
check that ended passed, except slack (hold at FF in both modes, -8.0 ps on
48 endpoints) and the stale pending rows of the old ``clk`` pin, the slew
misses and hold at TT, which no longer fail and were removed from
signoff/pending after the run. So the block is not signed off: hold at FF is
open, and rtl is not yet shown on a routed database.
