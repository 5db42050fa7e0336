Mutant draws and the testbench race at draw 11
==============================================

Release 1.0 was judged by the sign-off mutant check at its default draw
only. Run at other draws of the same command on the same files, it gave::

    signoff run signoff/amiens_rmu.toml --only mutants --seed 5    FAIL, 23 of 30 caught over all modules (bar 26)
    signoff run signoff/amiens_rmu.toml --only mutants --seed 23   pass, 27 of 30 and 15 of 20
    signoff run signoff/amiens_rmu.toml --only mutants --seed 11   ERROR before any mutant was on

The error at draw 11
--------------------

With no mutant on, every run failed on the instrumented netlist, for
example::

    test=workload: ERROR at cycle 287 (319000): l2 readys (rd 0 wr 0) not high at 287, L2_RESUME taken at 283, ce_cmd_ready at 273

We rebuilt the bench against the instrumented netlists of draws 0 and 11
(the command's own build line, with our bench) and printed, at every
``axil_aclk`` edge, whether the ``clk`` monitor had already run in that time
step. At the default draw it had, at each of the first 399 edges. At draw 11
it had not, at all 136 edges before the failure. The bench counted core
edges only in its ``clk`` monitor, so at draw 11 the ``axil_aclk`` monitor
recorded the ``L2_RESUME`` write at edge 283. A trace of the AXI4-Lite write
handshake, the L2 readys and ``ce_cmd_ready`` at every ``clk`` edge from 266
to the failure was the same in both netlists: the write was taken at the
``axil_clk`` edge 284, and the readys were first seen high at 288, which is
284 + ``RESUME_CYCLES`` + 1 as the interface states. In the RTL the resume
toggle changes at 284, ``l2_open`` is set at 285 (``STATUS[2]``), and the
readys load at 287, each capture at the other clock's next edge as static
timing has it. So the fault was in the bench, not in the RTL or in how the
simulator runs its crossings.

The bench now counts the edge in whichever monitor runs first, the ``clk``
monitor treats a resume as taken from the next edge on, the interrupt check
takes core activity from the last falling edge, the AXI4-Lite master draws
from a random stream of its own, and the reset tasks draw their offsets
before they wait for an edge (commit e7fcd96). All twelve runs then passed on
the RTL and on both instrumented netlists, and the traces of every port,
inputs and outputs, at every ``clk`` edge were identical in all three, run
by run (7,459 to 89,957 edges a run). The bench change moved its random
stimulus, so the same draws were judged again before any new test:


.. list-table:: Mutants caught, over all modules (bar 26 of 30) and in control logic (bar 14 of 20)
   :header-rows: 1

   * - Draw
     - 1.0 bench (8db452e)
     - race fixed (e7fcd96)
     - new tests (feb0a62)
   * - default
     - 29 and 19, pass
     - 29 and 19, pass
     - 29 and 19, pass
   * - 5
     - 23 and 17, FAIL
     - 24 and 17, FAIL
     - 27 and 17, pass
   * - 11
     - ERROR, none judged
     - 24 and 18, FAIL
     - 29 and 18, pass
   * - 23
     - 27 and 15, pass
     - 26 and 15, pass
     - 29 and 18, pass

Each column is ``signoff run signoff/amiens_rmu.toml --only mutants
[--seed N]`` on that commit's files. At draw 23 the race fix lost one catch
(``u_bank0.slot_copy[381]`` inverted), which the old bench's random stimulus
had reached by chance.

New tests
---------

Every survivor of the four draws was read against the interface
specification. Where the specification fixes what it changes at the ports, a
test was written, and it was seen to fail with the mutant on and to pass with
none, on the draw's instrumented netlist. The new tests and the runs that
hold them:

.. list-table::
   :header-rows: 1

   * - Test, run
     - What it checks
   * - ``hot_pairs``, in ``review_stalled_lane``
     - two reports at one edge (bank 0's first, bank 1's dropped with one
       place left), and a full queue with its tail at every entry, popped in
       arrival order with ``HOT_HEAD`` before each pop
   * - ``counter_sweep``, in ``review_stalled_lane``
     - after a boundary and the sweep, every counter of both banks and both
       kinds read back with ``COUNTER_QUERY`` (4,096 queries)
   * - ``counter_way_address``, in ``review_reset_fill``
     - every way of a set and of its eight neighbours at one index bit, in
       both banks, with exact counts for every page
   * - ``tracker_slots``, in ``review_post_race``
     - a move in every slot in two rounds, with complemented frames,
       ``GRANT_DELAY`` and ``COMMIT_CYCLES`` exact, a read waiting at the old
       frame before a line request, hits to another page during a held write,
       and twelve commits back to back
   * - ``tracker_full_lanes``, in ``review_commit_order``
     - a post with every egress lane full, for every slot and lane
   * - ``fill_reset_ids``, in ``review_reset_fill``
     - every fill id outstanding at a core reset, all sixteen late responses
       dropped and counted
   * - ``queue_reset_burst``, in ``review_reset_move``
     - core resets with the bank queues full, register resets under traffic,
       and the first transfer after each at exactly R5 or B5

``GRANT_DELAY``, ``COMMIT_CYCLES``, R5 and B5 had no exact check before.
``queue_reset_burst`` caught no drawn mutant, but in a scratch copy of the
RTL it failed with the queues' count left out of reset (``requests still
outstanding after 5000 cycles``) and with ``fill_rsp_ready`` taken from the
later reset stage (``first fill response after the core reset taken at 752,
expected R5 = 751``), both of which every earlier run passed.

What answered each survivor
---------------------------

Survivors of the four draws at the 1.0 bench or after the race fix, and what
answers each now. "Stays" gives the reason no port test can catch it.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Draw
     - Mutant
     - Answer
   * - 0, 31
     - ``u_hot_queue.head[4]`` inverted
     - Stays. The head is wrong only on every other ``clk`` cycle, and the
       register block reads it at ``axil_clk`` edges, whose phase the core
       reset fixes for the queue and the divider alike. All twelve runs pass
       with this change made in a copy of the RTL.
   * - 0, 93
     - ``install_set_busy`` of bank 1 stuck
     - Stays. A bank 1 install waits one Issue slot behind any install or
       update. The interface gives an exact latency only for an uncontended
       hit, counts installs as contention, and states no time from fill
       response to install.
   * - 5, 9
     - clock of fill entry 10's page gate inverted
     - Stays. The register loads the same page half a cycle early, which
       matters only when the entry is freed and reused at one edge, and then
       moves a commit done by a cycle where the interface gives conditions
       and no cycle.
   * - 5, 10
     - bank 1 write counter word bit 58 stuck at 1
     - ``counter_way_address``: ``write counter of page 2ba162fb is 13,
       expected 5``
   * - 5, 13 and 11, 98
     - update queue place shift and reset
     - Stays. The tracker sends a bank one in-place update at a time, so
       the two-place update queue never holds two entries and these bits are
       never used (listed in the README as redundant logic).
   * - 5, 14
     - ``test_mode`` branch of the core reset synchronizer
     - Stays. It acts only with ``test_mode`` high, which the interface
       gives only as 0 in functional mode; every reset timing is stated for
       functional mode.
   * - 5, 18
     - ``update_busy`` clearing stuck
     - ``tracker_slots``: ``no copy-engine response to commit of slot 1, one
       of twelve back to back after 8000 cycles``
   * - 5, 23
     - fill table entry 4 out of reset as requested
     - ``fill_reset_ids``: ``FILL_DROPPED after sixteen responses from
       before the core reset (register 02c) reads 0000000f, expected
       00000010``
   * - 5, 25
     - bank 0 slot copy bit stuck
     - caught at the race fix by ``migration``
   * - 5, 92
     - ``choose_head`` stuck in bank 0's counter issue
     - Stays. It reads the read-counter macro in cycles whose data nothing
       uses.
   * - 5, 103 and 104
     - sweep address stepping
     - Stays. A stale counter word reads as zero whether or not the sweep
       has written it, so a skipped or reordered word still counts from
       zero. ``counter_sweep`` passes with each.
   * - 11, 4
     - slot 11's update-sent flag
     - ``tracker_slots``: ``commit done of slot 11 presented 14 cycles after
       the commit ... expected 13``
   * - 11, 8
     - bank 1 counter write data bit 20
     - ``counter_sweep``: ``write counter of bank 1 set 0 way 2 reads 16
       after the boundary, expected 0``
   * - 11, 14
     - address bit 1 of bank 1 way 2's macro stuck at 0
     - ``counter_way_address``: ``page b9da1fcf fetched again although its
       set never held more than four pages``
   * - 11, 17
     - write flag of the write channel's hashed register
     - Stays. Its input is the constant 1, so the stuck value is the only
       value it takes.
   * - 11, 22
     - slot 10's new frame bit 17 stuck at 1
     - ``tracker_slots``: a read of page 67e2feb1 left with frame 471798
       where 451798 was due
   * - 11, 25 and 23, 102
     - a bit of a slot's post snapshot of lane 3
     - ``tracker_full_lanes``: ``line 511 of slot 5 granted while 4 of the
       reads waiting in lane 3 at the post still wait`` (slot 7 for 102)
   * - 11, 92
     - bank field of the counter query to bank 0
     - Stays. Bank 0's request is valid only when the query's bank bit is
       0, which loads this field at the same edge.
   * - 23, 1, 95 and 104
     - hot-queue entry selection for two reports at one edge
     - ``hot_pairs``: ``HOT_HEAD reads 8000001f, expected c000001f`` (1),
       ``HOT_HEAD reads c000001f, expected 8000001f`` (95), ``HOT_POP
       returned page 00000000`` (104)
   * - 23, 7
     - slot 4's hold bit in bank 0
     - ``tracker_slots``: a write to the progress line not accepted 61
       cycles after admission
   * - 23, 26
     - slot 3's hold in bank 0's replay buffer
     - ``tracker_slots``: ``hits to page 4b808288 took up to 9 cycles while
       slot 3 holds a write to line 510, expected 7``
   * - 23, 29
     - fill request priority between banks
     - Stays. It changes only which bank's waiting fill request goes first,
       an order the interface leaves free.
   * - 23, 107
     - install queue head set loaded only when empty
     - Stays. The head set is read only while the queue holds an entry, and
       the next push writes it.
   * - 23, 108 (109 in the last run)
     - bank 0 replay ``older_same_page`` reset
     - Stays. The bits are read only while their entry is valid, and the
       allocation that makes it valid writes them at the same edge.

The draw's proofs run under a time limit, and under load one control mutant
of draw 23 came out differently between runs (``rmu_tracker.sv:751``, slot
7's phase, took place 108 once). ``tracker_slots`` catches it too.

Draws not used in writing the tests
-----------------------------------

Once the tests above were final (commit feb0a62), two draws were picked with
``shuf -i 1-1000 -n 2``, which gave 532 and 638, and judged::

    signoff run signoff/amiens_rmu.toml --only mutants --seed 532    FAIL, 25 of 30 (bar 26) and 16 of 20
    signoff run signoff/amiens_rmu.toml --only mutants --seed 638    pass, 27 of 30 and 17 of 20

Draw 532's survivors were the reset synchronizer's test-mode branch (8), the
copy-engine port's credit check (12), bank 0's replay age matrix at reset
(20), bank 0's ``init_done`` in the ingress (22), slot 10's phase in the
grant (29), the tracker's response credit return (95), the replay buffer's
``older_same_page`` reset (100), bank 1's write-keeps choice (105) and a
sweep address bit (108). Draw 638's were the update queue's count bit 1 (14),
a reset constant of bank 1's counter write-back address (21), a constant of
bank 1's install queue sets (23), two more of the update queue (93, 98), and
a bit of the tracker's post delay in the snapshot load (99).

These two results stand as the measure of the bench at feb0a62 on draws that
it was not written against. Their survivors were then read in the same way
as the others, and four more tests were added (commit 91efe61):

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Draw
     - Mutant
     - Answer
   * - 532, 12
     - copy-engine port's response credit check stuck
     - ``slot_response_backlog`` (in ``ce_errors``): twelve commands with
       ``ce_rsp_ready`` low, each taken one answered in order; ``no
       copy-engine response to command 5 of 12 offered with ce_rsp_ready
       low after 200 cycles``
   * - 532, 29
     - slot 10's phase stuck in the grant
     - ``slot_older_phases`` (in ``review_commit_order``): older requests
       in both phases; ``line 509 of slot 10 granted while a read sent to
       the old frame before the line request waits in lane 0``
   * - 638, 99
     - a bit of the post delay in slot 7's snapshot load
     - ``slot_lane_traffic`` (in ``review_commit_order``): the grant exactly
       ``GRANT_DELAY`` after the request with other pages' reads waiting;
       ``line 511 of slot 7 not granted 19 cycles after its line request``
   * - 532, 105
     - bank 1's write-keeps choice stuck
     - ``bank_commit_count`` (in ``miss_fill``): bank 1's counts around an
       in-place update; ``write counter of page 4792ba94 is 39, expected
       40``
   * - 532, 8
     - ``test_mode`` branch of the reset synchronizer
     - Stays, as draw 5's 14.
   * - 532, 20
     - bank 0's replay age column written in every cycle
     - Stays. An empty entry's column is written again at allocation, and
       with the buffer full the change only takes the oldest mark from entry
       0 when entry 0 is the oldest, where the selection falls back to entry
       0 anyway.
   * - 532, 22
     - bank 0's ``init_done`` stuck at 1 in the ingress
     - Stays. Both banks leave the same reset and clear their sets on the
       same cycles, so the two ``init_done`` bits are equal in every cycle.
   * - 532, 95
     - the tracker's response credit bypass
     - Stays. It delays a response by a cycle only when all four response
       places are in use, so another response is always ahead of it, and the
       interface gives the response figures only with none waiting.
   * - 532, 100
     - bank 0 replay ``older_same_page`` reset
     - Stays, as draw 23's 108.
   * - 532, 108
     - a sweep address bit
     - Stays, as draw 5's 103 and 104.
   * - 638, 14, 93 and 98
     - update queue count and places
     - Stays, as draw 5's 13 (the second place is never used).
   * - 638, 21
     - reset value of bank 1's counter write-back address
     - Stays. The address is read only with its valid bit, which is reset,
       and is loaded at the first edge after the reset.
   * - 638, 23
     - reset value of bank 1's install queue's second set
     - Stays. That set becomes the head only after a push has written it.

Every draw judged again at 91efe61
----------------------------------

.. list-table:: Mutants caught at 91efe61, over all modules (bar 26 of 30) and in control logic (bar 14 of 20)
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
     - Minutes
   * - default
     - 29
     - 19
     - 31; 93
     - 8
   * - 5
     - 27
     - 17
     - 9, 13, 14; 92, 103, 104
     - 9
   * - 11
     - 29
     - 18
     - 17; 92, 98
     - 10
   * - 23
     - 29
     - 18
     - 29; 107, 108
     - 10
   * - 532 (not used in writing the tests up to feb0a62)
     - 27 (25 at feb0a62)
     - 17 (16)
     - 8, 20, 22; 95, 101, 108
     - 11
   * - 638 (not used in writing the tests up to feb0a62)
     - 27 (27 at feb0a62)
     - 18 (17)
     - 14, 21, 23; 93, 98
     - 10

All six pass both bars. Every survivor left is one of those listed above
with its reason (draw 532's 101 is its 100 of the earlier run, renumbered
when a proof came out differently). The minutes are wall time at two cores a
run, six runs side by side.

Coverage stayed at release 1.0's figures: 99.867% of lines (1,498 of 1,500)
and 99.402% of branches (499 of 502), with the same points missed
(``HOT_DROPPED`` saturation and the two ``test_mode`` arms of the reset
synchronizer). The twelve runs took 10.9 s together on the RTL in the bench
check of the frozen block's sign-off run, against 7.1 s with the bench of
e7fcd96, and the longest run now has 115,802 cycles (89,956 before).

Not done: the bench was not judged at any draw other than these six, and the
reference model still queues two hot reports of one edge in egress-lane
order rather than bank 0 first, and records a copy-engine response when it
is first presented rather than when it is taken; the tests that depend on
either check the order or the taking themselves.

Every draw judged again on the 1.2 RTL
--------------------------------------

The RTL revision of release 1.2 (runs/rtl_revision_1_2.rst) removes the
logic that several of the survivors above showed to serve no function, and
gates the counters' Read-stage words. The six draws were judged again on its
RTL (de6194d) with the locked bench unchanged, one run at a time at four
cores::

    signoff run signoff/amiens_rmu.toml --only lock,design,bench,coverage,mutants --out build/signoff/test -j 4
    signoff run signoff/amiens_rmu.toml --only mutants --seed N --out build/signoff/mutants_N -j 4

.. list-table:: Mutants caught at de6194d with the locked bench, over all modules (bar 26 of 30) and in control logic (bar 14 of 20)
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
     - Minutes
   * - default
     - 29
     - 19
     - 29; 94
     - 4
   * - 5
     - 27
     - 17
     - 9, 11, 14; 92, 104, 105
     - 4
   * - 11
     - 30
     - 20
     - none
     - 4
   * - 23
     - 29
     - 18
     - 29; 98, 109
     - 4
   * - 532
     - 28
     - 18
     - 9, 20; 95, 108
     - 4
   * - 638
     - 28
     - 19
     - 14, 22; 109
     - 4

All six pass both bars. The survivors of the update queue, the write
channel's flag, the query's bank field, bank 0's ``init_done`` and the
resets of data words are gone with the logic they sat on. Several mutants
are numbered differently from the runs at 91efe61, because the draw follows
each expression's text and the candidates changed. Draw 11 now catches all
fifty, after two were set aside by rule and redrawn (one changes only a
counter macro's reads, the other only scan mode). Draw 532 proved the reset
term of a counter's new Read-stage clock gate to change nothing, as a
power-saving enable should.

Each survivor and its answer:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Draw
     - Mutant
     - Answer
   * - 0, 29
     - ``u_hot_queue.head[4]`` inverted
     - Stays, as 1.1's 0, 31.
   * - 0, 94
     - ``install_set_busy`` of bank 1 stuck
     - Stays, as 1.1's 0, 93.
   * - 5, 9
     - clock of fill entry 10's page gate inverted
     - Stays, as before.
   * - 5, 11
     - bank 0's write-counter sweep address bit 0 inverted
     - Stays, as 5, 103 and 104 (a stale word reads as zero whether or not
       the sweep has written it).
   * - 5, 14 and 532, 9
     - ``test_mode`` branch of the core reset synchronizer
     - Stays, as before.
   * - 5, 92
     - ``choose_head`` stuck at 1 in bank 0's counter issue
     - Stays. Its extra reads come in cycles whose word nothing uses; the
       RTL reads only for operations that use the word (DR-36).
   * - 5, 104 and 105, 532, 108
     - sweep address stepping
     - Stays, as before.
   * - 23, 29
     - fill request priority between banks
     - Stays, as before.
   * - 23, 98 and 638, 14
     - bank 0's install queue writes a place in cycles without a push (the
       first place at 23, the second at 638)
     - Stays. The fill unit keeps the last install on its wire between
       installs and only its valid bit falls, so a place written without a
       push either takes the install it already holds or is not in use.
   * - 23, 109
     - reset value of ``axil_irq`` inverted
     - New test ``amiens_rmu_irq_reset_tb``: ``axil_irq is 1 at axil_aclk
       edge 43 with IRQ_ENABLE at 0 (axil_aresetn 0)``. The interface has
       ``axil_irq`` low from A5 of a register reset, which the locked bench
       does not sample.
   * - 532, 20
     - bank 0's replay age column written in every cycle
     - Stays, as before.
   * - 532, 95
     - the tracker's response credit bypass
     - Stays, as before.
   * - 638, 22
     - reset value of bank 1's counter write-back address
     - Stays, as 1.1's 638, 21. The reset is kept at no cost (DR-37).
   * - 638, 109
     - bank 1's read counter counts writes as well
     - New test ``saturated_report``: ``HOT_HEAD reads c0000020 after 300
       reads and 300 writes ... expected four reports``. The extra count
       reports only while a write counter is saturated at a threshold of
       255 and the read counter beside it is not, a case that the interface
       lists and no locked test reaches.

The locked bench cannot gain tests, so the new ones are project tests in
tests/, run by the sign-off command as ``[[extra_bench]]`` runs
(amiens_rmu_irq_reset_tb, and amiens_rmu_counter_tb with ``install_pair``
and ``saturated_report``). Each passed on the RTL and failed with its mutant
made by hand in a scratch copy of it, with the messages above. They count for
coverage and mutants, but not at a release, where the locked bench alone
binds.

The first version of these tests (20388eb) was written from the survivors'
one-line descriptions and judged again at draw 638, where 14 and 109 still
survived. The run logs of the instrumented netlist showed what was drawn: 14
enables the write of the install queue's second place in every cycle, which
stays as above, and 109 lets bank 1's read counter count writes, which the
first ``saturated_report`` hid by saturating the read counters at the same
time. ``saturated_report`` now saturates the write counters first (86b7b4d).
``install_pair`` was written for a push that always lands in the first place,
which loses an install (``page 00040202: 0 of 1 requests left egress after 200
cycles`` with that change made by hand). That is not the drawn mutant, but
the test stays, because it is the only one that fills the install queue's
second place.

With the project tests (86b7b4d), the same commands gave:

.. list-table:: Mutants caught at 86b7b4d, locked bench and extra benches, over all modules (bar 26 of 30) and in control logic (bar 14 of 20)
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
     - Minutes
   * - default
     - 29
     - 19
     - 29; 94
     - 5
   * - 5
     - 27
     - 17
     - 9, 11, 14; 92, 104, 105
     - 5
   * - 11
     - 30
     - 20
     - none
     - 5
   * - 23
     - 29
     - 19
     - 29; 98
     - 5
   * - 532
     - 28
     - 18
     - 9, 20; 95, 108
     - 6
   * - 638
     - 28
     - 20
     - 14, 22
     - 4

Draw 638's 109 is caught by ``saturated_report``. At draw 23 the control
draw moved with the added runs: its 109 is now a mutant of bank 1's pending
counter query, which the locked ``workload`` run catches, so the
``axil_irq`` mutant is judged by the hand-made run above only. Every
survivor left is one answered above.

Every draw judged again on the 1.2.1 RTL
----------------------------------------

Release 1.2.1 changes the migration tracker (6bd564b) and adds the commit
hold bench as a third project test. The six draws were judged on its RTL and
tests (c654d91, whose RTL is 6bd564b's), each draw one run at three cores
with its own output folder, three or two side by side::

    signoff run signoff/amiens_rmu.toml --only mutants --seed N -j 3

The default draw is the one in the frozen run of the release build
(runs/release_1_2_1.rst).

.. list-table:: Mutants caught on the 1.2.1 RTL, locked bench and extra benches, over all modules (bar 26 of 30) and in control logic (bar 14 of 20)
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
     - Minutes
   * - default
     - 29
     - 19
     - 29; 94
     - in the frozen run
   * - 5
     - 27
     - 17
     - 9, 11, 14; 92, 104, 105
     - 7
   * - 11
     - 30
     - 19
     - none; 104
     - 8
   * - 23
     - 29
     - 19
     - 30; 98
     - 8
   * - 532
     - 28
     - 18
     - 9, 20; 95, 108
     - 8
   * - 638
     - 28
     - 20
     - 14, 21
     - 8

All six pass both bars. Mutants are numbered by the text of the whole RTL,
so the tracker's change moved some of them. Every survivor but one is a
mutant answered above: draw 23's 30 is the fill request priority (29 at
1.2), and draw 638's 21 is the reset value of bank 1's counter write-back
address (22 at 1.2). The new one is draw 11's control mutant 104:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Draw
     - Mutant
     - Answer
   * - 11, 104
     - ``fetch_valid`` of bank 0's read counter set in every cycle after
       reset (``issue_valid`` stuck at 1 in its logic)
     - Stays. It makes the counter's Read-stage clock gate load the word
       registers in every cycle and sets ``word_valid`` in every cycle. A
       counter's word is used only at a Steer edge with an increment or a
       clear, and only an operation whose counter read was issued two
       edges earlier gives one: an increment needs a request sent at Steer,
       which comes from the replay buffer or the queue, and a clear needs an
       install, and both read the counter at Issue. So the extra loads fall
       in cycles whose word nothing uses, as with draw 532's reset term of
       the same gate at 1.2. With ``fetch_valid`` set in every cycle in all
       four counters in a scratch copy of the RTL, all twelve locked runs
       and the three project tests passed.
