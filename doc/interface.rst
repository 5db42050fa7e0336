Amiens-RMU interface
====================

Amiens-RMU redirects the memory requests of one GPU memory partition. It takes
read and write commands from the L2 slice, looks up the 64 KB page of each
address in a remap cache, and sends the command to the device that holds the
page (HBM or the attached-memory link) with the page number replaced by the
device frame. A copy engine moves pages between the devices while they are in
use, and the block steers every access to the old or the new copy according
to the progress of the move. Per-page counters find hot pages, which software
collects over AXI4-Lite. The scheme is the hardware memory manager of
"Software Hint-Driven Data Management for Hybrid Memory in Mobile Systems"
(ACM TECS 21(1), 2022), Sections 3.4 and 3.5.

This page gives everything that can be seen at the ports and registers of
``amiens_rmu``. The testbench checks the block against it.

Conventions
-----------

Every port except the AXI4-Lite port belongs to ``clk``. The AXI4-Lite port
belongs to ``axil_clk``, which the block makes by dividing ``clk`` by two and
forwards as ``axil_aclk``. Cycle numbers on this page count rising edges of
``clk`` unless they are marked as ``axil_clk`` edges. A value that a register
takes at an edge is presented (or high, or set) from that edge, so a transfer
with it takes place at the next edge at the earliest. For example, a response
presented at edge 5 can be taken at edge 6.

Every channel is a valid/ready pair. A transfer takes place at a rising edge
at which both are high. A source keeps valid and its payload steady until the
transfer. Every output, the readys included, comes from a register, and no
path runs from an input port to an output port. A ready can be low in any
cycle, so a source must never wait for ready before raising valid.

The number of migration slots is ``MIGRATIONS`` in ``rmu_pkg`` (12). Slot
numbers are 5 bits wide, and a slot number of ``MIGRATIONS`` or more is always
an error.

Ports
-----

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronized inside the block
   * - ``axil_aresetn``
     - in
     - 1
     - register reset, active low, synchronized inside the block
   * - ``axil_aclk``
     - out
     - 1
     - ``axil_clk`` forwarded, 2.222 ns. Clocks the AXI4-Lite master
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs, not used in functional mode
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, 0 until the chains are stitched

L2 command channels (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There is one read channel (``l2_rd_``) and one write channel (``l2_wr_``)
with the same signals.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Function
   * - ``l2_rd_valid``, ``l2_wr_valid``
     - in
     - 1
     - request present
   * - ``l2_rd_ready``, ``l2_wr_ready``
     - out
     - 1
     - request taken
   * - ``l2_rd_addr``, ``l2_wr_addr``
     - in
     - 48
     - partition address
   * - ``l2_rd_tag``, ``l2_wr_tag``
     - in
     - 8
     - L2 tag, returned unchanged at the egress port

Egress ports (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

Each device port has one lane for each bank. Lane ``b`` uses bit ``b`` of the
one-bit signals, bits ``[40*b+39:40*b]`` of the address and bits
``[8*b+7:8*b]`` of the tag. The lanes have separate handshakes.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Function
   * - ``hbm_valid``, ``link_valid``
     - out
     - 2
     - request present, one bit a lane
   * - ``hbm_ready``, ``link_ready``
     - in
     - 2
     - request taken, one bit a lane
   * - ``hbm_addr``, ``link_addr``
     - out
     - 80
     - device address, 40 bits a lane
   * - ``hbm_write``, ``link_write``
     - out
     - 2
     - 1 for a request from the write channel
   * - ``hbm_tag``, ``link_tag``
     - out
     - 16
     - L2 tag, 8 bits a lane

Fill port (south edge)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Function
   * - ``fill_req_valid``
     - out
     - 1
     - fill request present
   * - ``fill_req_ready``
     - in
     - 1
     - fill request taken
   * - ``fill_req_page``
     - out
     - 32
     - page to look up
   * - ``fill_req_id``
     - out
     - 4
     - fill id, {bank, replay entry}
   * - ``fill_rsp_valid``
     - in
     - 1
     - fill response present
   * - ``fill_rsp_ready``
     - out
     - 1
     - fill response taken
   * - ``fill_rsp_id``
     - in
     - 4
     - id of the request answered
   * - ``fill_rsp_page``
     - in
     - 32
     - page of the request answered
   * - ``fill_rsp_device``
     - in
     - 1
     - 0 HBM, 1 link
   * - ``fill_rsp_frame``
     - in
     - 24
     - frame that holds the page

Copy-engine port (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Function
   * - ``ce_cmd_valid``
     - in
     - 1
     - command present
   * - ``ce_cmd_ready``
     - out
     - 1
     - command taken
   * - ``ce_cmd_op``
     - in
     - 2
     - 0 post, 1 line request, 2 line done, 3 commit
   * - ``ce_cmd_slot``
     - in
     - 5
     - slot number
   * - ``ce_cmd_page``
     - in
     - 32
     - page to move (post)
   * - ``ce_cmd_old_device``
     - in
     - 1
     - device that holds the page now (post)
   * - ``ce_cmd_old_frame``
     - in
     - 24
     - frame that holds the page now (post)
   * - ``ce_cmd_new_device``
     - in
     - 1
     - device the page moves to (post)
   * - ``ce_cmd_new_frame``
     - in
     - 24
     - frame the page moves to (post)
   * - ``ce_cmd_line``
     - in
     - 9
     - line (post, line request, line done)
   * - ``ce_rsp_valid``
     - out
     - 1
     - response present
   * - ``ce_rsp_ready``
     - in
     - 1
     - response taken
   * - ``ce_rsp_status``
     - out
     - 2
     - 0 ack, 1 grant, 2 commit done, 3 error
   * - ``ce_rsp_slot``
     - out
     - 5
     - slot of the command answered
   * - ``ce_rsp_line``
     - out
     - 9
     - line of the command answered, 0 for commit

Fields that a command does not use are not looked at.

AXI4-Lite port (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The port is an AXI4-Lite slave with 12-bit byte addresses and 32-bit data,
on ``axil_clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Function
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1
     - write address handshake
   * - ``axil_awaddr``
     - in
     - 12
     - write address
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1
     - write data handshake
   * - ``axil_wdata``
     - in
     - 32
     - write data
   * - ``axil_wstrb``
     - in
     - 4
     - byte strobes
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1
     - write response handshake
   * - ``axil_bresp``
     - out
     - 2
     - always 0 (OKAY)
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1
     - read address handshake
   * - ``axil_araddr``
     - in
     - 12
     - read address
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1
     - read data handshake
   * - ``axil_rdata``
     - out
     - 32
     - read data
   * - ``axil_rresp``
     - out
     - 2
     - always 0 (OKAY)
   * - ``axil_irq``
     - out
     - 1
     - interrupt, active high

Requests
--------

Address fields
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits
     - Use
   * - page
     - ``addr[47:16]``
     - 64 KB page, the cache tag
   * - offset
     - ``addr[15:0]``
     - byte within the page, passed to the device address
   * - line
     - ``addr[15:7]``
     - 128-byte line, the unit of a page copy (512 lines a page)

Bank and set
~~~~~~~~~~~~

The page number is folded by XOR into nine bits (``page_hash`` in
``rmu_pkg``)::

   folded[8:0] = page[8:0] ^ page[17:9] ^ page[26:18] ^ {4'b0000, page[31:27]}
   bank        = folded[0]
   set         = folded[8:1]

So consecutive pages go to different banks. Some examples:

.. list-table::
   :header-rows: 1

   * - Page
     - ``folded``
     - Bank
     - Set
   * - 0x00000001
     - 0x001
     - 1
     - 0
   * - 0x00000002
     - 0x002
     - 0
     - 1
   * - 0x00000200
     - 0x001
     - 1
     - 0
   * - 0x00012345
     - 0x1D4
     - 0
     - 234
   * - 0x01234567
     - 0x08D
     - 1
     - 70
   * - 0x80000000
     - 0x010
     - 0
     - 8

Each bank holds 256 sets of four ways, and the tag is the whole page number, so
the cache holds at most one entry for a page. A fill installs into the
lowest-numbered invalid way of the set. When all four ways are valid, a
per-bank replacement counter picks the victim, and verification must not rely
on which way it picks.

Device address
~~~~~~~~~~~~~~

The device address is the 24-bit frame followed by the 16-bit offset::

   device_addr[39:0] = {frame[23:0], addr[15:0]}

For example, a read of partition address 0x0123_4567_89AB (page 0x01234567,
bank 1, set 70, line 0x113) to a page held in HBM frame 0x00ABCD leaves on
``hbm_addr[79:40]`` as 0x00ABCD89AB, with ``hbm_write[1]`` low and the read's
tag on ``hbm_tag[15:8]``.

A request leaves on the lane of its own bank, on the port of the device that
its mapping names. The tag and the write flag are carried through unchanged.
The block never merges, splits or drops a request that it has taken, apart
from the reset cases below.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A request is admitted at the edge of its L2 transfer (edge 0). A hit without
contention goes through these stages:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - 0
     - L2 transfer, request in the channel's port register
   * - 1
     - page hashed, bank and set known
   * - 2
     - request in its bank's four-entry queue
   * - 3
     - Issue, the bank's six macros are addressed
   * - 4
     - Read, ways and migration slots compared
   * - 5
     - Steer, way selected and destination decided
   * - 6
     - request in the egress lane's output register, valid high
   * - 7
     - egress transfer, with ready high

So an uncontended hit takes 7 cycles from admission to acceptance. The
specification's bound is 8 cycles. Contention here means a fuller bank queue,
a replay, install, update or counter query that takes the bank's Issue slot,
or a busy egress lane.

Each bank issues one request a cycle. The sustained rate is two requests a
cycle when, in every cycle, both channels carry a hit and the two hits map to
different banks, with every egress lane ready. It holds whichever devices the
requests go to, because each bank has its own lane on both ports. Requests
that all go to one bank get one a cycle. The readys fall when a bank queue is
full, and a taken request is never lost.

Misses and fills
----------------

A request that misses parks in its bank's eight-entry replay buffer. If no fill
for its page is outstanding, the bank sends a fill request with the page and an
id ``{bank, replay entry[2:0]}``, so at most 16 fills are outstanding (eight a
bank) and at most one for any page. The id value is chosen by the block. A
fill is outstanding from the edge at which its request is presented on
``fill_req_*``, even before that request is taken, until a response to it is
taken.

A response is taken whenever ``fill_rsp_ready`` is high, and is then checked:

* If the id is outstanding and the page equals the page of that request, the
  mapping is installed and the id is free again.
* Otherwise the response is dropped. ``FILL_DROPPED`` counts it and
  ``IRQ_STATUS[3]`` is set. This covers an id that was never sent, an id
  answered twice, a page that differs, and a response to a fill sent before a
  core reset, unless a fill sent after the reset has the same id and page.

After the install, the requests parked for the page replay in arrival order,
ahead of new requests to the bank. Each leaves as a hit, unless its entry was
replaced in the meantime and it misses again. ``BANKn_MISSES``
counts the misses of bank n that start a fill request, at their Steer edge,
so it can run ahead of ``fill_req_*`` while fill requests wait for the port.
``BANKn_HITS`` counts requests that bank n sends to egress, so every request
adds one to ``BANKn_HITS`` once, whether it hit at first or not.

Fill responder
~~~~~~~~~~~~~~

The fill responder must answer every fill request once, in any order and after
any delay. The response carries the request's id and page, and the device and
frame that hold the page. Two more rules concern migrations and resets:

* The copy engine gives the responder the new mapping of a page before it
  sends the commit, so every fill sent after commit done is presented is
  answered with the new mapping. A fill answered with the old mapping while
  the slot is busy does no harm, because its install takes the slot's new
  mapping.
* After a core reset, the responder sends no response to a request from
  before the reset once software has written ``L2_RESUME``. It is reset with
  the core, or it drops the requests it holds from before the reset, before
  software resumes the L2 channels (see Resuming after a core reset).

The second rule is what keeps a stale response out. A core reset empties the
fill table and the ids come from the same replay entries afterwards, so a fill
sent after the reset can carry the same id and page as one sent before it, and
nothing in the response tells the two apart. For example, a fill for page A
with id 3 is outstanding at the reset. After it, A moves from HBM frame 0 to
link frame 2 and commits, and a new miss on A is sent with id 3 again. If the
responder now answered the old request with frame 0, which it read before the
reset, the response would pass the check, frame 0 would be installed after it
was released, and later requests to A would go to it. While the L2 channels
are closed no request can miss, so no fill is outstanding and any response
that arrives is dropped and counted.

Migrations
----------

The copy engine moves a page in four steps. It posts the move into a free slot,
asks for each line in turn and copies it once it is granted, reports each line
done, and finally commits. From the post until the slot is free again, the
slot and not the cache decides where requests to the page go. The block itself
moves no data. The copy engine reads the old frame and writes the new frame
over its own paths to the devices.

Commands and responses
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Command
     - Fields used
     - Response when valid
     - Effect
   * - post (0)
     - slot, page, old device and frame, new device and frame, line
     - ack, with the line
     - The slot becomes busy with the line as its progress and no open
       line. A new move posts line 0.
   * - line request (1)
     - slot, line
     - grant, with the line
     - Writes to the line are held from now on. The grant follows the
       grant rule below.
   * - line done (2)
     - slot, line
     - ack, with the line
     - Progress moves to line + 1, the hold ends and held writes replay to
       the new frame.
   * - commit (3)
     - slot
     - commit done, line 0
     - The cached entry for the page, if any, is updated in place to the new
       mapping. Commit done follows the rule below, and the slot is freed
       after the commit done is presented.

Every command gets exactly one response, which carries its slot. Acks and
errors come ``RESPONSE_CYCLES`` after the command when the response port is
free. A grant or a commit done waits for its conditions while later
commands are taken and answered, so responses can come out of command order.
The copy engine tells them apart by slot, status and line. When a response
cannot be delivered because ``ce_rsp_ready`` is low, ``ce_cmd_ready`` falls
rather than a response being lost.

A slot is busy from its post until it is freed, two edges after the edge C at
which its commit done is first presented on ``ce_rsp_*``. It is free from
C + 2 whether or not the copy engine has taken the commit done by then. While
a commit done waits behind other responses at the port, its slot stays busy
and committing. ``SLOT_BUSY`` bit s is 1 while slot s is busy.

Destination of a request to a migrating page
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While a slot holds page P, a request to P with line l goes as follows,
whether or not P is in the cache:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Slot state at the request's Steer stage
     - Destination
   * - committing (commit taken, slot not yet free)
     - new frame
   * - l below the progress (line already done)
     - new frame
   * - l is the open line (requested, granted or not) and the request is a
       write
     - held, parks and goes to the new frame after line done
   * - any other case
     - old frame

A line request or line done taken at edge W is seen by the requests whose
Steer edge is W + ``SLOT_CYCLES`` or later. A post is seen one edge later,
from W + ``SLOT_CYCLES`` + 1, because the page is compared at Read. For
example, an uncontended write to the line of a line request taken at W is held
if it is admitted at W or later (its Steer edge is then W + 5 or later). One
admitted at W - 1 goes to the old frame, and the grant waits for it. A
committing slot is seen by the requests whose Steer edge is C + 3 or earlier,
C being the edge at which its commit done is presented. From C + 4 on the
cache decides.

A request to P that finds an older request to P parked in its bank parks
behind it, whatever the table says, and takes its destination when it replays.
An older request that parks one stage ahead of it counts as parked too. This
matters right after a post is seen. A request that missed just before parks
for its fill, and the next request to P, which already sees the slot, parks
behind it instead of leaving first. A request to P that misses in the cache
does not fetch the entry. It goes where the table says, no fill is sent for it
and it is not counted in the page counters.

Grant rule
~~~~~~~~~~

Each slot has two phase counters. A request that is sent to the old frame of
the slot's page is counted in the slot's current phase, and uncounted when its
egress lane accepts it. A line request flips the slot's phase. Its grant is
given when both of these hold:

* The count of the older phase is zero, so every request that was sent to the
  old frame before the flip has been accepted at its egress port.
* At least the grant delay ``GRANT_DELAY`` has passed since the line request
  was taken. The delay covers the cycles in which a request can still reach
  Steer with the slot's view from before the flip and be counted late.

A request that passed Steer before the slot was seen is counted by no slot.
So at the post the slot takes a snapshot of all four egress lanes, and every
grant also waits until each request of any page that passed Steer at
W + ``SLOT_CYCLES`` or earlier (W being the post's transfer edge) has been
accepted. Lanes are first in, first out, so these are the first requests each
lane accepts after the post. As a consequence the first grant of a slot never
comes before every request that was waiting in any egress lane at the post has
been accepted.

As a check at the ports, when the grant of line L of page P is presented,
no write to line L of P that reached the old frame's lane is still waiting
there, and from then until line L is done no write to line L of P is presented
at the old frame.

Commit done rule
~~~~~~~~~~~~~~~~

After a valid commit every request to the page goes to the new frame. Commit
done is given when all of these hold:

* The in-place update of the cached entry has passed Steer in the page's bank.
* Both phase counters and the post snapshot are zero, so no request to the old
  frame is still waiting at an egress port.
* No fill for the page is waiting to be sent, outstanding, or answered and not
  yet installed.

From commit done on, the page is either absent from the cache or cached with
the new mapping, whatever mapping a fill response for the page carried while
the slot was busy. The old frame can be released at commit done, provided the
fill responder keeps its rules (see Fill responder).

Copy-engine errors
~~~~~~~~~~~~~~~~~~

A command in any of the cases below gets an error response (status 3) with its
own slot and line. It changes no state, ``CE_ERRORS`` counts it and
``IRQ_STATUS[2]`` is set. Requests to other pages, and the other slots, are
not disturbed. A command taken at edge T is checked against the slots as they
are after edge T + 2. So a post taken before the edge C at which a slot's
commit done is presented finds that slot busy, and one taken at C or later
finds it free.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Command
     - Error when
   * - any
     - slot number ``MIGRATIONS`` or more, or a command other than post to a
       free slot
   * - post
     - the slot is busy (also while its commit done waits at the port), or
       another busy slot holds the same page
   * - line request
     - a line is open, the line is not the progress (the next line), the
       progress is 512, or the slot is committing
   * - line done
     - no line of the slot is granted, or the line is not the granted line
   * - commit
     - a line is open, the progress is below 512, or the slot is already
       committing

A line request whose grant has not yet come counts as an open line, so a
second request for it is an error. A line counts as granted from the edge at
which the block decides its grant, one edge before the grant is presented
when no other response waits and earlier while other responses wait. So a
line done sent before its grant can be acknowledged, which only a copy engine
that breaks the protocol does.

The copy engine is expected to copy line L only between its grant and its line
done, and to leave the old frame unchanged until commit done. After a core
reset every slot is free, so a line request, line done or commit left over
from before the reset gets an error, and a post left over is carried out like
a new one. The copy engine then restarts its unfinished moves as described in
Resuming after a core reset.

A post with a line above 0 sends requests to the lines below it to the new
frame at once. It is meant for that restart, while the L2 channels are closed.
At any other time a request to one of those lines that went to the old frame
before the post can still be waiting at egress, and the block does not order it
against later requests to the new frame.

Page counters and hot pages
---------------------------

Counting
~~~~~~~~

Every cache entry (bank, set, way) has an 8-bit read counter and an 8-bit
write counter. A request is counted once, when Steer sends it to egress, in
the counter of the entry it hit (a read in the read counter, a write in the
write counter). A parked request is counted when it replays. A request that
leaves without a cache entry (a migrating page that missed) is not counted.
Counters stop at 255. An install starts the entry's two counters from zero.
``CTRL.count_enable`` at 0 stops all counting and reporting, and leaves the
counter values as they are.

Epochs
~~~~~~

Counting runs in epochs. A boundary clears every counter at once, and no count
crosses a boundary. Each request is counted in the epoch that is current when
it passes Steer, and counts from the previous epoch never show in the new one.
A boundary comes automatically when the number of core cycles since the last
boundary reaches or passes ``EPOCH_LENGTH``, and at once when ``EPOCH_NOW`` is
written with bit 0 set, which also restarts the cycle count. ``EPOCH_LENGTH``
of 0 stops automatic boundaries. ``EPOCH_COUNT`` counts boundaries since the
core reset.

We say a boundary falls at edge B when a request whose Steer edge is B or
later counts in the new epoch and one whose Steer edge is earlier counts in the
old one. ``EPOCH_COUNT`` steps at B - 2. With ``EPOCH_LENGTH`` left
unchanged the boundaries are ``EPOCH_LENGTH`` cycles apart, the first one
``EPOCH_FIRST`` after R5. A write of ``EPOCH_NOW`` taken at ``axil_clk`` edge A
gives a boundary at A + ``EPOCH_NOW_CYCLES``. A new ``EPOCH_LENGTH`` written at
A applies to the boundaries from A + ``EPOCH_NOW_CYCLES`` on, so a length that
has already passed gives a boundary at that edge.

Hot-page reports
~~~~~~~~~~~~~~~~

When a count makes a counter equal to its threshold (``READ_THRESHOLD`` for
read counters, ``WRITE_THRESHOLD`` for write counters), the page and the kind
(0 read, 1 write) are sent to the hot-page queue. A counter passes each value
only once in an epoch unless an install starts it from zero again, so with
unchanged thresholds a page that stays cached is reported at most once an
epoch for each kind. Consequences worth checking:

* With threshold 5, the fifth counted read of the epoch reports, and the sixth
  does not.
* With threshold 255, the report comes at the 255th read and the saturated
  counter never reports again in that epoch.
* Threshold 0 never reports.
* A threshold lowered below a counter's value gives no report for that counter
  until the next epoch.
* A threshold raised above a counter that has already reported gives another
  report when the counter reaches it. With read threshold 3, a page reports at
  its third read, and if the threshold is then raised to 6 it reports again at
  its sixth read of the same epoch.

The hot-page queue holds 32 reports in arrival order. A report enters it
``REPORT_CYCLES`` after the Steer edge of the request that made it. A report
that finds 32 entries there is dropped, even when a pop takes effect at the
same edge, and ``HOT_DROPPED`` counts it and ``IRQ_STATUS[1]`` is set. Each
queued report sets ``IRQ_STATUS[0]``. Software reads ``HOT_HEAD`` for the kind
and occupancy and then ``HOT_POP`` for the page, which pops it. A ``HOT_POP``
read whose address is taken at ``axil_clk`` edge A pops at edge A + 2. The
head changes only by a pop.

Counter query
~~~~~~~~~~~~~

A write to ``COUNTER_QUERY`` reads one counter (kind, bank, set, way). It
clears ``COUNTER_RESULT[31]``, and when the read is done ``COUNTER_RESULT``
holds the count and bit 31 is set. Each query sets bit 31 with its own count
when its read is done, also after a later query has cleared the bit (a result
due at the very edge at which a later query clears it is lost). So software
waits for bit 31 before it writes the next query. The query takes one Issue
slot of its bank.
When every request to the bank has been accepted at egress before the query
is written, the result is the number of counted requests of that entry in the
current epoch, saturated at 255, and 0 for a counter that a boundary has
cleared.

Where requests meet
-------------------

Order between requests to different pages, and between the two banks, is
free. Order within one page is arrival order, with the write before the read
when both channels are taken at one edge. Requests leave Steer in that order
and each egress lane is first in, first out, so two requests to one page on one
lane are presented in arrival order. Requests to one page on different lanes
(during a move between devices) are not ordered against each other at the
ports, so line 0 on the new device can pass line 1 on the old one. For each
line the data are still those of arrival order, so a read returns the data of
the last write to its line that arrived before it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Read and write to the same line, or the same page, taken on the two L2
       channels at one edge
     - The write is ordered first. On one lane it is presented first.
   * - Two requests to one page on one channel
     - Arrival order.
   * - A request to a page whose fill is outstanding
     - Parks behind the page's older entries, replays in order after the
       install. No second fill is sent for the page.
   * - A request that would hit, to a page with an older request parked
     - Parks behind it, so the page's order is kept. It is counted when it
       leaves.
   * - A request that sees a new slot, just behind an older request to the
       page that missed before the slot was seen
     - Parks behind it and leaves after it. No second fill is sent.
   * - A fill install for a page that is already cached
     - Overwrites that entry in place. The cache never holds two entries for
       a page.
   * - A fill install that replaces page Q in a way, with requests to Q
       around it
     - A request to Q that reads the way in the two cycles before the
       install's way write parks and misses when it replays, unless a slot
       steers it. The new page's read and write counters start from zero, and
       no count of Q reaches them.
   * - A write to the open line of a migrating page
     - Held in the replay buffer until that line is done, then sent to the
       new frame.
   * - A read to the open line of a migrating page, with no older request to
       the page parked
     - Sent to the old frame, which still holds the line's data because its
       writes are held.
   * - A read of line L that reaches Steer around the line done of L
     - Old frame if its Steer edge is before W + ``SLOT_CYCLES`` (W being the
       line done's transfer edge), new frame from then on. Both hold the same
       data.
   * - A line request while requests to the old frame wait at egress
     - The grant waits until every one of them sent before the flip, and
       every request that passed Steer before the slot was seen, is accepted,
       and for at least ``GRANT_DELAY``.
   * - A request to a page whose commit is taken
     - Re-steered to the new frame until the slot is free, even if the cache
       still holds the old mapping. The entry is updated in place.
   * - A fill for a migrating page that returns with the old mapping
     - After commit done the page is never sent to the old frame, as long as
       the fill responder keeps its rules.
   * - Counts across an epoch boundary
     - Each request counts in exactly one epoch, the one current at its Steer
       stage. No count is carried over.
   * - Reports from both banks in one cycle
     - Both are queued, bank 0's first, while there is room. With one place
       left, bank 0's is queued and bank 1's dropped.
   * - A report to a full hot-page queue
     - Dropped and counted in ``HOT_DROPPED``, also when it arrives at the
       edge at which a pop takes effect.
   * - Two reads of ``HOT_POP`` in a row
     - They return successive entries. Each entry is returned once.
   * - A copy-engine command in one of the cases of the error table
     - Error response, no state change, other traffic undisturbed.
   * - An event that reaches ``IRQ_STATUS`` at the ``axil_clk`` edge of a
       write of 1 to its bit
     - The bit stays set.
   * - An AXI read and write to one register at about the same time
     - Order is free. A read started after the write response returns the new
       value.

Registers
---------

Addresses are byte addresses of 32-bit words. Address bits [1:0] are ignored.
``bresp`` and ``rresp`` are always 0. Unmapped addresses read 0 and ignore
writes, reads of write-only registers return 0, and writes to read-only
registers are ignored. Bits outside the fields read 0 and ignore writes. Byte
strobes are honoured on the RW and RW1C registers. ``EPOCH_NOW``,
``L2_RESUME`` and ``COUNTER_QUERY`` must be written with all four strobes set.
Registers marked core are held in the core and reset by the core reset, the
others by the register reset.

A write takes effect at the ``axil_clk`` edge at which the later of its address
and data is taken. A read returns the value as it was just before the
``axil_clk`` edge at which its address is taken, so a core value set at edge X
is returned by reads whose address is taken after X.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 13 8 45

   * - Address
     - Name
     - Access
     - Reset
     - Domain
     - Fields and side effects
   * - 0x000
     - ``ID``
     - RO
     - 0x524D5501
     - none
     - constant
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - register
     - [0] ``count_enable``
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000000
     - core
     - [0] both banks initialized, [1] hot-page queue not empty, [2] L2
       command channels open
   * - 0x00C
     - ``EPOCH_LENGTH``
     - RW
     - 0x00010000
     - register
     - core cycles per epoch, 0 stops automatic boundaries
   * - 0x010
     - ``READ_THRESHOLD``
     - RW
     - 0x00000080
     - register
     - [7:0] threshold for read counters
   * - 0x014
     - ``WRITE_THRESHOLD``
     - RW
     - 0x00000080
     - register
     - [7:0] threshold for write counters
   * - 0x018
     - ``EPOCH_NOW``
     - WO
     - none
     - register
     - a write with [0] = 1 starts a new epoch at once
   * - 0x01C
     - ``EPOCH_COUNT``
     - RO
     - 0x00000000
     - core
     - boundaries since the core reset, wraps
   * - 0x020
     - ``HOT_HEAD``
     - RO
     - 0x00000000
     - core
     - [31] head valid, [30] head kind (1 write), [5:0] occupancy (0 to
       32). No side effect
   * - 0x024
     - ``HOT_POP``
     - RO
     - 0x00000000
     - core
     - page of the head, and the read pops it. Reads 0 and pops nothing when
       the queue is empty
   * - 0x028
     - ``HOT_DROPPED``
     - RO
     - 0x00000000
     - core
     - reports dropped on a full queue, stops at 0xFFFFFFFF
   * - 0x02C
     - ``FILL_DROPPED``
     - RO
     - 0x00000000
     - core
     - fill responses dropped, wraps
   * - 0x030
     - ``CE_ERRORS``
     - RO
     - 0x00000000
     - core
     - copy-engine commands answered with an error, wraps
   * - 0x034
     - ``SLOT_BUSY``
     - RO
     - 0x00000000
     - core
     - bit s = slot s busy. Bits ``MIGRATIONS`` and up read 0
   * - 0x038
     - ``L2_RESUME``
     - WO
     - none
     - register
     - a write with [0] = 1 opens the L2 command channels (see Resuming
       after a core reset). Other writes, and writes while the channels are
       open, do nothing
   * - 0x040
     - ``BANK0_HITS``
     - RO
     - 0x00000000
     - core
     - requests sent to egress by bank 0, wraps
   * - 0x044
     - ``BANK0_MISSES``
     - RO
     - 0x00000000
     - core
     - misses of bank 0 that start a fill request, wraps
   * - 0x048
     - ``BANK1_HITS``
     - RO
     - 0x00000000
     - core
     - requests sent to egress by bank 1, wraps
   * - 0x04C
     - ``BANK1_MISSES``
     - RO
     - 0x00000000
     - core
     - misses of bank 1 that start a fill request, wraps
   * - 0x050
     - ``IRQ_STATUS``
     - RW1C
     - 0x00000000
     - register
     - [0] hot report queued, [1] hot report dropped, [2] copy-engine error,
       [3] fill response dropped. Writing 1 clears a bit
   * - 0x054
     - ``IRQ_ENABLE``
     - RW
     - 0x00000000
     - register
     - [3:0] enables for the ``IRQ_STATUS`` bits
   * - 0x060
     - ``COUNTER_QUERY``
     - WO
     - none
     - register
     - [17] kind (1 write counter), [16] bank, [9:8] way, [7:0] set. A write
       starts a query
   * - 0x064
     - ``COUNTER_RESULT``
     - RO
     - 0x00000000
     - core
     - [31] result valid, [7:0] count. Bit 31 is cleared by a new query

A counter query, a hot-page pop or an epoch start that is in progress when the
core is reset may be lost, and so may one written just after the reset (see
Core reset alone). Software writes ``COUNTER_QUERY`` again if bit 31 does not
rise. Neither reset alone ever starts an epoch, pops the hot-page queue, starts
a query or opens the L2 command channels.

Interrupt
~~~~~~~~~

``axil_irq`` is a register on ``axil_clk`` loaded with the OR of
``IRQ_STATUS & IRQ_ENABLE``, so it follows a change of either by one
``axil_clk`` cycle. Each status bit is set by its event and stays set until
software writes 1 to it.

Clocks
------

``axil_clk`` is high during the first half of every other ``clk`` period, so
each rising edge of ``axil_clk`` is a rising edge of ``clk``. The AXI4-Lite
master is clocked by ``axil_aclk`` and changes its outputs after the rising
edges of that clock. The block samples the AXI inputs at ``axil_clk`` edges
and changes the AXI outputs only after them.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` passes a three-stage synchronizer on ``clk``, followed by one more
register. The ready registers are reset from the last synchronizer stage and
the rest of the core from the register behind it. Let E1 be the first rising
edge of ``clk`` at which ``rst_n`` is sampled low, and R1 the first at which
it is sampled high again.

Every register is reset synchronously, so ``clk`` must run while ``rst_n`` is
low, and ``rst_n`` must be low at two or more rising edges of ``clk``. A reset
that no edge samples does nothing. One sampled at E1 alone clears the readys at
E4, but E5 loads them again from the state before the reset, so a request and
a command can be taken at R5 while the L2 channels are closed and the banks
are not initialized. The table below holds for two edges or more.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Effect
   * - E4
     - ``l2_rd_ready``, ``l2_wr_ready``, ``ce_cmd_ready`` and
       ``fill_rsp_ready`` are loaded with 0. A transfer taken at E4 or earlier
       can be lost.
   * - E5
     - The rest of the core is reset. ``hbm_valid``, ``link_valid``,
       ``fill_req_valid`` and ``ce_rsp_valid`` are low from E5, but a request
       or response presented before it can still be taken at E5 on these
       output channels. The receiver treats such a transfer as any other,
       while the block forgets it with the rest of its state. ``axil_clk`` and
       ``axil_aclk`` give no rising edge after E5 (the last is at E4 or E5).
   * - E5 to R4
     - No transfer completes on an input channel (``l2_rd``, ``l2_wr``,
       ``fill_rsp``, ``ce_cmd``).
   * - E6 to R5
     - No transfer completes on an output channel (``hbm``, ``link``,
       ``fill_req``, ``ce_rsp``).
   * - R4
     - ``fill_rsp_ready`` rises. It stays high until the next core reset.
   * - R5
     - The core leaves reset. A fill response can be taken at R5, and is
       dropped and counted because no fill is outstanding. The banks start
       clearing their 256 sets.
   * - R6
     - First rising edge of ``axil_clk`` and ``axil_aclk``, then every
       second edge.
   * - R14
     - Fifth rising edge of ``axil_clk``. Register writes taken from this
       edge on reach the core again (see below).
   * - R5 + ``INIT_CYCLES`` - 2
     - Both banks have cleared their sets and ``STATUS[0]`` is set.
   * - R5 + ``INIT_CYCLES``
     - ``ce_cmd_ready`` rises, so the first command can be taken at the next
       edge. The L2 readys stay low until software resumes the channels.
   * - A + ``RESUME_CYCLES``
     - ``l2_rd_ready`` and ``l2_wr_ready`` rise, A being the ``axil_clk`` edge
       at which the ``L2_RESUME`` write is taken (R14 or later). If that edge
       comes before R5 + ``INIT_CYCLES``, they rise at R5 + ``INIT_CYCLES``
       with ``ce_cmd_ready``.

Everything in flight inside the core is lost. After the reset the cache is
empty, every slot is free, the counters are clear, the hot-page queue is
empty, the L2 command channels are closed (``STATUS[2]`` reads 0) and the core
registers read their reset values.

The register domain is not reset. It sees no ``axil_clk`` edge from E5 or
earlier until R6, so an AXI transfer in progress simply pauses and completes
after R6, and the RW registers keep their values. A read of a core register
that pauses across the reset returns either the old value or the reset value.

The core cannot tell a core reset alone from power-up, when the register
domain is still unknown at R5 (see Power-up). So after every core reset it
ignores the register domain for its first four ``axil_clk`` edges (R6, R8, R10
and R12) and takes it into use at R14, the edge at which a register reset
applied at power-up has reached the registers. Until then the core works with
the reset values of ``CTRL``, ``EPOCH_LENGTH``, ``READ_THRESHOLD`` and
``WRITE_THRESHOLD``, and from R15 on with the registers again. A write of
``EPOCH_NOW``, ``COUNTER_QUERY`` or ``L2_RESUME`` taken at R6, R8, R10 or R12
is ignored, and ``COUNTER_RESULT[31]`` then stays low. The same write taken at
R14 or later takes effect as usual. A ``HOT_POP`` read in that time finds the
queue empty, so it returns 0 and pops nothing.

Resuming after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The L2 command channels stay closed after every core reset, power-up
included, until software writes ``L2_RESUME`` with bit 0 set. The copy-engine,
fill, egress and AXI4-Lite ports work as usual while they are closed. We close
them because two things from before the reset must be settled first. A move
that was under way has already sent requests for its finished lines to the new
frame, and writes there have completed. With every slot free and the cache
empty, a miss on the page would fetch the old mapping and send those lines
back to the old frame, which never saw the writes. And a fill response from
before the reset can carry the same id and page as a new fill (see Fill
responder).

The restart goes in this order:

1. The copy engine waits for ``ce_cmd_ready`` and posts each move that was
   unfinished at the reset into a free slot, with the move's progress as the
   post's line. The progress is the first line not yet reported done, so a
   line that was granted but not reported done is copied again. The ack
   echoes the line.
2. A move whose 512 lines had all been reported done, but whose commit done
   had not come, needs no slot. The copy engine finishes it by giving the fill
   responder the new mapping, since no cache entry holds the old one.
3. The fill responder is reset, or drops every request that it holds from
   before the reset.
4. Software writes ``L2_RESUME`` once the acks of step 1 have come.

Requests to a re-posted page then go to the new frame for every line below the
progress, and the copy engine continues with a line request for the progress.
Writes that were held or in flight at the reset are lost with the rest of the
core state. For example, a move of page P was at line 37, with line 37 granted
and being copied, when the core was reset. The copy engine posts P with line
37, gets the ack with line 37, and software resumes the channels. A read of
line 12 of P now goes to the new frame, a read of line 37 to the old frame,
and the next line request must ask for line 37.

A write of ``L2_RESUME`` taken at ``axil_clk`` edge A sets ``STATUS[2]`` at
A + 1 and raises the L2 readys at A + ``RESUME_CYCLES`` (later if the banks
are still initializing). A write taken at E5 or earlier, or at one of the
first four ``axil_clk`` edges after the reset (see Core reset alone), has no
effect, so software writes it at R14 or later. Writes with bit 0 clear, and
writes while the channels are open, change nothing. A register reset alone
leaves the channels as they are.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

``axil_aresetn`` passes a synchronizer of the same kind on ``axil_clk``, with
the AXI readys reset from its last stage and the rest of the register domain
one edge later. Let A1 be the first rising edge of ``axil_clk`` at which it is
sampled low, and B1 the first at which it is sampled high again. These edges
are ``axil_clk`` edges.

``axil_aresetn`` acts only if it is low at a rising edge of ``axil_aclk``,
which runs only while the core is out of reset. A register reset that lies
wholly within a core reset is therefore lost. The table below holds when
``axil_aresetn`` is low at two or more of these edges.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Effect
   * - A4
     - ``axil_awready``, ``axil_wready`` and ``axil_arready`` are loaded with
       0. A transfer taken at A4 or earlier can be lost.
   * - A5
     - The register domain is reset. ``axil_bvalid``, ``axil_rvalid`` and
       ``axil_irq`` are low from A5, but a write or read response presented
       before it can still be taken at A5. ``CTRL``, ``EPOCH_LENGTH``, the
       thresholds, ``IRQ_STATUS`` and ``IRQ_ENABLE`` take their reset values.
   * - A5 to B4
     - No transfer completes on the AW, W or AR channel.
   * - A6 to B5
     - No transfer completes on the B or R channel.
   * - B4
     - ``axil_awready``, ``axil_wready`` and ``axil_arready`` rise.
   * - B5
     - The register domain leaves reset and can take the first AW, W or AR
       transfer. Its response can be taken at B6 at the earliest.

The core runs on throughout. It uses the registers' reset values while the
register domain is in reset and until it reports that its reset is done, so it
never uses an unknown value. A write taken at B5 or later reaches the core as
usual. The core registers, the cache, the slots, the counters and the hot-page
queue are not disturbed. An event that happens while the register domain is in
reset may or may not be seen in ``IRQ_STATUS`` afterwards.

Power-up
~~~~~~~~

Both resets are asserted at power-up. ``axil_clk`` runs only once the core is
out of reset, so the register synchronizer first sees ``axil_aresetn`` at R6.
``axil_aresetn`` must therefore stay low for at least four ``axil_aclk``
rising edges after ``rst_n`` is released (R6, R8, R10 and R12 are then A1 to
A4), and it must be released after ``rst_n``. The register domain is then
reset at A5, which is R14, the edge at which the core takes it into use (see
Core reset alone). The L2 command channels are closed after power-up as after
any core reset, so software writes ``L2_RESUME`` once the register domain has
left reset (B5 or later). With no move to restart it can do so at once.

At power-up the outputs on ``clk`` are unknown until E5, so the chip takes no
transfer from the block before E6.

Figures set by the implementation
---------------------------------

The rules above are fixed. The cycle counts below come from the register
stages of the RTL. Each is exact under the conditions its definition names,
and a testbench that needs one takes it from this table.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Name
     - Definition
     - Value
   * - ``GRANT_DELAY``
     - cycles from the edge at which a line request is taken to the edge at
       which its grant is presented, with no request to the old frame
       outstanding, no request in an egress lane at the post, the line request
       sent after the post's ack and no other response waiting. A grant never
       comes earlier
     - 9
   * - ``RESPONSE_CYCLES``
     - cycles from the edge at which a command is taken to the edge at which
       its ack or error is presented, with ``ce_rsp_ready`` high and no other
       response waiting
     - 5
   * - ``COMMIT_CYCLES``
     - cycles from the edge at which a commit is taken to the edge at which
       its commit done is presented, with no request to the old frame and no
       fill for the page outstanding, no other slot committing, nothing ahead
       of the update in the page's bank and no other response waiting. The
       same whether the page is cached or not
     - 13
   * - ``SLOT_CYCLES``
     - cycles from the edge at which a line request or line done is taken to
       the first Steer edge that sees it (a post is seen one edge later)
     - 5
   * - ``INIT_CYCLES``
     - cycles from R5 to the edge at which ``ce_cmd_ready`` rises (256 sets
       cleared, then two register stages). The L2 readys rise at the same
       edge if ``L2_RESUME`` was written early enough
     - 257
   * - ``RESUME_CYCLES``
     - cycles from the ``axil_clk`` edge at which an ``L2_RESUME`` write is
       taken to the edge at which ``l2_rd_ready`` and ``l2_wr_ready`` rise,
       with both banks initialized and the channels closed before the write
     - 3
   * - ``EPOCH_FIRST``
     - cycles from R5 to the first automatic boundary, with ``EPOCH_LENGTH``
       above 0 and unchanged since the reset (the reset value after
       power-up). After a core reset the timer compares with the register
       only from R16, so a length below 12 gives 13
     - ``EPOCH_LENGTH`` + 1, at least 13
   * - ``EPOCH_NOW_CYCLES``
     - cycles from the ``axil_clk`` edge at which the ``EPOCH_NOW`` write is
       taken to the boundary
     - 4
   * - ``CONFIG_CYCLES``
     - cycles from the ``axil_clk`` edge at which a write to ``CTRL`` is taken
       to the first Steer edge that uses the new value. A new threshold is
       used one edge earlier
     - 3
   * - ``REPORT_CYCLES``
     - cycles from the Steer edge of the counting request to the edge at which
       the report enters the hot-page queue and ``HOT_HEAD`` counts it
     - 3
   * - ``QUERY_CYCLES``
     - cycles from the ``axil_clk`` edge at which ``COUNTER_QUERY`` is written
       to the edge at which ``COUNTER_RESULT[31]`` is set, with no way write,
       install, update or replay waiting in the bank
     - 6
   * - ``EVENT_CYCLES``
     - cycles from the edge X of an event to the edge at which its
       ``IRQ_STATUS`` bit is set. X is the edge at which the report is queued
       or dropped (bits 0 and 1), ``CE_ERRORS`` steps, ``RESPONSE_CYCLES`` - 1
       edges after the command is taken, which is one edge before the error
       is presented when no other response waits (bit 2), or
       ``FILL_DROPPED`` steps, one edge after the response is taken (bit 3)
     - 2 if X + 2 is an ``axil_clk`` edge, else 3
   * - ``MIGRATIONS``
     - number of slots after trial synthesis (12 to 24 allowed)
     - 12
