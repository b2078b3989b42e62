Release 1.2
===========

Release 1.2 of the inverse engine is commit 5f06009 (clones carry no tags, so the release is named by its commit). It is release 1.1 (commit 0c8a893) with one metal-only change of the top, STATUS[12] INPUT_LATE (``runs/eco-input-late.rst``), hand-off timing models that are no more than 5 ps more optimistic than flat timing (``runs/handoff-timing-1.2.rst``), and layout pictures of the released layouts (``runs/layout-pictures-1.2.rst``).

Its run was made from a clean clone of commit 5f06009 beside the project's checkout, with ``build/`` a link to an empty folder under ``/var/cache``::

    make -j2 signoff THREADS=6 SIGNOFF_JOBS=12 SIGNOFF_RELEASE=1

That one command synthesized and laid out every level of release 1.1 to GDS, applied the ECO's patch to a copy of the sources, synthesized the patched top and made the metal-only change on the frozen top's final database, ran the whole sign-off of ``inverse_tile``, ``seed_engine``, ``inverse_engine`` and the ECO's configuration ``signoff/inverse_engine_eco.toml`` in that order with ``--release``, compared the frozen layouts with the release 1.1 hashes, then ran the project's own checks on the final netlists, the own checks of the ECO'd top, and the generated tables. It started at 19:21 UTC and ended at 22:05 UTC (9,845 s) on the 15 cores of this machine, with exit 0::

    make signoff: every sign-off run and check passed

For its first seven minutes a rebuild of release 1.0 (two threads) ran beside it. ``git status`` in the clone showed no file after the run, so the regenerated pin tables (the top's included), the MBIST map, the scan chain descriptions and the spare map (with the 14 used spares) equal the committed ones. ``signoff/pending`` holds no row.

The sign-off refuses ``--record`` together with ``--release``. The figures of the frozen levels in ``runs/signoff.csv`` are those of release 1.1, whose layouts this run rebuilt bit-equal; those of the ECO were written by a whole run of ``signoff/inverse_engine_eco.toml`` with ``--record`` on a build of the same inputs (commit c1ce53e). The release run's ``record`` check found every figure of all four runs within its 2%, and the figures below equal those runs'.

Frozen layouts
--------------

``make frozen-check`` compared the final DEF and GDS of every level with ``runs/frozen-1.1.sha256``, the hashes of the release 1.1 run: all six files equal. The ECO changes only the copy of the top in ``build/eco/``; the hashes of its DEF and GDS in this run are in ``runs/release-1.2.sha256``.

Release 1.0 still builds from its commit: ``make -j2 gds THREADS=2`` in a clean clone of commit 21ba60c took 408 s and ended with exit 0. No hashes of the release 1.0 run were committed, and its build folder no longer exists on this machine, so this rebuild could not be compared with it (the release 1.1 record compares an earlier rebuild, equal at every level). The hashes of this rebuild are now committed in ``runs/rebuild-1.0.sha256`` for the next comparison.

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
   * - ``inverse_engine`` (frozen 1.1 top)
     - ``SIGNOFF PASS``
     - 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - ``inverse_engine_eco`` (the ECO'd top)
     - ``SIGNOFF PASS``
     - 31 passed, ``frozen`` among them; not applicable: antenna, rebuilt, faults

``lock`` compared the locked limits files, none missing or changed; the ECO's configuration reads the top's locked limits.

Figures of the sign-off
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``inverse_tile``
     - ``seed_engine``
     - ``inverse_engine`` (1.1)
     - ECO'd top
   * - setup slack at SS (ps)
     - +33.0
     - +32.3
     - +168.7
     - +168.7
   * - hold slack (ps)
     - +6.0
     - +9.4
     - +7.8
     - +4.1 (scan modes at FF)
   * - static IR drop, VDD and VSS
     - 0.26%, 0.25%
     - 0.28%, 0.25%
     - 1.45%, 1.26%
     - 1.45%, 1.26%
   * - workload power at TT (mW)
     - 35.006
     - 31.352
     - 175.918, all levels
     - 175.920, all levels
   * - cells from synthesis, placed
     - 22,294, 25,465
     - 10,720, 13,113
     - 5,848, 8,841
     - 5,898, 8,841
   * - wire length (um)
     - 160,924
     - 77,138
     - 144,276
     - 144,520
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 
     - 
     - 
     - 0, 0, 0, 0; 26
   * - lines and branches covered
     - 99.0%, 98.9%
     - 98.9%, 98.0%
     - 99.4%, 98.3%
     - 99.4%, 98.3%
   * - mutants caught, all and control
     - 30 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - carrier and MBIST cycles in the bench
     - 952,138, 2,720
     - 952,138, 2,720
     - 952,138, 2,720
     - 952,138, 2,720

The ECO's ``frozen`` check passed all seven items: ports, base layers, pins, pin order, outline and clock tree with 0 changes, the clock tree's three new sinks (``spare_3_14``, ``spare_2_15``, ``spare_2_14``) allowed under ``except``, and no ``except`` name that matches no change. Its goals of 0 on cells added, removed, resized and moved passed. The ECO's ``equiv`` and ``rtl`` checks compare the layout with the resynthesized patched RTL (5,898 cells). The hold slack of the ECO'd top fell from +7.8 to +4.1 ps in the scan modes at FF, on ``g_status_sync[8]`` of the APB leaf that gained two sinks (``runs/eco-input-late.rst``).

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
     - 21,176 SE pins of scan flops and clock gates reached from the port alone, the latest 1,355.7 ps after it at SS, worst setup slack +3,500.8 ps against half a ``scan_clk`` period; the 66 spare SE pins tied (21,242 pins timed in all)
   * - test-mode sequencing (``test-mode-sim``)
     - pass on the RTL and the top's final netlist: ID 0x49500100, STATUS 0, CONFIG 0xC01 after the sequence
   * - lane reset, anchor margin, idle shares
     - 8 of 8 random starts clear; closest anchor 20,449 cycles (N = 12) and 7,897 cycles (N = 15) before its slot; idle shares as the specification gives
   * - MBIST power and IR (``mbist-power``)
     - tile 28.56 mW, 0.26% and 0.26%; seed 29.87 mW, 0.30% and 0.25%; top 149.71 mW, 1.18% and 1.20%
   * - scan shift power and IR (``shift-power``)
     - tile 11.84 mW, 0.12% and 0.12%; seed 11.49 mW, 0.12% and 0.11%; top 59.83 mW, 0.49% and 0.46%
   * - hand-off views (``handoff``)
     - every view written and checked; the top's from the ECO'd top (``build/eco``) and the joined constraints of the top and the ECO
   * - hand-off timing (``handoff-timing``)
     - pass at every level: most optimistic port check +2.1 ps at the top (``scan_in[21]``, hold at SS), +0.3 ps in the tile, +1.4 ps in the seed, against the tolerance of 5 ps; 0 ports over
   * - ECO layers (``eco-layers``)
     - 794,055 components equal; 26 nets changed, on M1 to M7 and their vias, none above M7
   * - ECO spare ties (``eco-spare-ties``)
     - the scan and set/reset pins of the three ECO flops stay on their groups' tie cells
   * - ECO scan (``eco-scan``)
     - 32 chains of 659 to 660 flops on the ECO'd top, 33 lockup latches, shift with 0 mismatches in 2,095 bits; the three ECO flops stand on no chain
   * - ECO flat timing (``eco-flat-timing``)
     - pass in all four modes: setup +32.2 ps at SS (scan modes +4,362.9), hold +20.5 ps at SS, +7.9 ps at FF (func, mbist) and +4.2 ps at FF (scan modes); paths into the ECO's flops: crossing into the first synchronizer stage +708.8 ps against its 904.2 ps bound, worst hold +7.4 ps (``spare_2_15``, scan modes at FF)
   * - ECO reset simulation and netlist MBIST (``eco-reset-sim``, ``eco-mbist-sim``)
     - reset simulation: pass at the top, RTL and final netlist, for each reset alone and both; netlist MBIST on the ECO'd top with the partitions' final netlists: the clean run and the five fault runs pass in 2,720 cycles, each MBIST_RESULT as the map gives
   * - tables (``pin-tables``, ``mbist-map``, ``scan-docs``, ``spare-map``)
     - regenerated equal to the committed files; spare map: 13, 8 and 6 groups, farthest logic cell 22.1, 28.1 and 95.5 um; 14 spares of the top used

Hand-off views of the ECO'd top
-------------------------------

``make handoff`` wrote the top's views from ``build/eco`` and the joined constraints of the top and the ECO, and checked them (every port in the LEF and both models, the SPEF annotates every driver, each mode's constraints time the netlist). Its manifest in this run, file, SHA-256 and source::

    # inverse_engine handoff, listed by mk/handoff.mk: file, SHA-256, source
    inverse_engine.gds 67308e1d648629ad983964b2fd3c144dd66492cc0420dee30ab22b650210c843 build/eco/final.gds by flow/stream_gds.py
    inverse_engine.lef bc8d66ff5162f90f90a0cdec279e57703938ffe5a5914e6b044ec2715215c5fd flow/handoff_views.tcl
    inverse_engine.v 036d36ac482158c5199a8d5cec5497f3baf8e830d421cb35b500ff8bfa2022e5 flow/handoff_netlist.tcl
    inverse_engine_SS.lib 3adab370b3ec8aae80f3173141da4b427f8ac2b089686ff176b31d702b2266a8 flow/handoff_views.tcl
    inverse_engine_FF.lib 306be72384fb72c95a371ad6aa633c28d136748918c29db267ce17c5b425570b flow/handoff_views.tcl
    inverse_engine_SS.spef d3ee23e297797be2184d6f4653bfe88b8be85ba029a915db13650d8b23aa06d7 flow/handoff_spef.tcl
    inverse_engine_TT.spef d3ee23e297797be2184d6f4653bfe88b8be85ba029a915db13650d8b23aa06d7 flow/handoff_spef.tcl
    inverse_engine_FF.spef d3ee23e297797be2184d6f4653bfe88b8be85ba029a915db13650d8b23aa06d7 flow/handoff_spef.tcl
    inverse_engine_func.sdc fde35a907d93b3a39d13dca2ce2c5b3da5b2fb9cea8c14fec34ef9d8bbe1bccd flow/handoff_sdc.tcl from build/eco/inverse_engine.sdc
    inverse_engine_mbist.sdc 00bef06a368df97cc97e44baa5c1ac331257219cd3af710ce946a67084b7f3ce flow/handoff_sdc.tcl from build/eco/inverse_engine.sdc
    inverse_engine_scan_shift.sdc f116e1a2eff9f9340321a9b46e51de7b67b27c00662ab32f657595e1e97fc77a flow/handoff_sdc.tcl from build/eco/inverse_engine.sdc
    inverse_engine_scan_capture.sdc efef33a41d966571394407741c1d9523e8787681ab1c023511a13ccec5696b85 flow/handoff_sdc.tcl from build/eco/inverse_engine.sdc

After the run, ``make pictures THREADS=4`` in the same clone drew the three layout pictures from its build (the top from ``build/eco/final.def``), and ``git status`` again showed no file: the committed pictures are those of the released layouts.

Open items
----------

None is listed in ``signoff/pending``. What the checks do not cover is listed in the README (section "Status") and in the integration notes (section "Not checked").

Excerpt of the run's log
------------------------

The check lines of the ECO's whole sign-off, in the order they finished, and the frozen-layout check after it::

    signoff 1.6d: inverse_engine_eco (block, asap7); logs in /var/cache/joensuu-rel12/build/signoff/inverse_engine_eco
    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 61 s
    PASS  structure    7 of 7 items passed, 62 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 145 s
    PASS  frozen       7 of 7 items passed, 243 s
    PASS  bench        17 of 17 items passed, 329 s
    PASS  placement    4 of 4 items passed, 414 s
    PASS  parasitics   3 of 3 items passed, 419 s
    PASS  electrical   25 of 25 items passed, 427 s
    PASS  crossings    11 of 11 items passed, 428 s
    PASS  slack        90 of 90 items passed, 430 s
    PASS  corners      17 of 17 items passed, 432 s
    PASS  coverage     3 of 3 items passed, 661 s
    PASS  constrained  33 of 33 items passed, 702 s
    PASS  clocks       26 of 26 items passed, 702 s
    PASS  exceptions   3 of 3 items passed, 703 s
    PASS  sdc          40 of 40 items passed, 704 s
    PASS  grid         7 of 7 items passed, 711 s
    PASS  power        5 of 5 items passed, 735 s
    PASS  lvs          7 of 7 items passed, 749 s
    PASS  macros       11 of 11 items passed, 803 s
    PASS  gatesim      24 of 24 items passed, 813 s
    PASS  equiv        6 of 6 items passed, 834 s
    PASS  rtl          6 of 6 items passed, 956 s
    PASS  routing      6 of 6 items passed, 1097 s
    PASS  ir           2 of 2 items passed, 1238 s
    PASS  drc          3 of 3 items passed, 1739 s
    PASS  mutants      2 of 2 items passed, 1898 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_carrier_cycles=9.5214e+05 bench_mbist_cycles=2720 synth_cells=5898 die_area_um2=76890 core_area_um2=71882 cell_area_um2=1404.3 wire_length_um=1.4452e+05 power_mw=175.92 period_ns=0.9042 setup_slack_ns=0.16866 hold_slack_ns=0.004128 timed_endpoints=21836 exceptions=28 excepted_endpoints=2664 max_delays_ns=10.904
    SIGNOFF PASS inverse_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults
    build/inverse_tile/final.def: OK
    build/inverse_tile/final.gds: OK
    build/seed_engine/final.def: OK
    build/seed_engine/final.gds: OK
    build/inverse_engine/final.def: OK
    build/inverse_engine/final.gds: OK
    frozen-check: the 1.1 layouts of every level rebuilt bit-equal
