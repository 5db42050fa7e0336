Runs of Amiens-RMU
==================

Every flow run that decided something, newest last. Slack is in ps at the slow
corner (setup) and the fast corner (hold), with ideal clocks before the clock
tree. Area is the standard-cell and macro area that OpenROAD reports. Overflow
and DRC counts come from global and detailed routing; the DRC column gives the
router's markers and then those of the kit's deck in the sign-off drc check.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis, 16 slots
     - 7c1bbe4
     - synthesis
     -
     -
     -
     -
     -
     - 15,611
     - synthesis_first.rst
   * - synthesis, 12 slots
     - 7c1bbe4, 12 slots
     - synthesis
     -
     -
     -
     -
     -
     - 14,969
     - synthesis_first.rst
   * - first placement
     - 7c1bbe4, 12 slots
     - placement
     - +41.4
     - 0
     - -9.7
     - not run
     - not run
     - 15,995
     - placement_first.rst
   * - placement with the scan-enable tree
     - 7c1bbe4, 12 slots, flow of 61f23a7
     - placement
     - +41.3
     - 0
     - -9.7
     - not run
     - not run
     - 16,082
     - placement_first.rst
   * - flow from a clean checkout (CI)
     - 329da8e
     - placement
     - +27.1
     - 0
     - -9.7
     - not run
     - not run
     - 16,125
     - placement_first.rst
   * - flow from a clean checkout (CI)
     - 2c86cf6
     - placement
     - +16.9
     - 0
     - -9.6
     - not run
     - not run
     - 16,096
     - placement_first.rst
   * - first clock tree (not in the flow)
     - 329da8e, flow of this record
     - clock tree
     - +3.6
     - 0
     - -615.2
     - not run
     - not run
     - 16,938
     - cts_first.rst
   * - first scan stitch (not in the flow)
     - 329da8e, flow of this record
     - placement, chains stitched
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not reported
     - scan_first.rst
   * - second clock tree, one corner loaded at a time
     - af854c3, flow of this record
     - clock tree and repair
     - +7.2
     - 0
     - +1.5
     - not run
     - not run
     - 16,956
     - cts_second.rst
   * - first routing, GDS (first tree, no scan chains)
     - 329da8e, flow of this record
     - routed, filled, GDS
     - +9.7
     - 0
     - -602.3
     - 0
     - 0, then 2 (M4.W.3 at the clk pin)
     - 16,963
     - route_first.rst
   * - frozen RTL, clock tree (one corner loaded)
     - af3a636, flow of 8173229
     - clock tree and repair
     - -2.9
     - -2.9
     - +2.2
     - not run
     - not run
     - 17,562
     - signoff_first.rst
   * - frozen RTL, routed, first full sign-off
     - af3a636, flow of db3b475
     - routed, filled, GDS, signoff run
     - -19.3
     - -131.8
     - -19.0
     - 0
     - 3 (router), 3 (DRC deck), all at the clk pin
     - 17,643
     - signoff_first.rst
   * - closure build, placement (port buffers, fixed outline)
     - c297f33
     - placed, stitched
     - +13.7
     - 0
     - -7.4
     - not run
     - not run
     - 16,669
     - closure_hold.rst
   * - closure build, tree and repair one corner a session
     - c297f33
     - clock tree, repair
     - +40.9
     - 0
     - +4.9
     - not run
     - not run
     - 17,522
     - closure_hold.rst
   * - closure build, global route and repair at SS
     - c297f33
     - global route
     - +9.9
     - 0
     - -5.0 (SS)
     - 0
     - 21,352 after the first detailed-routing iteration
     - 17,526
     - closure_route.rst
   * - closure build, detailed route (3 h 4 min at 12 threads)
     - c297f33
     - routed
     - not extracted
     -
     -
     - 0
     - 3 (router), all at the clk pin
     - 17,526
     - closure_route.rst
   * - second closure build, tree (feeds at both corners) and repair one corner a session
     - a5ee641 (stages of ceeb176)
     - clock tree, repair
     - +42.3
     - 0
     - +5.9 (FF, placement parasitics)
     - not run
     - not run
     - 17,488
     - closure_hold.rst
   * - second closure build, global route and repair at SS
     - a5ee641
     - global route
     - +12.6
     - 0
     - +12.7 (SS)
     - 0
     - 20,528 after the first detailed-routing iteration
     - 17,488
     - closure_route.rst
   * - second closure build, detailed route (2 h 51 min at 12 threads)
     - a5ee641
     - routed
     - +15.7 (extracted, SS)
     - 0
     - -4.6 (extracted, FF, 47 endpoints)
     - 0
     - 0 (router)
     - 17,488
     - closure_route.rst
   * - second closure build, repair rounds on the routed database
     - a5ee641
     - rounds only (routing session stopped)
     - +16.0
     - 0
     - +5.0 (FF, 146 hold buffers)
     - not run
     - not run
     -
     - signoff_closure2.rst
   * - kit-update ECO on the first closure build's routed database
     - a5ee641
     - rounds only (routing session stopped)
     - +10.2 (SS, updated kit)
     - 0
     - +5.1 (FF, 387 hold buffers)
     - not run
     - not run
     -
     - eco_first.rst
   * - second closure build, repair rounds and routing session (``make fix`` commands in build/flow_fix)
     - 47dfb09
     - routed, final
     - +13.8 (OpenROAD extraction, SS)
     - 0
     - +5.0 in the fast round's own view; -2.2 at FF in sign-off (3 endpoints)
     - 0
     - 0 (router, 25 min session)
     - 17,499
     - closure_route.rst, signoff_closure3.rst
   * - kit-update ECO on the repaired closure database, before repair
     - 47dfb09
     - timing only
     - -17.9 (SS, updated kit, 10 endpoints)
     - -66.6
     - -3.0 (FF, 3 endpoints)
     -
     -
     -
     - eco_first.rst
   * - kit-update ECO on the repaired closure database (``make eco``, build/eco2)
     - 47dfb09
     - routed, GDS, sign-off (FAIL on routing and record)
     - +14.4 (SS, sign-off, updated kit)
     - 0
     - +4.7 (FF, sign-off, updated kit)
     - 0
     - 0 (router, 21 min session); 69 routing-check items; deck 0
     -
     - eco_first.rst
   * - second closure build, third repair: routing session with a rule check after each pass (``make fix`` and ``make final`` commands in build/flow_fix3)
     - 3f5d5ff
     - routed, final, sign-off (SIGNOFF PASS at the release bars)
     - +16.6 (SS, sign-off)
     - 0
     - +3.6 (FF, sign-off)
     - 0
     - 0 (router, eight passes); 0 routing-check items; deck 0
     - 17,415
     - closure_route.rst, signoff_closure4.rst
   * - kit-update ECO on the signed-off frozen database (``make eco`` commands, build/eco3), cut off before its final stage when the machine was replaced
     - 3f5d5ff
     - repair rounds and routing session (four passes)
     - -15.2 before repair, +15.4 after routing (SS, updated kit, OpenROAD)
     - 0 after routing
     - +3.2 before, +5.0 after the fast round (FF, round's own view)
     - 0
     - 0 rule-check items after the fourth pass
     -
     - eco_first.rst
   * - frozen block, every stage by make in an empty build folder (build/flow), sign-off at the release bars
     - b315719 (stages up to routing from 30e2566, same flow files)
     - routed, final, sign-off (SIGNOFF PASS, ``--release``)
     - +16.4 (SS, sign-off)
     - 0
     - +3.4 (FF, sign-off)
     - 0
     - 0 (router; four passes of the repair session, 0 routing-check items); deck 0
     - 17,415
     - signoff_release.rst
   * - kit-update ECO on that database (``make eco``, build/eco), sign-off with ``--record`` and at the release bars
     - 2e82ffa (flow files as in b315719)
     - routed, GDS, sign-off (SIGNOFF PASS)
     - -15.4 before repair (OpenROAD); +15.4 (SS, sign-off, updated kit)
     - 0
     - +4.8 (FF, sign-off, updated kit)
     - 0
     - 0 (router; four passes, 0 routing-check items); deck 0
     - 17,418
     - eco_release.rst
   * - frozen block rebuilt by make in an empty build folder from the files of release 1.0, signed off with the testbench of 1.0.1
     - 8db452e (sign-off with 91efe61)
     - routed, final, sign-off (SIGNOFF PASS, ``--release``)
     - +16.4 (SS, sign-off)
     - 0
     - +3.4 (FF, sign-off)
     - 0
     - 0 (router; four passes of the repair session); deck 0
     - 17,415
     - release_1_0_1.rst
   * - kit-update ECO on that database (``make eco``), signed off with the testbench of 1.0.1
     - 8db452e (sign-off with 91efe61)
     - routed, GDS, sign-off
     - -15.4 before repair (OpenROAD); +15.4 (SS, sign-off, updated kit)
     - 0
     - +4.8 (FF, sign-off, updated kit)
     - 0
     - 0 (router; four passes); deck 0
     - 17,418
     - release_1_0_1.rst
   * - scan reorder A1 (leaves in stitch order), tree stage, census only
     - flow of c7813c8 with the reorder, not committed
     - clock tree
     - -
     - -
     - 2,262 endpoints below +8 ps at FF, -15.3 ns
     - not run
     - not run
     - -
     - hold_census.rst
   * - input ports on early-landing feeds B1, tree stage, rejected
     - flow of c7813c8 with a change to flow/cts.tcl, not committed
     - clock tree
     - -37.9 before repair
     - -147 ns
     - census input_port 393 -> 381
     - not run
     - not run
     - -
     - hold_census.rst
   * - scan reorder A3, window 12 (6 and 24 also tried), tree stage and repair sessions
     - flow of c7813c8 with the reorder, as committed in ec8885a
     - clock tree, repair sessions
     - -
     - -
     - 1,850 endpoints below +8 ps, -11.65 ns; 2,559 hold buffers
     - not run
     - not run
     - -
     - hold_census.rst
   * - release 1.1, first ``make signoff`` from a clean checkout: frozen block
     - ec8885a
     - routed, GDS, sign-off (FAIL: electrical, record)
     - +41.7 after the tree's repair (OpenROAD); +25.3 (SS, sign-off)
     - 0
     - +0.8 (FF, sign-off)
     - 0
     - 0 (router); deck 0
     - 17,126
     - release_1_1_first.rst
   * - kit-update ECO on that database, same run
     - ec8885a
     - routed, GDS, sign-off (FAIL: clocks, electrical, record)
     - +14.4 (SS, sign-off, updated kit)
     - 0
     - +2.4 (FF, sign-off, updated kit)
     - 0
     - 0 (router); deck 0
     - 17,128
     - release_1_1_first.rst
   * - release 1.1, second build: clock round and slew repair at FF in the fix stage, frozen block and ECO
     - flow of this record's commit, fix stage rerun from the first build's routed database
     - routed, GDS, sign-off (frozen: open electrical; ECO: open electrical)
     - +25.0 (SS, sign-off); ECO see record
     - 0
     - +0.8 (FF, sign-off)
     - 0
     - 0 (router); deck 0
     - 17,127
     - release_1_1_second.rst
   * - release 1.1, ``make signoff`` from a clean checkout with the slew round at FF: frozen block
     - 4df22bd
     - routed, GDS, sign-off (PASS)
     - +41.7 after the tree's repair (OpenROAD); +25.0 (SS, sign-off)
     - 0
     - +0.1 (FF, sign-off)
     - 0
     - 0 (router); deck 0
     - 17,128
     - release_1_1.rst
   * - kit-update ECO on that database, same run
     - 4df22bd
     - routed, GDS, sign-off (PASS)
     - +14.7 (SS, sign-off, updated kit)
     - 0
     - +2.6 (FF, sign-off, updated kit)
     - 0
     - 0 (router); deck 0
     - 17,128
     - release_1_1.rst
   * - release 1.2, hold margin: fast hold round of the fix stage on 1.1's 5_2_fix_setup.odb, constraints read after the parasitics and the input pass
     - 50a12f1
     - fix stage, fast hold round only
     - +230.6 (FF, round)
     - 0
     - +0.8 (FF, corrected session; input ports +12.2)
     - not run
     - not run
     -
     - hold_margin_1_2.rst
   * - spare cells, placement and tree stage, 4 threads
     - fd64075, from 1.1's floorplan
     - clock tree (4_1_scan), early sign-off
     - +6.4 (placement)
     - 0
     - -6.9 (FF, ideal clocks)
     -
     -
     - 16,735
     - spare_cells.rst
   * - release 1.2 RTL revision, synthesis only
     - de6194d
     - synthesis
     -
     -
     -
     -
     -
     - 15,236
     - rtl_revision_1_2.rst
   * - release 1.2, first build: make signoff of cd8cd1a from a clean checkout, frozen block (the ECO not finished when recorded)
     - cd8cd1a
     - sign-off of the frozen block; FAIL on record (synthesized cells against 1.1's record) and on the floorplan check's starting utilization (52.35%)
     - +18.9 (SS, sign-off)
     - 0
     - +4.1 (FF, sign-off)
     - 0
     - 0 (router); deck 0 at the default draw
     - 10,303
     - release_1_2_first.rst
   * - release 1.2, first build: kit-update ECO of cd8cd1a's routed database
     - cd8cd1a
     - sign-off of the ECO; FAIL on slack (setup at SS, 3 endpoints on the tracker's mapping clock-gate enables) and on record
     - -6.1 (SS, sign-off)
     - -11.3
     - +5.1 (FF, sign-off)
     - 0
     - 0 (router)
     - 10,305
     - release_1_2_first.rst
   * - release 1.2.1, first build: ``make signoff`` of 6bd564b (tracker mend), stopped in its parts
     - 6bd564b
     - sign-off of the frozen block; FAIL on slack (hold in shift at FF, rst_n into its synchronizer's first stage)
     - +10.9 (SS, flow)
     - 0
     - -4.3 (FF, shift, sign-off)
     - 0
     - 0 (router)
     - 10,378
     - release_1_2_1.rst
   * - release 1.2.1: ``make signoff`` of 7fe1c51 (sync stage) in the first build's folder
     - 7fe1c51
     - sign-off of both; frozen SIGNOFF PASS, ECO SIGNOFF PASS (setup +32.0 ps at SS, hold +5.2 ps at FF)
     - +10.9 (SS, sign-off)
     - 0
     - +3.8 (FF, sign-off)
     - 0
     - 0 (router); deck 0 at the default draw
     - 10,378
     - release_1_2_1.rst
   * - release 1.2.1: ``make signoff`` of 7fe1c51 from an empty build folder, empty HOME
     - 7fe1c51
     - sign-off of both; frozen SIGNOFF PASS, ECO SIGNOFF PASS; final databases equal to the run above
     - +10.9 (SS, sign-off)
     - 0
     - +3.8 (FF, sign-off)
     - 0
     - 0 (router); deck 0 at the default draw and nine more
     - 10,378
     - release_1_2_1.rst
