Closure: static IR drop
=======================

The first sign-off run measured 2.29% static drop on VDD and 2.93% on VSS,
against 3% on each rail, at the workload's power of 102.0 mW, 80.3 mW of it
the SRAMs' stated power. The kit update adds capacitance and the closure adds
repair cells, so VSS had too little margin.

Grid as built
-------------

We counted the grid of the floorplan database by net. Both nets have the
same shapes and vias, and no strap is dropped at the die edge:

.. list-table::
   :header-rows: 1

   * - Item
     - VDD
     - VSS
   * - M9 straps (pins), 1.6 um, pitch 21.6 um
     - 16
     - 16
   * - M8 straps, 1.6 um, pitch 19.44 um
     - 5
     - 5
   * - M7 / M6 / M5 straps
     - 17 / 16 / 65
     - 17 / 16 / 65
   * - vias M4-M5 / M5-M6 / M6-M7 / M7-M8 / M8-M9
     - 8,353 / 1,040 / 272 / 85 / 80
     - 8,378 / 1,040 / 272 / 85 / 80
   * - SRAM M4 bars joined to M5
     - 616 (1,782 vias)
     - 616 (1,782 vias)

OpenROAD's analyze_power_grid could not be used for a diagnosis here: it puts
each SRAM's current on one node at the macro's centre and reported 75 to 107%
drop. A resistive model of our own (the platform's layer resistances, the M9
straps held at the supply, each SRAM's power spread along its M4 bars, the
cells' power on their rails by area) placed the worst nodes on both nets at
the east edge of each bank's counter column, where the two stacked counter
SRAMs meet (x 27 and 291.6 um). Most of the drop builds up on the long M7 runs
between the M8 straps (about 7 mV), then from M7 to M6 (about 4 mV), then in
the two-cut M5-M6 vias over the 8.36 um counter SRAMs. The model gave VDD and
VSS within 0.4 points of each other at any M8 and M9 resistance, so the extra
0.6 points of VSS in sign-off are not explained by strap, pin or via counts.
That cause stays open.

Fix
---

The M8 straps go from a pitch of 19.44 um to 9.72 um (9 a net). M8 carries
only the grid, so no routing is lost. In the model the worst drop fell by
about a quarter on both nets:

.. list-table::
   :header-rows: 1

   * - Grid (model)
     - VDD
     - VSS
   * - M8 at 19.44 um
     - 2.69%
     - 2.58%
   * - M8 at 9.72 um
     - 1.97%
     - 1.93%
   * - M8 at 9.72 um and M6 at 2.7 um
     - 1.52%
     - 1.16%

Denser M6 would take about a quarter of that signal layer and was left out.

On the closure build's routed database the ir check's own solver printed
(build/signoff/closure1/ir/VDD.log and VSS.log)::

    VDD  Worstcase IR drop: 1.16e-02 V   Percentage drop  : 1.66 %
    VSS  Worstcase IR drop: 1.17e-02 V   Percentage drop  : 1.67 %

.. list-table::
   :header-rows: 1

   * - Rail
     - First run, M8 at 19.44 um
     - Closure build, M8 at 9.72 um
   * - VDD
     - 2.29%
     - 1.66%
   * - VSS
     - 2.93%
     - 1.67%

Both rails now keep 1.3 points of margin, and VSS is no longer the worse
rail, which fits the M7 runs between M8 straps being the main cause.
