Release 1.1
===========

Release 1.1 of the inverse engine is the tag ``v1.1``, on commit 0c8a893. Its run was made from a clean clone of commit 0c8a893 beside the project's checkout, with ``build/`` a link to an empty folder under ``/var/cache``::

    make -j2 signoff THREADS=6 SIGNOFF_JOBS=12 SIGNOFF_RELEASE=1

That one command synthesized and laid out every level to GDS, ran the whole sign-off of ``inverse_tile``, ``seed_engine`` and ``inverse_engine`` in that order with ``--release``, then the project's own checks on the final netlists and the generated tables. It took 3,464 s on the 15 cores of this machine and ended with exit 2::

    make signoff failed at: handoff-timing

Every sign-off run passed, and every own check passed but the hand-off timing comparison, which ``signoff/pending`` lists (see "Open items"). ``git status`` showed no file after the run, so the regenerated pin tables (the top's included), the MBIST map, the scan chain descriptions and the spare map equal the committed ones.

The sign-off refuses ``--record`` together with ``--release``. ``runs/signoff.csv`` was therefore written before the release commit by whole runs of each level with ``--record`` on a build of the same inputs (commit 74b75e7, whose build inputs equal 0c8a893's), and the release run's ``record`` check found every figure within its 2%. The figures below equal those runs'.

Release 1.0 still builds from its tag: ``make -j2 gds THREADS=3`` in a clean clone of ``v1.0`` (21ba60c) took 162 s and gave final DEF and GDS files equal, by SHA-256, to those of the release 1.0 run at every level.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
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
     - 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` compared the three locked limits files, none missing or changed. The only row of ``signoff/pending`` has a key of the project's own (``handoff-timing``), which names no sign-off check.

Figures of the sign-off
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``inverse_tile``
     - ``seed_engine``
     - ``inverse_engine``
   * - setup slack at SS (ps)
     - +33.0
     - +32.3
     - +168.7
   * - hold slack (ps)
     - +6.0
     - +9.4
     - +7.8
   * - static IR drop, VDD and VSS
     - 0.26%, 0.25%
     - 0.28%, 0.25%
     - 1.45%, 1.26%
   * - workload power at TT (mW)
     - 35.006
     - 31.352
     - 175.92, all levels
   * - cells from synthesis, placed
     - 22,294, 25,465
     - 10,720, 13,113
     - 5,848, 8,841 (105,668 synthesized over all levels)
   * - die area (um2), goal
     - 9,876.1, 9,950
     - 6,718.5, 6,725
     - 76,890, 76,900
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

The top's slack is timed with the partitions' views; the flat figures are below. The top's slew check held every net under 113 ps in every mode (worst 112.9 ps at SS).

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan targets (``check-floorplan-LEVEL``)
     - 13 of 13 at each level
   * - clock reports (``clock-report-LEVEL``)
     - ``core_clk`` skew at SS 17.4, 15.1 and 9.7 ps (limit 40), at FF 19.0, 19.4 and 11.0 ps (limit 25); east output registers at most 336.3 ps (limit 345); ``apb_clk`` at the top 124.5 to 126.5 ps at SS, skew 2.1 ps
   * - scan balance and shift (``scan``)
     - 599 to 600, 529 to 530 and 659 to 660 flops a chain, 99.8% of the longest; shift through every chain with 0 mismatches (459, 261 and 2,095 bits compared); 13, 8 and 6 spare scan flops on no chain
   * - four-state reset simulation (``verify``)
     - pass on the RTL and the final netlist of every level, and at the top for each reset alone and both
   * - SLVT share (``verify``)
     - 11.62%, 7.82% and 1.59% of cells, cap 25%
   * - flat timing (``verify``)
     - pass in func, mbist, scan_shift and scan_capture: setup +32.2 ps at SS (scan modes +4,407.8), hold +20.5 ps at SS and +7.9 ps at FF
   * - netlist MBIST (``verify``)
     - the clean run and five fault runs pass in 2,720 cycles; each MBIST_RESULT names exactly the faulty macros of ``doc/mbist_map.rst``
   * - latency (``latency``)
     - 564 cycles with two steps, 292 with one, limit 1,250
   * - ``scan_en`` tree (``scan-enable-timing``)
     - 21,176 SE pins reached from the port alone, latest 1,355.7 ps at SS, worst setup slack +3,500.8 ps against half a ``scan_clk`` period; the 66 spare SE pins tied
   * - test-mode sequencing (``test-mode-sim``)
     - pass on the RTL and the top's final netlist: ID 0x49500100, STATUS 0, CONFIG 0xC01 after the sequence, no false clock edge
   * - lane reset, anchor margin, idle shares
     - 8 of 8 random starts clear; closest anchor 20,449 cycles (N = 12) and 7,897 cycles (N = 15) before its slot; idle shares as the specification gives
   * - MBIST power and IR (``mbist-power``)
     - tile 28.56 mW, 0.26% and 0.26%; seed 29.87 mW, 0.30% and 0.25%; top 149.71 mW, 1.18% and 1.20%
   * - scan shift power and IR (``shift-power``)
     - tile 11.84 mW, 0.12% and 0.12%; seed 11.49 mW, 0.12% and 0.11%; top 59.83 mW, 0.49% and 0.46%
   * - hand-off views (``handoff``)
     - every view written and checked
   * - hand-off timing (``handoff-timing``)
     - fails: 75 port checks more than 5 ps more optimistic than flat timing, 14.0 ps at most (``apb_pready``, setup at SS)
   * - tables (``pin-tables``, ``mbist-map``, ``scan-docs``, ``spare-map``)
     - regenerated equal to the committed files; spare map: 13, 8 and 6 groups, farthest logic cell 22.1, 28.1 and 95.5 um

Open items
----------

- ``handoff-timing`` stands in ``signoff/pending``. The top's models come from the flow's extraction with the partitions as views, and flat timing from the sign-off's parasitics of every level (``runs/handoff-readback.rst``).

What the checks do not cover is listed in the README (section "Status") and in the integration notes (section "Not checked").

Excerpt of the run's log
------------------------

The check lines of each whole sign-off, in the order they finished::

    signoff 1.6d: inverse_tile (block, asap7); logs in /var/cache/joensuu-rel11/build/signoff/inverse_tile
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 16 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  grid         7 of 7 items passed, 30 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 67 s
    PASS  lvs          7 of 7 items passed, 84 s
    PASS  crossings    6 of 6 items passed, 86 s
    PASS  parasitics   3 of 3 items passed, 127 s
    PASS  electrical   25 of 25 items passed, 128 s
    PASS  slack        72 of 72 items passed, 129 s
    PASS  corners      17 of 17 items passed, 129 s
    PASS  macros       7 of 7 items passed, 146 s
    PASS  routing      6 of 6 items passed, 169 s
    PASS  exceptions   3 of 3 items passed, 272 s
    PASS  constrained  33 of 33 items passed, 272 s
    PASS  clocks       20 of 20 items passed, 272 s
    PASS  sdc          38 of 38 items passed, 272 s
    PASS  bench        15 of 15 items passed, 290 s
    PASS  coverage     3 of 3 items passed, 321 s
    PASS  rtl          7 of 7 items passed, 368 s
    PASS  drc          3 of 3 items passed, 520 s
    PASS  mutants      2 of 2 items passed, 805 s
    PASS  power        3 of 3 items passed, 821 s
    PASS  gatesim      24 of 24 items passed, 844 s
    PASS  ir           2 of 2 items passed, 849 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS inverse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff 1.6d: seed_engine (block, asap7); logs in /var/cache/joensuu-rel11/build/signoff/seed_engine
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 6 s
    PASS  grid         7 of 7 items passed, 9 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    6 of 6 items passed, 19 s
    PASS  design       14 of 14 items passed, 27 s
    PASS  equiv        6 of 6 items passed, 34 s
    PASS  crossings    6 of 6 items passed, 48 s
    PASS  parasitics   3 of 3 items passed, 53 s
    PASS  electrical   25 of 25 items passed, 53 s
    PASS  slack        72 of 72 items passed, 53 s
    PASS  corners      17 of 17 items passed, 53 s
    PASS  lvs          7 of 7 items passed, 54 s
    PASS  routing      6 of 6 items passed, 58 s
    PASS  macros       11 of 11 items passed, 122 s
    PASS  bench        15 of 15 items passed, 187 s
    PASS  exceptions   3 of 3 items passed, 206 s
    PASS  clocks       20 of 20 items passed, 206 s
    PASS  constrained  33 of 33 items passed, 206 s
    PASS  sdc          38 of 38 items passed, 206 s
    PASS  rtl          7 of 7 items passed, 217 s
    PASS  coverage     3 of 3 items passed, 236 s
    PASS  power        3 of 3 items passed, 262 s
    PASS  drc          3 of 3 items passed, 277 s
    PASS  ir           2 of 2 items passed, 297 s
    PASS  gatesim      24 of 24 items passed, 316 s
    PASS  mutants      2 of 2 items passed, 388 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS seed_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff 1.6d: inverse_engine (block, asap7); logs in /var/cache/joensuu-rel11/build/signoff/inverse_engine
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  placement    4 of 4 items passed, 102 s
    PASS  bench        17 of 17 items passed, 154 s
    PASS  crossings    11 of 11 items passed, 194 s
    PASS  coverage     3 of 3 items passed, 196 s
    PASS  rtl          6 of 6 items passed, 203 s
    PASS  parasitics   3 of 3 items passed, 211 s
    PASS  electrical   25 of 25 items passed, 211 s
    PASS  slack        90 of 90 items passed, 214 s
    PASS  corners      17 of 17 items passed, 214 s
    PASS  power        5 of 5 items passed, 253 s
    PASS  gatesim      24 of 24 items passed, 258 s
    PASS  exceptions   3 of 3 items passed, 264 s
    PASS  constrained  33 of 33 items passed, 264 s
    PASS  clocks       26 of 26 items passed, 264 s
    PASS  sdc          40 of 40 items passed, 264 s
    PASS  equiv        6 of 6 items passed, 275 s
    PASS  grid         7 of 7 items passed, 288 s
    PASS  lvs          7 of 7 items passed, 303 s
    PASS  macros       11 of 11 items passed, 352 s
    PASS  ir           2 of 2 items passed, 432 s
    PASS  routing      6 of 6 items passed, 496 s
    PASS  drc          3 of 3 items passed, 754 s
    PASS  mutants      2 of 2 items passed, 784 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS inverse_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
