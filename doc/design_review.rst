Amiens-RMU design review
========================

The plan was reviewed before design work started, by reviewers who had not
written it and were given only the requirements and the plan. They worked
concrete cases through it and recomputed its budgets, and each finding below
came with a case that fails. The plan has been fixed for every one of them.
The last column names the testbench test, the flow run or the protocol model
run that shows the fix holds. Sign-off runs the bench in twelve runs, several
of which hold more than one test, and each test also runs alone with
``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With two places in each egress lane and the device unknown at Issue, a
       bank issues three requests in four cycles (1.5 a cycle for the
       block). Without a reservation at Issue, a request reaches a full lane
       that cannot stall and is lost.
     - serious
     - Four queue places behind the output register in every lane. Issue
       reserves a place in both lanes of its bank for the request and every
       one in flight.
     - ``+test=workload`` (2.0 requests a cycle on hits over both banks, all
       to one device) and ``+test=egress_stall`` (ready held low for hundreds of
       cycles and toggled, nothing lost or reordered)
   * - DR-2
     - A write steered to the old frame before a post is counted by no slot,
       so a line request right after the post is granted while the write
       still waits in a stalled lane. A write can also reach Steer with the
       slot view from before the phase flip and be counted after the grant.
     - serious
     - At a post the slot takes the occupancy of every egress lane into
       snapshot counts of its own and counts them down as those lanes accept.
       Every grant waits for them, and also a fixed number of cycles after
       its flip.
     - ``+test=migration`` (post while a write waits behind a stalled lane,
       line 0 requested at once, and writes around a line request), and the
       model runs M-1 to M-5
   * - DR-3
     - A read misses on a migrating page, the commit is acknowledged, the old
       frame is released, and the fill then installs the old mapping, so
       later hits go to the released frame.
     - serious
     - Installs pass the slot compare like requests and take a committing
       slot's new mapping. Commit done waits until the slot is free (counts
       zero, no fill for the page outstanding, no older lookup before Steer).
     - ``+test=migration`` (fill delayed across the commit, then hits that
       must go to the new frame), and M-7
   * - DR-4
     - A post into a slot still busy after its commit, a second slot for one
       page, or a commit while a line is granted leaves held writes that
       never replay, loses writes or fills the replay buffer.
     - serious
     - Commit done only when the slot is free. An error response with no
       state change for every protocol violation listed in the interface
       document.
     - ``+test=ce_errors`` (one case for each error, with traffic to other
       pages checked)
   * - DR-5
     - A counter word read before an epoch mark is written back after it,
       either clearing the stale flag with the last epoch's counts (a page
       reported hot after 49 accesses in the new epoch) or leaving counts
       stuck at zero in a busy bank.
     - serious
     - Each access carries the epoch of its read. The mark drops bypass
       values, and a stale word or a read from the previous epoch counts from
       zero and writes the whole word.
     - ``+test=epoch_hot`` (repeated hits to one counter word across a
       boundary, report exactly at the threshold count of the new epoch), and
       M-11 and M-12
   * - DR-6
     - With a two-stage synchronizer the registered ready is loaded from
       pre-reset state at the edge at which the core enters reset, so one
       transfer is taken and lost.
     - serious
     - Three-stage synchronizer. The readys reset from its last stage, the
       rest from a register behind it (changed from the second and third
       stage by DR-20).
     - bench assertion that no channel completes a transfer while the logic
       behind it is in reset, in ``+test=reset_core`` and
       ``+test=reset_axil`` (each reset alone, in mid-traffic)
   * - DR-7
     - A fill sent before a core reset is answered after the initialization
       sweep and matches by id a new fill for another page, which installs
       the wrong frame. A copy-engine command for a slot that the reset
       emptied acts on it.
     - serious
     - Fill responses echo the page and are dropped and counted unless id and
       page match an outstanding fill. Commands to free slots get an error.
     - ``+test=reset_core`` (fill answered late across a core reset, commands
       held at the port through it), ``+test=ce_errors`` (commands to free
       slots), and M-9
   * - DR-8
     - Four ways and two counter macros side by side, with three pin
       channels, need about 114 um a bank, and the row about 327 um against a
       316 um core, before halos.
     - serious
     - Counter macros stacked in one column, ways back to back, two channels
       a bank, which gives 95.2 um a bank and about 290 um for the row. It fits at 4:1
       and 53% for any standard-cell area above about 4,400 um2.
     - floorplan stage and the project's floorplan check, with the area margin
       recorded at RTL freeze
   * - DR-9
     - The plan counted five cycles of hit latency. With the carry to the
       bank queue it is seven to acceptance.
     - minor
     - Recounted, and the slot compare made local to each bank.
     - ``+test=workload`` (``FIGURE hit_latency_cycles``)
   * - DR-10
     - A hit that parks behind an older entry or a held write is counted at
       Steer and again when it replays.
     - minor
     - Only what Steer sends to egress is counted.
     - ``+test=migration`` (exact counter values read back after a copy with
       held writes, and parked hits counted once), and M-13
   * - DR-11
     - Gating a register by its load enable alone can drop a synchronous
       reset in cycles where the enable is low, so state survives reset.
     - minor
     - Clock gates written in the RTL through the wrapper, enabled by load
       enable or reset. Tool gating only where the equivalence check proves
       it.
     - equivalence check and four-state simulation after reset
   * - DR-12
     - At power-up the core leaves reset several cycles before the register
       reset reaches the registers, and reads unknown values.
     - minor
     - The core uses the reset values until the register domain reports its
       reset done, and after every core reset also until five ``axil_clk``
       edges have passed (DR-21).
     - four-state simulation after reset, and ``+test=reset_axil``
   * - DR-13
     - Hot-page reports from bank 0 to the east end (about 215 um), fills
       between the banks and the centre, and egress acceptances back to the
       tracker counts had no wire cycle.
     - minor
     - Each gets a register at both ends and a full cycle.
     - placed timing at the slow corner

The four-state simulation runs on the synthesized netlist (see DR-21). The
equivalence check comes with the first full pass and has not been run yet, so
the equivalence part of DR-11 is still uncovered. The remaining runs of the testbench cover the rest of the
interface rather than a single finding: ``+test=axil`` (register map, strobes,
side effects, interrupt), ``+test=miss_fill`` (misses, out-of-order fills,
dropped responses, replay order) and ``+test=random`` with several seeds
(mixed traffic, migrations and register accesses against the reference
model).

Protocol model findings
-----------------------

Two Murphi models, described in "Protocol models", checked the migration
protocol and the bank pipeline before the tracker's RTL was written. Each rule
was then taken out in turn, and each row below is the failing case the model
found without it. The fix is the rule as the interface states it.
``make model`` runs the full models, which end without error, and
``make model-counterexamples`` checks that every case in this table is still
found. The model run is named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - Without the post snapshot and the grant delay, a write to line 0 that
       waits in a lane from before the post, or that is steered with the view
       from before the flip, lands in the old frame after line 0 is granted.
     - serious
     - Both fixes of DR-2.
     - ``migration_dr2``, ``+test=migration``
   * - M-2
     - A write steered to the old frame before the post waits in a stalled
       lane. No slot counts it, so line 0 is granted at once and the write
       lands after the grant.
     - serious
     - Snapshot of all four lanes at the post, counted down as they accept.
       Every grant and commit done waits for it.
     - ``migration_no_snapshot``, ``+test=migration`` (post while a write
       waits behind a stalled lane)
   * - M-3
     - A write reaches Steer with the bank's view from before the flip and is
       counted in the older phase after the tracker has looked, so the grant
       comes before it lands.
     - serious
     - The grant waits until a request steered with the old view has been
       counted (``GRANT_DELAY``).
     - ``migration_no_grant_wait``, ``+test=migration`` (writes from six
       cycles before to six after a line request, lane stalled)
   * - M-4
     - With the grant three edges after the flip at the slot register, the
       count of a write steered in the cycle ending one edge after the flip
       arrives one cycle late, and the copy reads the line before the write
       lands.
     - serious
     - Grant no earlier than four edges after the flip at the slot register,
       which is 9 cycles from the line request at the ports.
     - ``bank_pipeline_grant_delay_2``, ``+test=migration`` (as M-3)
   * - M-5
     - With the snapshot loaded four edges after the post, a request that
       compared at Read just before the bank copy showed the slot enters its
       lane uncounted. Commit done comes while it waits, and it reaches the
       released frame (a write would land after its line is copied).
     - serious
     - Snapshot loaded five edges after the post, from the lane occupancy,
       counting only later acceptances.
     - ``bank_pipeline_snapshot_delay_4``, ``+test=migration`` (a third
       request at offsets around the post, two waiting in the stalled lane)
   * - M-6
     - A read misses just before the bank copy shows a post and parks. The
       next read of the page compares one cycle later, matches the slot and
       leaves for the old frame ahead of it.
     - serious
     - A request also parks behind an older request of its page that parks
       one stage ahead of it. The same compare keeps a second fill for the
       page from being sent.
     - ``bank_pipeline_no_replay_bypass``, ``+test=migration`` (two reads at
       offsets from four cycles before to one after the post, in arrival
       order)
   * - M-7
     - A fill sent before the post returns with the old mapping after the
       update found no entry, installs the old frame, and later requests go
       to the released frame.
     - serious
     - The fix of DR-3.
     - ``migration_no_install_compare``, ``+test=migration`` (fill held
       across the commit)
   * - M-8
     - A lookup that read the cache just before the in-place update reaches
       Steer after the slot is freed and uses the old frame.
     - serious
     - Commit done only after every lookup that read the set before the
       update's way write has passed Steer while the bank copy still shows
       the slot. The slot is freed two edges after its commit done is
       presented, so the wire cycles leave at least six cycles of margin,
       and more while the commit done waits at the port.
     - ``migration_no_update_drain``, ``+test=migration`` (reads on the
       cycles around every commit)
   * - M-9
     - A fill sent before a core reset is answered after it and matches by id
       a new fill for another page, which is installed with the wrong frame.
     - serious
     - The fix of DR-7.
     - ``migration_no_fill_page_check``, ``+test=reset_core``
   * - M-10
     - A fill for page A is outstanding at a core reset. After it, A moves and
       commits, a new miss on A gets the same id, and the responder answers
       the old request with the mapping it read before the reset. Id and page
       match, so the released frame is installed.
     - serious
     - Nothing in the response tells the two fills apart, so the block keeps
       the L2 channels closed after a core reset until software writes
       ``L2_RESUME``, and the fill responder must drop its requests from
       before the reset by then (DR-19).
     - ``migration_stale_fill``, and ``review_reset_fill`` for the closed
       channels
   * - M-11
     - An access reads its counter word before the epoch mark and writes it
       back after, adding the old epoch's count.
     - serious
     - The fix of DR-5. An access counts from zero when the epoch of its read
       differs at Steer.
     - ``bank_pipeline_no_epoch_check``, ``+test=epoch_hot`` (``EPOCH_NOW``
       at nine offsets inside a stream of hits)
   * - M-12
     - A write-back and the epoch mark fall on one edge. The write clears the
       stale flag and the old epoch's count survives.
     - serious
     - The mark wins over a write-back at the same edge.
     - ``bank_pipeline_write_beats_mark``, ``+test=epoch_hot`` (as M-11)
   * - M-13
     - A hit that parks behind an older miss is counted at Steer and again
       when it replays.
     - minor
     - The fix of DR-10. A request is counted once, when Steer sends it to
       egress with a cache entry.
     - ``bank_pipeline_count_parked``, ``+test=migration`` (parked hits
       counted once)

Second review
-------------

The plan was reviewed a second time, in the same way, once the design was in
place. The rows below are the cases that hold against the plan as written. The
first two were already handled by the design, which departs from the plan's
text there, and the others changed the design or the interface. Each row names
the testbench run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - The plan puts the lane counts taken at a post into the slot's older
       phase. The request for line 0 flips the phase, so those counts land in
       the current phase, and the grant waits only for the other one, which is
       zero. A write to line 0 that waits in a stalled lane from before the
       post is still queued when line 0 is granted.
     - serious
     - The design keeps the post counts apart from the phase counters, one
       per egress lane, and every grant and commit done of the slot waits
       until all four have counted down to zero.
     - ``review_stalled_lane``
   * - DR-15
     - The bank copy of the slots follows the slot registers one edge later.
       A write to line 0 that is at Read in that cycle is compared with an
       empty slot, leaves Steer two edges after the post and enters its lane
       one edge after that, so a lane count taken at the post misses it and
       the grant can come before it reaches the old frame.
     - serious
     - The lane counts are loaded five edges after the post, when they
       include every request that passed Steer without the slot, and only
       later acceptances count them down (as M-5).
     - ``review_post_race``
   * - DR-16
     - A page that is not cached is committed, its slot is freed two edges
       after its commit done is presented, and the copy engine then updates
       the table behind the fill port. A request that misses after the slot
       is freed and before that update is answered with the old frame,
       nothing is left to correct it, and the released frame stays cached.
     - serious
     - The interface requires the copy engine to give the fill responder the
       new mapping before it sends the commit, so every fill sent after
       commit done gets the new frame. The testbench's copy engine keeps this
       order and asserts it at every commit.
     - ``review_commit_order``
   * - DR-17
     - A fill installs a new page into a way whose counters hold the counts
       of the page it replaces, while a count for the old page is still in
       the counter pipeline. The plan does not say that an install clears the
       counters, so the new page starts from the old page's count and is
       reported hot early.
     - minor
     - An install starts the entry's read and write counters from zero. It
       reads both counter words like a request, takes a count in flight from
       the bypass and writes the entry's lanes back as zero. A request that
       read the old way before the install's way write parks and is not
       counted.
     - ``review_install_counts``
   * - DR-18
     - The core is reset during a move, after writes to lines already copied
       have completed in the new frame. After the reset every slot is free and
       the cache is empty, so the next request to the page misses, the fill
       returns the old mapping, and reads of those lines return stale data.
     - serious
     - The L2 channels stay closed after every core reset until software
       writes ``L2_RESUME``. Before that the copy engine posts each
       unfinished move again with its progress as the post's line, and
       finishes a move whose lines were all done by giving the fill
       responder the new mapping.
     - ``review_reset_move``
   * - DR-19
     - A fill sent before a core reset is answered after it and matches by id
       and page a new fill for the same page, after the page has moved, so
       the released frame is installed (M-10).
     - serious
     - While the channels are closed no request can miss, so no fill is
       outstanding and a stale response is dropped. The fill responder must
       be reset, or drop its requests from before the reset, before software
       writes ``L2_RESUME``.
     - ``review_reset_fill``

Found by sign-off and simulation
--------------------------------

Two faults were found later, one by the sign-off crossings check and one by
the four-state simulation of the synthesized netlist. Both changed the design
and the reset edges in the interface document.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - The second stage of each reset synchronizer fed the third stage and
       also the ready registers' reset (``u_core_reset.stage[1]`` fed
       ``fill_rsp_ready``, ``port_ready[0]`` and three more). A stage other
       than the last must feed only the next flip-flop, because a late
       resolution there can reach several registers differently. The
       crossings check failed both synchronizers.
     - minor
     - Three synchronizer stages, with the readys reset from the last one,
       and a separate delay register behind it for the rest of the logic. A
       ready still falls one cycle before the logic behind it is reset. Every
       reset edge in the interface moves one edge later.
     - sign-off crossings check, and ``+test=reset_core`` and
       ``+test=reset_axil`` against the new edges
   * - DR-21
     - At power-up ``axil_clk`` gives no edge during the core reset, so the
       register domain, ``regs_ready`` included, is unknown from R5, when the
       core leaves reset, until the register reset reaches it at R14. The
       core used ``regs_ready`` to qualify counter queries, epochs, pops and
       the L2 resume, so a random bit could start one of them. In the
       four-state simulation ``l2_rd_ready``, the egress valids and
       ``fill_req_valid`` were unknown from cycle 277 on.
     - serious
     - A core counter, cleared by the core reset, makes the core ignore the
       register domain until the fifth ``axil_clk`` edge after every core
       reset, when the register synchronizer and ``regs_ready`` are known at
       power-up. The core's copies of the toggles follow them in every cycle,
       so neither reset alone makes a pulse. Event writes taken at the first
       four ``axil_clk`` edges after a core reset are ignored.
     - four-state simulation (fails before the fix, passes after), and
       ``+test=reset_core`` and ``+test=reset_axil``

Found in layout closure
-----------------------

Three faults that the plan allowed were found while the frozen design was
closed. None changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - Yosys's ``opt_mem_widen`` joined 13 two-entry arrays into one wider
       word, and the rtl check then found ``l2_rd_ready``, ``l2_wr_ready``,
       4,747 registers and 122 SRAM inputs of bank 1 different from the RTL.
     - serious
     - Synthesis maps unpacked arrays to registers before its coarse passes
       (``proc; memory_collect; memory_map``) and keeps flip-flop names.
     - sign-off rtl check on the synthesized and stitched databases
       (runs/closure_rtl.rst); on a routed one in the next full run
   * - DR-23
     - The clock-tree stage landed each gated branch's feed on the register
       tree's mean at the slow corner only. A feed that drives a long wire
       does not speed up from the slow to the fast corner as the buffered
       tree does, so at the fast corner the hot-page queue was clocked about
       55 ps late and missed hold on its scan inputs.
     - serious
     - Feeds are landed on the mean of both corners' errors, legalized in
       every pass, and repeated every 60 um with BUFx8 cells
       (flow/cts.tcl); the remaining hold misses go to the repair rounds on
       the routed database.
     - the tree stage's landing report at both corners (runs/closure_hold.rst)
       and the sign-off slack check
   * - DR-24
     - The ``clk`` pin was drawn 0.216 um along the east edge and 0.048 um
       deep, a shape onto which the router found no legal via: three
       markers stayed through 36 iterations of detailed routing.
     - minor
     - The pin is drawn like every other M4 pin, 0.024 um wide (the layer's
       own width, in its width table) and 0.084 um deep.
     - the router's marker count and the sign-off routing and drc checks
       (runs/closure_route.rst)
   * - DR-25
     - The plan repairs the routed database in rounds and routes what they
       changed in one detailed-routing session on that database. With the
       routing stage's pin-access catalog left in the database beside the
       new cells, the detailed router reported 1.3 million markers halfway
       through its first iteration and 8,795 nets broken, then crashed; a
       later trial with the catalog wiped read the routed nets back whole.
     - major
     - The routing session wipes the pin-access catalog, holds every wired
       net as a special net whose wire shapes are fixed shapes, takes the
       wires off nets that cross a new cell, and routes in passes of one
       session each; the held nets get their own wires back and their shape
       count is checked. The router does not judge corner spacing and
       end-of-line rules against held shapes (50 routing-check items), so a
       check session after each pass runs the router's checker over the die
       and sends the held net of each pair it finds back to routing, up to
       eight passes (50 items after the first pass, none after the eighth).
     - the session's marker count and shape check, and the sign-off
       routing, drc and lvs checks on the repaired database
       (runs/closure_route.rst)
   * - DR-26
     - The extractor orders every wire it reads and drops the detailed
       router's patch rectangles; the repair rounds wrote their database
       after extracting, so all 124,595 patches of the routed database were
       lost before the routing session.
     - major
     - Each wire is copied before extraction and put back after it
       (flow/routed_kit.tcl).
     - patch-rectangle count of each round's database against the routed
       one, and the sign-off drc check (runs/closure_route.rst)
   * - DR-27
     - The routing session after the repair rounds rerouted every
       net whose wires cross a new cell, clock nets too, after the rounds
       had timed them. A fill-unit clock leaf came back with 15.7 ps of wire
       delay at one flop's clock pin and left a 2.2 ps hold miss at FF.
     - major
     - Clock nets keep their wires in the session; one that blocks a new
       cell would come back as a marker and be routed in the next pass.
     - sign-off slack at FF before and after (runs/closure_route.rst)

Found after release
-------------------

Two findings came after release 1.0, when the sign-off mutant check was run
at other draws than its default. One was in the testbench, and the other is
logic that serves no function. Neither changed the RTL or the layout.
The rows from DR-32 on are the RTL revision of release 1.2, which removes
logic that serves no function, among it DR-29's. DR-38 to DR-40 are the
failing cases that were worked through the revision once it was written,
each with its test. DR-41 was found in the tracker after release 1.2 was
built, and changed the RTL and the layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-28
     - At draw 11 every run failed with no mutant on, at the check that
       the L2 readys rise ``RESUME_CYCLES`` after the ``L2_RESUME`` write
       (``l2 readys (rd 0 wr 0) not high at 287, L2_RESUME taken at 283``).
       The bench's ``clk`` and ``axil_aclk`` monitors run in one time step,
       and only the ``clk`` monitor counted the edge. The instrumented
       netlist of draw 11 made the simulator run the ``axil_aclk`` monitor
       first at every shared edge (at all 136 before the failure, and at
       none of the first 399 at the default draw), so the register side recorded the
       write at edge 283 when the design took it at 284. The write handshake
       and the readys were the same edge by edge in both netlists, and the
       readys were first seen high at 288 as the interface states.
     - major (testbench)
     - Whichever monitor runs first counts the edge and the reset edges.
       The ``clk`` monitor treats a resume as taken from the next edge, the
       interrupt check takes core activity from the last falling edge, the
       AXI4-Lite master draws from its own random stream, and tasks that
       wake at a rising edge draw nothing there.
     - all twelve runs pass on the RTL and on the instrumented netlists of
       draws 0 and 11, with every port identical edge by edge in all three
       (runs/mutant_draws.rst)
   * - DR-29
     - Mutants in each bank's update queue survive at draws 5, 11 and 638
       (the second place's shift, its set, its reset, bit 1 of the count).
       The tracker sends a bank one in-place update at a time and waits for
       its update done, so the two-place queue never holds two entries and
       its second place (65 flops a bank) is never used.
     - minor
     - None. The RTL is frozen and the logic is harmless; the README lists
       it as a weakness.
     - the mutant draws (runs/mutant_draws.rst) and the flop count of the
       synthesized netlist
   * - DR-30
     - The plan stitches the scan chains on the placed database, by location
       only, before the clock tree exists. 8,172 of the chains' steps then
       join flops on different leaves, and at FF 3,406 scan inputs of the
       tree stage's database sat below the hold repair's 8 ps aim, 1,476 of
       them below 0 ps (worst -29.9 ps): the derates of two branches that
       part near the root are not removed by pessimism removal. 1.0's tree
       stage spent about 4,900 of its 6,682 hold buffers on them.
     - major (layout)
     - An architecture change to the scan chains: after the tree, each run
       between lockup latches is reordered so that the flops of one leaf go
       together and the next leaf is the one among the next 12 whose clock
       path parts latest (flow/scan_reorder.tcl). Chain ends, lockup
       latches, flop sets and chain lengths stay; the chain list is
       rewritten as 4_scan_chains.txt.
     - the hold census before and after (runs/hold_census.rst: 3,406 -> 470
       scan inputs below the aim), and in the first ``make signoff`` of 1.1
       (runs/release_1_1_first.rst) the floorplan check's trace of all eight
       chains on the routed database against the new list and the scan shift
       simulation of the routed netlist
   * - DR-31
     - The plan leaves the clock leaves' slew to the tree builder with the
       installed kit, and the kit-update ECO may not touch the clock tree.
       The update's 10% more capacitance on M2 to M5 then takes a leaf that
       is near the 60 ps clock pin limit over it: in the first build of 1.1
       one leaf of ``u_tracker.g_mapping[4]`` had 57.4 ps at TT in the frozen
       block and 60.5 ps in the ECO, which failed the ECO's clocks check.
     - major (clock tree)
     - A change to the clock structure: the fix stage's first rounds on the
       routed database include a clock round at TT in which the driver of
       every leaf whose register or latch clock pins exceed 54 ps becomes
       the next larger buffer of the same footprint class (flow/route_fix.tcl,
       step ``clock``); the tree's topology, its sinks and the gated branches'
       feeds are kept.
     - the ECO's clocks check in the release run of 1.1: 48.1 ps at TT in
       the ECO, 45.5 ps in the frozen block (runs/release_1_1.rst), after
       the first build's failing case (runs/release_1_1_first.rst)
   * - DR-32
     - The bank's update queue has two places, but the tracker sends a bank
       one in-place update at a time and waits for its update done, so the
       second place, its shift and bit 1 of the count are never used (DR-29,
       and survivors 13 of draw 5, 98 of draw 11, 14, 93 and 98 of draw
       638). Its safety also rested on that rule of the tracker and an
       assertion, not on the queue.
     - minor
     - Release 1.2: the queue becomes one place with a ready (the place is
       empty), and the tracker keeps an update offered until the bank's
       ready takes it, so no timing of the tracker can overwrite the place.
       The bank's unused ``update_credit`` output goes too.
     - ``+test=migration``, ``tracker_slots`` (twelve commits back to
       back), ``bank_commit_count``, ``make bank-update-test`` (the only
       run in which an update waits on the ready, DR-38), the mutant
       draws, and the unit flop counts (runs/rtl_revision_1_2.rst)
   * - DR-33
     - The ingress registers the hashed request of each channel whole, write
       flag included, but the flag is the channel's own constant, so the
       write channel's flag register always holds 1 and the read channel's
       0 (survivor 17 of draw 11, the write flag stuck at 1).
     - minor
     - Release 1.2: the flag is no longer registered. Each channel's hashed
       request takes it as a constant beside the registered tag, page,
       offset and set.
     - every bench run (reads and writes on both channels), and the mutant
       draws
   * - DR-34
     - The ingress, the tracker's command port and ``STATUS[0]`` each wait
       for the AND of both banks' ``init_done``. Both banks leave the same
       core reset and clear their 256 sets in the same cycles, with nothing
       able to take an Issue slot before they finish, so the two bits are
       equal in every cycle and one input of each AND does nothing
       (survivor 22 of draw 532, bank 0's bit stuck at 1 in the ingress).
     - minor
     - Release 1.2: each reader takes one bank's bit, the ingress and the
       tracker bank 0's and the registers at the east end bank 1's, which
       also shortens the register's wire.
     - ``queue_reset_burst`` (the first copy-engine command after each core
       reset taken exactly at R5 + ``INIT_CYCLES`` + 1), ``+test=reset_core``,
       the ``STATUS`` reads of every test, the four-state simulation, and the
       mutant draws
   * - DR-35
     - The register block sends each bank its own counter query, valid only
       when the query's bank bit names that bank, and the bank then checked
       the bank bit again and kept it with the pending query. The check is
       always true when the query is valid, so the bank field (a register
       for each bank in the register block, and one in each bank) does
       nothing (survivor 92 of draw 11).
     - minor
     - Release 1.2: the bank field leaves the query, and a bank takes any
       valid query it is sent.
     - ``counter_sweep`` (4,096 queries over both banks and kinds),
       ``counter_way_address``, ``epoch_hot``, and the mutant draws
   * - DR-36
     - Survivor 92 of draw 5 (``choose_head`` stuck at 1 in bank 0's
       counter issue) reads the read-counter macro in cycles whose word
       nothing uses. The RTL itself reads a counter macro only for an
       install, a query or a request of that kind, each of which uses the
       word at Steer, so those reads are the mutant's own. The Read-stage
       registers behind each counter macro (the word, its address and its
       forwarding, stale and epoch flags, 74 flops) were loaded in every
       cycle, although nothing uses them after a cycle without a read.
     - minor (power)
     - Release 1.2: the word and its forwarding and stale flags get a clock
       gate through the wrapper, enabled by the read of the cycle before or
       by the reset. The address and epoch stay on the free clock, because
       flat synthesis shares them with the other counter and with the
       bank's Read-stage set, and gating them cost about 40 flops a bank.
       The read enable stays as it was.
     - ``epoch_hot``, ``counter_sweep``, ``counter_way_address``,
       ``review_install_counts`` and ``bank_commit_count`` (exact counts),
       the equivalence check and four-state simulation of the full flow,
       and the mutant draws
   * - DR-37
     - Registers that are read only while a valid bit or a count covers
       them, and that are always written before that, were reset all the
       same: the replay buffer's requests, held slots and its same-page and
       age matrices, the install queue's places and sets, and the counters'
       write-back and written words. No ASAP7 flop has a synchronous reset,
       so each such bit costs a gate in front of its flop. Survivors 108 of
       draw 23 and 100 of draw 532 (the same-page reset) and 23 of draw 638
       (a set of the install queue) change only such a reset.
     - minor
     - Release 1.2: those registers lose their reset, and their valid bits,
       count and occupancy keep theirs. The counters' write-back and
       written addresses keep their reset (survivor 21 of draw 638),
       because flat synthesis shares them with the bank's Read-stage set
       and way-write set, which are reset with their operation.
     - every bench run, the four-state simulation of the synthesized
       netlist (``make four-state``), the gate simulation from random
       starts in sign-off, and the mutant draws
   * - DR-38
     - Review of DR-32: a one-place update queue with the bank stalled. We
       worked the issue priorities through the RTL. Only a pending way
       write or an install or update of the same set can hold an update
       back, for about three cycles, and the init sweep for 257. A second
       update for the same bank cannot be offered while the first waits,
       because ``update_busy`` masks the bank until its update done, so
       the tracker's hold on ``update_ready`` never acts in a run from
       reset. The full bench passes on a copy of the RTL whose tracker
       ignores the ready, with an assertion that no update is offered while
       the ready is low.
     - minor
     - None to the RTL. The hold stays, because it makes one place safe
       whatever the tracker sends. A mutant on the hold is expected to
       survive the locked bench, which cannot reach it, so the unit test
       below is its test.
     - ``make bank-update-test`` (two updates offered during the sweep,
       the second taken after 254 cycles, each applied once; two back to
       back on cached pages), and ``make bank-update-case``, which fails
       it on a bank that takes updates without its ready
   * - DR-39
     - Review of DR-32 and DR-37: a core reset with an update in the place
       or offered at the reset edge. The bank and the tracker share the
       core reset. The ready register resets to 1, so the place reads
       empty, and its unreset data words are read only through
       ``choose_update``, which needs the place full. The tracker clears
       its offer, ``update_busy`` and the slot. The register reset alone
       touches nothing on the update path.
     - minor
     - None. No stale update is taken and no update done is given after
       the reset.
     - ``make bank-update-test`` (a reset with the place full and one with
       an update offered at the reset edge, then installs read back), and
       ``make four-state`` on the revised netlist, in which the place's
       data stays unknown for the whole run and no control output is
       unknown
   * - DR-40
     - Review of DR-34: both banks leaving reset. Each reader now takes
       one bank's ``init_done``, which is right only if both sweeps run in
       the same cycles after every reset, including a reset during the
       sweep and resets in test mode.
     - minor
     - None. Both banks take the core reset from one synchronizer, and
       during the sweep only a pending way write, which a reset clears,
       ranks above it.
     - ``make init-reset-test``: bank 0 and bank 1 compared on
       ``init_done``, the sweep set and the pending write at all 6,470
       edges over power-up, 24 core resets during and just after the sweep,
       a register reset and resets in test mode, with ``ce_cmd_ready``
       rising at R5 + 257 after each; ``make init-reset-case`` fails it
       with bank 1's reset one edge early
   * - DR-41
     - The tracker freed a committing slot when it handed its commit done to
       the copy-engine port, not when the port presented it. With
       ``ce_rsp_ready`` low and an error ahead of it, a write and a read of
       the page missed, a fill answered with the old mapping was installed,
       and the write left for the old frame after commit done. Posts into
       the slot and of the page were acknowledged while the commit done
       waited, and ``SLOT_BUSY`` read 0.
     - serious
     - The port reports each commit done at the edge that presents it. The
       slot stays valid and committing until two edges after that, and a
       commit done handed to the port is not offered again.
     - ``make commit-hold-test`` (the case above, 20 checks; ``make
       commit-hold-case`` fails it with the slot freed at the hand-over),
       ``migration_no_commit_hold`` and ``migration_no_commit_hold_post``

The design's crossings between ``clk`` and ``axil_clk`` all launch on an
edge that the two clocks share and are captured at the other clock's next
edge, which is how static timing times them and how the simulator runs
them, because every flop of both clocks samples before any of them
changes. The fault was in how the bench numbered the edges at which it
saw a register access, so it touched every check that compares an
``axil_aclk``-side edge number with the core's. The table gives each
crossing and the checks that time it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Crossing
     - Checked by
     - Edge numbers from the ``axil_aclk`` side
   * - ``L2_RESUME`` toggle to the L2 readys
     - the ``clk`` monitor at every resume, in every run; the early-resume
       window in ``review_reset_fill``
     - the write's edge, compared with the readys' edge (exact)
   * - ``EPOCH_NOW`` toggle to the epoch boundary
     - ``epoch_hot`` (a boundary inside a stream at nine offsets, and the
       DR-5 report at the threshold of the new epoch)
     - the write's edge, as the boundary of a window
   * - ``HOT_POP`` toggle, hot-queue head and occupancy
     - ``epoch_hot`` (pops in arrival order, ``HOT_HEAD`` between pops,
       full queue), ``hot_pairs`` (two reports at one edge, the tail at
       every entry)
     - none, values only
   * - ``COUNTER_QUERY`` toggle and the result
     - every counter read-back (``epoch_hot``, ``review_install_counts``,
       ``counter_sweep``, ``counter_way_address``)
     - none, values only
   * - settings (``CTRL``, thresholds, ``EPOCH_LENGTH``)
     - reports at exactly the threshold (``epoch_hot``), automatic
       boundaries with ``EPOCH_LENGTH`` 5
     - the reads' edges, as a count of cycles
   * - core events to ``IRQ_STATUS`` and ``axil_irq``
     - the interrupt level at every ``axil_aclk`` edge once settled, and
       ``check_irq`` reads
     - the settling edge
   * - status and counters read over AXI4-Lite
     - ``check_registers`` and ``check_statistics`` in every test
     - none, values only
   * - the divided clock itself and each reset alone
     - the ``axil_aclk`` monitor (first edge at R6, none after E5, every
       second edge), ``reset_core``, ``reset_axil``, ``queue_reset_burst``
       (the first transfers after each reset alone in mid-traffic, at R5
       and B5)
     - every edge (exact)
