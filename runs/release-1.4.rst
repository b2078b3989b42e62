Release 1.4
===========

Release 1.4 of the inverse engine is commit a76ddba (clones carry no tags, so the release is named by its commit). It is release 1.3 qualified at a core clock of 1.2288 GHz (813.8 ps): the same RTL, ports, registers, cycle counts, outline, die areas and pin orders, with every level synthesized and laid out again for the shorter period (``runs/speed-grade-1.4.rst``).

Its run was made from a clean clone of commit a76ddba beside the project's checkout, with ``build/`` a link to an empty folder under ``/var/cache``::

    make -j2 signoff THREADS=6 SIGNOFF_JOBS=12 SIGNOFF_RELEASE=1

That one command synthesized and laid out every level to GDS, ran the whole sign-off of ``inverse_tile``, ``seed_engine`` and ``inverse_engine`` in that order with ``--release``, then ran the project's own checks on the final netlists, wrote the hand-off views and regenerated the tables. It started at 11:43 UTC and ended at 12:40 UTC (3,448 s) with exit 2, because one own check failed, the clock report of the top on the east output insertion (below)::

    make signoff failed at: clock-report-inverse_engine

CI ran beside it on another clone of the same commit, with an empty HOME and no environment but PATH (``.ci/run``): 15 passed, 0 failed, in 727 s. Earlier release runs came first. One at commit fb104ab was stopped while it signed off the top, because a picture target started from the project's checkout had laid out the levels again in that run's build folder. One at commit f09c31f ended in 4,226 s with SIGNOFF PASS at every level, but its regenerated partition pin tables differed from the committed ones in the budget columns, which the tables take from the specification and which had not been regenerated after its move to 813.8 ps; commit d1e7069 commits them. A run at commit d1e7069 was cut off with its machine. A second run at d1e7069 ended in 3,143 s with SIGNOFF PASS at every level, every own check passing but the same clock report, exit 2 and a clean ``git status``; its final DEF and GDS are those of the run recorded here, byte for byte. Commit a76ddba then added the MBIST clock watch (``make mbist-clock-watch``, part of ``make verify``), which changes no layout input, and the run recorded here started afresh from an empty folder.

After the run ``git status`` in the clone was clean, so the regenerated tables (pin tables, MBIST map, scan descriptions, spare map and the flat timing list) equal the committed ones. ``signoff/pending`` holds no row. The ``record`` check of every level found each figure of ``runs/signoff.csv`` within its 2%. The hashes of the final DEF and GDS of every level are in ``runs/release-1.4.sha256``.

After the run, in the same clone and on the same sign-off netlists and parasitics, ``make flat-timing-present VERIFY_STAGE=final THREADS=8`` with a folder of its own (``VERIFY_DIR``) timed the layouts at the present 904.2 ps, the project's own check and not a sign-off: setup +109.6 ps at SS in ``func`` and ``mbist``, hold +20.7 ps at SS and +7.7 ps at FF, FLAT-TIMING PASS, and ``git status`` stayed clean.

``make sync-mtbf THREADS=4`` in the same clone, with a folder of its own (``SYNC_MTBF_DIR``), then took the synchronizers' resolution time from these layouts at 813.8 and 904.2 ps (229 s): at SS and 813.8 ps, 29.7 years for the start synchronizer at its 1 MHz bound and 0.253, 0.277 and 0.428 years for the reset and gate synchronizers if released every 40 ns (2.17e3, 17.4, 19.1 and 29.4 years at 904.2 ps), the figures of the specification's section "Synchronizer MTBF"; ``git status`` stayed clean.

Release 1.3 still builds from its commit. In a clean clone of commit 0ff90dc, ``make gds THREADS=6`` ended with exit 0 in 292 s, and every level's final DEF and GDS equal ``runs/release-1.3.sha256``. The same clone with an empty build folder, ``make gds THREADS=4``, gave the same six hashes again beside the release 1.4 run.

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
     - 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` compared the locked bench, its data and the limits files, none missing or changed, with ``core_clk`` at 0.8138 ns in ``func`` and ``mbist``.

Figures of the sign-off
-----------------------

Release 1.3's figure, at 904.2 ps (commit 0ff90dc), stands in parentheses where it differs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``inverse_tile``
     - ``seed_engine``
     - ``inverse_engine``
   * - period (ps)
     - 813.8 (904.2)
     - 813.8 (904.2)
     - 813.8 (904.2)
   * - setup slack at SS (ps)
     - +19.2 (+25.8)
     - +31.5 (+37.2)
     - +84.0 (+166.4)
   * - hold slack (ps)
     - +7.7 (+8.7)
     - +8.9 (+10.6)
     - +8.5 (+5.8)
   * - static IR drop, VDD and VSS
     - 0.20%, 0.19% (0.14%, 0.13%)
     - 0.15%, 0.18% (0.29%, 0.14%)
     - 0.85%, 0.75% (0.79%, 0.71%)
   * - workload power at TT (mW)
     - 20.391 (19.011)
     - 18.612 (17.592)
     - 105.238, all levels (98.188); goal at most 123.0
   * - workload energy (nJ)
     - 15,809 (16,376)
     - 14,430 (15,153)
     - 81,592, all levels (84,579)
   * - cells from synthesis, placed
     - 23,090, 26,391 (22,211, 25,412)
     - 10,901, 13,196 (10,791, 13,207)
     - 5,908, 9,473 (5,902, 9,246)
   * - die area (um2)
     - 9,876.1
     - 6,718.5 (goal 6,725)
     - 76,890.0 (goal 76,900)
   * - wire length (um)
     - 157,986 (160,413)
     - 76,904 (79,402)
     - 145,048 (145,727)
   * - lines and branches covered
     - 99.0%, 98.9%
     - 98.9%, 98.0%
     - 99.4%, 98.3%
   * - mutants caught, all and control
     - 30 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - carrier and MBIST cycles in the bench
     - 952,138, 2,726 (2,720)
     - 952,138, 2,726 (2,720)
     - 952,138, 2,727 (2,720)

The top's setup margin fell by 82.4 ps, the tile's by 6.6 ps and the seed's by 5.7 ps; ``runs/speed-grade-1.4.rst`` (section "Margins that fell") names each path. The MBIST figure counts the APB transfers of the start and the result read in core cycles, which take more of them at the faster clock; the controller's sequence is that of release 1.3.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan targets (``check-floorplan-LEVEL``)
     - 13 of 13 at each level; rows at placement 0.574 of the tile and 0.573 of the seed, target 0.54 within 0.06, in release 1.3's outlines
   * - clock reports (``clock-report-LEVEL``)
     - **fail at the top**: east output registers at most 341.9 ps against the limit of 254.8 ps (design review, DR-38); every other item passes: ``core_clk`` skew at SS 19.6, 13.3 and 6.1 ps (limit 40), at FF 21.9, 17.6 and 9.6 ps (limit 25); port registers within 15.4, 6.6 and 2.9 ps of the mean (limit 40.7); ``apb_clk`` at the top 140.2 to 142.8 ps at SS; macro clock pins 28.4 to 41.6 ps (tile) and 7.4 to 17.5 ps (seed) after the mean arrival of their launch or capture registers at SS
   * - scan balance and shift (``scan``)
     - 599 to 600, 529 to 530 and 659 to 660 flops a chain, 99.8% of the longest; 33 lockup latches; shift through every chain with 0 mismatches (459, 261 and 2,092 bits compared)
   * - four-state reset simulation (``verify``)
     - pass on the RTL and the final netlist of every level, and at the top for each reset alone and both; every macro clock pin rose once in each of the 37 watched cycles of each reset
   * - SLVT share (``verify``)
     - 11.10%, 4.70% and 1.65% of cells, cap 25%
   * - flat timing (``verify``)
     - pass in func, mbist, scan_shift and scan_capture: setup +19.2 ps at SS (scan modes +4,295.2), hold +20.7 ps at SS and +7.7 ps at FF in every mode
   * - MBIST clock watch (``verify``)
     - pass on the RTL and on the final netlists: in each of the ``mbist`` run's three windows (2,588, 1,241 and 2,588 judged cycles) all 30 macro clock pins rose once in every cycle
   * - netlist MBIST (``verify``)
     - the clean run and five fault runs pass in 2,726 and 2,727 cycles at 813.8 ps; each MBIST_RESULT names exactly the faulty macros of ``doc/mbist_map.rst``
   * - latency (``latency``)
     - 564 cycles with two steps, 292 with one, limit 1,250
   * - ``scan_en`` tree (``scan-enable-timing``)
     - 21,278 SE pins of scan flops and clock gates reached from the port alone, the latest 1,175.3 ps after it at SS, worst setup slack +3,676.0 ps against half a ``scan_clk`` period
   * - test-mode sequencing (``test-mode-sim``)
     - pass on the RTL and the top's final netlist: ID 0x49500100, STATUS 0, CONFIG 0xC01 after the sequence, 0 false clock edges
   * - lane reset, anchor margin, idle shares
     - 8 of 8 random starts clear; both anchor margins pass (20,449 and 7,897 cycles); idle shares as the specification gives
   * - MBIST power and IR (``mbist-power``)
     - tile 22.75 mW, 0.20% and 0.20%; seed 24.17 mW, 0.19% and 0.19%; top 121.44 mW, 0.94% and 0.97%
   * - scan shift power and IR (``shift-power``)
     - tile 11.86 mW, 0.12% and 0.12%; seed 11.47 mW, 0.12% and 0.11%; top 59.93 mW, 0.49% and 0.46%
   * - hand-off views (``handoff``)
     - every view of every level written from ``build/LEVEL`` at 813.8 ps, each timing model in a session of its own corner
   * - hand-off timing (``handoff-timing``)
     - pass at every level: most optimistic port check +1.3 ps at the top (``scan_in[14]``, hold at SS), +0.8 ps in the tile and +1.5 ps in the seed (``scan_en``, setup at SS), against the tolerance of 5 ps; setup at FF at most +0.6 and +1.2 ps; 0 ports over; no compared port's worst path passes a macro
   * - tables (``pin-tables``, ``mbist-map``, ``scan-docs``, ``spare-map``)
     - regenerated equal to the committed files; spare map: 14, 7 and 6 groups (0.96%, 0.96% and 1.15% of the logic cells), farthest logic cell 22.1, 30.2 and 95.3 um (limits 35, 35 and 110)

After the run, ``make pictures`` drew the layout pictures from that run's final DEF of each level, and ``make congestion-picture-inverse_engine`` the top's congestion map from its clock tree stage; that target, started from the project's checkout with the run's build folder, laid out the top again up to that stage, since a stage's record names its build folder, and the stage's DEF came out equal to that of the second run at d1e7069. The pictures are committed (``runs/inverse_engine.png``, ``runs/inverse_tile.png``, ``runs/seed_engine.png``, ``runs/inverse_engine-congestion.png``).

Open items
----------

None is listed in ``signoff/pending``. The east output insertion misses its limit (design review, DR-38, and the README's section "Status"). What the checks do not cover is listed in the README and in the integration notes (section "Not checked").

Excerpt of the run's log
------------------------

The lines of the run's log that give its verdicts (``START`` and ``END`` were written by the script that ran the command)::

    START 11:43:15 a76ddba805d46193aa440b8f4f627c619fc40d2b
    SIGNOFF PASS inverse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS seed_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS inverse_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAIL  SS  east insertion             87 registers, latest 341.9 ps (u_collect.inv_data[59]$_DFF_P_), limit 254.8
    final +test=mbist +period_ns=0.8138                                                                  pass
    rtl +test=mbist +period_ns=0.8138        pass
    final +test=mbist +period_ns=0.8138      pass
    make signoff failed at: clock-report-inverse_engine
    END 12:40:43 rc=2 seconds=3448

