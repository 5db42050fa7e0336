Closure: routing and its run time
=================================

The first routing took about 75 minutes of detailed routing at 14 threads.
This record reads the closure build's routing log (commit c297f33,
``make route`` with 12 threads) for where the time goes.

Global route
------------

Global routing with the graded layer adjustments (M2 0.5, M3 0.4, M4 0.25,
M5 to M7 0.15) finished in 52 s with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              409123        187113           45.74%             0 /  0 /  0
    M3              649918        258975           39.85%             0 /  0 /  0
    M4              656093        206096           31.41%             0 /  0 /  0
    M5              787954         82227           10.44%             0 /  0 /  0
    M6              584073        136289           23.33%             0 /  0 /  0
    M7              623850          4887            0.78%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 635758 um

Repair at the slow corner alone then took setup from -5.2 ps to +20.1 ps
(12 slew violations, 23 buffers, 4 buffers and 3 resized cells for setup,
the worst endpoint a fill-unit clock-gate enable). After the incremental
reroute and legalization the session reported +9.9 ps of setup and -5.0 ps
of hold at the slow corner.

Detailed route
--------------

Pin access took 5 min 40 s. The first iteration of the detailed router then
took 40 min 44 s and ended with 21,352 markers, almost all on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    225      0    128      0
    EOL                  0    887      0    110      0     96      0     11
    Metal Spacing       79    435      0   1029      0    400      0     77
    Recheck             25   4633      0   2825      0    808      0     85
    Short                0   1558     44    315     18    341      8     55
    eolKeepOut           0   6045      0    476      0    475      0     39
    [INFO DRT-0267] cpu time = 06:25:04, elapsed time = 00:40:44

The whole run took 3 h 4 min (24 h of CPU) and ended with 3 markers, all on
``clk`` at its pin::

    iteration  0    40 min 44 s   21,352 markers
    iteration  1    54 min 48 s    2,566
    iteration  2    41 min 25 s    1,411
    iteration  3    19 min 41 s       32
    iteration  4     2 min 38 s        6
    iterations 5 to 39   1 to 2 min each, 4 then 2 or 3 markers
    [INFO DRT-0267] cpu time = 24:04:19, elapsed time = 03:04:30, peak = 29377.77 (MB)

    violation type: Rect Only       srcs: net:clk  (354.1380, 44.3280) - (354.1620, 44.3760) on Layer M4
    violation type: Rect Only       srcs: net:clk  (354.1330, 44.3520) - (354.1620, 44.3760) on Layer M4
    violation type: Lef58Enclosure  srcs: net:clk  (354.1440, 44.3520) - (354.1680, 44.3760) on Layer M4

So the time goes into the first three iterations, which cover the whole die,
and then into 36 iterations that cannot remove the markers at the ``clk`` pin.
The pin, now 0.216 um across the edge, still leaves the router no legal way
onto it: it is drawn 0.048 um deep and 0.216 um along the east edge, so a
horizontal M4 wire meets a shape that is taller than it is long. Drawing the
pin as an M4 wire of the layer's own width, longer into the die, is the next
build's fix, and a marker count that has not changed for five iterations
should end the run.

The densest 10 um bins of the tree stage's database lie under bank 0 (x 40
to 100 um, y 10 to 40 um, up to 74% of the bin) and in the east end (x 330 to
345 um, up to 78%), and 3,037 of the 6,919 hold buffers sit in the 50 densest
of 236 bins. Most of the first iterations' markers are M2 end-of-line
keep-outs and shorts next to cell pins, in rows that the hold buffers filled.
The remedies follow from that: fewer hold buffers, by feeds that land right
at the fast corner (runs/closure_hold.rst), and room in those bins.

Second closure build
--------------------

Commit ceeb176 drew the ``clk`` pin like every other M4 pin (0.024 um wide,
0.084 um deep) and changed the clock-tree feeds (runs/closure_hold.rst); the
routing stage is unchanged. ``make route`` at 12 threads, from
build/flow/5_route.log. Global route after repair, 0 overflow::

    M2              409244        187990           45.94%             0 /  0 /  0
    M3              649918        263440           40.53%             0 /  0 /  0
    M4              656093        203312           30.99%             0 /  0 /  0
    Total          3711132        863341           23.26%             0 /  0 /  0

Detailed route, 2 h 50 min in all, ending with no marker::

    iteration  0    35 min 21 s   20,528 markers
    iteration  1    53 min 58 s    2,252
    iteration  2    38 min 45 s    1,319
    iteration  3    26 min 36 s       23
    iteration  4    14 min  4 s        3
    iteration  5     0 min  0 s        3
    iteration  6     1 min 59 s        0
    [INFO DRT-0267] cpu time = 22:03:11, elapsed time = 02:50:50, memory = 25722.63 (MB), peak = 29876.98 (MB)

The pin's markers are gone, and with them the 36 iterations that the first
build spent on them. The first three iterations still take 2 h 8 min: their
markers are again almost all M2 and M3 end-of-line keep-outs, shorts and
spacing beside cell pins (5,583 eolKeepOut and 1,570 shorts on M2 after
iteration 0), in the rows that the hold buffers fill (6,682 of them, runs/
closure_hold.rst). The router's peak of 29.9 GB also means that two detailed
routes of this block cannot run side by side on this 47 GB machine.

Repair rounds and their routing session
---------------------------------------

``make fix`` (flow/route_fix.tcl, then flow/route_fix_route.tcl) on the
second closure build's routed database, in ``build/flow_fix``, a copy of
``build/flow`` (files of commit 47dfb09 for the rounds and the routing
session). The rounds, one corner a session, from their logs::

    fix 5_2_fix_setup after slow: setup WNS 15.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS 9.2 ps ...; 0 slew and 0 capacitance violations
    fix 5_2_fix_setup: 0 swapped, 0 cells new or resized, 0 nets lost their wires, 147 s
    fix 5_3_fix_hold_fast after fast: setup WNS 240.4 ps ...; hold WNS 5.0 ps, TNS 0.0 ps, 0 endpoints ...
    fix 5_3_fix_hold_fast: 0 swapped, 146 cells new or resized, 143 nets lost their wires, 178 s
    fix 5_4_fix_hold_typical after typical: setup WNS 172.1 ps ...; hold WNS 7.0 ps ...
    fix 5_5_fix_hold_slow after slow: setup WNS 16.0 ps ...; hold WNS 12.2 ps ...

The routing session failed in four ways before it worked, each found from
the router's own lines:

1. Global routing gave every net new guides, and the detailed router, which
   leaves nets with wires alone in its first iterations, was to wire the
   289 nets without wires. Its first iteration reported 840,983 markers at
   30% of the die and 1,338,714 at 60% after 21 min; stopped.
2. With the guides of every wired net cleared, track assignment handled
   only the new nets (965 and 664 wires against 328,807 and 245,376), but
   the first iteration gave the same counts (840,981 and 1,338,705), ended
   at 1,866,402 markers, and the connectivity check then reported 8,795
   nets broken (``checkConnectivity break``) and crashed (signal 11). The
   guides were not the cause; the fifth form below found it in the stale
   pin-access catalog.
3. With every wired net held as a special net (its wire shapes fixed
   shapes, its own wire set aside and put back after), the first iteration
   took 3 min 29 s and left 139 markers, then 22, 12 and 11: M2 shorts
   between hold-buffer nets and held wires over the new buffers, which a
   held wire cannot leave. After 20 iterations (25 min) the router crashed
   writing access points back (``dbITerm::setAccessPoint``): the routing
   stage's pin-access catalog was still in the database beside 146 new
   cells that had none.
4. With the catalog wiped and a second pass in the same session for the
   nets of the markers, the second pass's global route left guides that
   missed their pins (``DRT-0218 Guide is not connected to design``).

The session now wipes the pin-access catalog, takes the wires off every
wired net whose M1, V1 or M2 shapes cross a new or resized cell (477 nets
over the 146 hold buffers), holds the rest, and routes in passes of one
session each (the nets of any marker lose their wires for the next). Its
first pass ended with no marker (DRT-0199 counts 1,992, 146, 83, 0) in
21 min 39 s, and the held nets kept all 1,305,503 of their wire shapes.

That database had lost every one of the routed database's 124,595 patch
rectangles: the extractor orders each wire it reads and drops them, and each
round wrote its database after extracting (a count of RECT operations in
the wires: 124,595 in 5_route.odb, 0 in the rounds' databases). The rounds
now copy each wire before extraction and put it back after; the first
round's database then held all 124,595. The rounds and the routing session
were run again from the routed database with that change.

The second run (files of commit 47dfb09, build/flow_fix/5_6_fix_route_1.log)
gave the same rounds, then::

    fix route: 289 nets without wires
    fix route: 146 new or resized cells, 477 wired nets cross them
    fix route: pass 1, 766 nets to route, 69991 wired nets held as special nets
    [INFO DRT-0199]   Number of violations = 1992.
    [INFO DRT-0199]   Number of violations = 146.
    [INFO DRT-0199]   Number of violations = 83.
    [INFO DRT-0199]   Number of violations = 0.
    fix route: pass 1, the 69991 held nets keep their 1275016 wire shapes
    fix route: pass 1, 0 nets without wires, 0 router markers, 1486 s
    fix routed slow: setup WNS 13.8 ps, TNS 0.0 ps, 0 endpoints; hold WNS 11.4 ps, TNS 0.0 ps, 0 endpoints; 0 slew and 0 capacitance violations

Patch rectangles in the wires: 124,595 in the routed database, 124,333 after
the rounds (the 143 nets that lost their wires took theirs with them) and
124,548 after the routing session. One pass sufficed, so the repair of the
routed database cost 36 min in all (rounds 10 min, routing session 25 min),
against 2 h 51 min for the detailed route of the whole block.

The sign-off run on that database (runs/signoff_closure3.rst) found no
marker in the kit's DRC deck and passed LVS, but its routing check reported
50 items the router had not: 39 corner-spacing pairs on M2, 3 on M4, and 8
end-of-line items on M4, each between a net that the session rerouted and a
wire it held as a special net. The router does not judge these rules
against held shapes, so the session needs a last step that checks the
rerouted nets against their held neighbours, or a pass that reroutes the
named nets; neither was run.

A fifth form was tried after both sign-off runs, on the same rounds'
database: the session without holding, with the pin-access catalog wiped
and the wires over new cells taken off, at 6 threads beside nothing else
(a copy of flow/route_fix_route.tcl with the holding left out, not
committed). Its first iteration reported 1,236 markers at 30% of the die
and still 1,236 at 50% after 29 min 40 s, against 840,981 at 30% in forms 1
and 2. So the routed nets are read back whole once the stale catalog is
gone: the markers and broken nets of forms 1 and 2 came from the catalog,
not from the wires. This form lets the router judge every rule against the
old wires and move them, which the held form cannot, but it walks the whole
die in its first three iterations (35, 54 and 39 min at 12 threads in the
routing stage). It was stopped in its first iteration when the session
ended; routing the repair this way, or holding only the wires far from the
rerouted nets, is the next attempt at the routing-check items.

Third repair: rule check after each pass
----------------------------------------

The router's own checker (``drt::check_drc``) run on the repaired database
of the second run found every one of the sign-off routing check's 41 net
pairs, and 67 more pairs that it also finds in the rounds' database before
the routing session, which sign-off had passed on the routed database. So
the check counts only pairs of which one net was routed in the session. On
one pair (``_000403_`` and ``net5995``, corner spacing on M2) the checker
reports the item both with ``_000403_`` as a regular wire and held as a
special net, so the held shapes are what the router sees, and the router's
own judgement during routing is what misses it.

The same rounds' database (``build/flow_fix3``, a copy of
``build/flow_fix`` up to ``5_5_fix_hold_slow.odb``) was routed again with
three changes (commit 3f5d5ff):

- Clock nets are no longer taken off over new cells. The hold miss at FF
  (-2.2 ps, ``g_entry[5].value[27]`` to ``g_entry[4].value[26]/SI``) came
  from the capture flop's clock leaf (``clknet_1_1__leaf`` of the fill
  unit's ``entry_clk[4]``), which the session had rerouted after the
  fast-corner round had timed it: sign-off read 15.7 ps of wire delay at
  that flop's clock pin. 63 clock nets were rerouted in the second run; 414
  nets cross new cells without them.
- After each pass a check session runs the checker over the die in strips
  of about 30 um (31 GB of memory for a third of the die; 1.1 GB for a 1.5 x
  2 um box) and takes the wires off nets of the pairs it finds.
- Up to eight passes.

The passes, from build/flow_fix3/5_6_fix_route_N.log and 5_7_fix_check_N.log
(routing at 12 threads, each check 4 to 8 min):

.. list-table::
   :header-rows: 1
   :widths: 10 25 20 45

   * - Pass
     - Nets routed
     - Router time
     - Check items after it
   * - 1
     - 703 (289 without wires, 414 over new cells)
     - 1,461 s
     - 50
   * - 2
     - 74
     - 1,190 s
     - 15
   * - 3
     - 19
     - 522 s
     - 5
   * - 4
     - 6
     - 234 s
     - 1 (``_048688_`` and ``net4971``)
   * - 5
     - 2
     - 203 s
     - 1 (``_048766_`` and ``net4971``, the pair of pass 3)
   * - 6
     - 87
     - 1,390 s
     - 6
   * - 7
     - 4
     - 209 s
     - 1
   * - 8
     - 1
     - 135 s
     - 0

The router reported no marker in any pass. Passes 1 to 4 took the wires off
both nets of each pair; ``net4971`` then went back and forth between two
held neighbours. The check after pass 5 took the wires off every net named
so far (87), and pass 6 left 6 new items. From the check after pass 6 on,
only the net that the pass held is routed again (both where it routed
both), and pass 8 ended with none; that is the committed form, so a build
from scratch runs it from pass 1, whereas this database took the first two
forms in passes 1 to 6 (the check after pass 6 was run again in the
committed form). Timing of the routing session at the slow corner after the
last pass: setup +16.6 ps, hold +14.3 ps. The final stage's fast-corner
hold (clk group) is +4.1 ps, where the second run's was -2.2 ps.
