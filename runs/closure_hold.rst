Closure: hold, corners and the hot-page queue
=============================================

The first sign-off run failed hold at every corner (-19.0 ps at FF, 253
endpoints, 224 of them scan inputs of the hot-page queue), after the clock-tree
stage had put in 7,514 hold buffers with both corners loaded. With several
corners in one OpenROAD session, the divided ``axil_clk`` takes the slow
corner's latency up to its divider at the fast corner too, so that session's
hold figures were neither the fast corner's nor the slow one's.

Repair one corner a session
---------------------------

flow/kit.tcl now loads the corners named in ``KIT_CORNERS``. The clock-tree
stage ends with the tree and its feeds (4_1_tree.odb), and flow/repair.tcl
follows in five sessions with one corner loaded each. The reset
synchronizers' shift-mode hold chains moved into the hold sessions. Global
routing repairs at the slow corner alone, and flow/route_fix.tcl repairs the
routed database with extracted wires, again one corner a round. Figures on
placement parasitics, from the logs of this closure build::

    repair setup at slow, before:  worst slack max -42.9   worst slack min -53.9
    repair setup at slow, after:   worst slack max 40.6
    repair hold at fast, before:   worst slack min -62.9   tns min -31462.9
    [INFO RSZ-0046] Found 4884 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6919 hold buffers.
    repair hold at fast, after:    worst slack min 4.9
    repair hold at typical, before: worst slack min 10.7
    [INFO RSZ-0033] No hold violations found.
    repair hold at slow, before:   worst slack min 17.1
    repair setup at slow, after:   worst slack max 40.9

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers added
   * - tree, before repair (slow)
     - -42.9
     - -53.9
     -
   * - setup, slow
     - +40.6
     - -53.9
     - 0
   * - hold, fast
     - +203.2 (fast)
     - +4.9
     - 6,919, and 6 on the reset pins in shift
   * - hold, typical
     - +141.6 (typical)
     - +10.7
     - 0
   * - hold, slow
     - +1.2
     - +17.1
     - 0
   * - setup, slow
     - +40.9
     - +17.1
     - 0

So the hold buffers fell only from 7,514 to 6,925, and all of them are
needed at the fast corner with one corner loaded, which is how sign-off times
it. The typical and slow corners needed none. The premise that most buffers
sat on AXI4-Lite paths that pass with one corner loaded did not hold here.
A census of the paths that missed hold at the fast corner before repair
(the first 2,169 endpoints that report_checks returns, 4_2_setup.odb) gives
1,350 scan inputs (Q to SI), 526 data inputs, about 290 SRAM inputs and 405
paths from input ports.

Hot-page queue
--------------

The scan chains now take the flops of one compact clock gate in one run
(flow/scan_stitch.tcl), so a chain steps from one queue entry to the next only
once an entry. That did not remove the misses: 263 hot-queue scan inputs
still missed hold at the fast corner before repair. The paths show why::

    clock_feed_6_1/Y (BUFx4_ASAP7_75t_L)      86.9   at the launching entry 26
    u_hot_queue.g_entry[26].value[11]/CLK            223.9
    clock_feed_7_1/Y (BUFx4_ASAP7_75t_L)     100.2   at the capturing entry 0
    u_hot_queue.g_entry[0].value[0]/CLK              258.2
    slack (VIOLATED)                                 -10.9

    u_egress1.g_lane[0].g_entry[2].value[14]/CLK     203.1  (reference of scan_in)
    u_hot_queue.g_entry[8].value[10]/CLK             260.5
    scan_in[3] to u_hot_queue.g_entry[8].value[10]/SI  slack -55.1

The clock-tree stage lands each feed (a tap buffer, padding and a driver
beside the gates) on the register tree's mean arrival, measured at the slow
corner, where the last pass left errors of -13 to +13 ps. The hot-page queue's
feeds drive a long wire from the tap to the gates (87 to 103 ps in one stage
at the fast corner). A wire's delay does not shrink from the slow to the fast
corner as a buffer's does, so at the fast corner those entries are clocked
about 55 ps after the register mean and up to 30 ps apart. This is the
landing error between gated branches, and it is a corner effect of our own
feeds. The fix is to measure each feed's landing at both corners and to
repeat its long wire with buffers, so that the feed scales like the register
tree. It needs a new clock-tree stage and was not done in this build.

Feeds landed at both corners (second closure build)
---------------------------------------------------

The clock-tree stage of commit ceeb176 (flow/cts.tcl) lands each feed on the
mean of two errors: its landing against the register tree's mean at the slow
corner, and the same at the fast corner scaled to slow-corner delay by the
register tree's own ratio (427/222 ps). Each pass is legalized before the
next one measures, and a feed's wire from its tap gets a BUFx8 repeater every
60 um, placed clear of the SRAMs. The trace of the hot-page queue's feed in
the first closure build shows why its wire did not scale: it ran 182 um from
a tap at x 176 um to the queue's gates at x 339 um, driven by one BUFx4::

    net clock_feed_6_net1 fanout 17 <- clock_feed_6_1 (BUFx4_ASAP7_75t_L) at 338.742 24.57
    net clock_feed_6_net0 fanout 2 <- clock_feed_6_0 (BUFx4_ASAP7_75t_L) at 176.634 44.28

Three attempts, on the tree stage's own landing report (``feed pass`` and
``feeds after legalization`` lines of 4_1_tree.log):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Landing errors at the fast corner (ps)
     - Landing errors at the slow corner (ps)
     - Outcome
   * - first closure build: landed at the slow corner only, no repeaters
     - up to about +55 on the hot-page queue
     - -13 to +13
     - 6,919 hold buffers at FF
   * - repeater every 20 um (BUFx4), both corners
     - 16 feeds within -10 to +4, 11 feeds +19 to +94
     - up to +208
     - stopped: each stage took about 18 ps at SS, and no tap was early
       enough for the hot-page queue (hold -301 ps at FF)
   * - repeater every 60 um (BUFx8), both corners, legalized only at the end
     - -8 to +36 after legalization (within -7 to +9 before it)
     - -10 to +43
     - stopped: legalization moved landings by up to 30 ps after their
       last measurement
   * - repeater every 60 um, legalized in every pass (this build)
     - -6 to +10, and one feed at +26
     - -21 to +25, and one feed at +40
     - kept

Hold at the fast corner on the tree stage's database before any repair
(one corner loaded, placement parasitics, clock wires on M5)::

    first closure build:  worst slack min -62.9   tns min -31460.8   hold violators: 2168   hot queue hold violators: 274
    this build:           worst slack min -37.3   tns min -27961.4   hold violators: 2581   hot queue hold violators: 275

    repair hold at fast (4_3_hold_fast.log):
    [INFO RSZ-0046] Found 5081 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6682 hold buffers.

So the worst miss fell by 25 ps and the hold buffers only from 6,919 to
6,682. The hot-page queue's misses did not go away: 265 of its 275 are scan
inputs fed from another entry's flop (Q to SI), which are met by a few ps of
skew between two gated branches of a group, and 4 are scan ports. The worst
of them, at -37.3 ps, is ``scan_in[0]`` into entry 18, whose clock comes
through four feed stages (46, 29, 33 and 51 ps at the fast corner) and lands
at 264.6 ps, against 223.0 ps at the register that the port's budget
follows. The remaining misses are repaired at the fast corner by the
tree stage's hold session and then on the routed database with extracted
wires (``make fix``).


Hold on the routed database
---------------------------

The fast-corner repair round (flow/route_fix.tcl) repairs to a margin of
5 ps: 146 hold buffers took OpenROAD's extraction from -4.6 ps on 47
endpoints to +5.0 ps, and after routing sign-off read -2.2 ps on 3 scan
inputs between neighbouring fill-unit entries (runs/signoff_closure3.rst).
A margin of 12 ps was tried on the same routed database, rounds only
(build/flow_fix2, not routed)::

    fix 5_3_fix_hold_fast after fast: setup WNS 226.9 ps ...; hold WNS 12.0 ps, TNS 0.0 ps, 0 endpoints ...
    fix 5_3_fix_hold_fast: 0 swapped, 2029 cells new or resized, 1987 nets lost their wires, 276 s
    fix 5_5_fix_hold_slow before slow: setup WNS 2.6 ps, TNS 0.0 ps, 0 endpoints; hold WNS 26.3 ps ...

It takes 2,029 hold buffers, not 146, and leaves 2.6 ps of setup at SS
(16.0 with the 5 ps margin), so it was not taken further and the committed
margin stays 5 ps. The three failing endpoints need a few ps more than the
margin gives, not every endpoint: a targeted round on the sign-off
endpoints, or a margin between the two, is the next attempt.
