Protocol models
===============

The migration tracker and the bank pipeline share state across a wire
cycle, so we checked both with Murphi models (rumur) before writing the
tracker. ``model/migration.m`` follows the protocol as messages between the
copy engine, the tracker, one bank, the fill responder and the two egress
lanes of that bank. ``model/bank_pipeline.m`` follows one bank cycle by
cycle, with its queue, Issue, Read and Steer registers, replay buffer, cache
set, counter word, egress lanes and the tracker slot that it reads. Both
models are small, so every interleaving is searched, and each one found the
faults listed at the end when one of its rules was taken out.

Both models check the same properties:

* ownership: a write never lands in the old frame once its line is granted,
  the copy never reads a line while an older write to it waits in a lane, and
  no request reaches a frame that was freed at commit done or that belongs to
  another page;
* data: memory holds a version per frame and line, and every read returns the
  version of the last write to its line that arrived before it;
* order: requests to one page leave the bank in arrival order;
* deadlock: every migration that the copy engine drives correctly reaches
  commit done, and every parked or held request leaves.

A message or response that a state does not expect stops the search with an
error.

Message model
-------------

The message model contains the copy engine, the tracker with two slots, the
bank copy of the slots, one bank (queue, a pipe from Issue to Steer, replay
buffer, cache, fill table), the fill responder, both egress lanes of the bank
and memory. The bank copy of a slot follows the tracker one step behind.
Count, acceptance, snapshot and update-done events go back to the tracker on
one ordered return path. The bank puts a marker on that path when its copy
first shows a phase flip, and the tracker grants only after the marker
arrives. In the RTL the marker becomes the fixed grant delay of rule 1 below.

Responses wait in a queue that stands for the copy-engine port, and the copy
engine takes the one at its head whenever it likes. When the tracker queues a
commit done it marks it as sent and offers it no more, but the slot stays
committing. The slot is freed and the old frame released when the copy engine
takes the commit done, which stands for its presentation at the port. The copy
engine gives the fill responder the new mapping at the same moment, so while
the slot is busy every fill for the page is answered with the old mapping.

The environment may do any of the following at any time: send an L2 read or
write, answer a fill request in any order, with the mapping read when the
request arrived or with the current one, accept at either egress lane, take a
response, send one command that breaks the protocol, and reset the core once,
with the copy engine reset alongside or left running. A refused post may be
sent while a commit done waits at the port, and the copy engine then takes
the commit done only after the post, as it would with ``ce_rsp_ready`` held
low. After a reset, commands still waiting at the copy-engine port and fill
requests still at the responder survive. A move whose commit was sent before
the reset ends on the new frame, and any other move is dropped.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Size
   * - pages, lines per page
     - 2, 2 (page 1 only gets reads of line 0)
   * - frames
     - 3 (page 0 moves from HBM frame 0 to link frame 2)
   * - slots
     - 2 (slot 1 only receives commands that must be refused)
   * - L2 accesses, writes, in flight
     - 3, 2, 3
   * - bank queue, Issue-to-Steer pipe, replay buffer, lane places
     - 2, 2, 2, 2
   * - migrations, core resets, refused commands
     - 1, 1, 1

The message model leaves out the second bank, the counters and hot reports,
two migrations at once, a second migration after the first (setting
``MOVES`` to 2 moves page 1 into the freed frame 0 and passes with two
accesses, no reset and no refused command, 239,589 states, but is not part of
``make model``), and the distance from Read to Steer (compare and decision are
one step).
Refused commands are sent only while no access is in flight, which is safe
because such a command changes no tracker state and the model checks that.
The core reset is taken only when it leaves a fill request or a command
behind, and a copy engine that keeps running across the reset withdraws a
post it had not yet had accepted. Liveness is proved on a second run without
the reset and the refused command, because its proof on the full state space
runs far past five minutes. The full run checks that no state is left
without a move other than a drained one.

Pipeline model
--------------

The pipeline model fires one rule per clock cycle. Each register named in
"Amiens-RMU design plan" is a variable, and each cycle computes the next
value of every register from the current values: egress acceptance, the
actions of the Steer register (lane push, park, fill request, count event,
way write), Read to Steer (way select, tracker decision, counter update),
Issue to Read (slot compare, replay compare), Issue, the bank queue, the
return wires to the tracker, the tracker counters, grant and commit done,
and the bank copy of the slot. In each cycle the environment may do one of
these: send an L2 request, answer a fill, send the next copy-engine command,
or mark an epoch. Either egress port may be ready in any cycle.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - Size
   * - pages, sets, ways, lines per page
     - 2, 1, 2, 1
   * - L2 accesses, writes, in flight
     - 3, 2, 3
   * - bank queue, replay buffer, install queue
     - 2, 2, 2
   * - places per egress lane
     - 3 (output register and two queue places)
   * - counter word
     - 2 lanes, saturating at 3, one epoch mark
   * - migrations
     - 1 (post, line 0, line done, commit)

Lanes have three places instead of five. The credit rule is unchanged, so the
model checks that no lane overflows, but not the full issue rate. The model
leaves out the second bank, eviction (two pages fit in two ways), hot reports
and thresholds, the second counter macro (read and write counters use the
same logic), resets, refused commands and two port events in one cycle. Its
copy engine takes every response in the cycle after it is set and gives the
fill responder the new mapping with the commit, so a commit done held at the
port is left to the message model. The proof of liveness on four million
states runs far past five minutes, so deadlock is checked as a state that no
input can change, other than a drained one. A drained bank toggles one bit to
stay out of that check.

Rules fixed by the models
-------------------------

The design plan leaves the following open, and each rule belongs in the
interface specification. Edges are counted at the rising edge of ``clk``. F
is the edge at which the tracker's slot register takes a line request (the
phase flip), P the edge at which it takes a post, and W the edge of an in-
place way write.

#. **Grant delay.** The bank copy flips at F+1. A request whose Steer
   decision is made in the cycle that ends at F+1 still sees the old phase.
   Its count leaves in the Steer register at F+1, reaches the tracker-end
   register at F+2 and the counter at F+3. The grant register may therefore
   be set at F+4 at the earliest, when the older phase count, both snapshot
   counts and the snapshot load are all clear. A per-slot counter loaded with
   3 at F and counted down each cycle does this. With 2 the model fails.
#. **Post snapshot.** The bank copy shows the slot from P+1. A request whose
   slot compare at Read ends at P+1 did not match, so it leaves uncounted and
   enters its lane at P+3. At P+5 the tracker loads a snapshot count for each
   lane from its register of that lane's occupancy (the occupancy after P+3),
   and from P+6 it takes one off for each acceptance event of that lane until
   the count is zero. With P+4 the model fails. Every grant and the commit wait
   for both snapshot counts. Adding the snapshot to the phase that is older
   at the post does not work, because that phase becomes current at the first
   flip and line 0 would not wait for it. We keep the snapshot in its own
   counters.
#. **Parking behind a request in flight.** A request parks behind an older
   request of its page if that one is in the replay buffer at Read, or is in
   the Steer register and parks, in the Read or the Steer cycle of the
   younger one. The design plan states only the compare with the buffer. A
   request that misses just before the bank copy shows a post and a younger
   one that matches the slot just after then leave out of order. The same
   compare with the Steer register keeps a second fill request for the page
   from being sent.
#. **Epoch mark.** An access counts all lanes from zero when its word was
   stale at its read or its epoch tag differs from the current epoch at Steer.
   A bypassed value carries the epoch of the write that made it. If a counter
   write-back and the mark fall on the same edge, the mark wins and the stale
   flag is set. A request is counted in the epoch in which it passes Steer.
   The background sweep writes zero to a stale word in a cycle with no
   counter write and no mark.
#. **Counting.** A request is counted once, when Steer sends it to egress,
   and only if it hit in the cache (its entry picks the counter lane). A
   request to a page that a slot holds is routed by the tracker even on a
   miss, and is then neither parked nor counted.
#. **Commit.** Commit done needs the update done, both phase counts and both
   snapshot counts at zero, no grant delay running and no fill outstanding
   for the page. Every lookup that read the set before the in-place write
   must also have passed Steer while the bank copy still shows the slot. The
   last such lookup issues at W-1 and decides in the cycle that ends at W+1.
   The pipeline model raises update done at W, so commit done can be set at
   W+2. That model frees the slot at the same edge, so the bank copy frees at
   W+3. Raising update done one cycle earlier, with the update's Steer
   register, still passes with one cycle to spare. The slot stays busy and
   committing until its commit done is presented on ``ce_rsp_*``, however long
   the commit done waits at the port, and the tracker offers each commit done
   once. The RTL frees the slot two edges after the presentation, which is
   later than the pipeline model does. Holding a slot longer only keeps
   requests to the page on the new frame.
#. **Install.** An install compares with the slots like a request. While the
   bank copy holds any slot for the page (active or committing), the install
   writes the slot's new mapping, else the mapping of the response. The
   install reads the set at Issue and writes the way in the Issue slot after
   its Steer register loads. Issue priority is way write, install, update,
   oldest ready replay entry, queue head.
#. **Credits.** The bank keeps a credit count per lane, raised when a request
   enters the lane and lowered one cycle after an acceptance. A lookup issues
   only if, for both lanes, the count plus the lookups in the Issue, Read and
   Steer registers plus one fits the lane. A new lookup also needs a replay
   entry for itself and every new lookup in flight. A replayed request keeps
   its entry until it leaves, and only the oldest entry of a page may replay.
#. **Held writes.** Only writes to the line being copied are held. Reads of
   that line go to the old frame and are counted in the current phase. Every
   later request to the page parks behind a held write, which keeps reads from
   passing it.
#. **Fill responses.** A response is dropped unless its id is outstanding and
   its page matches. A response that outlives a core reset must carry a
   mapping read after the reset, or the responder must be reset with the
   core. While the page's slot is busy a response may carry the old mapping,
   because the install takes the slot's new one. Every fill sent after commit
   done is presented must be answered with the new mapping. The message
   model's copy engine gives the responder the new mapping when it takes the
   commit done.
#. **Refused commands.** The tracker answers with an error and changes no
   state for: a post to a busy slot, a post of a page that another slot holds
   (committing included), a line request while a line is requested or for a
   line other than the progress, a line done for a line that is not granted,
   a commit before the last line is done or while a line is requested, and
   any other command to a free slot. Commands that wait at the port across a
   core reset therefore get errors.
#. **Order at the ports.** Requests to one page leave the bank in arrival
   order. At the ports that order holds per lane and per line only, because
   line 0 may go to the new frame on the link lane while line 1 still goes to
   the old frame on the HBM lane.

Results
-------

``make model`` runs the three checks below with four threads (rumur
2025.02.02, generated C compiled with ``-O2 -mcx16``). Each must end without
error within five minutes. The targets come from ``model/model.mk``, which
the top-level Makefile includes, and they run outside CI. The whole target
takes about five minutes with compilation.

.. list-table:: Model runs
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - message model, one reset and one refused command
     - 14,354,234
     - 63,769,277
     - 120 s
     - no error, no deadlock
   * - message model, liveness
     - 1,186,853
     - 4,303,257
     - 36 s
     - no error, liveness proved
   * - pipeline model
     - 4,039,816
     - 27,386,732
     - 76 s
     - no error, no deadlock

``make model-counterexamples`` takes each rule out in turn and expects a
counterexample of the kind below. ``make model-dr2`` is the first of them.
With four threads the search may reach a different case of the same fault
first, so each run accepts any ownership, mapping, order, count or command
failure of its kind, and the number of states searched changes from run to
run. Traces are kept in ``build/model/<run>.log``.

.. list-table:: Counterexamples (each found within 75 s)
   :header-rows: 1

   * - Run
     - Rule taken out
     - States searched
     - Check that failed
   * - migration_dr2
     - post snapshot and grant delay (DR-2)
     - 193,005
     - write lands in the old frame after its line was granted
   * - migration_no_snapshot
     - post snapshot (DR-2)
     - 242,651
     - write lands in the old frame after its line was granted
   * - migration_no_grant_wait
     - grant delay (DR-2)
     - 151,941
     - write lands in the old frame after its line was granted
   * - migration_no_install_compare
     - install slot compare (DR-3)
     - 6,262,380
     - cached mapping points at a frame of its page
   * - migration_no_update_drain
     - lookups that read before the in-place write
     - 319,228
     - request reaches a freed frame
   * - migration_no_fill_page_check
     - page check on fill responses (DR-7)
     - 20,653
     - cached mapping points at a frame of its page
   * - migration_stale_fill
     - responder answers a pre-reset request with a pre-reset mapping
     - 5,087,151
     - cached mapping points at a frame of its page
   * - migration_no_commit_hold
     - slot busy until its commit done is presented, without resets and
       refused commands
     - 918,465
     - cached mapping points at a frame of its page
   * - migration_no_commit_hold_post
     - slot busy until its commit done is presented, without resets and L2
       accesses
     - 377
     - bad command accepted
   * - bank_pipeline_grant_delay_2
     - grant at F+3
     - 31,405
     - copy reads the line before an older write lands
   * - bank_pipeline_snapshot_delay_4
     - snapshot at P+4
     - 301,796
     - copy reads the line before an older write lands
   * - bank_pipeline_no_replay_bypass
     - parking behind a request in flight
     - 23,870
     - request leaves the bank ahead of an older request to its page
   * - bank_pipeline_no_epoch_check
     - epoch tag of each access (DR-5)
     - 30,737
     - counters equal the requests sent to egress in this epoch
   * - bank_pipeline_count_parked
     - count only what Steer sends (DR-10)
     - 40,672
     - counters equal the requests sent to egress in this epoch
   * - bank_pipeline_write_beats_mark
     - mark wins over a write-back on the same edge
     - 65,412
     - counters equal the requests sent to egress in this epoch

Counterexamples as testbench cases
----------------------------------

In the cases below page A lives in HBM frame 0 and moves to link frame 2, and
page B lives in HBM frame 1. An L2 request admitted at edge 0 into an idle
bank issues at edge 3, is in the Steer register at edge 5, in the egress
output register at edge 6 and accepted at edge 7 at the earliest. The
copy-engine command path adds a fixed number of cycles from the ``ce_cmd``
transfer to the slot register, so each timed case sweeps the offset between
its L2 request and its command over a window of ten cycles, one run per
offset.

**Write waiting in a stalled lane at the post (DR-2).** A write to A line 0
hits and waits in the HBM lane (``hbm_ready`` low). The copy engine posts A,
gets the ack and asks for line 0. Without the snapshot the tracker sees no
count and grants at once, and the write then lands in frame 0 after the
grant. Fix: the post snapshot. Testbench: read A once so that it is cached,
hold ``hbm_ready`` of its bank low, send a write to A line 0, wait until it is
in the output register, post A and send the line request on the ack. The
grant must not appear while ``hbm_valid`` shows the write. Raise
``hbm_ready`` 40 cycles later; the grant follows the acceptance and the
link frame then holds the written data.

**Write steered in the flip window (DR-2).** With A posted and cached, a write
to A line 0 reaches Steer in the cycle that ends at F+1, sees the old phase
and no hold, and is counted in the old phase. Its count is still on the
return wire when the tracker looks, so the tracker grants at F+3 (message
model: at once) and the copy engine reads line 0 before the write lands.
Fix: grant no earlier than F+4. Testbench: post A, hold ``hbm_ready`` low,
send the line request, and send one write to A line 0 at each offset from
eight cycles before to two cycles after the ``ce_cmd`` transfer. For every
offset the write must either be held (it leaves on the link lane to frame 2
after line done) or reach the HBM lane before the grant, and then the grant
must wait until it is accepted.

**Read steered in the post window.** Two reads of A wait in the stalled HBM
lane and a third read of A issues at P, so its slot compare at Read still sees
no slot. It enters the lane at P+3, uncounted. With the snapshot taken at
P+4 from the tracker-end occupancy register (the occupancy after P+2) only
the first two reads are counted. The copy engine then gets its grant,
commits, and gets commit done while the third read still waits, and the read
reaches the freed frame 0. When the third request is a write, the copy reads
line 0 before it lands. Fix: snapshot at P+5. Testbench: hold
``hbm_ready`` low, send two reads of A, then post A and send a third read of
A at offsets around the post so that it issues between one cycle before and
two cycles after the slot register takes the post. Run line 0 and line 1,
line done and commit at the copy engine's fastest pace, then release
``hbm_ready``. Commit done must come after all three reads are accepted, and
all three must reach frame 0.

**Younger request passing an older parked one.** A read of A misses and parks
while the bank copy does not yet show the post. The next read of A compares
at Read one cycle later, matches the slot and is sent to the old frame, so it
leaves ahead of the older read. Fix: park behind an older request of the page
in the Steer register. Testbench: keep A uncached, post A, and send two
back-to-back reads of A with different tags at each offset from six cycles
before to one cycle after the post. The two reads must appear on
``hbm_valid`` in arrival order (tags), after one fill request for A.

**Lookup that read the old entry before the in-place update.** In the message
model a read of A that read the cache before the commit's way write reaches
Steer after the slot is freed and uses the old frame. In the RTL this is
prevented by the wire cycles (rule 6). Testbench: with A cached in frame 0,
run the copy to commit and send reads of A on every cycle from ten cycles
before to ten cycles after the commit command. Every read after commit done
must go to the link lane with frame 2, and commit done must come after the
last read that went to frame 0 is accepted.

**Commit done held at the port.** Page A is not cached, and its commit done
waits at the port behind an error response while ``ce_rsp_ready`` is low. If
the slot were freed when the commit done entered the port, a read of A would
miss in that time, its fill would be answered with frame 0 (the responder may
still give the old mapping), and the read would reach frame 0 after commit
done. A post into A's slot, or of A into another slot, would be acknowledged.
Fix: the slot stays busy until its commit done is presented. Testbench: run
the copy of A, hold ``ce_rsp_ready`` low with an error response waiting, and
commit. While the commit done waits, send a write and a read of A with a
responder that answers A with frame 0, post A into another slot and another
page into A's slot. No fill for A may be sent, both requests must go to frame
2, ``SLOT_BUSY`` must hold A's bit until the commit done is presented, and
both posts must get an error.

**Fill returning after the commit (DR-3).** A write to A line 1 misses before
the post and waits for its fill. The copy runs both lines and commits. The
update finds no entry, then the delayed fill answers with frame 0 and
installs it, commit done frees frame 0, and the parked write replays to frame
0. Fix: the install compares with the slot and writes frame 2. Testbench:
delay the fill response for A until after the commit command, then answer it
with frame 0. The write and every later access to A must go to frame 2, and
commit done must come after the install.

**Late fill response for another page (DR-7).** A fill for B is outstanding
when the core is reset. After the reset a miss on A gets the same fill id,
and the responder then answers the old request (B, frame 1). Without the page
check A is installed with frame 1. Fix: drop on a page mismatch. Testbench:
send a read of B with the responder holding its request, pulse ``rst_n``,
after initialization send a read of A, answer the old request first, then the
new one. ``FILL_DROPPED`` must count one, and A must be read from frame 0.

**Late fill response for the same page.** A fill for A is outstanding when
the core is reset. After the reset A migrates to frame 2 and commits, a new
miss on A gets the same fill id, and the responder answers the old request
with frame 0 that it read before the reset. Id and page match, so frame 0 is
installed after it was freed. No check in the block can tell the two
requests apart, so the responder must meet rule 10. Testbench: the same
sequence with a responder that reads its mapping when it answers; every
access to A must go to frame 2.

**Access read before the epoch mark (DR-5).** Two reads of A miss; the first
fills and both replay. The second reads its counter word in the old epoch,
the mark falls before its write-back, and without the epoch tag it adds to
the old count and clears the flag. Fix: count from zero when the epoch tag
differs. Testbench: set the read threshold to 3, send hits to A every cycle,
and write ``EPOCH_NOW`` at each of several offsets so that the mark falls
between an access's Issue and Steer. After the mark, ``COUNTER_QUERY`` must
return the number of reads of A that passed Steer after the mark, and the hot
report for A must come at exactly the third of them.

**Write-back on the mark edge.** An access's counter write-back and the epoch
mark fall on the same edge, the write clears the stale flag, and the old
epoch's count survives. Fix: the mark wins. Testbench: the previous case, with
the offsets swept one cycle at a time across the write-back edge.

**Parked hit counted twice (DR-10).** A read of A hits but parks behind an
older read of A that missed; with counting at Steer it is counted when it
parks and again when it replays. Fix: count only what Steer sends to egress.
Testbench: send a miss on A followed by two hits on A while the fill is
delayed, then read the counter of A's entry. It must equal the number of
reads of A sent to egress.
