Closure: the rtl check
======================

The first sign-off run failed the rtl check, which compares the final netlist
with the design's Verilog. It reported ``l2_rd_ready`` and ``l2_wr_ready``
different, three registers different and 4,752 registers without a partner,
while the bench passed on the final netlist and the equiv check passed against
synthesis.

Cause
-----

We first made synthesis keep flip-flop names: flow/synth.tcl splits register
buses into bits and names each flip-flop after its bit before mapping. Of
14,205 flip-flops only two kept generated names, but the check still failed in
the same way on that netlist (run h_rtl-1 on its floorplan database, run
h_rtl-3 on its stitched database)::

    fail outputs: 2 of 301 outputs differ from the RTL: l2_rd_ready, l2_wr_ready
    fail registers: 4747 of 14010 registers' next states differ from the RTL:
         u_fill.done_id[0], u_fill.request_id[0], l2_rd_ready, ...
    fail macros: 122 of 1184 macro inputs differ from the RTL:
         u_bank1.g_way[3].u_sram.u_macro/addr_in[0], ...

points.txt lists ``u_fill.done_id[0][3..5]`` on the netlist side against
``u_fill.done_id[1][0..2]`` on the RTL side. Yosys's ``opt_mem_widen`` (inside
``memory -nomap`` in the coarse passes) joins an unpacked array of two entries
that is written whole every cycle into one word of double width, named after
entry 0. A three-line case showed the same: ``d[2]`` of 3 bits came out as
``d[0][0..5]``. Thirteen arrays are affected: ``reserved`` and the ``places``
and ``sets`` of the install and update queues in each bank, and ``done_id``,
``request_id`` and ``request_page`` in the fill unit. Everything behind those
words cannot be paired: fill state for entries 8 to 15, bank 1's in-flight and
read state, its SRAM addresses, the bank's init done, and from there the port
readys. The check reads the RTL with ``memory_collect; memory_map``, which keeps
the entries apart, so this is a naming difference of synthesis, not a fault of
the check and not a functional difference. The reset edges, the resume gate
and the register domain's power-up mask all proved equal.

Fix
---

flow/synth.tcl also maps unpacked arrays to registers right after the
hierarchy is read (``proc; memory_collect; memory_map``), ahead of the coarse
passes. On that synthesis the check passes (run h_rtl-2, 695 s), and again on
a floorplan, grid, placement and scan stitching of it (run h_rtl-4, 732 s)::

    PASS outputs: 301 of 301 outputs proved equal to the RTL
    PASS registers: 14510 of 14534 registers' next states proved equal to the RTL
    PASS macros: 1184 of 1184 macro inputs proved equal to the RTL
    PASS random: 0 differences from the RTL in 64 random runs of 20000 cycles
    note: not a full proof: 24 of 44961 compare points rest on random cycles

The points left to the random runs are ``u_bank*.read_hit_frame`` and
``read_hit_device``. Synthesis then gives 62,302 cells in place of 62,542 and
14,203 flip-flops, none with a generated name.

.. list-table::
   :header-rows: 1

   * - Run (build/signoff)
     - Netlist
     - Result
   * - h_rtl-1
     - names kept, floorplan database
     - open: 2 outputs, 4,747 registers, 122 macro inputs
   * - h_rtl-3
     - names kept, stitched database
     - fail: 2 outputs, 4,754 registers, 122 macro inputs
   * - h_rtl-2
     - names kept, arrays mapped, synthesis
     - pass, 7 of 7
   * - h_rtl-4
     - names kept, arrays mapped, stitched database
     - pass, 7 of 7

The array mapping came after this closure build had passed synthesis, and a
new synthesis moves every later stage, so the routed database of this closure
(runs/signoff_closure.rst) is still the netlist of h_rtl-1 and its rtl check
still fails. The change is committed and takes effect at the next build.

On the routed database
----------------------

The full sign-off run of the second closure build (runs/signoff_closure2.rst),
whose synthesis maps the arrays to registers, ended the rtl check with only
its three stale pending rows failing::

    FAIL  rtl          7 of 10 items passed, 2213 s
            note: not a full proof: 44 of 44961 compare points rest on 20000 random cycles (u_bank0.read_hit_frame[13], u_bank0.read_hit_frame[14], u_bank0.read_hit_frame[15] and 41 more)

So the routed netlist matches the RTL, and the rows are removed.
