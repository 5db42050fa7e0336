Frozen block from one commit: every stage by make, sign-off at the release bars
===============================================================================

Build
-----

Every stage of the frozen block was run by make from a clean build folder,
from the files of one commit, on a new build machine (15 cores)::

    make final FLOW_DIR=build/flow

The stages up to routing ran from the files of commit 30e2566. The make was
stopped 25 s after it had started the repair rounds, and started again from
commit b315719, whose only flow change is that the rounds and the routing
session run from flow/fix_session.sh, with the same steps, thread counts
and environment; the rounds ran from their start again. The flow, RTL,
constraint and sign-off files of b315719 are those of every later commit up
to the release. Thread counts are the Makefile's (8, and 12 for detailed
routing and the routing session). Every figure that the earlier build of
the same stages recorded came out the same: 6,682 hold buffers and 72,390
cells after the tree and its repair, 20,528 and 2,252 router markers after
the first two detailed-routing iterations, 146 cells from the repair rounds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Notes
   * - synthesis to scan stitching
     - 13:39:59
     - started 13:17; CI ran beside it on a clean clone
   * - clock tree and its repair, one corner a session
     - 13:57:35
     - 6,682 hold buffers at FF, none at TT or SS
   * - routing
     - 15:25:39
     - detailed route 1 h 16 min at 12 threads (iterations 19, 25, 16, 10 and 5 min), 0 markers
   * - repair rounds on the routed database
     - 15:34:14
     - setup SS +15.7 ps before and after (no change); 146 cells for hold at FF (-4.6 ps to +5.0 ps)
   * - routing session
     - 16:16:29
     - four passes: 703, 41, 5 and 1 nets routed in 844, 354, 156 and 87 s; rule-check items after each 50, 5, 3 and 0
   * - final stage, GDS
     - 16:23:38
     -

The whole build took 3 h 6 min. The same detailed route took 2 h 51 min on
the earlier machine at the same thread count; the markers after each
iteration are the same, so the machine, not the work, made the difference.
The routing session needed four passes where the earlier repair needed
eight, since its first six passes had run earlier forms of the rule
check's release (runs/closure_route.rst).

Sign-off
--------

::

    signoff run signoff/amiens_rmu.toml -D flow=build/flow -j 7 --release --out build/signoff/frozen_release

signoff/pending was empty. The run took 25 min (rtl the longest at 1,490 s)
and ended::

    SIGNOFF PASS amiens_rmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared the figures with runs/signoff.csv as the earlier
repair had written it, and passed (19 of 19 within 2%).
``signoff run signoff/amiens_rmu.toml -D flow=build/flow --only slack
--record`` then renewed the slack figures of runs/signoff.csv from this
database (setup 0.016376 ns, hold 0.003433 ns).

Worst slack in ps, from the check's items, extracted, one corner a session:

.. list-table::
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
   * - shift hold
     - +14.3
     - +7.5
     - +3.4

Worst paths::

    setup/func/SS  0.016376 ns, u_tracker.g_mapping[2].bank$_DFF_P_/QN to u_tracker.update[35]$_SDFFE_PP0P_/D
    setup/func/TT  0.17523 ns, ce_rsp_ready to u_tracker.u_port.ce_rsp_west_queue[1][9]$_DFFE_PP_/D
    setup/func/FF  0.2426 ns, ce_cmd_valid to u_tracker.u_port.command_credits_west[2]$_SDFF_PP1_/D
    hold/func/SS   0.014263 ns, u_bank1.slot_copy[81]$_DFF_P_/QN to u_tracker.g_mapping[1].page[31]$_DFF_P_/SI
    hold/func/TT   0.007462 ns, u_fill.request_page[0][1]$_DFF_P_/QN to u_fill.g_page[4].value[26]$_DFF_P_/SI
    hold/func/FF   0.003433 ns, fill_rsp_id[1] to u_fill.response_id[1]$_DFF_P_/D

Other checks and figures::

    PASS  lvs          7 of 7 items passed, 290 s
    PASS  electrical   13 of 13 items passed, 346 s
    PASS  routing      5 of 5 items passed, 968 s
    PASS  ir           2 of 2 items passed, 1050 s
            drop/VDD 1.6611 % (at most 3), 11.6 mV at u_bank1.g_counter[0].u_sram.u_macro (287.908, 69.744)
            drop/VSS 1.5184 % (at most 3), 10.6 mV at u_bank1.g_counter[0].u_sram.u_macro (287.908, 69.36)
    PASS  drc          3 of 3 items passed, 1280 s
            note: the deck ran on 65 of the die's 324 windows; --seed draws others
            note: 36418 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 1490 s
            note: not a full proof: 44 of 44961 compare points rest on 20000 random cycles

From report.json: 62,290 cells at synthesis, 69,674 placed cells (cell area
10,674 um2), utilization 59.6%, wire 504,482 um and 742,882 vias, 0 router
markers, power 101.9 mW (80.3 mW of it the SRAMs' typical figures, leakage
1.65 mW), clock skew 54 ps, port skew 27 ps.

The OpenROAD timing report of the final stage (build/flow/6_final.log),
which loads every corner in one session, shows hold on the ``axil_rdata``
outputs against the forwarded ``axil_aclk`` at -142.7 ps: with several
corners loaded the generated clock's latency mixes them. The sign-off times
one corner a session and passes hold on every output at every corner (worst
+45.9 ps at FF, on ``link_addr[14]``), so that report's figure is not the
block's.

Own checks on this build
------------------------

Each by its make target with ``FLOW_DIR=build/flow``:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``four-state``
     - pass (24 s)
   * - ``four-state-case``
     - rejects the unreset ``ce_rsp_valid``, as it must
   * - ``check-floorplan``
     - pass
   * - ``floorplan-case``
     - first run failed: the case script found no SRAM to move, since
       synthesis keeps the array names (``u_bank0.g_way[2].u_sram.u_macro``)
       and the script still looked for an older name, so the case had not
       been built since that change. With the name fixed (commit 2e82ffa)
       the check rejects the moved SRAM on its macros and channels items,
       as it must, and make now requires the macros item to fail.
   * - ``check-scan``
     - pass
   * - ``scan-check-case``
     - rejects the cut chain, as it must
   * - ``slvt-case``
     - rejects 30% SLVT, as it must
   * - ``scan-sim-case``
     - rejects the cut chain, as it must
   * - ``check-final`` on ``6_final.odb``
     - 71 passed, 0 failed; SLVT 5.7% of 69,374 cells; 8 chains hold all 14,203 scan flops
   * - ``scan-sim`` on ``6_final.v``
     - ``SCAN SHIFT PASS: 8 chains, 7360 shift cycles at 100 MHz``
