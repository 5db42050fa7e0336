Kit-update ECO on the frozen block built from one commit
========================================================

The ECO stage ran on a copy of the frozen block's routed database of
runs/signoff_release.rst, with the updated kit of ``make kit-update``::

    make kit-update
    make eco FLOW_DIR=build/flow ECO_DIR=build/eco

Files of commit 2e82ffa (flow files as in b315719). The stage was stopped
once, 10 s into its first routing pass, so that its router would not share
the machine's memory with the frozen block's sign-off run, and was then
started again: flow/fix_session.sh kept its five finished rounds and began
the routing session from its first pass.

Timing before repair
--------------------

The frozen database timed with the updated Liberty use and the scaled
extraction rules, one corner a session (build/eco/0_before_*.log)::

    eco before slow: setup WNS -15.4 ps, TNS -49.0 ps, 6 endpoints; hold WNS 13.9 ps, TNS 0.0 ps, 0 endpoints; 0 slew and 0 capacitance violations
    eco before slow: 0 instances of banned cells
    eco before typical: setup WNS 166.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS 6.8 ps, TNS 0.0 ps, 0 endpoints; 0 slew and 0 capacitance violations
    eco before fast: setup WNS 238.6 ps, TNS 0.0 ps, 0 endpoints; hold WNS 3.3 ps, TNS 0.0 ps, 0 endpoints; 0 slew and 0 capacitance violations
    eco before long wires, way macros, address and data in: worst setup slack 28.1 ps, u_bank1.u_replay.held[6]$_SDFF_PP0_/QN to u_bank1.g_way[3].u_sram.u_macro/addr_in[6]
    eco before long wires, bank crossbar, banks to centre: worst setup slack 168.4 ps, u_bank1.u_replay.held[3]$_SDFF_PP0_/QN to u_ingress.queue_valid[1]$_SDFF_PP0_/D

The frozen block reads +16.4 ps of setup at SS in OpenROAD with the
installed kit (build/flow/5_6_fix_route_4.log), so the update costs it
31.8 ps there, inside the 17.6 to 35 ps of runs/kit_update_cost.rst. Of the
long-wire groups, the address and data into the way macros take the most
(28.1 ps left at SS); the bank crossbar and way select keep over 140 ps. The
database holds no banned instance: the frozen flow placed no SLVT flop or
latch, and no BUFx24, BUFx16f, CKINVDCx20 or CKINVDCx16 SLVT remained after
its repair.

Repair rounds and routing session
---------------------------------

::

    eco 1_setup_slow after slow: setup WNS 15.8 ps, TNS 0.0 ps, 0 endpoints; hold WNS 13.9 ps, ...
    eco 1_setup_slow: 0 swapped, 3 cells new or resized, 2 nets lost their wires, 113 s
    eco 2_hold_fast after fast: setup WNS 238.6 ps, ...; hold WNS 5.0 ps, TNS 0.0 ps, 0 endpoints; ...
    eco 2_hold_fast: 0 swapped, 32 cells new or resized, 29 nets lost their wires, 106 s
    eco 3_hold_typical: 0 swapped, 0 cells new or resized, 0 nets lost their wires, 102 s
    eco 4_hold_slow: 0 swapped, 0 cells new or resized, 0 nets lost their wires, 93 s
    eco 5_setup_slow: 0 swapped, 0 cells new or resized, 0 nets lost their wires, 123 s

.. list-table::
   :header-rows: 1

   * - Routing pass
     - Nets routed
     - Time (s)
     - Router markers
     - Rule-check items after it
   * - 1
     - 168 (66 without wires, 102 crossing the 35 new or resized cells)
     - 471
     - 0
     - 15
   * - 2
     - 13
     - 192
     - 0
     - 3
   * - 3
     - 1
     - 104
     - 0
     - 1
   * - 4
     - 1
     - 90
     - 0
     - 0

After the final stage, one corner a session (build/eco/6_final.log,
6_after_*.log)::

    eco changes against the frozen database, fill left out: 35 cells added, 0 removed, 0 resized, 2 swapped to another threshold voltage, 0 moved (0 of them with their frozen master)
    eco final: 0 instances of banned cells, 3976 of 69409 cells SLVT (5.7%)
    eco after slow: setup WNS 15.4 ps, TNS 0.0 ps, 0 endpoints; hold WNS 13.9 ps, TNS 0.0 ps, 0 endpoints; 0 slew and 0 capacitance violations
    eco after typical: setup WNS 166.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS 7.9 ps, TNS 0.0 ps, 0 endpoints; 0 slew and 0 capacitance violations
    eco after fast: setup WNS 238.5 ps, TNS 0.0 ps, 0 endpoints; hold WNS 4.8 ps, TNS 0.0 ps, 0 endpoints; 0 slew and 0 capacitance violations

.. list-table::
   :header-rows: 1

   * - Corner (OpenROAD, updated kit)
     - Setup WNS before (ps)
     - Hold WNS before (ps)
     - Setup WNS after (ps)
     - Hold WNS after (ps)
   * - SS
     - -15.4 (6 endpoints)
     - +13.9
     - +15.4
     - +13.9
   * - TT
     - +166.7
     - +6.8
     - +166.7
     - +7.9
   * - FF
     - +238.6
     - +3.3
     - +238.5
     - +4.8

The stage took 68 min from the copy of the frozen database to the timing
after the final stage, 8 min of it stopped while the frozen block's
sign-off ran; the routing passes' own timers add up to 14 min and the rule
checks' to 15 min.

Own checks
----------

- ``make check-eco``: 15 passed, 0 failed: no banned instance, all 12 SRAMs
  at their frozen place and orientation, SLVT 5.7% of 69,409 cells (28% at
  most).
- ``make check-eco-case``: the frozen database holds no banned cell, so the
  case swapped ``wire7654`` from BUFx16f_ASAP7_75t_R to its banned SLVT twin;
  the check rejected it (``FAIL banned: 1 instances of the 46 banned
  cells``), as it must.

Sign-off
--------

::

    signoff run signoff/amiens_rmu_eco.toml -D frozen=build/flow -D eco=build/eco -j 12 --record --out build/signoff/eco_record

The configuration gives the updated Liberty use and extraction rules in its
corners, and its [frozen] table compares the ECO with the frozen database.
The run took 17 min and ended::

    SIGNOFF PASS amiens_rmu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote the ECO's first 17 figures to runs/signoff.csv (the record check
has nothing to compare on a first run). Worst slack in ps, extracted with
the updated rules, one corner a session:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - SS
     - TT
     - FF
   * - func setup
     - +15.4
     - +170.1
     - +241.6
   * - func hold
     - +13.9
     - +7.9
     - +4.8
   * - shift setup
     - +4,781.4
     - +4,832.0
     - +4,861.0
   * - shift hold
     - +13.9
     - +7.9
     - +4.8

Worst paths::

    setup/func/SS  0.015351 ns, u_bank0.g_counter[0].u_counter.writeback_address[4]$_SDFF_PP0_/QN to u_bank0.query_count[1]$_SDFF_PP0_/D
    hold/func/SS   0.013872 ns, u_bank1.slot_copy[81]$_DFF_P_/QN to u_tracker.g_mapping[1].page[31]$_DFF_P_/SI
    hold/func/FF   0.004775 ns, u_hot_queue.arrived[37]$_SDFF_PP0_/QN to u_hot_queue.g_entry[9].value[3]$_DFF_P_/D

::

    PASS  frozen       6 of 6 items passed, 270 s
            ports, logic, clock_tree, pins, pin_order, outline: 0 changes each
    PASS  lvs          7 of 7 items passed, 362 s
    PASS  routing      5 of 5 items passed, 619 s
    PASS  ir           2 of 2 items passed, 684 s
            drop/VDD 1.6616 % (at most 3), 11.6 mV at u_bank1.g_counter[0].u_sram.u_macro (287.908, 69.744)
            drop/VSS 1.5187 % (at most 3), 10.6 mV at u_bank1.g_counter[0].u_sram.u_macro (287.908, 69.36)
    PASS  drc          3 of 3 items passed, 792 s
            note: the deck ran on 65 of the die's 324 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 1010 s
            note: not a full proof: 44 of 44961 compare points rest on 20000 random cycles

From report.json: 69,709 placed cells (the frozen block's 69,674 and the
ECO's 35), cell area 10,677 um2, utilization 59.6%, wire 504,522 um and
743,391 vias, 0 router markers, power 102.1 mW, clock skew 56 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen block, installed kit (sign-off)
     - Frozen block, updated kit (OpenROAD)
     - ECO, updated kit (sign-off)
   * - banned instances
     - 0
     - 0
     - 0
   * - setup WNS SS / TT / FF (ps)
     - +16.4 / +175.2 / +242.6
     - -15.4 / +166.7 / +238.6
     - +15.4 / +170.1 / +241.6
   * - hold WNS SS / TT / FF (ps)
     - +14.3 / +7.5 / +3.4
     - +13.9 / +6.8 / +3.3
     - +13.9 / +7.9 / +4.8
   * - placed cells
     - 69,674
     -
     - 69,709 (35 added, 2 swapped to another threshold voltage, none moved or removed)
   * - SLVT share
     - 5.7%
     -
     - 5.7% of 69,409 cells without fill and taps (``make check-eco``)
   * - IR drop VDD / VSS
     - 1.66% / 1.52%
     -
     - 1.66% / 1.52%

Shift mode follows func at each corner for hold; shift setup keeps over
4.78 ns at every corner in both. The ECO closes the update at zero slack or
more at every corner and mode, with 15.4 ps of setup left at SS.

Release run
-----------

::

    signoff run signoff/amiens_rmu_eco.toml -D frozen=build/flow -D eco=build/eco -j 10 --release --out build/signoff/eco_release

Run after the recording run, on the same databases, with signoff/pending
empty. It took 18 min and ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS amiens_rmu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the same figures as the recording run (setup +15.4 ps at SS, hold
+4.8 ps at FF).

Hand-off views
--------------

``make handoff FLOW_DIR=build/flow ECO_DIR=build/eco`` (20 min, beside the
release run) wrote every view of doc/integration.rst for both the frozen
block and the ECO: database, GDS, LEF, netlists with and without supplies,
pin order, Liberty and SPEF at SS, TT and FF (one corner a session), and the
SDC of both modes. The two pin-order files are byte for byte the same
(``cmp``).
