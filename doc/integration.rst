Amiens-RMU integration notes
============================

``amiens_rmu`` is a hard block for one memory partition, and the chip has 16
of them. Each lies in the strip between its L2 slice to the north and its
memory controllers to the south. The die is 354.186 x 88.560 um, a 4:1
rectangle with its long edges facing both neighbours, and the block is one
flat level with 12 SRAM macros inside. What it does at its ports is specified
in the interface document (Amiens-RMU interface). This page gives what the
chip needs to place, connect and time it.

Pins
----

Every signal pin sits on the die edge that faces the logic it connects to.

.. list-table::
   :header-rows: 1
   :widths: 10 46 10 34

   * - Edge
     - Ports
     - Pins
     - Placement
   * - north
     - ``l2_rd_*``, ``l2_wr_*``
     - 116
     - over the centre, above the ingress registers
   * - south
     - ``hbm_*``, ``link_*`` lane 0, ``fill_*``, ``hbm_*``, ``link_*`` lane 1
     - 305
     - lane 0 under the west bank, fill ports under the centre, lane 1
       under the east bank
   * - west
     - ``ce_*``
     - 118
     - middle of the edge
   * - east
     - ``axil_*``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - 129
     - middle of the edge, ``clk`` at its centre

Pins on the north and south edges are on M5, those on the east and west edges
on M4, at a pitch of 0.096 um or more. The floorplan gives each interface a
stretch of its edge, and the pin placer orders the pins within it, so the bits
of a bus are not in order along the edge and the buses of one interface are
interleaved. Each lane of the
egress ports holds bits 39:0 or 79:40 of ``addr``, 7:0 or 15:8 of ``tag`` and
bit 0 or 1 of the other signals. The pin placer put the byte-offset bits
of ``axil_awaddr`` and ``axil_araddr``, which the block does not read, and
``scan_in``, at the south end of the east edge.

``scripts/pin_order.tcl`` writes the pin order from a database. For every pin
it gives the edge, the order along the edge, the layer and the centre in um
from the die's lower left corner. Pins are numbered west to east on the north
and south edges and south to north on the east and west edges. ``make
handoff`` runs it on both handed-off databases (``amiens_rmu.pins``), and the
ECO keeps every port in place, so the two files must be equal. The table
below is the script's summary (``amiens_rmu_pins.rst``), copied here from the
placed database, whose pins are those of the floorplan stage. A port whose
pins lie more than 10 um apart on one edge gets a row for each group.

======  ==========================  ====  =========  =========  ==========
Edge    Port                        Pins  From (um)  To (um)    Bit order
======  ==========================  ====  =========  =========  ==========
north   ``l2_rd_addr[47:0]``        48    166.476    177.324    mixed
north   ``l2_rd_tag[7:0]``          8     166.572    174.540    mixed
north   ``l2_wr_addr[47:0]``        48    166.860    177.420    mixed
north   ``l2_wr_tag[7:0]``          8     167.244    176.652    mixed
north   ``l2_wr_valid``             1     168.684    168.684
north   ``l2_rd_valid``             1     172.428    172.428
north   ``l2_rd_ready``             1     176.172    176.172
north   ``l2_wr_ready``             1     177.516    177.516
east    ``axil_araddr[1:0]``        2     2.028      2.124      ascending
east    ``axil_awaddr[1:0]``        2     2.220      2.316      ascending
east    ``scan_in[7:0]``            8     2.412      3.084      ascending
east    ``scan_en``                 1     40.428     40.428
east    ``axil_wstrb[3:0]``         4     40.524     48.972     mixed
east    ``axil_rdata[31:0]``        32    40.620     51.468     mixed
east    ``axil_wdata[31:0]``        32    41.100     51.660     mixed
east    ``axil_wready``             1     41.484     41.484
east    ``scan_out[7:0]``           8     41.964     50.796     mixed
east    ``axil_bresp[1:0]``         2     42.156     47.724     descending
east    ``axil_rvalid``             1     42.252     42.252
east    ``axil_awready``            1     42.444     42.444
east    ``axil_rresp[1:0]``         2     42.732     46.668     ascending
east    ``axil_awaddr[11:2]``       10    42.828     49.548     mixed
east    ``axil_irq``                1     43.020     43.020
east    ``axil_araddr[11:2]``       10    43.596     50.892     mixed
east    ``clk``                     1     44.268     44.268
east    ``axil_arvalid``            1     44.748     44.748
east    ``axil_bvalid``             1     45.132     45.132
east    ``axil_rready``             1     45.324     45.324
east    ``axil_aresetn``            1     46.476     46.476
east    ``test_mode``               1     46.572     46.572
east    ``axil_wvalid``             1     47.052     47.052
east    ``axil_arready``            1     47.436     47.436
east    ``rst_n``                   1     49.068     49.068
east    ``axil_awvalid``            1     49.644     49.644
east    ``axil_bready``             1     50.988     50.988
east    ``axil_aclk``               1     51.756     51.756
south   ``hbm_addr[39:0]``          40    108.492    118.188    mixed
south   ``link_write[0]``           1     108.588    108.588
south   ``link_valid[0]``           1     108.684    108.684
south   ``link_tag[7:0]``           8     108.780    109.452    descending
south   ``link_ready[0]``           1     109.548    109.548
south   ``link_addr[39:0]``         40    109.644    113.388    mixed
south   ``hbm_write[0]``            1     113.484    113.484
south   ``hbm_valid[0]``            1     113.580    113.580
south   ``hbm_tag[7:0]``            8     113.676    114.348    descending
south   ``hbm_ready[0]``            1     114.444    114.444
south   ``fill_rsp_frame[23:0]``    24    175.884    185.292    mixed
south   ``fill_rsp_page[31:0]``     32    175.980    185.196    mixed
south   ``fill_rsp_id[3:0]``        4     176.076    182.700    mixed
south   ``fill_req_page[31:0]``     32    176.172    185.388    mixed
south   ``fill_req_id[3:0]``        4     176.940    185.484    descending
south   ``fill_rsp_valid``          1     177.228    177.228
south   ``fill_req_ready``          1     179.724    179.724
south   ``fill_rsp_device``         1     179.916    179.916
south   ``fill_rsp_ready``          1     180.588    180.588
south   ``fill_req_valid``          1     181.836    181.836
south   ``link_addr[79:40]``        40    196.812    206.124    mixed
south   ``hbm_ready[1]``            1     197.004    197.004
south   ``link_tag[15:8]``          8     197.100    204.492    mixed
south   ``hbm_addr[79:40]``         40    197.292    206.508    mixed
south   ``hbm_tag[15:8]``           8     197.868    206.316    mixed
south   ``link_valid[1]``           1     198.540    198.540
south   ``hbm_valid[1]``            1     199.116    199.116
south   ``link_ready[1]``           1     201.132    201.132
south   ``hbm_write[1]``            1     203.244    203.244
south   ``link_write[1]``           1     204.588    204.588
west    ``ce_cmd_line[8:0]``        9     36.876     44.748     mixed
west    ``ce_cmd_slot[4:0]``        5     36.972     47.244     mixed
west    ``ce_cmd_page[31:0]``       32    37.068     48.108     mixed
west    ``ce_cmd_new_frame[23:0]``  24    37.164     46.572     mixed
west    ``ce_rsp_slot[4:0]``        5     37.260     46.284     mixed
west    ``ce_cmd_old_frame[23:0]``  24    37.548     47.532     mixed
west    ``ce_cmd_new_device``       1     37.740     37.740
west    ``ce_rsp_line[8:0]``        9     37.932     47.916     mixed
west    ``ce_cmd_valid``            1     38.028     38.028
west    ``ce_rsp_status[1:0]``      2     39.468     46.860     descending
west    ``ce_cmd_ready``            1     39.852     39.852
west    ``ce_cmd_op[1:0]``          2     40.044     40.428     descending
west    ``ce_cmd_old_device``       1     40.812     40.812
west    ``ce_rsp_valid``            1     41.484     41.484
west    ``ce_rsp_ready``            1     41.676     41.676
======  ==========================  ====  =========  =========  ==========

The supply pins are 16 VDD and 16 VSS straps on M9, 1.6 um wide, which run
north to south across the whole block at a pitch of 21.6 um for each net. The
pin file lists them after the signal pins.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - Clock
     - Source
     - Period (func)
     - Use
   * - ``clk``
     - input pin ``clk``
     - 1.111 ns
     - every port except the AXI4-Lite port
   * - ``axil_clk``
     - divider inside the block
     - 2.222 ns
     - AXI4-Lite registers
   * - ``axil_aclk``
     - output pin ``axil_aclk``
     - 2.222 ns
     - forwarded ``axil_clk``, clocks the AXI4-Lite master

``clk`` is the only clock input. The block divides it by two with a clock
gate whose enable toggles on ``clk``, so ``axil_clk`` is high during the first
half of every other ``clk`` period, and each of its rising edges is a rising
edge of ``clk``. The divided clock leaves the block on ``axil_aclk`` from its
own leaf of the tree. The AXI4-Lite master must be clocked from
``axil_aclk``, and is then synchronous to the block without crossing logic.
``axil_aclk`` stops while the core is in reset.

In scan shift, ``scan_en`` and ``test_mode`` are 1 and ``clk`` runs at
100 MHz. The divider's gate is then forced on, so every register inside is
clocked by ``clk``, and ``axil_aclk`` is not used. In functional mode both
test inputs must be 0. There are eight chains, from ``scan_in[7:0]`` to
``scan_out[7:0]``, and capture uses the functional clocks.

Resets
------

``rst_n`` resets the core and ``axil_aresetn`` the register interface. Both
are active low and asynchronous at the pins, and each passes a three-stage
synchronizer inside the block, so the chip needs none. Every register is reset
synchronously, so a reset acts only at clock edges. ``clk`` must run while
``rst_n`` is low, and ``rst_n`` must be low at two or more rising edges of
``clk``. ``axil_aresetn`` acts only if it is low at a rising edge of
``axil_aclk``, which runs only while the core is out of reset. In test mode
the synchronizers are bypassed and the pins reset the registers directly.

At power-up both are asserted. ``rst_n`` is released first, and
``axil_aclk`` starts once the core has left reset. ``axil_aresetn`` must then
stay low for at least four rising edges of ``axil_aclk`` before it is
released. The L2 command channels stay closed after power-up, so software
writes ``L2_RESUME`` once the register interface is out of reset. The outputs
on ``clk`` are unknown until the fifth rising edge of ``clk`` with ``rst_n``
low (E5 in the interface document, Core reset alone), so the chip takes no
transfer from the block before the edge after it.

Either reset can be applied alone later. A register reset leaves the core
running. A core reset loses everything in flight inside the core, stops
``axil_aclk`` (the register interface pauses and resumes where it stopped),
and keeps the L2 and copy-engine readys low for about 260 cycles while the
cache is cleared. The L2 channels then stay closed until software reopens
them, which must follow this order (interface document, Resuming after a core
reset):

1. The copy engine waits for ``ce_cmd_ready`` and posts every move that was
   unfinished at the reset into a free slot, with the first line not yet
   reported done.
2. A move whose lines were all reported done but whose commit had not
   completed takes no slot. The copy engine gives the fill responder its new
   mapping instead.
3. The fill responder is reset with the core, or drops every request it held
   from before the reset.
4. Software writes ``L2_RESUME`` with bit 0 set once the acks of step 1 have
   come. The L2 readys rise 3 cycles after the write is taken.

The block ignores a write of ``EPOCH_NOW``, ``COUNTER_QUERY`` or ``L2_RESUME``
taken at the first four ``axil_aclk`` edges after a core reset, so software
waits for the fifth. The block drops a fill response from before the reset
unless its id and page match a new fill, and answers a leftover line request,
line done or commit with an error. A fill responder that is not reset with
the core must therefore follow step 3.

Port budgets
------------

Every input is registered right behind its pin and every output comes from a
register, with no path from an input pin to an output pin. The budgets below
are the time allowed outside the block, for a BUFx4_ASAP7_75t_R driver and a
10 fF load on every pin. The minimum outside delay is 0 on every port, so
hold is met inside the block however short the chip's paths are.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``l2_rd_*``, ``l2_wr_*``
     - ``clk``
     - 0.42
     - 0.42
   * - ``hbm_*``, ``link_*``
     - ``clk``
     - 0.45
     - 0.45
   * - ``fill_*``
     - ``clk``
     - 0.50
     - 0.45
   * - ``ce_*``
     - ``clk``
     - 0.60
     - 0.60
   * - ``axil_*``
     - ``axil_aclk``
     - 1.1
     - 1.1
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 40% of the period
     - 40% of the period
   * - every port in scan shift
     - ``clk``
     - 4.0
     - 4.0

The ``clk`` budgets count from the mean arrival of ``clk`` at the block's
own registers, not from the ``clk`` pin, so the chip must allow for the
block's insertion delay, which the Liberty views give. The AXI4-Lite budgets
count from the edge of ``axil_aclk`` at its pin. ``rst_n`` and
``axil_aresetn`` only need to reach their synchronizers within one ``clk``
period and have no hold requirement.

Supplies and IR drop
--------------------

The block has one supply pair, VDD and VSS, at 0.63 V at the slow corner.
Signals use M1 to M7 only, and M8 and M9 carry the block's own grid, so
nothing of the chip can be routed over it. The chip grid connects to the M9
straps from above.

The block is held to 3% static IR drop on each rail, 18.9 mV at 0.63 V,
measured from its M9 straps with every SRAM at full load (3.5 mW for each
256x64 and 3 mW for each 128x64). The drop of the chip grid down to the
straps adds to it, so the chip's budget must leave room for the block's share
as measured below. The figures are the sign-off command's static IR drop
check on each routed database.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Rail
     - Budget
     - Frozen block
     - ECO
   * - VDD
     - 18.9 mV (3%)
     - 11.6 mV (1.66%) (release 1.2.1, runs/release_1_2_1.rst)
     - 11.6 mV (1.66%) (release 1.2.1)
   * - VSS
     - 18.9 mV (3%)
     - 10.6 mV (1.52%)
     - 10.6 mV (1.52%)

Release 1.1: what changed for chip integration
-----------------------------------------------

Release 1.1 reorders the scan chains on the clock tree and changes the
repair on the routed database (runs/release_1_1.rst); the RTL, the
constraints, the floorplan and the power grid are those of 1.0. For the
chip:

- Pins, pin order, outline, SRAM places and the power grid: unchanged.
  ``make layout-compare`` found the frozen block's outline, rows, 12 SRAM
  places, every supply net's shapes on all 18 grid layers and all 700 pins
  equal to 1.0's, and the pin files that ``make handoff`` wrote for the
  frozen block and the ECO equal each other and 1.0's. The LEF abstracts of
  both are equal, so the abstract of 1.0 still describes the block; the pin
  table above stands.
- Port budgets, clocks, resets and supplies: unchanged.
- Scan: the eight chains keep their ports, lengths, flop sets and lockup
  latches, but the order of the flops inside each chain is new
  (``4_scan_chains.txt`` beside the flow's databases). Test patterns made
  for 1.0's netlist do not apply to 1.1's; patterns must be made from 1.1's
  netlist.
- Netlists, SPEF and timing views: all new, and 1.0's must not be mixed
  with 1.1's layout. The block has 65,600 standard cells placed (1.0:
  69,674), mostly from 4,000 fewer hold buffers. The mean arrival of
  ``clk`` at the block's registers in sign-off is 383.4 ps at SS, 283.8 ps
  at TT and 228.1 ps at FF; the Liberty views carry the insertion delay
  that the chip must allow for.
- Hold inside the block at FF is thinner than at 1.0: +0.1 ps in the frozen
  block and +2.6 ps in the ECO, on paths from the ``l2_wr_*`` and
  ``l2_rd_*`` inputs to their skid registers (1.0: +3.4 and +4.8 ps). It is
  met with the budgets' minimum outside delay of 0 on every port, as
  before.

Release 1.2: what changed for chip integration
----------------------------------------------

Release 1.2 (the build of c976fb6, runs/release_1_2.rst) revises the RTL
inside the block, adds spare cells and changes the repair rounds. For the
chip:

- Pins, pin order, outline, SRAM places and the power grid: unchanged.
  ``make layout-compare`` finds the outline, rows, 12 SRAM places, 18 grid
  layers and all 700 pins of the frozen block and of its ECO equal to
  1.0's.
- Port budgets, clocks, resets, supplies and every latency at the ports:
  unchanged. The revision touches only logic that the ports cannot show
  (the bank's update queue, the ingress write flags, the counters' word
  registers, resets of data words; runs/rtl_revision_1_2.rst).
- Scan: the eight chains keep their ports and lockup latches and now hold
  14,150 flops, 80 of them spare flops (1.1: 14,203). Test patterns must be
  made from 1.2's netlist.
- Spare cells: 640 in 40 islands, listed below by name and place. They
  cost nothing at the pins, and a metal-only change can use them.
- Netlists, SPEF and timing views: all new. Hold inside the block at FF is
  +4.1 ps in the frozen block and +5.1 ps in the ECO by the flow's timing (1.1: +0.1 and +2.6 ps), and the input ports are no longer the
  worst hold paths. Setup at SS is +18.9 ps and +11.2 ps (1.1: +25.0 and +14.7 ps).

Release 1.2.1: what changes for chip integration
------------------------------------------------

Release 1.2.1 (the build of 7fe1c51, runs/release_1_2_1.rst) mends the
migration tracker and is laid out again from synthesis. For the chip:

- Copy engine: a committing slot stays busy until its commit done is
  presented on ``ce_rsp_*``, and is free two edges later (interface,
  Commands and responses). While a commit done waits at the port behind
  other responses, requests to the page still go to the new frame with no
  fill, ``SLOT_BUSY`` keeps the slot's bit, and a post into the slot or of
  the page gets an error. The fill responder must answer every fill sent
  after commit done is presented with the new mapping; a copy engine that
  gives the responder the new mapping before it sends the commit, as 1.2
  asked, already does.
- Pins, pin order, outline, SRAM places and the power grid: unchanged.
  ``make layout-compare`` finds the outline, rows, 12 SRAM places, 18 grid
  layers and all 700 pins of the frozen block equal to 1.0's.
- Port budgets, clocks, resets, supplies and every other latency at the
  ports: unchanged.
- Scan: the eight chains keep their ports and lockup latches and hold
  14,165 flops, 76 of them spare flops. Test patterns must be made from
  1.2.1's netlist.
- Spare cells: 608 in 38 islands, listed below by name and place; the
  islands moved with the new placement, so 1.2's list does not apply.
- Netlists, SPEF and timing views: all new, and 1.2's must not be mixed with
  1.2.1's layout. Setup at SS is +10.9 ps in the frozen
  block and +32.0 ps in the ECO, hold at FF +3.8 and +5.2 ps
  (1.2: +18.9 and +11.2 ps, +4.1 and +5.1 ps). The mean arrival of ``clk``
  at the block's registers in sign-off is 384.4 ps at SS, 284.4 ps at TT and
  228.3 ps at FF.

Hand-off views
--------------

``make handoff`` writes the views of the frozen block into
``build/handoff/frozen/`` and those of the kit-update ECO into
``build/handoff/eco/``, with ``make handoff-frozen`` and ``make handoff-eco``
for one of them. Each is read from a finished database and never starts a
flow stage. ``HANDOFF_ECO_DIR`` names the ECO's folder (``ECO_DIR``, or ``build/eco``). None of the views is kept in the repository.
``make handoff`` wrote every view below for both from release 1.2.1's
signed-off frozen database and its signed-off ECO, the layout of 7fe1c51
(database, GDS, LEF, both netlists, the pin order, Liberty and SPEF at SS, TT
and FF, and the SDC of both modes). The pin files of the two are equal to
each other and to 1.0's, and their LEF abstracts are equal. Views written
before 1.2.1 describe neither its netlist nor its timing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``amiens_rmu.odb``
     - routed database
   * - ``amiens_rmu.gds``
     - layout, with the SRAMs as empty cells named as in their LEF
   * - ``amiens_rmu.lef``
     - abstract with outline, pins and blockages, every used layer blocked
       over the whole block
   * - ``amiens_rmu_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of each corner
   * - ``amiens_rmu.v``
     - gate-level netlist without fill, decap and tap cells
   * - ``amiens_rmu_pg.v``
     - gate-level netlist with supplies and every instance
   * - ``amiens_rmu_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of each corner
   * - ``amiens_rmu_func.sdc``, ``amiens_rmu_shift.sdc``
     - constraints of each mode, as read on the extracted block
   * - ``amiens_rmu.pins``, ``amiens_rmu_pins.rst``
     - pin order and its summary

The corners are those of the kit's Liberty: SS (0.63 V, 100 C), TT (0.70 V,
25 C) and FF (0.77 V, 0 C). The kit has one extraction rule set, so the three
SPEF files of a database are equal. The ECO is extracted with the updated
kit's rules, which carry 10% more capacitance on M2 to M5.

Each timing model is written in a session of its own, because with several
corners loaded the fast model takes the slow corner's clock-to-output. A
model can only refer to clock input pins, so the models time the AXI4-Lite
pins against ``clk``, and give ``axil_aclk`` an arc from ``clk``. At the
chip, ``axil_aclk`` is a clock generated on the block's pin from ``clk``
(edges 1, 2 and 5). The AXI4-Lite paths between the master and the block then
get a setup multiplier of 2 and a hold multiplier of 1 in ``clk`` cycles, at
the capture end for the block's inputs and at the launch end for its outputs,
because both ends switch only at every other ``clk`` edge. The models leave
out the drivers of the input pins, which the chip supplies.

The constraints are written by the timer from ``flow/amiens_rmu.sdc`` with
the mode selected by ``SIGNOFF_MODE``, in ps and fF. Every port delay is
written out for each port, and those on ``clk`` name the register whose clock
arrival is nearest the mean at every corner as their reference pin.

What the views leave out
------------------------

The timing models hold only the paths between the pins and the registers
behind them, with the clock's insertion delay. They carry no power, no OCV
derate and no clock uncertainty, which the chip applies itself. Every port is
registered, so no path of the models passes through an SRAM.

The kit's SRAM views are typical only. Inside the block every corner times
the SRAMs with their typical figures, derated by 10% in the block's own
sign-off, so the block's internal slack through an SRAM, its power and its IR
drop are estimates. The kit has no layout for its SRAMs, so the GDS holds
them as empty cells.

Kit-update ECO
--------------

The kit update bans every SLVT flop and latch and the two strongest SLVT
buffers and inverters (doc/plan.rst, Kit update), and raises the capacitance
of M2 to M5 by 10%. The ECO (``make eco``) is applied to a copy of the frozen
routed database and keeps every macro, port and pin in place, so the pins,
the LEF outline and the supply straps are the same in both hand-off folders.
It swaps each banned instance for its LVT twin of the same footprint, repairs
setup, hold, slew and capacitance with allowed cells only, one corner a
round, legalizes only the new and resized cells, and routes the nets that
changed in one session.

What the ECO changed, on the frozen database of release 1.1
(runs/release_1_1.rst): with the updated kit, the ECO's own timing of the
frozen database read -0.8 ps of setup at SS on 5 endpoints (build/eco
0_before_slow.log; sign-off read +25.0 ps with the installed kit); the
frozen database held no banned instance; the slew round at FF found no net
over its aim, the setup round at SS swapped one cell to another threshold
voltage and the hold round at FF inserted 10 hold buffers. Against the
frozen database the ECO has 10 cells added and one swapped to another
threshold voltage, none moved, resized or removed. Pins, pin order, outline,
ports, logic and clock tree are unchanged (sign-off's frozen check), so the
LEF outline, the pins and the supply straps are the same in both hand-off
folders; the Liberty views and SPEF differ. At release 1.0 the update cost
31.8 ps of setup at SS and the ECO added 35 cells and swapped two
(runs/eco_release.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Change (release 1.1)
     - Frozen block
     - ECO
   * - banned cells placed
     - 0
     - 0
   * - standard cells placed
     - 65,600
     - 65,610
   * - worst setup slack at SS (ps)
     - +25.0 (installed kit)
     - +14.7 (updated kit)
   * - worst hold slack at FF (ps)
     - +0.1 (installed kit)
     - +2.6 (updated kit)
   * - SLVT share
     - 6.1%
     - 6.1%

Spare cells for metal-only changes
----------------------------------

From release 1.2 the block carries 16 spare cells and a tie cell in each of
its islands, about one in a hundred of its standard cells, so that a
functional bug found after the base layers are made can be mended in the
metal layers alone (doc/plan.rst, Spare cells). The islands of release
1.2.1 are below, from its final database; doc/spare_cells.txt lists all
608 spares of that database by name, cell, place, orientation and state,
written by ``make spare-list`` (``SPARE_DB`` names another database). All
608 are free. On the final database the distance from a standard cell to
the nearest island's centre is 12.9 um at the median and 25.7 um at the
99th percentile; the farthest is 39.7 um, the buffer of ``scan_in[5]`` at
the die's east edge (``scan_in_5_buffer``, from ``spare_hot_queue_2``).
The number of islands follows the placement of each unit's logic (40 in
release 1.2's build, 38 in 1.2.1's). The list is
the one to work from, and is written again whenever the RTL or the
placement changes, since the islands move with them. Each island's name
gives its unit, and its spares are named ``<island>_<kind>_<i>`` with the
kinds ``inv``, ``buf``, ``bufx6``, ``nand2``, ``nor2``, ``aoi21``, ``aoi22``,
``oai21``, ``oai22``, ``xor2``, ``mux`` (AO22) and ``flop``, and its tie
cell ``<island>_tie`` on the net ``<island>_low``.

.. list-table::
   :header-rows: 1

   * - Island
     - Spares, free
     - Centre x, y (um)
     - Clock leaf
   * - ``spare_bank0_0``
     - 16, 16
     - 144.073, 66.875
     - clk (clknet_leaf_242_clk)
   * - ``spare_bank0_1``
     - 16, 16
     - 52.064, 21.093
     - clk (clknet_leaf_34_clk)
   * - ``spare_bank0_2``
     - 16, 16
     - 84.045, 39.116
     - clk (clknet_leaf_79_clk)
   * - ``spare_bank0_3``
     - 16, 16
     - 15.587, 23.220
     - clk (clknet_leaf_20_clk)
   * - ``spare_bank0_4``
     - 16, 16
     - 166.149, 50.979
     - clk (clknet_leaf_295_clk)
   * - ``spare_bank0_5``
     - 16, 16
     - 14.105, 51.046
     - clk (clknet_leaf_172_clk)
   * - ``spare_bank0_6``
     - 16, 16
     - 136.179, 84.965
     - clk (clknet_leaf_200_clk)
   * - ``spare_bank0_7``
     - 16, 16
     - 37.076, 21.076
     - clk (clknet_leaf_22_clk)
   * - ``spare_bank0_8``
     - 16, 16
     - 124.164, 53.223
     - clk (clknet_leaf_168_clk)
   * - ``spare_bank0_9``
     - 16, 16
     - 76.111, 19.153
     - clk (clknet_leaf_796_clk)
   * - ``spare_bank0_10``
     - 16, 16
     - 78.055, 41.664
     - clk (clknet_leaf_78_clk)
   * - ``spare_bank0_11``
     - 16, 16
     - 24.139, 11.070
     - clk (clknet_leaf_5_clk)
   * - ``spare_bank0_12``
     - 16, 16
     - 37.241, 41.512
     - clk (clknet_leaf_68_clk)
   * - ``spare_bank1_0``
     - 16, 16
     - 300.423, 16.689
     - clk (clknet_leaf_501_clk)
   * - ``spare_bank1_1``
     - 16, 16
     - 310.231, 59.163
     - clk (clknet_leaf_361_clk)
   * - ``spare_bank1_2``
     - 16, 16
     - 274.176, 16.976
     - clk (clknet_leaf_563_clk)
   * - ``spare_bank1_3``
     - 16, 16
     - 316.212, 79.110
     - clk (clknet_leaf_324_clk)
   * - ``spare_bank1_4``
     - 16, 16
     - 276.370, 41.850
     - clk (clknet_leaf_463_clk)
   * - ``spare_bank1_5``
     - 16, 16
     - 234.260, 41.394
     - clk (clknet_leaf_428_clk)
   * - ``spare_bank1_6``
     - 16, 16
     - 260.102, 41.782
     - clk (clknet_leaf_462_clk)
   * - ``spare_egress0_0``
     - 16, 16
     - 101.862, 9.416
     - clk (clknet_leaf_784_clk)
   * - ``spare_egress1_0``
     - 16, 16
     - 227.078, 5.906
     - clk (clknet_leaf_575_clk)
   * - ``spare_egress1_1``
     - 16, 16
     - 256.106, 7.020
     - clk (clknet_leaf_573_clk)
   * - ``spare_fill_0``
     - 16, 16
     - 258.219, 26.915
     - clk (clknet_leaf_444_clk)
   * - ``spare_fill_1``
     - 16, 16
     - 202.039, 33.108
     - clk (clknet_leaf_628_clk)
   * - ``spare_fill_2``
     - 16, 16
     - 234.084, 41.529
     - clk (clknet_leaf_428_clk)
   * - ``spare_fill_3``
     - 16, 16
     - 198.252, 3.189
     - clk (clknet_leaf_579_clk)
   * - ``spare_hot_queue_0``
     - 16, 16
     - 332.263, 25.093
     - clk (clknet_leaf_481_clk)
   * - ``spare_hot_queue_1``
     - 16, 16
     - 318.240, 25.008
     - clk (clknet_leaf_482_clk)
   * - ``spare_hot_queue_2``
     - 16, 16
     - 332.044, 22.865
     - clk (clknet_leaf_515_clk)
   * - ``spare_ingress_0``
     - 16, 16
     - 177.631, 67.348
     - clk (clknet_leaf_308_clk)
   * - ``spare_ingress_1``
     - 16, 16
     - 166.129, 83.227
     - clk (clknet_leaf_209_clk)
   * - ``spare_registers_0``
     - 16, 16
     - 330.269, 51.148
     - axil_clk (clknet_4_1_0_net342)
   * - ``spare_registers_1``
     - 16, 16
     - 348.254, 61.053
     - axil_clk (clknet_4_15_0_net342)
   * - ``spare_tracker_0``
     - 16, 16
     - 166.811, 16.621
     - clk (clknet_leaf_745_clk)
   * - ``spare_tracker_1``
     - 16, 16
     - 132.146, 33.226
     - clk (clknet_leaf_665_clk)
   * - ``spare_tracker_2``
     - 16, 16
     - 138.265, 11.137
     - clk (clknet_leaf_773_clk)
   * - ``spare_tracker_3``
     - 16, 16
     - 54.018, 7.036
     - clk (clknet_leaf_833_clk)


A change that uses a spare gate goes as follows:

1. Pick a gate marked ``free`` in the island nearest the logic to mend
   (``spare_<unit>_<n>_<kind>_<i>``).
2. Take the dont_touch off the gate, since OpenDB refuses to rewire a
   dont_touch cell, disconnect its inputs from the island's tie net
   (``spare_<unit>_<n>_low``) and connect them and its output to the logic.
   Leave the tie cell in place for the island's other spares.
3. Take the wires off every net whose pins changed, route them
   incrementally, and write the netlist, GDS and views again.

A spare flop is already on a leaf of its unit's clock tree (``clk``, or
``axil_clk`` for the registers islands) and on a scan chain, so a change
rewires only its D, from the tie net to the new logic, and adds loads to its
QN. QN must keep driving the next flop's SI (directly, or through a hold
buffer that the shift-mode repair added), SE stays on the scan-enable
tree, and the chain list and its order stay valid, so test patterns need
only be made again from the changed netlist. The spare flops add 76 places
to the eight chains in 1.2.1 (two an island), shifted like any other.

The spares cost nothing at the pins, the outline or the grid, since every
input is tied and every output open. In the frozen block's own sign-off
they are ordinary cells, and in a metal-only change sign-off's frozen check
can hold the base layers (``base_layers``) to the frozen database.
