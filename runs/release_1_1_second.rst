Release 1.1, second build: the clock round and the slew repair at FF
====================================================================

The first ``make signoff`` of 1.1 (runs/release_1_1_first.rst) left two
layout items open besides the record. This build answers them in the fix
stage, which was rerun from that build's routed database (5_route.odb, equal
to what the committed flow builds, since nothing before the fix stage
changed), by ``make final`` in the same build folder, then
``signoff run signoff/amiens_rmu.toml -D flow=build/flow -j 4 --record``
beside ``make kit-update eco``, then the ECO's run with ``--record``. These
runs were started by hand, not by one ``make signoff`` from a clean
checkout.

Changes (flow/route_fix.tcl, Makefile):

- **Clock round** (``5_1_fix_clock:typical:clock``, frozen flow only, first
  of the rounds): at TT, the driver of every leaf of the tree builder whose
  register or latch clock pins exceed 54 ps of slew becomes the next larger
  buffer. The aim leaves room for the kit update's 10% more capacitance,
  which had taken one leaf from 57.4 to 60.5 ps. The round upsized one
  driver, ``clkbuf_3_0_0_u_tracker.g_mapping[4].mapping_clk``, from BUFx12
  to BUFx12f (the round saw 59.4 ps on its pins); the worst clock pin slew at
  TT in sign-off fell from 57.372 to 45.521 ps.
- **Slew repair in the fast hold round**: ``repair_design -slew_margin 20``
  at FF before the hold repair. It found 2 slew violations and repaired
  none (no buffer inserted or cell resized, 5_3_fix_hold_fast.log), and the
  ECO's fast round likewise found one and left 12 pins over. The net is a
  BUFx10 driving 54 pins whose slew at FF comes from the wire's resistance
  (the driver's own output slew is 11 ps), which the resizer's estimate for
  a net that it may rebuffer does not show. The item stays open: it needs a
  scripted split of that net's far loads on the routed database, or a
  placement that keeps the 54 loads together.

Frozen block::

    SIGNOFF FAIL amiens_rmu (not signed off): 27 passed; failed: record; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    OPEN  electrical   11 of 13 items passed
            fail slew/func/FF: 7 pins over; worst _107488_/C 0.3299 ns (at most 0.32)
    PASS  clocks       16 of 16 items passed
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row amiens_rmu:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared

The record check failed only on its pending row, which the new record made
needless; the row is removed with the new runs/signoff.csv. Figures: setup
at SS +25.0 ps, hold +16.6 ps at SS, +10.5 at TT and +0.8 at FF, 65,598
cells placed, cell area 10,385.8 um2, wire 524,592 um, power 101.9 mW with
1.652 mW of leakage, clock pin slew 45.5 ps at TT. The fast round inserted
35 hold buffers (the first build: 32).

Kit-update ECO (``make eco`` on this build, then its run with ``--record``)::

    SIGNOFF FAIL amiens_rmu_eco (not signed off): 27 passed; failed: clocks, record; open: electrical; not applicable: antenna, rebuilt, levels, faults
    FAIL  clocks       16 of 17 items passed
            fail pending/slew/*/TT: nothing fails under the pending row amiens_rmu_eco:clocks:slew/*/TT: remove the row
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row amiens_rmu_eco:record: remove the row

The clock pin slew at TT and the record now pass in the ECO, and their
pending rows are removed. What stays open in both configurations is the data
slew at FF on the one bank-0 net (signoff/pending). A ``make signoff`` from a
clean checkout of this commit has not been run.
