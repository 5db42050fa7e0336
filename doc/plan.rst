Amiens-RMU design plan
======================

Amiens-RMU is the page-migration remap unit of one GPU memory partition. The
GPU pairs HBM with a larger pool of memory behind an attached-memory link, and
moves hot pages between the two in hardware. The host never sees where a page
lives. The chip has 16 of these units, one for each memory partition. The
scheme is the hardware memory manager of "Software Hint-Driven Data
Management for Hybrid Memory in Mobile Systems" (ACM TECS 21(1), 2022),
Sections 3.4 and 3.5. The block is built on ASAP7 for 900 MHz at the slow
corner, with about 50,000 standard cells and 12 SRAM macros.

What is seen at the ports and registers is specified in the interface document
(Amiens-RMU interface). This page explains how the block is built, and derives
its floorplan, clocking and budgets.

What the block does
-------------------

Requests come from the L2 slice on a read and a write channel, one request a
cycle on each, with a 48-bit partition address and an 8-bit tag. The upper 32
bits name a 64 KB page. We hash the page number to one of two banks and a set,
look the page up in that bank's four-way remap cache, and send the request to
HBM or to the link with the page number replaced by the device frame. Each
bank owns one lane of both egress ports, so two hits to different banks leave
in the same cycle.

A miss waits in its bank's replay buffer while a fill request fetches the
mapping. Later requests to the same page wait behind it, so one page's
requests always leave in arrival order.

The copy engine moves a page by posting it into one of 12 migration slots,
copying it one 128-byte line at a time, and committing. While the move runs,
the slot decides whether a request goes to the old frame or the new one, holds
writes to the line being copied, and grants each line only once the older
requests to the old frame have left the block.

Every cache entry has a read counter and a write counter. They are cleared at
each epoch, and a counter that reaches its threshold puts the page into a
32-entry hot-page queue, which software reads over AXI4-Lite.

Units and pipeline
------------------

The block is one level, ``amiens_rmu``, implemented flat. Its timing is
therefore already flat: the sign-off run times the whole layout in one session
per mode and corner, and no timing view of a lower level stands in for any
part of it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Function
   * - ``amiens_rmu``
     - top, wiring only
   * - ``rmu_ingress``
     - port registers, page hash, a four-entry queue for each bank
   * - ``rmu_bank`` (two)
     - lookup, tag compare, steering, counter update, replay buffer,
       initialization and sweep
   * - ``rmu_tracker``
     - migration slots, phase counters, grants and commits
   * - ``rmu_fill``
     - fill requests from both banks, outstanding-fill table, installs
   * - ``rmu_egress`` (two)
     - for one bank, a lane to each device, each an output register with a
       four-entry queue
   * - ``rmu_hot_queue``
     - hot-page queue and epoch timer
   * - ``rmu_csr``
     - AXI4-Lite slave and registers on ``axil_clk``, and their output stage
       on ``clk``
   * - ``rmu_clock_divider``, ``rmu_clock_gate``, ``rmu_reset_sync``
     - clock divider, clock-gate wrapper, reset synchronizer
   * - ``rmu_sram_256x64``, ``rmu_sram_128x64_1r1w``
     - macro wrappers

Latency
~~~~~~~

We count the edge at which a request is taken at the L2 port as edge 0.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Register
     - Where and why
   * - 0
     - port register
     - centre, under the L2 pins
   * - 1
     - hashed request
     - centre, the hash and bank select need a cycle
   * - 2
     - bank queue
     - beside the bank, about 100 um away, so the carry takes a whole cycle
   * - 3
     - Issue
     - the queue head addresses the bank's six macros
   * - 4
     - Read
     - the four ways, read at edge 3, return about 240 ps later and are
       compared with the page, and the page with the bank's copy of every
       slot
   * - 5
     - Steer
     - way selected, old frame, new frame, hold or park decided, counter
       written back
   * - 6
     - egress output register
     - below the bank, next to its south pins
   * - 7
     - accepted
     - port ready high

An uncontended hit therefore takes 7 cycles, one inside the 8-cycle bound.
The slot compare is done against a copy of the slot registers that each bank
keeps beside itself, which lets it fit in the Read stage next to the tag
compare.

Egress credit loop
~~~~~~~~~~~~~~~~~~

After Issue the pipeline never stalls, so Issue must know that the request
will find a place in its egress lane. The device is known only at Steer, so a
request issues only when both of its bank's lanes have a place for it and for
every request already in flight. A place is taken at Issue (edge 3), the
request reaches the output register at edge 6 and is accepted at edge 7, and
Issue sees the freed place at edge 8. A place is therefore held for five
issue cycles, and a lane needs five places to let its bank issue every cycle
while the port is ready:

.. list-table::
   :header-rows: 1

   * - Issue edge
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - places held, first request freed at 8
     - 1
     - 2
     - 3
     - 4
     - 5
     - 5

The output register and four queue places give exactly those five. With two
banks, each issuing one request a cycle and each owning a lane of both ports,
the block sustains two requests a cycle on hits to different banks, whichever
device they go to. The replay buffer is reserved the same way, so a request
never reaches Steer without a place to park.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 20 50

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeram_256x64`` (1RW)
     - 8
     - 16.72 x 42.00
     - way w of bank b, 256 sets. Word holds valid, page[31:0], device,
       frame[23:0] and parity (59 of 64 bits)
   * - ``fakeregfile_128x64`` (1R1W)
     - 4
     - 8.36 x 33.60
     - read counters and write counters of each bank. A word holds the eight
       8-bit counters of sets 2k and 2k+1

A counter word covers two sets, so its address is known at Issue and the way
chooses the byte at Steer. The counter is read at Issue and written back two
cycles later, and a later access to the same word takes the value in flight
from a bypass. At an epoch boundary every counter word is marked stale with
one flag register per word. An access to a stale word, or one whose read came
from the previous epoch, counts from zero and writes the whole word, and the
background sweep clears the remaining stale words in free write cycles.

The kit's model of ``fakeram_256x64`` ORs writes into the word, and there is
no model of ``fakeregfile_128x64`` that matches its LEF, so we simulate both
with our own behavioural models that have the LEF's pins.

Size
----

The requirements ask for about 50,000 standard cells and let the number of
migration slots, ``MIGRATIONS`` in ``rmu_pkg``, be set between 12 and 24 after
the first synthesis. Synthesis in OpenROAD-flow-scripts on ASAP7 at the slow
corner gave these counts:

.. list-table::
   :header-rows: 1

   * - ``MIGRATIONS``
     - Cells
   * - 16
     - 64,690
   * - 12
     - 60,492

We set ``MIGRATIONS`` to 12, the allowed value nearest 50,000 cells. The four
slots between the runs cost 4,198 cells, about 1,050 a slot, so at that rate
the twelve slots hold about 12,600 cells and the rest of the block, which does
not depend on the slot count, is about 47,900 on its own. Synthesizing each
unit alone at 16 slots gives the split below. These figures are estimates,
since they add up to about 61,400 cells against 64,690 for the whole block.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``rmu_bank``, each
     - about 16,100, of which about 3,760 are flops and 1,520 of those the
       slot copy
   * - ``rmu_tracker``
     - about 12,500
   * - ``rmu_fill``
     - about 5,400
   * - ``rmu_hot_queue``
     - about 3,500
   * - ``rmu_ingress``
     - about 3,500
   * - ``rmu_egress``, each
     - about 1,500
   * - ``rmu_csr``
     - about 1,200

So the two banks without their slot copies, at about 14,600 cells each, and
the periphery units (fill, hot-page queue, ingress, both egress units and
registers) at about 16,700 already come close to the target. The floorplan
below still uses the planned 50,000 cells. The outline is recomputed from the
measured area at RTL freeze, and the macro row fits any cell area above about
4,400 um2.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Clock
     - Defined on
     - func
     - shift
   * - ``clk``
     - port ``clk``
     - 1.111 ns
     - 10 ns
   * - ``axil_clk``
     - output of the divider's clock gate, generated from ``clk`` with edges
       1, 2 and 5
     - 2.222 ns
     - equal to ``clk``
   * - ``axil_aclk``
     - output port ``axil_aclk``, generated from ``axil_clk``
     - 2.222 ns
     - not used

The divider is an integrated clock-gate cell on ``clk`` whose enable is a
toggle register, so ``axil_clk`` is the high phase of every other ``clk``
period and each of its rising edges is a rising edge of ``clk``. The same gated
clock is forwarded on ``axil_aclk`` for the AXI4-Lite master, so the port sees
the register clock itself and not a copy with its own phase. The clocks are
synchronous, so a path between ``clk`` and ``axil_clk`` registers is an
ordinary single-cycle path at 1.111 ns, which is the nearest pair of edges.
There is no multicycle or false path between them.

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift``, both are 1 and ``clk`` runs at 100 MHz. The gate's test enable is
``scan_en``, so in shift every register sees ``clk``. Capture uses the
functional clocks and is timed in ``func``. Scan stitches eight chains by
location, with lockup latches where a chain passes between ``clk`` and
``axil_clk`` registers, and after the clock tree each run between lockup
latches is reordered so that its flops follow the tree's leaves, which keeps
shift steps off pairs of branches that part near the root (review row
DR-30).

Register groups with a common load enable are gated in the RTL through
``rmu_clock_gate``, with the load enable or the reset as the gate enable, so
that a synchronous reset always reaches the register. The macros' clock pins
are balanced with the registers on one tree, because the tree builder
otherwise clocks the SRAMs early.

Resets
------

No ASAP7 scan flop has an asynchronous reset, so every register is reset
synchronously. ``rst_n`` and ``axil_aresetn`` each pass a three-stage
synchronizer, on ``clk`` and ``axil_clk``, followed by one more register. The
ready registers take their reset from the last synchronizer stage and
everything else from the register behind it, so a ready is low one cycle
before the logic behind it is reset, and a transfer completes only once the
logic has left reset. The extra register is not a synchronizer stage. It is there because a
synchronizer stage other than the last must feed only the next stage.

``rst_n`` also holds the divider's toggle at 0, so the register clock stops
during a core reset and the register interface pauses without losing state.
``axil_aresetn`` resets the register domain alone while the core runs on.
After a core reset each bank clears its 256 sets, which takes about 260
cycles, before the L2 and copy-engine readys rise. The cycle-exact behaviour
of each reset is in the interface document.

Until the register domain reports its reset done, the core uses the reset
values of the registers. That report is itself an ``axil_clk`` register, and
at power-up it is still unknown when the core leaves reset, because
``axil_clk`` gives no edge during the core reset. So after every core reset
the core also ignores the register domain until five ``axil_clk`` edges have
passed. By then, at power-up, the register synchronizer and the report hold
known values. Register writes that start an action in the core are lost in
that time.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Arithmetic
     - um2
   * - standard cells
     - 50,000 x 0.13
     - 6,500
   * - ``fakeram_256x64``
     - 8 x 16.72 x 42.00
     - 5,618
   * - ``fakeregfile_128x64``
     - 4 x 8.36 x 33.60
     - 1,124
   * - cells and macros
     -
     - 13,242
   * - core at 53% utilization
     - 13,242 / 0.53
     - 24,984

At 4:1 the core is sqrt(24,984 / 4) = 79.0 um high and 316 um wide, about
293 rows of 0.27 um.

The outline was fixed at RTL freeze from the frozen netlist, with the same
arithmetic, and the floorplan now takes it as fixed numbers. A later change to
the RTL or to synthesis then moves the utilization and never the die or the
SRAM row. The frozen netlist holds 8,815 um2 of standard cells and 6,742 um2
of SRAMs by their LEF outlines, 15,556 um2 in all, which at 53% needs
29,350 um2 of core. We take 312 rows (84.24 um) with 2.16 um between core and
die on the long edges, and a core width on the 0.054 um site grid whose die,
with the short-edge margins a whole number of 0.108 um steps, comes to 4:1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Core
     - Die
   * - Lower left (um)
     - 2.808, 2.160
     - 0, 0
   * - Upper right (um)
     - 351.378, 86.400
     - 354.186, 88.560
   * - Size (um)
     - 348.570 x 84.240
     - 354.186 x 88.560
   * - Area (um2)
     - 29,363
     - 31,367
   * - Ratio
     - 4.138:1
     - 3.999:1

The starting utilization of the frozen netlist is 15,556 / 29,363 = 52.98%.
Release 1.2 keeps this die on a revised RTL whose netlist is smaller, so it
starts at 52.35%. The floorplan check reports the start and fails it only
above 53.5%, where the frozen die would no longer hold the logic at the
planned density.

The sign-off goal is on the die, whose width over height must lie between 3.98
and 4.02. We keep the core at 4:1 as well, so if the long edges get a margin m
between die and core, the short edges get 4m. With m = 2 um, for example, the
die is 332 x 83 um.

Regions
~~~~~~~

The unit lies in a strip between the L2 slice to the north and the memory
controllers to the south. The data flow sets the order of the regions from
west to east.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Region
     - Width
     - Contents
   * - west end
     - about 14 um
     - ``ce_`` pins and the copy-engine command registers
   * - bank 0
     - about 100 um
     - six macros along the north edge, bank 0 pipeline and replay buffer
       below them, its egress lanes above its south pins
   * - centre
     - about 40 um
     - ingress under the ``l2_`` pins, tracker, fill unit over the ``fill_``
       pins
   * - bank 1
     - about 100 um
     - mirror image of bank 0
   * - east end
     - about 30 um
     - AXI4-Lite, registers, hot-page queue, divider, reset synchronizers,
       clock and scan pins

Macro row
~~~~~~~~~

Every macro has its signal pins on its west edge, on M4, so we arrange them
to share pin channels. In bank 0, from west to east, the two counter macros
stand one above the other with their pins facing east across a channel of
about 10 um to way 0. Ways 0 and 1 stand back to back, a second channel
serves ways 1 and 2, ways 2 and 3 stand back to back, and way 3's pins face
the centre. Bank 1 is the mirror image. All macros sit flush with the north
core edge.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Arithmetic
     - um
   * - counter column
     - 8.36
     - 8.36
   * - two pin channels
     - 2 x 10
     - 20.00
   * - four ways
     - 4 x 16.72
     - 66.88
   * - one bank
     -
     - 95.24
   * - two banks
     - 2 x 95.24
     - 190.48
   * - west end, centre and east end
     - 14 + 40 + 30
     - 84.00
   * - halos around the two macro groups
     - about
     - 16
   * - whole row
     -
     - about 290

A 4:1 core that is 290 um wide is 72.5 um high, so the core must be at least
about 72 um high, and the counter column (2 x 33.6 = 67.2 um) fits under it.
That core has 290 x 72.5 = 21,025 um2, which at 53% holds 11,143 um2 of cells
and macros, or 4,402 um2 of standard cells after the 6,742 um2 of macros
(about 33,900 cells). The row therefore fits whenever the measured cell area
is above about 4,400 um2. At the planned 6,500 um2 the core is 316 um wide and
leaves about 26 um (8%) of the row spare. Below the macros there are 11.8 um
(43 rows) under the counter column and 37 um under the ways for the bank's
logic.

The first channel carries the most macro pins, 2 x 210 from the counter
macros and 139 from way 0, about 560 pins in 10 um. Its nets leave downward
on the vertical layers (M3, M5 and M7 give 277, 208 and 156 tracks in
10 um), so it is the first place we look at in the floorplan check. If the
bank always writes whole counter words, the 64 write-mask pins of each counter
macro can share one constant net.

The sizes here come from the LEF abstracts of the two macros.

Pins
~~~~

Every port bit from the port list, by edge. The densities are over the core
edges (316 and 79 um), and the die edges are slightly longer.

.. list-table::
   :header-rows: 1
   :widths: 12 38 10 14 12 14

   * - Edge
     - Ports
     - Pins
     - Edge (um)
     - Pins/um
     - Mean pitch (um)
   * - north
     - ``l2_rd_``, ``l2_wr_`` (2 x 58)
     - 116
     - 316
     - 0.37
     - 2.72
   * - south
     - ``hbm_``, ``link_`` (2 x 102), ``fill_`` (38 + 63)
     - 305
     - 316
     - 0.97
     - 1.04
   * - west
     - ``ce_cmd_`` (100), ``ce_rsp_`` (18)
     - 118
     - 79
     - 1.49
     - 0.67
   * - east
     - AXI4-Lite (109), ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out`` (20)
     - 129
     - 79
     - 1.63
     - 0.61
   * - total
     -
     - 668
     -
     -
     -

The pins are grouped over the logic that uses them, so the local densities
matter more than the averages. The 116 L2 pins sit over the 40 um centre
(2.9 pins per um, one pin every 7 tracks of M5 at 0.048 um). The 101 fill pins
also sit over the centre (2.5 per um). Each bank's 102 egress pins lie under
its own 100 um (1.0 per um). The pins on the long edges are on M5 and the pins
on the ends on M4, both at a 0.048 um pitch, so even the ends use fewer than
one track in twelve. Within an interface the pins follow bit order, and the
two L2 channels and the two lanes of each egress port are interleaved so that
the bits of one bank or channel stay together.

Long wires
~~~~~~~~~~

Each of these crossings gets a full cycle, with a register at each end and no
logic in front of the wire:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Wire
     - From and to
     - Length (um)
   * - request from ingress to the bank queue, and the queue credit back
     - centre to bank
     - about 100
   * - slot registers to each bank's copy
     - centre to bank
     - about 100
   * - phase counts from Steer, and egress acceptances, lane occupancies and
       update done back to the tracker
     - bank to centre
     - about 100
   * - in-place update to the page's bank, and the bank's update ready back
     - centre to bank
     - about 100
   * - copy-engine commands and responses
     - west end to centre
     - about 130
   * - fill requests, installs, install credits and install done
     - bank to centre
     - about 100
   * - hot-page reports
     - bank 0 to east end
     - up to about 215
   * - register values, epoch ticks and counter queries to the banks, and
       query results and statistics back
     - east end to banks
     - up to about 215
   * - ``init_done`` of bank 0 to ingress and tracker, and of bank 1 to
       the registers
     - bank to centre and east end
     - up to about 215

With the platform's estimation values for M4 (20.3 ohm/um, 0.189 fF/um), the
longest wire has 4.4 kohm and 41 fF. A BUFx4f at the slow corner drives it in
about 100 ps, and the wire adds about 0.38 RC = 68 ps, so the whole
register-to-register path is about 115 + 170 + 35 = 320 ps. These wires do
not limit the clock. They are registered at both ends so that the logic at
either end keeps its full cycle.

Budgets
-------

Timing at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~

We take a scan flop (SDFHx1, RVT, SS) with about 40 ps slews and a light
load, with a clock-to-Q of about 115 ps and a setup time of about 35 ps. The 5% derate is applied
to the data path.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Path
     - Arithmetic
     - ps
   * - period
     -
     - 1,111
   * - after setup uncertainty
     - 1,111 - 30
     - 1,081
   * - after setup, then derate
     - (1,081 - 35) / 1.05
     - 996
   * - register to register, logic and wire
     - 996 - 115
     - 881
   * - macro output to Read register (tag compare, way select)
     - 996 - 218 x 1.1
     - 756
   * - Issue to macro address pins (macro setup 50 ps x 1.1)
     - (1,081 - 55) / 1.05 - 115
     - 862

The macro's clock-to-out is 218 ps in its typical-only view. We derate it by
10% to 240 ps, and the macro rows above are estimates for that reason. We
plan the compare and way select for about 650 ps, which leaves about 100 ps
for the clock skew between the macros and the Read register and for the wire
from the macro pins down to the bank logic.

At freeze we keep 40 ps of setup slack at the slow corner. The ECO raises the
capacitance of M2 to M5 by 10%. On the longest wire above that adds about
4 fF, or about 13 ps through the driver and the wire, so the 40 ps absorb it
without SLVT cells. Registers, latches and clock gates use LVT and RVT cells
from the first run, so the ECO's ban on SLVT flops and latches touches only
combinational cells. SLVT stays under 28% of cells.

Port budgets leave this much inside the block (setup 35 ps and
clock-to-Q 115 ps, derate on the inside part):

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - Port
     - Outside (ps)
     - Arithmetic
     - Inside (ps)
   * - ``l2_`` inputs
     - 420
     - (1,081 - 420 - 35) / 1.05
     - 596
   * - ``hbm_``, ``link_`` outputs
     - 450
     - (1,081 - 450) / 1.05 - 115
     - 486
   * - ``fill_rsp_`` inputs
     - 500
     - (1,081 - 500 - 35) / 1.05
     - 520
   * - ``ce_`` inputs
     - 600
     - (1,081 - 600 - 35) / 1.05
     - 425
   * - ``ce_`` outputs
     - 600
     - (1,081 - 600) / 1.05 - 115
     - 343
   * - ``axil_`` inputs
     - 1,100
     - (2,222 - 30 - 1,100 - 35) / 1.05
     - 1,007

Every port is registered right behind its pin, so the inside part is only the
wire from the pin to the first register. The copy-engine outputs are the
tightest. Their registers must stand in the west end next to the pins, with
the wire from the tracker in the centre given its own cycle before them, as in
the long-wire list.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The hit latency is 7 cycles against a bound of 8, counted above. The
throughput is two requests a cycle, which the egress credit loop sustains with
no spare place. Any cycle that an install, in-place update, counter query or
replay takes from a bank's Issue slot lowers it. The workload run measures
both figures on hits spread over both banks, all mapped to one device.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps, sparse M7 straps, and wide M8
and M9 straps. The M9 straps are the block's supply pins. The macros block M1
to M4 and carry their own supplies as M4 stripes, so we join them with M5
straps that run over them.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Item
     - Arithmetic
     - Value
   * - budget on each of VDD and VSS
     - 3% x 0.63 V
     - 18.9 mV
   * - macro power of one bank
     - 4 x 3.5 + 2 x 3.0 mW
     - 20 mW
   * - macro current of one bank
     - 20 mW / 0.63 V
     - 31.7 mA
   * - macro current of the block
     - 40 mW / 0.63 V
     - 63.5 mA
   * - one 256x64 macro
     - 3.5 mW / 0.63 V
     - 5.6 mA
   * - one 128x64 macro
     - 3.0 mW / 0.63 V
     - 4.8 mA

A resistance of 18.9 mV / 5.6 mA = 3.4 ohm from the M9 pins to one way macro,
or 18.9 mV / 31.7 mA = 0.6 ohm shared by one bank's macros, would use the
whole budget on the macros alone, so the straps over the macro row are the
densest part of the grid. The standard-cell current comes from the workload
run's activity. The macro powers are the specification's full-load figures
and are estimates, since the macro views carry no power of their own.

Kit update
----------

The kit update after freeze bans every SLVT flop and latch and the two
strongest SLVT buffers and inverters, and raises the capacitance of M2 to M5
by 10%. ``make kit-update`` (scripts/kit_update.py) builds the ban and the
scaled RC from the installed kit: the flops, latches and clock gates are the
SLVT cells whose Liberty has an ``ff``, ``ff_bank`` or ``latch`` group or is an
integrated clock gate (a gate holds a latch), and the strongest buffers and
inverters are the two of each with the lowest drive resistance at SS: the
slope of delay against load between the two largest loads of each rise and
fall delay table, averaged over input slews and both edges:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Kind
     - Drive resistance at SS
   * - ``BUFx24_ASAP7_75t_SL``
     - buffer
     - 203 ohm
   * - ``BUFx16f_ASAP7_75t_SL``
     - buffer
     - 264 ohm
   * - ``CKINVDCx20_ASAP7_75t_SL``
     - inverter
     - 229 ohm
   * - ``CKINVDCx16_ASAP7_75t_SL``
     - inverter
     - 262 ohm

The figures are those that the script writes to ``banned_cells.txt``. The
capacitance goes up by 10% on M2 to M5 in both the estimation values
(``set_layer_rc`` for M2 to M5 and the ``set_wire_rc`` values, in
``setRC.tcl``) and the extraction rules that sign-off reads
(``rcx_patterns.rules``). The kit's DRC and LVS decks are used as they are.

Spare cells
-----------

A functional bug found after the base layers are made is mended by a
metal-only change, which can only rewire cells that already stand in the
layout. The block therefore carries islands of unused gates and flops beside
the logic that such a change would mend. ``flow/spare_cells.tcl`` places them
in the placement stage, right after global placement and before the
scan-enable tree, the tie cells and electrical repair.

Every island holds the same 16 cells and one tie cell. The mix covers the
repairs that late bugs usually need: a missing or inverted term in a
condition, a wrong select, a wrong parity or compare bit, a net that must now
run far, and a missing pipeline or state bit.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 48

   * - Kind
     - Cell
     - Each
     - Typical use
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 2
     - a polarity, or the select of the multiplexer
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - a short feed or a delay on a hold path
   * - ``bufx6``
     - ``BUFx6f_ASAP7_75t_R``
     - 1
     - a net that must now reach far or drive many loads
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - a missing term in an enable or a condition
   * - ``aoi21``, ``aoi22``, ``oai21``, ``oai22``
     - ``AOI21x1``, ``AOI22x1``, ``OAI21x1``, ``OAI22x1``, RVT
     - 1 each
     - an override or a second condition in one stage
   * - ``xor2``
     - ``XOR2x2_ASAP7_75t_R``
     - 1
     - a parity, hash or compare bit
   * - ``mux``
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - a two-input multiplexer with a spare inverter on its select, since
       the kit has no multiplexer cell
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - a missing pipeline stage or state bit

The gates are RVT, the threshold voltage that synthesis uses for most gates,
and the flops are the LVT scan flop of every register. None is SLVT, which
the kit update bans in part, and none matches the flow's own bans
(``*x1p*``, ``*xp*``, ``DFFHQx4``, and ``SDF*``, which is barred from
synthesis only because the scan swap puts the scan flops in), so the
kit-update ECO leaves every spare as it is. The script stops if a cell of the mix is banned.

Islands
~~~~~~~

The regions are found by query on the names of the registers, the only cells
that keep their RTL names after synthesis. An island first goes to the
densest part of each of seven regions: the tracker (``u_tracker``), the
control of each bank (``u_bank0`` and ``u_bank1`` without their copy of the
tracker slots and their counters, which lie under other units), the ingress,
both egress units and the registers (``u_csr``). Further islands follow until
every standard cell is within 26 um (Manhattan, centre to centre) of one.
Each goes to the 2 um bin whose 26 um reach holds the most cells that no
island reaches yet, and is named after the unit with most registers near it.
A cell that global placement left over an SRAM or in its keep-out counts at
the keep-out's nearest edge, where legalization will take it. An island
fills the four nearest rows that span its 3 um width, the legalizer shifts
its neighbours, and the gates and tie cell are then fixed in place. On
release 1.1's netlist this gives 39 islands and 624 spares, 1.02% of the
placed standard cells, and every standard cell lies within 27.9 um of an
island's centre (runs/spare_cells.rst). The number of islands follows the
placement, so an RTL change that moves logic moves and counts the islands
again.

Spares are named ``spare_<unit>_<n>_<kind>_<i>``, their tie cell
``spare_<unit>_<n>_tie`` and its net ``spare_<unit>_<n>_low``.
``make spare-list`` prints every spare with its cell and place from the
routed database (``SPARE_DB`` names another), each island's centre, clock
and free spares, and the distance from every standard cell to the nearest
island.

Flops
~~~~~

A spare flop is useful only if its clock pin is already on the right clock
tree, since a metal-only change cannot build a tree branch. Each island's
flops therefore hang on the ungated clock of the unit it serves: ``clk`` for
the core units, and ``axil_clk``, the divider gate's output, for an island
whose nearby registers mostly run on it, as in the registers block. A core
spare there would launch on every ``clk`` edge into logic that samples on
every other one. The tree builder puts the spare flops on leaves like any
other register, so they are not dont_touch: the builder cannot move the clock
pin of a dont_touch flop (ODB-0370).

The spare flops are also scan flops on the chains. The stitch takes them by
location like every SDFH flop, with SE from the scan-enable tree and SI from
the chain. A spare that a later change puts to use is then scan-testable at
once, with its chain, chain list and shift simulation unchanged, and the
scan checks need no exception for flops off the chains. The cost is two
chain positions an island and the hold repair of their shift paths.

Ties and protection
~~~~~~~~~~~~~~~~~~~

Each island's ``TIELOx1_ASAP7_75t_L`` drives every gate input and flop D of
the island, and every gate output is left open. The gates and the tie cell
are dont_touch and fixed, and so is the tie net, so that no later step
resizes, removes or moves them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - What keeps the spares
   * - ``repair_tie_fanout`` (placement)
     - skips dont_touch tie cells and nets, so the island keeps one tie cell
   * - ``repair_design``, ``repair_timing`` (placement, repair sessions,
       routing stage, fix rounds, ECO rounds)
     - skip dont_touch cells and nets; the spares lie on no timed path
   * - ``detailed_placement`` (every stage)
     - moves no fixed cell; the fix and ECO rounds lock every unchanged cell
       as well
   * - the slew round of the fix stage and the ECO
     - leaves dont_touch nets alone
   * - the ECO's swap of banned cells
     - finds no spare, since none is banned
   * - ``remove_buffers``
     - is not used by any stage
   * - the clock tree (``flow/cts.tcl``) and the scan reorder
     - move the flops onto leaves and reorder them in their chain, as for
       every register

``global_connect`` skips dont_touch cells (ODB-0383), so the spares'
supplies are joined when they are made, before they are marked.

The project's own checks name the spares:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Spare cells
   * - ``scripts/check_floorplan.tcl``
     - holds spare gates and tie cells to dont_touch and fixed, spare flops
       to free and clocked from ``clk``; counts spare flops on the chains but
       not against the synthesized flops; counts spares in the SLVT share.
       ``make spare-case`` frees and moves one spare gate, which it must
       reject
   * - ``scripts/scan_shift_sim.tcl``
     - shifts through the spare flops and fails unless the netlist and the
       chain list hold the same number of them
   * - ``scripts/hold_buffer_classes.tcl``
     - never counts a spare buffer as a hold buffer
   * - ``scripts/hold_census.tcl``
     - counts spare SI endpoints in their scan class and tallies them apart;
       a spare's D is tied, so it is never an endpoint
   * - ``scripts/check_eco.tcl``
     - fails if the ECO removed, resized or moved a spare gate or tie cell
       of the frozen database, or removed a spare flop or made it other
       than a scan flop

Status
------

Release 1.1 (commit 4df22bd) is the released layout. It reorders the scan
chains on the clock tree (review row DR-30), keeps each clock leaf at 54 ps
of slew or less at TT so that the kit update leaves it within its limit
(DR-31), and splits the data nets that are over 80% of the slew limit at FF
on the routed database. One ``make signoff`` from a clean checkout of that
commit gave SIGNOFF PASS for the frozen block and for its kit-update ECO
(runs/release_1_1.rst): hold buffers 2,611 against 1.0's 6,828, setup at SS
+25.0 ps in the frozen block, hold at FF +0.1 ps. The floorplan, pins and
power grid are 1.0's.

The figures above were derived by hand before layout. Release 1.0 measured
them on the frozen block, built by make from one commit's files and signed
off by ``signoff run --release`` (runs/signoff_release.rst), and on its
kit-update ECO (runs/eco_release.rst); release 1.1 measured them again on
its own build. Figures through an SRAM rest on the macros' typical-only
views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - Figure
     - Derived here
     - Measured at release 1.0
     - Measured at release 1.1
   * - hit latency, throughput
     - 7 cycles, 2 requests a cycle
     - 7 cycles and 2.0 in the workload run
     - the same
   * - synthesized cells
     - about 63,000
     - 62,290, and 69,674 placed after the clock tree and hold repair
     - 62,290, and 65,600 placed
   * - die and starting utilization
     - 354.186 x 88.560 um, 53%
     - the same die, 52.90%, and 59.6% after routing
     - the same die, 52.90%, and 58.6% after routing
   * - setup slack at SS, func
     - 40 ps kept at freeze
     - +16.4 ps, so the aim was not reached
     - +25.0 ps, so the aim is still not reached
   * - cost of the kit update at SS
     - about 13 ps on the longest wire
     - 31.8 ps on the worst path, closed by the ECO to +15.4 ps
     - the ECO's own timing read -0.8 ps with the update, closed to +14.7 ps in sign-off
   * - IR drop, VDD and VSS
     - within 18.9 mV each
     - 11.6 mV (1.66%) and 10.6 mV (1.52%)
     - the same
   * - port budgets
     - inside parts in the table above
     - every port met at every corner in both modes
     - the same
   * - power, func
     - 40 mW of macros at full load
     - 101.9 mW in total, 80.3 mW of it the SRAMs' figures
     - 101.9 mW, 80.3 mW of it the SRAMs' figures
