RTL revision of release 1.2
===========================

Release 1.2 revises the RTL of 1.1 (main at 0e5a53c) so that no cell is kept
that serves no function. We went through every survivor that
runs/mutant_draws.rst marks "Stays" and every item that the structure check
lists for 1.1, and sorted each into function that the ports cannot show
(kept, with the reason), logic that serves no function (removed), and logic
that costs power without effect (gated off). Ports, registers and every
latency at the ports are as in 1.1, and the locked testbench passes
unchanged. The layout has not been built from this RTL.

Changes
-------

Each change has its row in the design review table and its own commit.

.. list-table::
   :header-rows: 1
   :widths: 8 12 46 34

   * - Row
     - Commit
     - Change and reason
     - Effect at synthesis
   * - DR-32
     - 9f3918a
     - The bank's update queue had two places, but the tracker sends a bank
       one in-place update at a time and waits for its update done, so the
       second place was never used (DR-29). It is now one place whose ready
       (a register, high while the place is empty) goes back to the
       tracker. The tracker keeps an update offered until that ready takes
       it, so one place is safe whatever the tracker sends. The unused
       ``update_credit`` output goes too.
     - 132 flops a bank become 66 (flat netlist, ``u_update_queue.*``
       against ``update_page``, ``update_frame``, ``update_device``,
       ``update_set`` and ``update_ready``)
   * - DR-33
     - e2539b4
     - The ingress registered each channel's write flag, whose input is the
       channel's constant (survivor 17 of draw 11). The flag is now a
       constant beside the hashed registers.
     - none in the netlist, where synthesis already removed both flag
       registers; the RTL now says what the netlist has
   * - DR-34
     - d306ab2
     - Both banks' ``init_done`` bits are equal in every cycle, since the
       banks leave one reset and sweep their sets in the same cycles
       (survivor 22 of draw 532). The ingress and the tracker read bank 0's
       bit and the registers bank 1's, in place of the AND of both.
     - three AND gates, and the wires from bank 1 to the west end and from
       bank 0 to the east end
   * - DR-35
     - 5451e0d
     - Each bank is sent its own counter query, valid only for that bank,
       and the bank compared the query's bank bit once more (survivor 92 of
       draw 11). The bank field leaves ``query_t``.
     - one flop in the register block, the compare in each bank
   * - DR-36
     - a9bc152, a6b0ae3
     - The Read-stage word of each counter macro, with its forwarding and
       stale flags, loaded in every cycle although only a cycle after a
       read uses it. It now has a clock gate (``u_word_gate``, enabled by
       the read or the reset). The read enable itself was already limited
       to installs, queries and requests of its kind: the unused reads of
       survivor 92 of draw 5 are the mutant's own.
     - four clock gates; 66 flops of each counter on a gated clock
   * - DR-37
     - de6194d
     - The replay buffer's entry contents, the install queue's places and
       sets, and the counters' write-back and written words were reset,
       though they are read only under a valid bit or count that is reset
       and are written before they are read (survivors 108 of draw 23, 100
       of draw 532 and 23 of draw 638). They lose the reset.
     - 862 cells (61,852 to 60,990)

The first version of the DR-36 gate also gated each counter's word address
and epoch. make synth at a9bc152 then kept about 40 flops a bank that flat
synthesis had shared before: the two counters' word, write-back and written
addresses, and the bits of the bank's Read-stage operation and way-write set
that equal them. The address and epoch load in every cycle again
(a6b0ae3), which brings those merges back.

What stays
----------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Why it stays
   * - hot-queue head bit 4 (0/31 of 1.1, 29 at the default draw now)
     - Function. The register block samples the head only at ``axil_clk``
       edges, so an error on the cycles between them is invisible.
   * - ``install_set_busy`` of bank 1 (0/93, 94 now)
     - Function. Without it two installs to one set can pick one way; with
       it stuck, an install waits one extra Issue slot, and the interface
       gives no install latency.
   * - clock of fill entry 10's page gate (5/9)
     - Function; a half-cycle change visible only when an entry is freed
       and reused at one edge.
   * - ``test_mode`` branch of the reset synchronizer (5/14, 532/8)
     - Function in test mode, which the interface does not time.
   * - sweep address stepping (5/103, 5/104, 532/108)
     - Function that the requirements ask for (the background sweep). A
       stale word reads as zero either way, so the ports cannot show it.
   * - fill request priority between banks (23/29)
     - Function; the order is free.
   * - install queue head set loaded only when empty (23/107)
     - Function; a place is read only while the count covers it.
   * - replay age column written in every cycle (532/20)
     - Function; the change only matters where the selection falls back to
       the same entry.
   * - tracker response credit bypass (532/95)
     - Function; it acts only with all four response places in use.
   * - reset of the counters' write-back address (638/21)
     - Costs nothing: flat synthesis shares the register with the bank's
       way-write set, which needs its reset.
   * - ``axil_bresp``, ``axil_rresp`` constant (structure check)
     - Function. Every access completes with OKAY, as the register map
       states.
   * - ``axil_awaddr[1:0]``, ``axil_araddr[1:0]`` unread (structure check)
     - Function. Registers are aligned 32-bit words.
   * - ``scan_lockup_*`` latches, ``scan_in`` unread and ``scan_out`` tied
       low in the RTL (structure check and inserted ports)
     - Scan, inserted in placement and stitched later; the lockup latches
       join ``axil_clk`` and ``clk`` chain segments.

Cells and flops
---------------

``make synth`` (flat, the flow's own synthesis) before and after:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Flip-flops
     - Clock gates
     - Area with macros (um2)
   * - 1.1 (0e5a53c, /var/cache/rel_build/flow/1_synth_stat.txt)
     - 62,302
     - 14,203
     - 108
     - 15,396.3
   * - DR-32 to DR-36, first gate (a9bc152)
     - 62,154
     - 14,140
     - 112
     - 15,360.6
   * - DR-32 to DR-36 (a6b0ae3)
     - 61,852
     - 14,070
     - 112
     - 15,305.5
   * - release 1.2 revision (de6194d)
     - 60,990
     - 14,070
     - 112
     - 15,236.0

Flops by unit in the flat netlists, counted by their kept names:

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.1
     - 1.2
   * - tracker (with its port)
     - 2,332
     - 2,332
   * - bank 0 pipeline (bank's own registers)
     - 1,728
     - 1,794
   * - bank 0 counters (two)
     - 711
     - 711
   * - bank 0 install queue
     - 138
     - 138
   * - bank 0 update queue
     - 132
     - (in the bank's own, 66)
   * - bank 0 replay buffer
     - 704
     - 704
   * - bank 1, same parts
     - 1,724, 714, 138, 132, 704
     - 1,790, 714, 138, 0, 704
   * - ingress
     - 914
     - 914
   * - egress (each)
     - 586
     - 586
   * - registers (``u_csr``)
     - 254
     - 253
   * - fill
     - 1,458
     - 1,458
   * - hot-page queue
     - 1,239
     - 1,239
   * - divider and reset synchronizers
     - 9
     - 9
   * - total
     - 14,203
     - 14,070

Flat synthesis mixes the combinational cells of all units, so cells by unit
come from ``make unit-counts`` (scripts/unit_counts.tcl), which maps every
module on its own with the flow's kit, corner, bans and ABC script and keeps
the hierarchy. It was run on the 1.1 RTL (``git archive 0e5a53c`` into a
scratch folder, ``make unit-counts RTL_FILES=... UNIT_DIR=build/unit_counts_1_1``)
and on de6194d. Without flattening no register is shared between units and
no constant crosses a module boundary, so the totals lie above the flat
ones. The mapping itself varies: the four counters are the same RTL and
come out between 2,243 and 2,377 cells, and the fill unit, which did not
change, moved by 103 cells. Differences below about 150 cells in one unit
are mapping noise.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells 1.1
     - Cells 1.2
     - Flops 1.1
     - Flops 1.2
   * - bank 0, whole (bank 1 within 350 cells)
     - 17,322
     - 16,550
     - 3,473
     - 3,398
   * - bank's own logic
     - 6,856
     - 7,125 (update place inline)
     - 1,747
     - 1,812
   * - counter (each of two)
     - 2,490, 2,298
     - 2,243, 2,377
     - 371
     - 371
   * - install queue
     - 717
     - 634
     - 140
     - 140
   * - update queue
     - 717
     - removed
     - 140
     - 0
   * - replay buffer
     - 4,244
     - 4,171
     - 704
     - 704
   * - tracker (port included)
     - 11,346
     - 11,423
     - 2,338
     - 2,338
   * - ingress
     - 3,382
     - 3,454
     - 915
     - 915
   * - egress (each)
     - 2,000
     - 2,000
     - 598
     - 598
   * - registers
     - 1,733
     - 1,610
     - 254
     - 253
   * - fill
     - 7,258
     - 7,155
     - 1,458
     - 1,458
   * - hot-page queue
     - 4,548
     - 4,548
     - 1,239
     - 1,239
   * - whole block
     - 66,612
     - 65,487
     - 14,355
     - 14,204

Tests
-----

Each commit passed ``signoff run signoff/amiens_rmu.toml --only
lock,design,bench``. The full test run, which is what ``make test`` runs, was
made on the revised RTL (de6194d) with the locked bench alone, and again
after project tests were added outside it (86b7b4d):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/amiens_rmu.toml --only lock,design,bench,coverage,mutants --out build/signoff/test -j 4``
       at de6194d
     - PASS in 4 min: the twelve runs pass, 2.0 requests a cycle, hit
       latency 7; lines 99.868% (1,510 of 1,512), branches 99.419% (513
       of 516), missing the same points as 1.1; mutants 29 of 30 and 19 of
       20 (survivors 29 and 94, which are 1.1's 31 and 93)
   * - the same at 86b7b4d, with the two extra benches
     - PASS in 5 min with the same figures; both extra benches pass
       (``axil_irq low at 107 axil_aclk edges ...``, ``install_pair`` in
       both banks, ``saturated_report``)
   * - ``make four-state`` on the netlist of ``make synth`` at de6194d
     - FOUR STATE PASS, 12,633 samples of 16 control outputs, known from
       cycle 5 (core) and 22 (registers)
   * - the five other draws, at de6194d and at 86b7b4d
     - every one passes both bars at de6194d and at 86b7b4d (at 86b7b4d:
       5 27/17, 11 30/20, 23 29/19, 532 28/18, 638 28/20);
       runs/mutant_draws.rst, section "Every draw judged again on the 1.2
       RTL", with an answer for each survivor

The same test run at a9bc152 (DR-32 to DR-36, first gate) also passed: lines
99.868% (1,516 of 1,518), branches 99.414% (509 of 512), mutants 29 of 30 and
19 of 20 with the same two survivors.

The draws on de6194d left two survivors that the ports can show and the
locked bench does not reach: the reset value of ``axil_irq`` (draw 23) and
bank 1's read counter counting writes (draw 638). They are answered by
project tests in tests/, run as ``[[extra_bench]]``
(signoff/amiens_rmu.toml), each seen to fail with its mutant made by hand in
a scratch copy of the RTL. A third test, ``install_pair``, is the only one in
which the install queue holds two installs; no locked test fills its second
place.

The bench shows the new update handshake only on its normal path, in which
the tracker sends after the update done of the last one and the place is
always empty. No port shows the held offer, so a mutant there can only stay.

Not run
-------

The equivalence check compares the final netlist with the synthesized one,
so it needs the layout and was not run, and neither were gate simulation and
the structure check, which read the final netlist. The structure items above
are 1.1's. Nothing after synthesis was run: the flow's timing, hold and power
figures for this RTL come with the next full build. Two paths change there.
The update ready crosses from each bank to the centre and feeds the
tracker's update valid register through one gate, and each counter's word
registers move onto a gated clock branch of their own.

Shortening the logic depth of the two worst paths of 1.1 (a counter's fetch
address into the install queue's places, and the tracker's slot bank into
``update``) was not attempted.
