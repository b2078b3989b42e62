Release 1.0
===========

Release 1.0 of the inverse engine is the tag ``v1.0``, on commit 21ba60c. Its run was made from a clean clone of commit 21ba60c beside the project's checkout, with ``build/`` a link to an empty folder under ``/var/cache``::

    make -j2 signoff THREADS=6 SIGNOFF_JOBS=12 SIGNOFF_RELEASE=1

That one command synthesized and laid out every level to GDS, the partitions and their timing views before the top, ran the whole sign-off of ``inverse_tile``, ``seed_engine`` and ``inverse_engine`` in that order with ``--release``, then the project's own checks on the final netlists and the generated tables. It ended with ``make signoff: every sign-off run and check passed`` and exit 0 after 2,216 s on the 15 cores of this machine. The run left the clone unchanged: ``git status`` showed no file, so the regenerated pin tables, MBIST map and scan chain descriptions equal the committed ones, and the run recorded nothing (it ran without ``--record``, so the ``record`` check compared its figures with ``runs/signoff.csv``). The commits after 21ba60c change documents and records, and give the kit's folder a default for an environment that names no ``FLOW_HOME`` (commits 5116e85 and 8c8a7bf); where the environment names it, as in this run, every input of the build stays as it was.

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

With ``--release`` nothing may be open; ``signoff/pending`` is empty. ``lock`` compared the three locked limits files (none missing or changed), and ``record`` found every figure within its 2% of ``runs/signoff.csv``. Not applicable: nothing is frozen, the kit has no antenna rules, no rebuilt view and no fault patch is listed, and the partitions hold no hardened block.

Figures of the sign-off
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``inverse_tile``
     - ``seed_engine``
     - ``inverse_engine``
   * - setup slack at SS (ps)
     - +27.3
     - +33.6
     - +155.4
   * - hold slack (ps)
     - +6.9
     - +10.4
     - +9.2
   * - static IR drop, VDD and VSS
     - 0.26%, 0.25%
     - 0.31%, 0.25%
     - 1.45%, 1.26%
   * - workload power at TT (mW)
     - 35.004
     - 31.335
     - 175.85, all levels
   * - cells from synthesis
     - 22,294
     - 10,720
     - 5,850 (105,670 over all levels)
   * - die area (um2), goal
     - 9,876.1, 9,950
     - 6,718.5, 6,725
     - 76,890, 76,900
   * - lines and branches covered
     - 99.0%, 98.8%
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

The top's slack is timed with the partitions' views; the flat figures are below.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan targets (``check-floorplan-LEVEL``)
     - 13 of 13 at each level
   * - clock reports (``clock-report-LEVEL``)
     - skew at SS 18.4, 14.7 and 17.0 ps (limit 40), at FF 15.7, 20.0 and 14.2 ps (limit 25); east output registers at most 325.3 ps (limit 345)
   * - scan balance and shift (``scan``)
     - 599 to 600, 529 to 530 and 659 to 660 flops a chain, 99.8% of the longest; shift through every chain with 0 mismatches (459, 261 and 2,095 bits compared)
   * - four-state reset simulation (``verify``)
     - pass on the RTL and the final netlist of every level, and at the top for each reset alone and both
   * - SLVT share (``verify``)
     - 13.46%, 5.80% and 1.71% of cells, cap 25%
   * - flat timing (``verify``)
     - pass in func, mbist, scan_shift and scan_capture: setup +26.9 ps at SS (scan modes +4,318.3), hold +23.1 ps at SS and +7.0 ps at FF
   * - netlist MBIST (``verify``)
     - the clean run and five fault runs pass in 2,720 cycles; each MBIST_RESULT names exactly the faulty macros of ``doc/mbist_map.rst``
   * - latency (``latency``)
     - 564 cycles with two steps, 292 with one, limit 1,250
   * - tables (``pin-tables``, ``mbist-map``, ``scan-docs``)
     - regenerated equal to the committed files, the scan shift passing on the sign-off netlists

Open items
----------

No check is open. What the checks do not cover is listed in the README (section "Status") and in the integration notes (section "Not checked"): the lane-gate mutants without a better test, the test-mode sequencing and the ``scan_en`` tree that no run times, the typical-only SRAM timing, the unanalysed noise and crosstalk, and the thin hold margins.

Excerpt of the run's log
------------------------

The check lines of each whole sign-off, in the order they finished::

    signoff 1.6d: inverse_tile (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 14 s
    PASS  grid         7 of 7 items passed, 18 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    6 of 6 items passed, 24 s
    PASS  design       14 of 14 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 55 s
    PASS  macros       7 of 7 items passed, 65 s
    PASS  lvs          7 of 7 items passed, 67 s
    PASS  parasitics   3 of 3 items passed, 113 s
    PASS  electrical   25 of 25 items passed, 113 s
    PASS  slack        72 of 72 items passed, 114 s
    PASS  corners      17 of 17 items passed, 114 s
    PASS  routing      6 of 6 items passed, 129 s
    PASS  crossings    6 of 6 items passed, 146 s
    PASS  coverage     3 of 3 items passed, 254 s
    PASS  rtl          7 of 7 items passed, 300 s
    PASS  clocks       20 of 20 items passed, 324 s
    PASS  exceptions   3 of 3 items passed, 324 s
    PASS  constrained  33 of 33 items passed, 324 s
    PASS  sdc          38 of 38 items passed, 324 s
    PASS  bench        15 of 15 items passed, 355 s
    PASS  drc          3 of 3 items passed, 356 s
    PASS  power        3 of 3 items passed, 690 s
    PASS  ir           2 of 2 items passed, 719 s
    PASS  mutants      2 of 2 items passed, 761 s
    PASS  gatesim      24 of 24 items passed, 776 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS inverse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff 1.6d: seed_engine (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 6 s
    PASS  grid         7 of 7 items passed, 9 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    6 of 6 items passed, 18 s
    PASS  design       14 of 14 items passed, 25 s
    PASS  equiv        6 of 6 items passed, 46 s
    PASS  crossings    6 of 6 items passed, 49 s
    PASS  lvs          7 of 7 items passed, 50 s
    PASS  routing      6 of 6 items passed, 62 s
    PASS  parasitics   3 of 3 items passed, 64 s
    PASS  electrical   25 of 25 items passed, 64 s
    PASS  slack        72 of 72 items passed, 64 s
    PASS  corners      17 of 17 items passed, 64 s
    PASS  macros       11 of 11 items passed, 121 s
    PASS  bench        15 of 15 items passed, 149 s
    PASS  constrained  33 of 33 items passed, 166 s
    PASS  clocks       20 of 20 items passed, 166 s
    PASS  exceptions   3 of 3 items passed, 166 s
    PASS  sdc          38 of 38 items passed, 166 s
    PASS  rtl          7 of 7 items passed, 203 s
    PASS  coverage     3 of 3 items passed, 247 s
    PASS  drc          3 of 3 items passed, 280 s
    PASS  power        3 of 3 items passed, 283 s
    PASS  ir           2 of 2 items passed, 294 s
    PASS  gatesim      24 of 24 items passed, 299 s
    PASS  mutants      2 of 2 items passed, 361 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS seed_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff 1.6d: inverse_engine (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 52 s
    PASS  rtl          6 of 6 items passed, 101 s
    PASS  bench        17 of 17 items passed, 105 s
    PASS  crossings    11 of 11 items passed, 138 s
    PASS  placement    4 of 4 items passed, 166 s
    PASS  coverage     3 of 3 items passed, 168 s
    PASS  grid         7 of 7 items passed, 208 s
    PASS  parasitics   3 of 3 items passed, 225 s
    PASS  electrical   25 of 25 items passed, 226 s
    PASS  slack        90 of 90 items passed, 228 s
    PASS  power        5 of 5 items passed, 229 s
    PASS  corners      17 of 17 items passed, 230 s
    PASS  gatesim      24 of 24 items passed, 237 s
    PASS  macros       11 of 11 items passed, 266 s
    PASS  lvs          7 of 7 items passed, 270 s
    PASS  clocks       26 of 26 items passed, 310 s
    PASS  exceptions   3 of 3 items passed, 310 s
    PASS  constrained  33 of 33 items passed, 310 s
    PASS  sdc          40 of 40 items passed, 310 s
    PASS  routing      6 of 6 items passed, 375 s
    PASS  ir           2 of 2 items passed, 412 s
    PASS  drc          3 of 3 items passed, 680 s
    PASS  mutants      2 of 2 items passed, 755 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS inverse_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
