Release 1.3
===========

Release 1.3 of the inverse engine is commit 0ff90dc (clones carry no tags, so the release is named by its commit). It has the function of release 1.2 at 44% less workload power: every SRAM macro is clocked through a gate of its own (``runs/power-recovery-1.3.rst``), and STATUS[12] INPUT_LATE, which release 1.2 added by a metal-only ECO, is in the RTL. Every level is laid out again from ``rtl/``.

Its run was made from a clean clone of commit 0ff90dc beside the project's checkout, with ``build/`` a link to an empty folder under ``/var/cache`` and an empty HOME::

    make -j2 signoff THREADS=6 SIGNOFF_JOBS=12 SIGNOFF_RELEASE=1

That one command synthesized and laid out every level to GDS, ran the whole sign-off of ``inverse_tile``, ``seed_engine`` and ``inverse_engine`` in that order with ``--release``, then ran the project's own checks on the final netlists, wrote the hand-off views and regenerated the tables. It started at 02:50 UTC and ended at 04:05 UTC (4,490 s) with exit 0::

    make signoff: every sign-off run and check passed

For its first 17 minutes CI ran beside it on another clone (13 passed, 1,042 s). ``git status`` in the clone showed no file after the run, so the regenerated pin tables, the MBIST map, the scan chain descriptions, the flat timing allowed list and the spare map equal the committed ones. ``signoff/pending`` holds no row. The figures in ``runs/signoff.csv`` were written by a whole run of every level with ``--record`` at commit b8e78ec, whose layouts this run rebuilt bit-equal (the hashes of the final DEF and GDS of every level are in ``runs/release-1.3.sha256``); the ``record`` check found every figure within its 2%.

Release 1.2 still builds from its commit. In a clean clone of commit 5f06009, ``make -j2 eco THREADS=4`` ended with exit 0, and the ECO'd top's final DEF and GDS, and the partitions' final DEF and GDS, equal ``runs/release-1.2.sha256`` (the frozen top's GDS is not made by that target).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict with the release bars
     - Checks
   * - ``inverse_tile``
     - ``SIGNOFF PASS``
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``seed_engine``
     - ``SIGNOFF PASS``
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``inverse_engine``
     - ``SIGNOFF PASS``
     - 30 passed, ``goals`` with the power goal among them; not applicable: frozen, antenna, rebuilt, faults

``lock`` compared the locked bench, its data and the limits files, none missing or changed.

Figures of the sign-off
-----------------------

Release 1.2's figure (commit 5f06009) stands in parentheses where the change moved it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``inverse_tile``
     - ``seed_engine``
     - ``inverse_engine``
   * - setup slack at SS (ps)
     - +25.8 (+33.0)
     - +37.2 (+32.3)
     - +166.4 (+168.7)
   * - hold slack (ps)
     - +8.7 (+6.0)
     - +10.6 (+9.4)
     - +5.8 (+7.8; ECO'd top +4.1)
   * - static IR drop, VDD and VSS
     - 0.14%, 0.13% (0.26%, 0.25%)
     - 0.29%, 0.14% (0.28%, 0.25%)
     - 0.79%, 0.71% (1.45%, 1.26%)
   * - workload power at TT (mW)
     - 19.011 (35.006)
     - 17.592 (31.352)
     - 98.188, all levels (175.918); goal at most 123.0
   * - workload energy (nJ)
     - 16,376
     - 15,153
     - 84,579, all levels
   * - cells from synthesis, placed
     - 22,211, 25,412
     - 10,791, 13,207
     - 5,902, 9,246
   * - die area (um2)
     - 9,876.1
     - 6,718.5 (goal 6,725)
     - 76,890.0 (goal 76,900)
   * - wire length (um)
     - 160,413
     - 79,402
     - 145,727
   * - lines and branches covered
     - 99.0%, 98.9%
     - 98.9%, 98.0%
     - 99.4%, 98.3%
   * - mutants caught, all and control
     - 30 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - carrier and MBIST cycles in the bench
     - 952,138, 2,720
     - 952,138, 2,720
     - 952,138, 2,720

The tile's setup margin fell by 7.2 ps, on a path from the operand ring through a lane's multiplier to ``g_lane[2].u_mac.imag_imag_low[22]`` with no macro on it (``runs/power-recovery-1.3.rst``). No other margin fell by more than 5 ps.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan targets (``check-floorplan-LEVEL``)
     - 13 of 13 at each level; rows at placement 0.560 of the tile and 0.570 of the seed, target 0.54 within 0.06
   * - clock reports (``clock-report-LEVEL``)
     - ``core_clk`` skew at SS 18.9, 11.5 and 14.9 ps (limit 40), at FF 20.4, 14.4 and 11.0 ps (limit 25); east output registers at most 328.3 ps (limit 345); ``apb_clk`` at the top 124.8 to 126.5 ps at SS, skew 1.7 ps; macro clock pins 24.0 to 40.3 ps (tile) and 7.3 to 17.0 ps (seed) after the mean arrival of their launch and capture registers at SS
   * - scan balance and shift (``scan``)
     - 599 to 600, 529 to 530 and 659 to 660 flops a chain, 99.8% of the longest; 33 lockup latches; shift through every chain with 0 mismatches (459, 261 and 2,092 bits compared)
   * - four-state reset simulation (``verify``)
     - pass on the RTL and the final netlist of every level, and at the top for each reset alone and both
   * - SLVT share (``verify``)
     - 9.48%, 5.96% and 1.94% of cells, cap 25%
   * - flat timing (``verify``)
     - pass in func, mbist, scan_shift and scan_capture: setup +25.6 ps at SS (scan modes +4,320.7), hold +25.2 ps at SS and +9.2 ps at FF (scan modes +5.8 ps)
   * - netlist MBIST (``verify``)
     - the clean run and five fault runs pass in 2,720 cycles; each MBIST_RESULT names exactly the faulty macros of ``doc/mbist_map.rst``
   * - latency (``latency``)
     - 564 cycles with two steps, 292 with one, limit 1,250
   * - ``scan_en`` tree (``scan-enable-timing``)
     - 21,274 SE pins of scan flops and clock gates, the 30 macro gates among them, reached from the port alone, the latest 1,231.2 ps after it at SS, worst setup slack +3,619.9 ps against half a ``scan_clk`` period
   * - test-mode sequencing (``test-mode-sim``)
     - pass on the RTL and the top's final netlist: ID 0x49500100, STATUS 0, CONFIG 0xC01 after the sequence
   * - lane reset, anchor margin, idle shares
     - 8 of 8 random starts clear; both anchor margins pass; idle shares as the specification gives
   * - MBIST power and IR (``mbist-power``)
     - tile 21.25 mW, 0.19% and 0.19%; seed 22.66 mW, 0.30% and 0.18%; top 113.29 mW, 0.88% and 0.91%
   * - scan shift power and IR (``shift-power``)
     - tile 11.81 mW, 0.12% and 0.12%; seed 11.47 mW, 0.12% and 0.11%; top 59.71 mW, 0.49% and 0.46%
   * - hand-off views (``handoff``)
     - every view of every level written from ``build/LEVEL`` and checked
   * - hand-off timing (``handoff-timing``)
     - pass at every level: most optimistic port check +2.2 ps at the top (``scan_in[20]``, hold at SS), +0.4 ps in the tile, +0.9 ps in the seed, against the tolerance of 5 ps; 0 ports over
   * - tables (``pin-tables``, ``mbist-map``, ``scan-docs``, ``spare-map``)
     - regenerated equal to the committed files; spare map: 13, 8 and 5 groups (0.93%, 1.10% and 0.98% of the logic cells), farthest logic cell 21.7, 28.1 and 107.3 um (limits 35, 35 and 110)

After the run, ``make pictures THREADS=4`` in the same clone drew the three layout pictures from its build, which are now committed (``runs/inverse_engine.png``, ``runs/inverse_tile.png``, ``runs/seed_engine.png``); no spare cell is used, so none is ringed.

Open items
----------

None is listed in ``signoff/pending``. What the checks do not cover is listed in the README (section "Status") and in the integration notes (section "Not checked").

Excerpt of the run's log
------------------------

The check lines of the top's whole sign-off, in the order they finished::

    signoff run signoff/inverse_engine.toml -j 12 --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  rtl          6 of 6 items passed, 155 s
    PASS  bench        17 of 17 items passed, 160 s
    PASS  crossings    11 of 11 items passed, 178 s
    PASS  placement    4 of 4 items passed, 208 s
    PASS  coverage     3 of 3 items passed, 208 s
    PASS  parasitics   3 of 3 items passed, 247 s
    PASS  electrical   25 of 25 items passed, 249 s
    PASS  slack        90 of 90 items passed, 250 s
    PASS  corners      17 of 17 items passed, 255 s
    PASS  power        5 of 5 items passed, 266 s
    PASS  lvs          7 of 7 items passed, 338 s
    PASS  grid         7 of 7 items passed, 347 s
    PASS  clocks       26 of 26 items passed, 377 s
    PASS  constrained  33 of 33 items passed, 377 s
    PASS  exceptions   3 of 3 items passed, 377 s
    PASS  sdc          40 of 40 items passed, 377 s
    PASS  gatesim      24 of 24 items passed, 414 s
    PASS  macros       11 of 11 items passed, 420 s
    PASS  routing      6 of 6 items passed, 498 s
    PASS  ir           2 of 2 items passed, 545 s
    PASS  drc          3 of 3 items passed, 893 s
    PASS  mutants      2 of 2 items passed, 1128 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=98.188 period_ns=0.9042 setup_slack_ns=0.16638 hold_slack_ns=0.005791 ...
    SIGNOFF PASS inverse_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
