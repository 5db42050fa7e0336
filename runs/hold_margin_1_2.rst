Hold margin for release 1.2: the port budgets' reference register
==================================================================

Release 1.1 signed off with hold at FF of +0.1 ps, on the L2 command inputs
into the ingress skid registers, while the fix rounds aim every hold path at
+5 ps. We timed sign-off's worst FF hold paths of the 1.1 block (4df22bd,
6_final.odb) in a session set up exactly as flow/route_fix.tcl sets up a
fast round (flow/routed_kit.tcl with ``KIT_CORNERS=fast``, the round's own
extraction by ``load_parasitics``) and put the reports side by side.

Cause
-----

Every element of the paths agrees to 0.01 ps except one: the clock arrival
at the input delay's reference pin. The SDC hangs every input delay on the
register nearest the mean clock arrival (``at_mean_arrival``), and that
register is picked when the SDC is read, from the arrivals of that moment.
Sign-off reads its SPEF first and the SDC after. The routed sessions read the
SDC before any parasitics, on bare clock wires, and picked another register.
On the extracted wires that register is 4 ps off the mean, and its early
arrival at FF is 6.07 ps later than that of sign-off's register, so the
rounds read every clk input path's hold 6.07 ps looser (4.12 ps on the ECO).
From sign-off's report (ns) and from the round's session (ps)::

    sign-off  0.2094 ^ u_fill.g_install[1].g_entry[0].value[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
              0.0000    0.2094 v input external delay
              0.2624   data arrival time  0.2623   data required time  0.0001   slack (MET)
    round    10.6666    0.1949  215.4811 ^ u_bank0.slot_copy[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0000  215.4811 v input external delay
              268.4466   data arrival time  262.2722   data required time  6.1744   slack (MET)

Input slew, driving cell, each arc and wire delay, the capture clock
(249.35 ps at the skid register), the 8 ps uncertainty, the derates, the
library hold time (4.93 ps) and CRPR (0) are the same on both sides. The
parasitics are not the cause: sign-off's own FF SPEF read into the same
session gave the same figures as the round's extraction (6.17 ps on the worst
path, worst hold +0.8 ps), and both extractions of the final database agree.

Fix
---

flow/routed_kit.tcl reads the constraints again at the end of
``load_parasitics``, after the extraction and the loads of unrouted nets,
which is the order sign-off uses. flow/repair.tcl does the same after its
placement estimates. On the 1.1 block the corrected session then picks
sign-off's register and reads sign-off's figures:

.. list-table:: Worst FF hold paths of the 1.1 frozen block (ps)
   :header-rows: 1

   * - Path
     - Sign-off
     - Round session, before
     - Round session, after
   * - ``l2_wr_addr[33]`` to ``u_ingress.skid_addr[1][81]``
     - +0.10
     - +6.17
     - +0.10
   * - ``l2_wr_addr[44]`` to ``u_ingress.skid_addr[1][92]``
     - +0.29
     - +6.36
     - +0.29
   * - ``scan_in[2]`` to ``u_csr.aw_addr_held[9]`` (SI)
     - +0.33
     - +6.40
     - +0.33
   * - ``l2_rd_addr[15]`` to ``u_ingress.skid_addr[0][15]``
     - +0.39
     - +6.46
     - +0.39
   * - ``l2_rd_tag[6]`` to ``u_ingress.skid_tag[0][6]``
     - +0.45
     - +6.52
     - +0.45
   * - ``l2_wr_addr[42]`` to ``u_ingress.skid_addr[1][90]``
     - +0.46
     - +6.52
     - +0.45
   * - ``u_bank0.g_counter[1].u_counter.writeback_data[14]`` to the counter SRAM's ``wdata_in[14]``
     - +0.76
     - +0.76
     - +0.76
   * - ``l2_wr_addr[40]`` to ``u_ingress.skid_addr[1][40]``
     - +0.98
     - +7.05
     - +0.98
   * - ``l2_wr_addr[24]`` to ``u_ingress.skid_addr[1][72]``
     - +1.02
     - +7.09
     - +1.02
   * - ``l2_wr_addr[12]`` to ``u_ingress.skid_addr[1][60]``
     - +1.61
     - +7.68
     - +1.61

All 20 worst paths agree within 0.01 ps after the fix, and so do the ECO's
20 worst (``l2_wr_addr[33]``: sign-off +2.56, before +6.68, after +2.56). The
ten worst setup paths at SS are unchanged to 0.01 ps in both configurations
(frozen +25.02 ps, ECO +14.66 ps, before and after).

Which register is nearest the mean is close to chance. On the final block,
494 registers lie within 0.25 ps of the mean arrival at FF, and their early
arrivals span 209.14 to 212.53 ps; on the database of the setup round
(5_2_fix_setup.odb) the span is 208.96 to 212.44 ps. The corrected fast
round on 5_2 picks ``u_bank0.u_install_queue.sets[0][4]`` at 211.85 ps where
sign-off later picked a register at 209.41 ps. So the hold rounds of
flow/route_fix.tcl now repair the cones of the clk input ports a second
time, with every other net held, at a margin raised by the distance from
their own pick down to the earliest register within 0.25 ps of the mean.

Fast round on the 1.1 database
------------------------------

The fast hold round was run as ``FIX_STEPS`` runs it (flow/route_fix.tcl,
``5_3_fix_hold_fast:fast:hold``, setup-critical list of 1.1's setup round) on
a copy of 1.1's 5_2_fix_setup.odb, at 2 threads instead of 8. Its own lines::

    fix: port reference u_bank0.u_install_queue.sets[0][4]$_DFFE_PP_/CLK early at 211.85 ps, earliest near the mean 208.96 ps, inputs aimed 2.89 ps higher
    [INFO RSZ-0032] Inserted 53 hold buffers.
    fix 5_3_fix_hold_fast after fast: setup WNS 230.6 ps, TNS 0.0 ps, 0 endpoints; hold WNS 5.0 ps, TNS 0.0 ps, 0 endpoints; 0 slew and 0 capacitance violations

Its result was then timed in a fresh corrected session (extraction, the 231
nets without wires loaded by span):

.. list-table:: Fast round on 5_2_fix_setup.odb, FF (ps)
   :header-rows: 1

   * - Round
     - Hold buffers
     - Nets unwired
     - Worst input-port hold
     - ``l2_wr_addr[33]``
   * - 1.1 (5_3_fix_hold_fast.log, then sign-off on the final block)
     - 35
     - 46
     - +0.10 at sign-off
     - +0.10 at sign-off
   * - constraints read again only
     - 46
     - 59
     - +2.64 (``scan_in[7]``)
     - +12.63
   * - constraints read again and the input pass
     - 46 + 53
     - 112
     - +12.19 (``scan_in[2]``), +11.66 against the earliest register
     - +12.63

At the tree stage the fast hold session (flow/repair.tcl on 1.1's
4_2_setup.odb, 2 threads) inserted 2,641 hold buffers against 2,559 before;
its reference register moved from one at 223.03 ps to one at 220.74 ps. With
the fast round's 64 more, the block would hold about 2,760 buffers if the rest
of the flow added what it added in 1.1 (2,611 on the final database).

Hold paths hidden by estimates
------------------------------

The worst FF hold path left after the fast round is
``u_bank0.g_counter[1].u_counter.writeback_data[14]`` into the counter
SRAM's ``wdata_in[14]``, at +0.76 ps in sign-off and in the corrected
session. The round reads it at +8.7 ps after its repair and leaves it. With
the estimator's debug output on, the fast round on 5_2_fix_setup.odb shows
why. ``repair_timing -hold`` put a trial buffer (``hold10306``) between the
flop's net ``_006260_`` and the hold buffer ``hold8866`` already on the path,
then took it back through its journal. At FF the setup test cannot fail
(setup WNS +228 ps), so the trial failed the other test, a rise of more than
20% in the driver's slew: before the trial the net carried its extraction,
after it a placement estimate. Taking the buffer back disconnects and
reconnects ``hold8866/A``, which marks ``_006260_`` for the estimator, and
from then on the session times it on the estimate::

    extracted   Net _006260_  Wire capacitance: 3.760  Total capacitance: 6.795-7.760
    after hold  Net _006260_  Wire capacitance: 6.520  Total capacitance: 9.555-10.520

The netlist ends as it began, so the net keeps its wires and the round
counts it unchanged. The rest of the path is then judged on the heavier net
and passes, so no other point of it is tried.

flow/route_fix.tcl now takes the wires off the changed nets after the hold
passes, extracts the block again and reads the SDC (``load_parasitics``),
and repairs hold once more at the same aim, with the setup-critical nets
still held. On its own this second pass repeats the trial on ``_006260_``
and hides the path again, so it also holds the nets with several loads on
the paths still under the aim, and the buffer goes on a single-load net
further along (here ``net8865``, after ``hold8866``). The fast round on a
copy of 1.1's 5_2_fix_setup.odb (4 threads) printed::

    fix: 112 changed nets unwired, worst hold 0.76 ps on a fresh extraction
    fix: 2 nets with several loads held on the paths under the aim
    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    fix: worst hold 5.04 ps after the second pass

The three passes inserted 46, 53 and 2 buffers by RSZ-0032, and the round
counted 115 cells new or resized. The round outputs were then timed in a
fresh session, extraction first and SDC after, as sign-off does:

.. list-table:: Fast round on 5_2_fix_setup.odb, fresh session at FF (ps)
   :header-rows: 1

   * - Endpoint
     - No second pass
     - Second pass only
     - Second pass, nets held
   * - ``u_bank0.g_counter[1].u_sram.u_macro/wdata_in[14]``
     - +0.76
     - +0.76
     - +10.85
   * - ``u_hot_queue.g_entry[3].value[2]``
     - +3.39
     - over +5.29
     - over +5.31
   * - ``u_hot_queue.g_entry[7].value[2]``
     - +3.67
     - over +5.29
     - over +5.31
   * - ``u_hot_queue.g_entry[5].value[2]``
     - +3.78
     - over +5.29
     - over +5.31
   * - ``u_hot_queue.g_entry[31].value[2]``
     - +4.24
     - over +5.29
     - over +5.31
   * - Worst FF hold
     - +0.76
     - +0.76
     - +5.04 (``u_csr.aw_addr_held[8]``)
   * - Buffers in the last pass
     - none
     - 1
     - 2

In the fresh session the SRAM path now runs through the new ``hold10406``::

    6.80   43.95  260.20 ^ u_bank0.g_counter[1].u_counter.writeback_data[14]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    0.76   20.29  280.50 ^ hold8866/Y (BUFx2_ASAP7_75t_R)
    4.23   16.80  297.30 ^ hold10406/Y (BUFx2_ASAP7_75t_R)
    5.65   19.18  316.47 v _065188_/Y (NOR2x1_ASAP7_75t_R)
           1.08  317.55 v u_bank0.g_counter[1].u_sram.u_macro/wdata_in[14] (fakeregfile_128x64)
                 306.70   data required time   10.85 slack (MET)

Its two new nets have no wires yet and are loaded by span, so the figure will
move a little once they are routed. A variant that took the wires off the
nets of the paths still under the aim, instead of holding them, did not
help: loaded by span and without resistance, ``_006260_`` read heavy enough
to lift the path over the aim, and it was not repaired.

The typical and slow hold rounds were then run on the fast round's output.
Both found no hold violations, unwired nothing and changed no cell. They
read their own worst hold at +10.24 ps (TT) and +15.97 ps (SS) on the fresh
extraction, and the slow round read setup WNS +25.5 ps at SS, as the setup
round had. A fresh FF session on the slow round's output gave the same
figures as above (worst hold +5.04 ps, ``wdata_in[14]`` +10.85 ps). Each
hold round now extracts the block twice, which took the idle typical and
slow rounds to about 150 s at 4 threads.

Not checked
-----------

No full build ran: the routing session, the final views and sign-off of 1.2
are still to be seen, and the buffer count above is an estimate. The ECO
configuration was not run (+2.76 ps on this path before). The setup round has
the same take-back of trial moves, so its closing figures and its list of
setup-critical endpoints are read partly on estimates. It was left as it is,
because sign-off leaves setup at SS well over its 10 ps aim (+25.02 ps
frozen, +14.66 ps ECO), but this was not measured.
