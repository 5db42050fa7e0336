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

rtl and record
--------------

::

    FAIL  rtl          7 of 10 items passed, 2213 s
            fail pending/outputs: nothing fails under the pending row amiens_rmu:rtl:outputs: remove the row
            fail pending/registers: nothing fails under the pending row amiens_rmu:rtl:registers: remove the row
            fail pending/macros: nothing fails under the pending row amiens_rmu:rtl:macros: remove the row
            note: compared only with scan_en = 0, test_mode = 0
            note: not a full proof: 44 of 44961 compare points rest on 20000 random cycles (u_bank0.read_hit_frame[13], u_bank0.read_hit_frame[14], u_bank0.read_hit_frame[15] and 41 more)
    FAIL  record       17 of 19 items passed, 0 s
            fail setup_slack_ns: 0.015731, recorded as -0.01934 (within 0.0222)
            fail wire_length_um: 5.0426e+05, recorded as 5.1602e+05 (within 1.03e+04)

The routed netlist now matches the RTL: the rtl check's only failures are
its three pending rows from the widened arrays, which are removed. The
record check compares the run's figures with runs/signoff.csv, which still
holds those of the first full sign-off run (runs/signoff_first.rst); this run was not made with ``--record``, so
the two figures that moved stood in signoff/pending. A second run,
``signoff run signoff/amiens_rmu.toml -D flow=build/flow --only slack --record
--out build/signoff/record2``, gave the same slack (setup +15.7 ps, hold
-8.0 ps at FF) and renewed the slack figures in runs/signoff.csv; the wire
length comes from the routing check and stays stale in the file, with its
pending row.

Verdict
-------

::

    figures: bench_requests_per_cycle=2 bench_hit_latency_cycles=7 bench_cycles=7470 synth_cells=62290 die_area_um2=31367
      core_area_um2=29364 cell_area_um2=10663 wire_length_um=5.0426e+05 power_mw=101.89 period_ns=1.111
      setup_slack_ns=0.015731 hold_slack_ns=-0.007974 timed_endpoints=59384 exceptions=6 ...
    SIGNOFF FAIL amiens_rmu (not signed off): 23 passed; failed: rtl, routing, drc, slack, electrical, record;
      not applicable: frozen, antenna, rebuilt, levels, faults

Of the six failed checks, rtl, routing, drc and electrical failed only on
pending rows that no longer fail, and those rows are removed. What remains
open is hold at FF (slack) and the stale wire length in the record file
(record). The block is
not signed off.
