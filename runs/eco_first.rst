Kit-update ECO: first run of the stage
======================================

The ECO stage (``make eco``, eco/eco.mk) was run on a copy of the closure
build's routed database (commit c297f33, ``build/flow/6_final.odb`` of that
build, kept as ``build/old/6_final.odb``), with the updated kit from
``make kit-update``:

    make eco ECO_START=build/old/6_final.odb ECO_CORES=4 ECO_ROUTE_CORES=4

That database is the one whose partial sign-off runs/signoff_closure.rst
records; it predates the synthesis fix of the rtl check and the clock-tree
changes of the next build. The run shows what the update costs the frozen
design and what the repair rounds do with it. Its routing session was
stopped in pin access: the detailed router of this block takes about 29 GB,
and a second one beside the next build's own routing would not fit in the
machine's 47 GB. So no routed or signed-off ECO database comes from this run.

Stage
-----

The frozen database is timed with the updated kit at each corner, one corner
a session (eco/timing.tcl). Then repair rounds run one corner a session
(flow/route_fix.tcl with ``KIT_UPDATE_DIR`` set): the banned cells are
swapped for their LVT twins of the same footprint, the block is extracted
with the scaled rules, setup (with slew and capacitance) or hold is repaired
with allowed cells only, only new and resized cells are legalized (every
other cell locked), and the wires of every net whose pins changed are taken
off. One routing session (flow/route_fix_route.tcl) then puts the fill back,
global-routes and lets the detailed router wire those nets. The frozen flow's
fix stage (``make fix``) runs the same two scripts with the installed kit.

The rounds route nothing because a detailed route of this block walks the
whole die whatever the size of the change: in an earlier form of the stage,
which routed after each round, the first round's five resized cells started a
detailed route whose first iteration had covered 10% of the die after 7 min
42 s at 4 threads, as the full routing does.

Figures
-------

From the logs in ``build/eco``. Before: the frozen database with the updated
kit, extracted with the scaled rules. Rounds: extracted wires, placement
estimates on the nets that the round changed, and the span of every net that
an earlier round left without wires times the scaled signal capacitance::

    eco before slow: setup WNS -17.9 ps, TNS -113.2 ps, 10 endpoints; hold WNS 6.6 ps ...; 18 slew and 0 capacitance violations
    eco before typical: setup WNS 157.5 ps ...; hold WNS -6.6 ps, TNS -76.1 ps, 30 endpoints; 16 slew ...
    eco before fast: setup WNS 252.7 ps ...; hold WNS -12.4 ps, TNS -913.2 ps, 229 endpoints; 23 slew ...
    eco before slow: 1 instances of banned cells {place6162 BUFx24_ASAP7_75t_SL}
    eco 1_setup_slow after slow: setup WNS 11.0 ps, TNS 0.0 ps, 0 endpoints; hold WNS 6.6 ps ...; 0 slew and 0 capacitance violations
    eco 1_setup_slow: 1 swapped, 5 cells new or resized, 7 nets lost their wires, 234 s
    eco 2_hold_fast after fast: setup WNS 250.9 ps ...; hold WNS 5.1 ps, TNS 0.0 ps, 0 endpoints ...
    eco 2_hold_fast: 0 swapped, 387 cells new or resized, 376 nets lost their wires, 166 s
    eco 3_hold_typical before typical: ... hold WNS 9.2 ps, TNS 0.0 ps, 0 endpoints ...
    eco 4_hold_slow before slow: setup WNS -3.1 ps, TNS -9.2 ps, 4 endpoints; hold WNS 17.3 ps ...
    eco 5_setup_slow after slow: setup WNS 10.2 ps, TNS 0.0 ps, 0 endpoints; hold WNS 17.3 ps ...
    eco 5_setup_slow: 0 swapped, 6 cells new or resized, 17 nets lost their wires, 181 s
    eco route: 794 nets without wires

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS before (ps)
     - Hold WNS before (ps)
     - Setup WNS after the rounds (ps)
     - Hold WNS after the rounds (ps)
   * - SS
     - -17.9 (10 endpoints, fill-unit clock-gate enables)
     - +6.6
     - +10.2
     - +17.3
   * - TT
     - +157.5
     - -6.6 (30 endpoints)
     - +157.5
     - +9.2
   * - FF
     - +252.7
     - -12.4 (229 endpoints)
     - +250.9
     - +5.1

The update cost the frozen design 19.2 ps of setup at SS (from +1.3 ps in
its sign-off to -17.9 ps), within the 17.6 to 35 ps estimated in
runs/kit_update_cost.rst. The one banned instance was a BUFx24 SLVT that the
routing stage's repair had put in; it became BUFx24 LVT. The setup round
closed SS with five resized cells; the fast-corner hold round added 387 hold
buffers, which then cost 3.1 ps of setup at SS on four endpoints, and the
last setup round took that back with six more changes. The figures after the
rounds are the repair's own view, not those of a routed and extracted
database.

Open
----

- The routing session, the GDS and the timing after routing at every corner.
- ``signoff run signoff/amiens_rmu_eco.toml`` on the ECO database.
- The stage on the next build's frozen database, which is the one to hand
  off.

On the repaired closure database
--------------------------------

``make eco FLOW_DIR=build/flow_fix ECO_DIR=build/eco2`` (files of commit
47dfb09) on the repaired database of the second closure build
(runs/closure_route.rst). Its timing before repair, with the updated kit and
the scaled extraction rules, one corner a session (build/eco2/0_before_*.log)::

    eco before slow: setup WNS -17.9 ps, TNS -66.6 ps, 10 endpoints; hold WNS 11.0 ps, TNS 0.0 ps, 0 endpoints; 0 slew and 0 capacitance violations
    eco before slow: 0 instances of banned cells
    eco before typical: setup WNS 166.9 ps, TNS 0.0 ps, 0 endpoints; hold WNS 3.1 ps, TNS 0.0 ps, 0 endpoints; ...
    eco before fast: setup WNS 238.6 ps, TNS 0.0 ps, 0 endpoints; hold WNS -3.0 ps, TNS -6.8 ps, 3 endpoints; ...
    eco before long wires, way macros, address and data in: worst setup slack 28.3 ps, u_bank1.u_replay.held[6]$_SDFF_PP0_/QN to u_bank1.g_way[3].u_sram.u_macro/addr_in[6]

The update costs this database 31.7 ps of setup at SS (from +13.8 ps in
OpenROAD's extraction with the installed kit to -17.9 ps), inside the 17.6
to 35 ps of runs/kit_update_cost.rst. The database holds no banned
instance: the frozen flow never placed an SLVT flip-flop or latch, and no
BUFx24, BUFx16f, CKINVDCx20 or CKINVDCx16 SLVT remained after its repair.
So the ECO's own check must be shown failing on a copy with one flop
swapped to its banned SLVT twin (``make check-eco-case``), which was not run
on this database.

The rounds and the routing session (build/eco2/[1-5]_*.log, 6_route_1.log)::

    eco 1_setup_slow after slow: setup WNS 14.9 ps, TNS 0.0 ps, 0 endpoints; hold WNS 11.0 ps ...
    eco 1_setup_slow: 0 swapped, 3 cells new or resized, 2 nets lost their wires, 265 s
    eco 2_hold_fast after fast: setup WNS 238.6 ps ...; hold WNS 5.0 ps, TNS 0.0 ps, 0 endpoints ...
    eco 2_hold_fast: 0 swapped, 54 cells new or resized, 53 nets lost their wires, 205 s
    eco 3_hold_typical after typical: ... hold WNS 6.3 ps ...
    eco 5_setup_slow after slow: setup WNS 15.0 ps, TNS 0.0 ps, 0 endpoints; hold WNS 11.2 ps ...
    eco route: 112 nets without wires
    eco route: 57 new or resized cells, 200 wired nets cross them
    eco route: pass 1, 312 nets to route, 70502 wired nets held as special nets
    eco route: pass 1, the 70502 held nets keep their 1306600 wire shapes
    eco route: pass 1, 0 nets without wires, 0 router markers, 1239 s
    eco routed slow: setup WNS 14.4 ps, TNS 0.0 ps, 0 endpoints; hold WNS 12.3 ps, TNS 0.0 ps, 0 endpoints; 0 slew and 0 capacitance violations

Three resized cells recover the 31.7 ps at SS, 54 hold buffers close FF in
the round's own view, and the routing session wires 312 nets with no router
marker in 21 min. The same 5 ps hold margin left -2.2 ps at FF in sign-off
on the frozen block, and the routing session's blind spot against held
wires (runs/closure_route.rst) applies here too, so this ECO is expected
to fail sign-off on the same two counts until they are mended.
The final stage and the timing after it, one corner a session
(build/eco2/6_final.log, 6_after_*.log)::

    eco final slow: setup WNS 14.4 ps, TNS 0.0 ps, 0 endpoints; hold WNS 12.3 ps, TNS 0.0 ps, 0 endpoints; 0 slew and 0 capacitance violations
    eco changes against the frozen database, fill left out: 57 cells added, 0 removed, 0 resized, 2 swapped to another threshold voltage, 0 moved (0 of them with their frozen master)
    eco final: 0 instances of banned cells, 3976 of 69431 cells SLVT (5.7%)
    eco after typical: setup WNS 166.8 ps, TNS 0.0 ps, 0 endpoints; hold WNS 7.0 ps, TNS 0.0 ps, 0 endpoints; 0 slew and 0 capacitance violations
    eco after fast: setup WNS 238.5 ps, TNS 0.0 ps, 0 endpoints; hold WNS 4.7 ps, TNS 0.0 ps, 0 endpoints; 0 slew and 0 capacitance violations

.. list-table::
   :header-rows: 1

   * - Corner (OpenROAD, updated kit)
     - Setup WNS before (ps)
     - Hold WNS before (ps)
     - Setup WNS after (ps)
     - Hold WNS after (ps)
   * - SS
     - -17.9 (10 endpoints)
     - +11.0
     - +14.4
     - +12.3
   * - TT
     - +166.9
     - +3.1
     - +166.8
     - +7.0
   * - FF
     - +238.6
     - -3.0 (3 endpoints)
     - +238.5
     - +4.7

These are OpenROAD's figures with the scaled extraction rules. The sign-off
run on this ECO database (files of commit 352857b)::

    signoff run signoff/amiens_rmu_eco.toml -D frozen=build/flow_fix -D eco=build/eco2 -j 12 --out build/signoff/eco2

Worst slack in ps from its reports, with the updated kit's extraction rules,
one corner a session:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - SS
     - TT
     - FF
   * - func setup
     - +14.4
     - +170.8
     - +241.1
   * - func hold
     - +12.3
     - +7.0
     - +4.7
   * - shift setup
     - +4,781.4
     - +4,832.0
     - +4,861.0
   * - shift hold
     - +12.3
     - +7.0
     - +4.7

::

    PASS  slack        36 of 36 items passed, 440 s
    PASS  frozen       6 of 6 items passed, 617 s
    PASS  drc          3 of 3 items passed, 1677 s
    PASS  lvs          7 of 7 items passed, 775 s
    PASS  rtl          7 of 7 items passed, 2143 s
    FAIL  routing      4 of 8 items passed, 1807 s
            fail rules/Corner_Spacing/M2: 48 in .../routing/violations.txt: _006055_ and _022301_ at 23.809 8.235 um, ...
            fail rules/Corner_Spacing/M4: 5 ...
            fail rules/Lef58EolKeepOut/M4: 12 ...
            fail rules/Lef58SpacingEndOfLine/M4: 4 ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for amiens_rmu_eco: run once with --record, and commit it
    SIGNOFF FAIL amiens_rmu_eco (not signed off): 28 passed; failed: routing, record; not applicable: antenna, rebuilt, levels, faults

IR drop from its solver: VDD 1.66%, VSS 1.52%. Every timing item passes at
every corner and mode: the ECO's fast-corner round put hold buffers on the
three scan inputs that miss by 2.2 ps in the frozen block's sign-off, and
sign-off reads +4.7 ps there. The ECO holds its macros, pins, pin order and
outline as frozen (frozen check). It fails on the routing check, whose 69
items are the frozen block's 50 (the routing session's blind spot against
held wires, runs/closure_route.rst) and 19 more from the ECO's own routing
session, and on the record check, because the run was not made with
``--record``. Not signed off.

On the signed-off frozen database
---------------------------------

The stage was run again on the signed-off frozen database
(``build/flow_fix3``, runs/signoff_closure4.rst) into ``build/eco3``, with the
commands of ``make eco`` and the files of commit 3f5d5ff. The figures below
were read from its logs while it ran. The machine that held the run was
replaced while the final stage was running, so the run never finished, and
its logs and databases went with that machine.

Timing before repair, with the updated kit and the scaled extraction rules,
one corner a session: setup WNS -15.2 ps at SS on 6 endpoints, against
+16.6 ps in OpenROAD's extraction with the installed kit, so the update cost
31.8 ps of setup there; setup +166.6 ps and hold +6.7 ps at TT; hold +3.2 ps
at FF. The database held no banned instance.

.. list-table::
   :header-rows: 1

   * - Step
     - What it changed
     - Result (OpenROAD, updated kit)
   * - 1_setup_slow
     - 3 cells new or resized
     - setup WNS +15.8 ps at SS
   * - 2_hold_fast
     - 32 cells new or resized
     - hold WNS +5.0 ps at FF
   * - 3_hold_typical to 5_setup_slow
     - ran to their end
     - figures not kept
   * - routing pass 1
     - 173 nets: 66 without wires and 107 crossing the 35 new or resized cells; 959 s
     - 16 items in the rule check after it
   * - routing pass 2
     - 14 nets
     - 3 items
   * - routing pass 3
     - 1 net
     - 1 item
   * - routing pass 4
     - 1 net
     - no item
   * - routed, slow corner
     -
     - setup WNS +15.4 ps, hold WNS +14.0 ps

Not reached: the final stage, the timing after it at TT and FF, the ECO's
own check, the hand-off views, ``signoff run`` on the ECO's configuration
and the release run. The stage was then run on the frozen database rebuilt
from one commit, to its sign-off (runs/eco_release.rst).
