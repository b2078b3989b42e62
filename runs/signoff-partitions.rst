Whole sign-off of the partitions
================================

The sign-off command ran whole on each partition, with ``--record``, at commit a024469, on the layouts that the flow builds there (the partition grid of commit 455b568). Both partitions are signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``inverse_tile``
     - ``seed_engine``
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - synthesized cells / placed cells
     - 22,543 / 24,722
     - 10,739 / 12,498
   * - die (um)
     - 127.87 x 77.76
     - 86.40 x 77.76
   * - setup slack at SS, hold slack at FF (ps)
     - +36.6, +6.4
     - +33.0, +4.6
   * - clock latency, skew, slew at TT (ps)
     - 141.7, 9.3, 22.4
     - 120.0, 8.8, 23.3
   * - power (mW), static IR drop
     - 41.5, 0.30%
     - 32.8, 0.27%
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - lines, branches covered
     - 99.0%, 98.3%
     - 98.9%, 97.6%
   * - mutants caught (all, control)
     - 100%, 90%
     - 86.7%, 85%

The first whole run of the tile, on an earlier layout, failed two checks. The clock slew at TT reached 75 ps on 106 registers against 60 ps, because the SRAM clock pins loaded the register tree's end buffers (each SRAM now has its own clock buffer, 22 ps). Gate simulation failed from random start states, because assertions in the seed queue and the collector fired before reset had reached them, and the injected-fault MBIST run read as passing, because the macro model's fault name did not match the flattened netlist's instance names. Commit 06f2bec armed every unit's checks from reset and made the fault name match either form. The static IR drop that sign-off measures with the workload's activity (0.30% and 0.27%) lies well under the 1% budget, and under the estimate of ``make ir-estimate-LEVEL`` at an assumed activity of 0.1 (1.6% and 0.9%).

``inverse_tile`` (build/signoff/inverse_tile)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    6 of 6 items passed, 24 s
    PASS  lvs          7 of 7 items passed, 66 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  crossings    6 of 6 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 123 s
    PASS  placement    4 of 4 items passed, 127 s
    PASS  routing      6 of 6 items passed, 231 s
    PASS  macros       7 of 7 items passed, 231 s
    PASS  electrical   25 of 25 items passed, 281 s
    PASS  parasitics   3 of 3 items passed, 281 s
    PASS  slack        72 of 72 items passed, 282 s
    PASS  corners      17 of 17 items passed, 282 s
    PASS  bench        15 of 15 items passed, 326 s
    PASS  coverage     3 of 3 items passed, 341 s
    PASS  rtl          7 of 7 items passed, 386 s
    PASS  drc          3 of 3 items passed, 577 s
    PASS  exceptions   3 of 3 items passed, 587 s
    PASS  constrained  33 of 33 items passed, 587 s
    PASS  clocks       20 of 20 items passed, 588 s
    PASS  sdc          38 of 38 items passed, 588 s
    PASS  power        3 of 3 items passed, 1041 s
    PASS  gatesim      24 of 24 items passed, 1042 s
    PASS  ir           2 of 2 items passed, 1070 s
    PASS  mutants      2 of 2 items passed, 1091 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_carrier_cycles=9.5214e+05 bench_mbist_cycles=2720 synth_cells=22543 die_area_um2=9943.3 core_area_um2=6646.1 cell_area_um2=3776.1 wire_length_um=1.5632e+05 power_mw=41.545 period_ns=0.9042 setup_slack_ns=0.036594 hold_slack_ns=0.006366 timed_endpoints=35634 exceptions=6 excepted_endpoints=0
    SIGNOFF PASS inverse_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``seed_engine`` (build/signoff/seed_engine)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 9 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    6 of 6 items passed, 18 s
    PASS  lvs          7 of 7 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 63 s
    PASS  routing      6 of 6 items passed, 88 s
    PASS  grid         7 of 7 items passed, 91 s
    PASS  crossings    6 of 6 items passed, 197 s
    PASS  bench        15 of 15 items passed, 219 s
    PASS  parasitics   3 of 3 items passed, 259 s
    PASS  electrical   25 of 25 items passed, 259 s
    PASS  corners      17 of 17 items passed, 259 s
    PASS  slack        72 of 72 items passed, 259 s
    PASS  macros       11 of 11 items passed, 302 s
    PASS  coverage     3 of 3 items passed, 374 s
    PASS  rtl          7 of 7 items passed, 419 s
    PASS  power        3 of 3 items passed, 431 s
    PASS  exceptions   3 of 3 items passed, 462 s
    PASS  constrained  33 of 33 items passed, 462 s
    PASS  clocks       20 of 20 items passed, 462 s
    PASS  sdc          38 of 38 items passed, 462 s
    PASS  ir           2 of 2 items passed, 502 s
    PASS  gatesim      24 of 24 items passed, 513 s
    PASS  drc          3 of 3 items passed, 519 s
    PASS  mutants      2 of 2 items passed, 632 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_carrier_cycles=9.5214e+05 bench_mbist_cycles=2720 synth_cells=10739 die_area_um2=6718.5 core_area_um2=6368.5 cell_area_um2=1802 wire_length_um=77433 power_mw=32.757 period_ns=0.9042 setup_slack_ns=0.032999 hold_slack_ns=0.004562 timed_endpoints=18943 exceptions=6 excepted_endpoints=0
    SIGNOFF PASS seed_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
