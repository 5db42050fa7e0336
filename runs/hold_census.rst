Hold census and hold-buffer recovery at the clock tree (release 1.1)
=====================================================================

Release 1.0 put 6,682 hold buffers into the block in the tree stage's hold
session at FF and 146 more in the repair rounds on the routed database. This
record sorts the endpoints that the tree stage's repair had to lift, names
the cause of each class, and gives every attempt that was judged at the tree
stage, the failed ones included.

Census method
-------------

``make hold-census`` runs scripts/hold_census.tcl on the tree stage's
database before the scan reorder (4_1_tree.odb) and after it (4_1_scan.odb,
the input of the repair sessions). It loads the fast corner alone, estimates
wires from placement with the clock on M5 as flow/repair.tcl does, and lists
every endpoint whose hold slack is below the repair's aim: flow/repair.tcl
repairs with ``-hold_margin 8``, so every endpoint below +8 ps, where the
slack already carries the constraints' 8 ps hold uncertainty. Each endpoint
goes into one class:

- ``scan_same_leaf``, ``scan_across``: a flop's SI fed from a flop whose clock
  pin sits on the same leaf net, or on another leaf or gated branch;
- ``lockup``: a path into or out of a lockup latch;
- ``data_same_leaf``, ``data_across``: the same for D pins;
- ``sram``: an SRAM input pin;
- ``input_port``: a path that starts at an input port;
- ``other``: anything else.

The table gives for each class the count, the endpoints below 0 ps and those
between 0 ps and the aim, the worst slack, the total of the negative slacks
(``tns_ps``), the total shortfall against the aim (``short_ps``), and for the
median path by slack its clock skew (capture minus launch clock arrival) and
its data delay (data arrival minus launch clock arrival). The script refuses
a database with no clock tree; ``make hold-census-case`` runs it on the
stitched database and passes only when it does (run at commit ec8885a:
``hold census refused the database without a clock tree, as it must``).

Before: the tree of 1.0
-----------------------

The tree stage and every stage before it are unchanged from 1.0, and the
census on build/flow/4_1_tree.odb at commit ec8885a
(runs/excerpts/hold_census_before.txt) gives the figures that the same
script gave on 1.0's own tree-stage database in an earlier session: 5,080
endpoints and -27,961.4 ps.

.. code-block:: text

   class             count below0  0_to_aim  worst_ps    tns_ps   short_ps  skew_ps  data_ps
   scan_same_leaf        0      0         0         -         -          -        -        -
   scan_across        3406   1476      1930     -29.9  -15921.6   -32310.2      5.2     42.7
   lockup                0      0         0         -         -          -        -        -
   data_same_leaf        0      0         0         -         -          -        -        -
   data_across         979    538       441      -9.7   -2243.2    -7981.3      3.7     44.2
   sram                302    176       126     -31.3   -2023.5    -3940.1        -     73.0
   input_port          393    391         2     -37.3   -7773.1   -10909.5      1.0     27.6
   other                 0      0         0         -         -          -        -        -
   all                5080   2581      2499            -27961.4   -55141.1

Causes, read from the CSV of every endpoint and from paths reported on 1.0's
tree-stage database in the earlier session:

- **No class within a leaf misses.** All 6,020 SI steps between flops of one
  leaf passed the aim (the worst at +13.7 ps). A path between two leaves
  carries the constraints' 5% early and late derates on both clock branches
  below their last common net, where the pessimism removal stops. The gated
  branches' feeds tap the root net, so a gated and an ungated leaf share only
  the root's first wire, and such a pair carries about 20 ps of derate
  pessimism at FF whatever the real skew is.
- **scan_across** (3,406): the chains were stitched on the placed database
  before the tree, by location only, so 8,172 of their steps crossed leaves
  (median slack +11 ps, one in ten below -9.3 ps). This is the largest class
  and the one that the layout decides.
- **data_across** (979): 851 of them launch on a gated leaf and capture on an
  ungated one, most from ``u_tracker.g_mapping`` into the banks'
  ``slot_copy`` registers: short paths between branches that part at the
  root.
- **sram** (302): the SRAM models demand 50 ps of hold at every corner, since
  their views are typical-only; the median path brings 73 ps of data delay
  against it plus the uncertainty and the derated clock pins.
- **input_port** (393): the constraints time each input from the mean clock
  arrival of the registers that it feeds. That reference path takes the early
  derate with no pessimism removal against the capture clock's late derate,
  about 23 ps at FF, on top of the 8 ps uncertainty, while most port paths
  are one or two gates long (median data delay 27.6 ps). This is the
  sign-off constraints' method, kept as it is.

The 6,682 hold buffers of 1.0's tree stage, each traced forward to the
endpoint that it serves on 1.0's 4_3_hold_fast.odb in the earlier session:
scan inputs 4,351 (54 of them on SI pins whose class the trace could not
settle), input ports 914, data across branches 875, SRAM inputs 542.

Attempts, judged at the tree stage
----------------------------------

Each attempt started from 1.0's tree-stage database and was judged by the
census and, for the chosen one, by the hold session's buffer count and the
setup slack at SS after the repair sessions. Build folders were under
build/try and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Attempt
     - Figures
     - Outcome
   * - A1: reorder each run between lockups, leaves taken in the order of
       their first flop in the stitched chain, flops of a leaf by nearest
       neighbour
     - steps between leaves 8,172 -> 2,234, SI wire 29.4k -> 42.5k um;
       census 2,262 endpoints (scan 840, data 742, SRAM 287, input 393),
       -15.3 ns
     - worked; superseded by A3, which removes more cross-branch steps
   * - B1: input ports captured by registers on clock feeds that land early,
       so that the port paths gain the lead that the reference path takes
       from them (a change to flow/cts.tcl, not kept)
     - lead only 25 ps at SS and about 13 ps at FF, 295 registers on 27
       feeds; feed landing errors after legalization -42 to +21 ps at SS and
       -10 to +12 ps at FF; setup before repair -37.9 ps (1.0: -16.3), total
       -147 ns (1.0: -39.6); census input_port 393 -> 381 (-7.77 -> -7.1 ns),
       data_across 979 -> 1,011
     - rejected: it gains twelve endpoints for a setup loss that the repair
       would have to buy back, and the lead must stay inside the 55.55 ps
       port-skew limit
   * - A3: as A1, but the next leaf is the one among the next 12 in stitch
       order whose clock path parts latest from the current leaf's
       (flow/scan_reorder.tcl)
     - steps between leaves 8,172 -> 2,235, SI wire 29.5k -> 53.2k um, 112
       hop buffers added and 8 removed; census 1,850 endpoints (scan 470,
       data 700, SRAM 287, input 393), -11.65 ns
     - chosen
   * - A3 with a window of 6 and of 24 leaves
     - 6: scan 554, SI wire 49.0k um, 76 hops; 24: scan 355, 60.1k um, 172
       hops
     - 12 kept: 24 buys 115 endpoints with 7k um more SI wire and 60 more
       hop buffers
   * - A3 through the repair sessions
     - the hold session at FF found 1,913 endpoints and inserted 2,559 hold
       buffers (1.0: 6,682)
     - routed as release 1.1

After: the reordered chains
---------------------------

The census on build/flow/4_1_scan.odb at commit ec8885a
(runs/excerpts/hold_census_after.txt), the database that the repair sessions
start from:

.. code-block:: text

   class             count below0  0_to_aim  worst_ps    tns_ps   short_ps  skew_ps  data_ps
   scan_same_leaf        0      0         0         -         -          -        -        -
   scan_across         470     89       381     -23.5    -857.5    -2472.7      0.9     30.4
   lockup                0      0         0         -         -          -        -        -
   data_same_leaf        0      0         0         -         -          -        -        -
   data_across         700    304       396      -9.5    -905.2    -4968.3      8.0     49.7
   sram                287    173       114     -32.6   -1895.3    -3746.4        -     79.2
   input_port          393    391         2     -36.9   -7997.0   -11135.2      0.6     26.3
   other                 0      0         0         -         -          -        -        -
   all                1850    957       893            -11654.9   -22322.6

The reorder changes the SI nets and, through legalization around the 112
new hop buffers, a few cell places. Each flop's QN drives its data fanout as
well as the next SI, so a longer SI wire also slows the QN edge into the
data paths; that is the likely reason why data_across fell from 979 to 700
(not traced path by path).

Hold buffers by class
---------------------

``make hold-buffers`` (scripts/hold_buffer_classes.tcl) traces every hold
buffer forward through buffers and gates to the first SRAM or register pin
and back to its source, and counts it in the census's classes; it fails on
a database with no hold buffer (``make hold-buffers-case``, run at this
commit: ``hold buffer classes refused the database without hold buffers, as
it must``). 1.0's count comes from 1.0's repair sessions (setup at SS, hold
at FF) rerun on the unreordered tree database of the build of ec8885a, which
inserted 6,682 hold buffers as 1.0's did; 1.1's from the first ``make
signoff`` build of 1.1 (runs/release_1_1_first.rst)::

    class             1.0 tree   1.1 tree (4_cts)   1.1 final (6_final)
    scan_across          4,906        571                 586
    data_across            407        635                 645
    sram                   550        538                 545
    input_port             824        820                 822
    scan_same_leaf           0          0                   1
    all                  6,687      2,564               2,599

The totals include the 5 buffers on the reset synchronizers' inputs. The
classes that keep buffers and their causes:

- input_port (820): the constraints' port budgets count from the registers'
  mean clock arrival; the reference path's early derate without pessimism
  removal and the 8 ps uncertainty leave one- and two-gate port paths short
  at FF. Attempt B1 (above) was the try at it; a further one would change
  the constraints' method, which the port-skew limit and the sign-off's
  at_mean_arrival fix.
- data_across (635): short paths between gated and ungated branches, mostly
  the tracker's mapping registers into the banks' slot copies; the feeds of
  the gated branches tap the root net, so the two branches share almost no
  clock path.
- sram (538): the SRAM models' 50 ps hold requirement at every corner.
- scan_across (571): the steps between leaves that remain inside a run
  (2,235 of them), where a run's flops span more leaves than can be walked
  without crossing.

The repair margin
-----------------

What extraction moves hold by at FF was measured on the first build of 1.1
(the 1.0 databases did not survive the machine's replacement): the hold
slack of every endpoint on the tree stage's repaired database with placement
estimates (4_cts.odb, scripts/hold_shift.tcl) against the final database with
its extracted SPEF, leaving out the 16 endpoints whose fan-in the repair
rounds changed (runs/excerpts/hold_shift_ff.txt, scripts/hold_shift.py). Over
the 19,725 endpoints below +30 ps on estimates, extracted minus estimated
slack is +0.1 ps at the median, -3.8 ps at the 5th percentile, -7.7 ps at
the 1st and -15.1 ps at the worst; SI pins move least (1st percentile -3.3
ps), D pins more (-8.9) and SRAM inputs most (-11.5). Both clock arrivals
fall by about 9 to 10 ps with extracted wires, and their difference is what
moves hold.

The script's sweep replays the tree stage's repair at other margins with the
measured change per endpoint: at 8 ps no endpoint ends below 0 ps (worst
+0.8 ps, the sign-off's +0.757 ps at FF), at 6 ps one does (-1.2 ps) and 17
below +5 ps, at 4 ps one and 43, at 0 ps 24 and 270. The margin of the tree
stage stays at 8 ps: it is the smallest that leaves the repair rounds on the
routed database nothing below 0 ps, and every 2 ps less adds endpoints that
the rounds would then repair on extracted wires, each with a routing
change. The rounds keep 5 ps, which covered every miss they met (32 buffers
in the fast round).

Not done: a slower delay cell for the input ports and SRAM inputs was not
tried; the kit's dedicated hold cells are the HB*xp67 cells, which the
project's ban on ``*xp*`` cells keeps out.
