Whole sign-off of the top
=========================

The sign-off command ran whole on the top, with ``--record``, at commit a024469, after both partitions had passed their own runs on the same GDS and RTL. Every check passes but the static IR drop, so the top is not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``inverse_engine``
   * - verdict
     - SIGNOFF FAIL, ``ir`` alone (listed in ``signoff/pending`` after the run)
   * - die (um)
     - 392.26 x 196.02
   * - setup slack at SS, hold slack at FF (ps)
     - +110.6, +8.8, with the partitions timed by their views
   * - clock latency, skew, slew at TT (ps)
     - 408.4, 21.7, 30.1
   * - power (mW), of it in the partitions
     - 203.7, 198.9
   * - static IR drop
     - 6.65% on VDD, 4.80% on VSS, against 2%
   * - cells in every level (synthesized)
     - 106,820
   * - lines, branches covered
     - 99.4%, 97.7%
   * - mutants caught (all, control)
     - 90%, 85%

The first whole run of the top, at commit 06f2bec, failed four checks. Gate simulation fired a tile assertion three cycles after power-up from one random start, because a partition reset pulse before the real reset had armed the checks; sixteen reset cycles in a row now arm them. DRC and LVS found the mirrored tiles 2 and 3 below their outlines in the GDS, because the stream placed the empty block cells by their origin; each block is now moved until its outline starts at its DEF location. The levels check failed because the partitions' runs predated an RTL change. All four pass in the second run.

The IR drop is the one open item. The partitions draw 199 mW of the top's 204 mW through the top's M7 and M8 straps and the vias down to their M6 supply pins. The drop is spread over that mesh (the largest currents are 7 mA in M8 segments near the tiles' centres), not at the feed points: doubling the bump density (``flow/bump_sources.py`` at a pitch of 21.6 um instead of 43.2 um, in a scratch copy of the configuration with ``--only power,ir``) only took it to 5.59% and 4.47%. The mesh above the partitions must be widened and joined to their pins more densely, which needs the top to be routed again. The partitions' own drops (0.30% and 0.27%) lie well inside their 1% share.

Congestion. The top's global route (``build/inverse_engine/8_route.log``) ended with no overflow on any layer, which is the run that design review finding DR-7 asks for. Use of the routing resources by layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Use
     - 7.1%
     - 4.5%
     - 10.5%
     - 2.9%
     - 8.8%
     - 1.0%

The tightest gcells reach 87% of what detailed routing can fill, near (70, 82) um at the west end of the spine, where the input distribution fans out. The spine is 31.9 um wide, derived from its wire count in ``flow/README.rst``. A picture of the congestion map itself was not made; the routed layout picture stands in ``runs/inverse_engine.png``.

``inverse_engine`` (build/signoff/inverse_engine)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  bench        17 of 17 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 39 s
    PASS  rtl          6 of 6 items passed, 44 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    12 of 12 items passed, 55 s
    PASS  coverage     3 of 3 items passed, 60 s
    PASS  parasitics   3 of 3 items passed, 198 s
    PASS  electrical   25 of 25 items passed, 203 s
    PASS  slack        90 of 90 items passed, 203 s
    PASS  corners      17 of 17 items passed, 203 s
    PASS  placement    4 of 4 items passed, 209 s
    PASS  power        5 of 5 items passed, 234 s
    PASS  gatesim      24 of 24 items passed, 235 s
    PASS  grid         7 of 7 items passed, 244 s
    PASS  clocks       26 of 26 items passed, 275 s
    PASS  constrained  33 of 33 items passed, 275 s
    PASS  sdc          40 of 40 items passed, 276 s
    PASS  exceptions   3 of 3 items passed, 276 s
    PASS  macros       11 of 11 items passed, 306 s
    PASS  lvs          7 of 7 items passed, 306 s
    PASS  routing      6 of 6 items passed, 320 s
    FAIL  ir           0 of 2 items passed, 388 s
    PASS  drc          3 of 3 items passed, 717 s
    PASS  mutants      2 of 2 items passed, 722 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_carrier_cycles=9.5214e+05 bench_mbist_cycles=2720 synth_cells=5985 die_area_um2=76890 core_area_um2=71882 cell_area_um2=1586.1 wire_length_um=1.4075e+05 power_mw=203.75 period_ns=0.9042 setup_slack_ns=0.11057 hold_slack_ns=0.008815 timed_endpoints=21826 exceptions=23 excepted_endpoints=4652 max_delays_ns=10.904
    SIGNOFF FAIL inverse_engine (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
