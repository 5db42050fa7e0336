Repaired closure build: full sign-off run
=========================================

This run judges the second closure build after the repair on its routed
database: ``build/flow_fix``, a copy of ``build/flow`` (every stage by make
from the files of commit a5ee641), in which the repair rounds, their
routing session and the final stage ran with the files of commit 47dfb09,
by the commands of ``make fix`` and ``make final`` (runs/closure_route.rst)::

    signoff run signoff/amiens_rmu.toml -D flow=build/flow_fix -j 12 --record --out build/signoff/closure3

Every check ran, with signoff/pending empty; runs/signoff.csv holds this
run's figures. The verdict is at the end.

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
     - +13.8
     - +174.8
     - +242.6
   * - func hold
     - +11.4
     - +3.9
     - -2.2 (3 endpoints)
   * - shift setup
     - +4,785.8
     - +4,835.5
     - +4,864.0
   * - shift hold
     - +11.4
     - +3.9
     - -2.2 (3 endpoints)

::

    FAIL  slack        34 of 36 items passed, 429 s
            fail hold/func/FF: -0.002211 ns (at least 0), u_fill.g_install[0].g_entry[5].value[27]$_DFF_P_/QN to u_fill.g_install[0].g_entry[4].value[26]$_DFF_P_/SI; 3 of 29385 endpoints miss, by 0.005038 ns in all
            fail hold/shift/FF: -0.002211 ns (at least 0), u_fill.g_install[0].g_entry[5].value[27]$_DFF_P_/QN to u_fill.g_install[0].g_entry[4].value[26]$_DFF_P_/SI; 3 of 29387 endpoints miss, by 0.005038 ns in all

Hold at FF went from -8.0 ps on 48 endpoints (runs/signoff_closure2.rst) to
-2.2 ps on 3, all scan inputs between neighbouring fill-unit entries. The
fast-corner round repaired to its 5 ps margin in OpenROAD's extraction
(+5.0 ps); sign-off reads these paths up to 7 ps lower once the new nets are
routed. The worst setup path at SS is now the ``rst_n`` input through its
hold buffers to ``u_core_reset.stage[0]`` (+13.8 ps; +15.7 before the
repair, on ``u_tracker``).

Routing, decks, electrical
--------------------------

::

    FAIL  routing      4 of 8 items passed, 1870 s
            fail rules/Corner_Spacing/M2: 39 in .../routing/violations.txt: _000403_ and net5995 at 320.702 27.441 um, _006055_ and _022301_ at 23.809 8.235 um, _006581_ and net5995 at 320.702 29.295 um and 36 more
            fail rules/Corner_Spacing/M4: 3 in .../routing/violations.txt: clknet_0_u_tracker.g_mapping[0].mapping_clk and net6078 at 91.375 19.956 um, ...
            fail rules/Lef58EolKeepOut/M4: 6 in .../routing/violations.txt: _005341_ and _032070_ at 112.873 39.936 um, ...
            fail rules/Lef58SpacingEndOfLine/M4: 2 in .../routing/violations.txt: _005341_ and _032070_ at 112.873 39.948 um, net5949 and net6997 at 310.183 54.684 um
    PASS  drc          3 of 3 items passed, 1681 s
            note: the deck ran on 65 of the die's 324 windows; --seed draws others
            note: 36671 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 665 s
    PASS  electrical   13 of 13 items passed, 412 s

The routing check's 50 items did not exist before the repair (the same
check passed on the unrepaired database): they lie between nets that the
routing session rerouted and wires that it held as special nets, and the
detailed router reported no marker there, so it does not judge these rules
against the held shapes. The kit's DRC deck passes on its 65 windows, and
LVS passes. The repair's own patch-rectangle loss (review row DR-26) was
mended before this database was built; its DRC and routing failures would
have been far more.

Static IR drop from the ir check's solver (ir/VDD.log, ir/VSS.log)::

    VDD  Worstcase IR drop: 1.16e-02 V   Percentage drop  : 1.66 %
    VSS  Worstcase IR drop: 1.06e-02 V   Percentage drop  : 1.52 %

Passed
------

::

    PASS  lock, design, bench, coverage, mutants, placement, size, structure,
          grid, crossings, parasitics, electrical, corners, macros, equiv,
          lvs, power, ir, gatesim, exceptions, constrained, clocks, sdc,
          drc, rtl, goals
    PASS  rtl          7 of 7 items passed, 2152 s
            note: not a full proof: 44 of 44961 compare points rest on 20000 random cycles (u_bank0.read_hit_frame[13], ...)

Verdict
-------

::

    figures: bench_requests_per_cycle=2 bench_hit_latency_cycles=7 bench_cycles=7470 synth_cells=62290 die_area_um2=31367
      core_area_um2=29364 cell_area_um2=10674 wire_length_um=5.045e+05 power_mw=101.89 period_ns=1.111
      setup_slack_ns=0.013794 hold_slack_ns=-0.002211 timed_endpoints=59384 exceptions=6 excepted_endpoints=8 ...
    SIGNOFF FAIL amiens_rmu (not signed off): 26 passed; failed: routing, slack;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

The block is not signed off: hold at FF misses by 2.2 ps on 3 endpoints,
and the routing check finds 50 items from the repair's routing session.
Both stand in signoff/pending with their cause and next step.

Own checks on this database: the final-database check (``scripts/
check_floorplan.tcl`` on 6_final.odb, 71 items passed, SLVT 5.7% of 69,374
cells) and the scan shift simulation of 6_final.v through all eight chains
(``SCAN SHIFT PASS: 8 chains, 7360 shift cycles at 100 MHz``).
