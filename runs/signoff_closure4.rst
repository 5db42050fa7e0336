Repaired closure build, third repair: sign-off at the release bars
==================================================================

This run judges ``build/flow_fix3``: the second closure build (every stage
by make from the files of commit a5ee641 in ``build/flow``), its repair
rounds as in ``build/flow_fix`` (files of commit 47dfb09), and the routing
session and final stage of commit 3f5d5ff, with its rule check after each
pass (runs/closure_route.rst, third repair)::

    signoff run signoff/amiens_rmu.toml -D flow=build/flow_fix3 -j 12 --release --out build/signoff/closure4

signoff/pending was empty. The run took 30 min (rtl the longest at 1,792 s)
and ended::

    SIGNOFF PASS amiens_rmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A run cannot both apply the release bars and record, so its record check
compared the figures with runs/signoff.csv as the second repair had written
it, and passed (19 of 19 within 2%). ``--only slack --record`` was then run
on the same database to renew the slack figures in runs/signoff.csv.

Timing
------

Worst slack in ps, from the check's items, extracted, one corner a session:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - SS
     - TT
     - FF
   * - func setup
     - +16.6
     - +175.1
     - +242.8
   * - func hold
     - +14.4
     - +7.5
     - +3.6
   * - shift setup
     - +4,785.7
     - +4,835.4
     - +4,864.0
   * - shift hold
     - +14.4
     - +7.5
     - +3.6

Worst paths::

    setup/func/SS  0.016634 ns, u_tracker.g_mapping[2].bank$_DFF_P_/QN to u_tracker.update[35]$_SDFFE_PP0P_/D
    hold/func/SS   0.014417 ns, u_bank1.slot_copy[81]$_DFF_P_/QN to u_tracker.g_mapping[1].page[31]$_DFF_P_/SI
    hold/func/TT   0.007464 ns, u_fill.request_page[0][1]$_DFF_P_/QN to u_fill.g_page[4].value[26]$_DFF_P_/SI
    hold/func/FF   0.003597 ns, fill_rsp_id[1] to u_fill.response_id[1]$_DFF_P_/D

The fill-unit scan paths that missed hold at FF by 2.2 ps in the second
repair now pass: their capture clock leaf keeps its routed wires. Setup at
SS rose from +13.8 to +16.6 ps, still short of the 40 ps aimed for the kit
update.

Routing, decks, electrical, power
---------------------------------

::

    PASS  routing      5 of 5 items passed, 1334 s
    PASS  drc          3 of 3 items passed, 1403 s
            note: the deck ran on 65 of the die's 324 windows; --seed draws others
            note: 36424 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 580 s
    PASS  electrical   13 of 13 items passed, 348 s
    PASS  ir           2 of 2 items passed, 1188 s
            drop/VDD 1.6611 % (at most 3), 11.6 mV at u_bank1.g_counter[0].u_sram.u_macro
            drop/VSS 1.5184 % (at most 3), 10.6 mV at u_bank1.g_counter[0].u_sram.u_macro

The routing check's 50 items of the second repair are gone. Other figures
from report.json: 69,674 placed cells (cell area 10,674 um2), utilization
59.6%, wire 504,462 um and 742,854 vias, 0 router markers, power 101.9 mW
(80.3 mW of it the SRAMs' typical figures, leakage 1.65 mW), clock skew
54 ps.

The rtl check passes with 44 of 44,961 compare points on 20,000 random
cycles rather than proof; the mutants check keeps its two survivors (README).

Own checks on this database
---------------------------

- ``scripts/check_floorplan.tcl`` on ``build/flow_fix3/6_final.odb``
  (the command of ``make check-final``): 71 passed, 0 failed; SLVT 5.7% of
  69,374 cells.
- ``scripts/scan_shift_sim.tcl`` with ``FLOW_DIR=build/flow_fix3`` (the
  command of ``make scan-sim``) on ``6_final.v``: ``SCAN SHIFT PASS: 8
  chains, 7360 shift cycles at 100 MHz``.
