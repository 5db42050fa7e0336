Closure build: partial sign-off on the routed database
======================================================

This run judges the closure build of commit c297f33 (RTL of af3a636), built
in ``build/flow`` on this machine from synthesis through detailed routing with
that commit's make stages. Detailed routing took 3 h 4 min, so the repair
rounds on the routed database were left out and the final stage ran straight
on the routed database::

    make final FIX_STEPS=
    signoff run signoff/amiens_rmu.toml -j 14 --out build/signoff/closure1 \
      --only size,structure,equiv,crossings,placement,macros,grid,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals,routing

The rtl check was left out because this build's netlist predates the
synthesis fix of runs/closure_rtl.rst, and lvs, drc, bench, coverage,
mutants and gatesim were left out for time. It is a partial run and no
sign-off.

What passed
-----------

::

    PASS  placement    4 of 4 items passed, 61 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  structure    7 of 7 items passed, 75 s
    PASS  grid         7 of 7 items passed, 78 s
    PASS  macros       11 of 11 items passed, 93 s
    PASS  crossings    3 of 3 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  parasitics   3 of 3 items passed, 302 s
    PASS  corners      11 of 11 items passed, 305 s
    PASS  power        3 of 3 items passed, 478 s

Setup now meets at every corner and mode. The port buffers pass. The static
drop that the ir check's solver printed is 11.6 mV (1.66%) on VDD and 11.7 mV
(1.67%) on VSS, against 2.29% and 2.93% on the first run's grid, so the
doubled M8 straps took both rails well inside 3% and VSS is no longer the
worse rail.

What failed
-----------

::

    FAIL  slack        32 of 39 items passed, 306 s
            fail hold/func/TT: -0.005446 ns (at least 0), u_hot_queue.g_entry[2].value[25]$_DFF_P_/QN
                 to u_hot_queue.g_entry[14].value[25]$_DFF_P_/SI; 26 of 29389 endpoints miss, by 0.05315 ns in all
            fail hold/func/FF: -0.011384 ns (at least 0), the same path; 188 of 29389 endpoints miss, by 0.7283 ns in all
    FAIL  electrical   7 of 14 items passed, 300 s
            fail slew/func/SS: 9 pins over; worst _079017_/A2 0.3228 ns (at most 0.32)
            fail slew/func/FF: 22 pins over; worst _079017_/A2 0.3358 ns (at most 0.32)
            fail slew/func/TT: 7 pins over; worst _079017_/A2 0.3217 ns (at most 0.32)

The run also reported the pending rows of setup at SS, hold at SS and the port
buffers as no longer failing, and they were removed.

.. list-table:: Worst slack (ps) from the check's reports, extracted, one corner a session
   :header-rows: 1

   * - Mode, check
     - SS
     - TT
     - FF
   * - func setup
     - +1.3
     - +167.3
     - +244.1
   * - func hold
     - +8.0
     - -5.4
     - -11.4
   * - shift setup
     - +4,763.8
     - +4,832.3
     - +4,869.1
   * - shift hold
     - +8.0
     - -5.4
     - -11.4

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - First run (previous flow)
     - Closure build
   * - setup, func, SS
     - -19.3 ps, 10 endpoints
     - +1.3 ps
   * - hold, FF
     - -19.0 ps, 253 endpoints
     - -11.4 ps, 188 endpoints
   * - hold, TT
     - -13.0 ps, 179 endpoints
     - -5.4 ps, 26 endpoints
   * - hold, SS
     - -0.7 ps
     - +8.0 ps
   * - slew over 320 ps at SS
     - 19 pins, worst 366 ps
     - 9 pins, worst 322.8 ps
   * - inputs without a buffer
     - 10
     - 0
   * - IR drop VDD / VSS
     - 2.29% / 2.93%
     - 1.66% / 1.67%
   * - router markers
     - 3 at the clk pin
     - 3 at the clk pin

The worst setup path is still the fill unit's clock-gate enables
(``u_fill.response_id[0]`` to ``u_fill.g_install[*].g_entry[*].u_gate.u_icg/ENA``),
now met by repair at the tree and at global route rather than by a change of
structure. Every hold miss is a hot-page queue scan input, where the gated
feeds land late at the fast corners (runs/closure_hold.rst); the repair rounds
on the routed database would take them and the slew pins, and have still to
run. The clocks, routing, goals, sdc, constrained and exceptions checks had
not finished when this record was written.
