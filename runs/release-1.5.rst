Release 1.5
===========

Release 1.5 of the inverse engine is commit fd13c24 (clones carry no tags, so the release is named by its commit). It is release 1.4 (commit a76ddba) with the findings of its review taken in, at the same core clock of 1.2288 GHz (813.8 ps) and with the same RTL, ports, registers, cycle counts, outline, die areas and pin tables:

- The partitions hold every net under the router's noise threshold of 113 ps at SS, as the top does (``runs/partition-noise-1.5.rst``).
- The east output insertion limit is withdrawn, and the clock report gives the insertion as a figure (design review, DR-38).
- The MBIST clock watch also fails on netlists synthesized from the ``bist_enable`` mutant of the macro gates (``make mbist-clock-watch-fault-netlist``).
- A stage's record lists the build folder's files under ``BUILD/``, so the same inputs skip a stage wherever the folder lies.
- The top's constraints take each period from one variable.

Its run was made from a clean clone of commit fd13c24 beside the project's checkout, with ``build/`` a link to an empty folder under ``/var/cache``::

    make -j2 signoff THREADS=6 SIGNOFF_JOBS=12 SIGNOFF_RELEASE=1

That one command synthesized and laid out every level to GDS, ran the whole sign-off of ``inverse_tile``, ``seed_engine`` and ``inverse_engine`` in that order with ``--release``, then ran the project's own checks on the final netlists, wrote the hand-off views and regenerated the tables. It started at 16:49 UTC and ended at 17:56 UTC (4,029 s) with exit 0::

    make signoff: every sign-off run and check passed

CI ran beside it on another clone of the same commit, with an empty HOME and no environment but PATH (``.ci/run``): 15 passed, 0 failed, in 1,027 s. The run shared the machine with the release run's top sign-off for most of that time.

Before it, a ``make signoff`` with ``SIGNOFF_RECORD=1`` in the project's checkout (3,406 s, every sign-off run and check passing) renewed ``runs/signoff.csv`` and regenerated the scan descriptions and the spare map, which commit fd13c24 holds. The sign-off refuses ``--record`` together with ``--release``, and an earlier run with the release bars had failed the ``record`` check on the tile's cell area (4,104.4 um2 against 3,966.5 um2 recorded). Every figure of the release run's sign-off equals that of the record run, and the final DEF and GDS of every level are the same bytes.

After the run ``git status`` in the clone was clean, so the regenerated tables (pin tables, MBIST map, scan descriptions, spare map and the flat timing list) equal the committed ones. ``signoff/pending`` holds no row. The ``record`` check of every level found each figure of ``runs/signoff.csv`` within its 2%. The hashes of the final DEF and GDS of every level are in ``runs/release-1.5.sha256``.

After the run, in the same clone and on the same sign-off netlists and parasitics, ``make flat-timing-present VERIFY_STAGE=final THREADS=8`` with a folder of its own (``VERIFY_DIR``) timed the layouts at the present 904.2 ps, the project's own check and not a sign-off: setup +110.7 ps at SS in ``func`` and ``mbist``, hold +21.8 ps at SS and +8.3 ps at FF, FLAT-TIMING PASS. ``make sync-mtbf THREADS=4`` with a folder of its own (``SYNC_MTBF_DIR``, 250 s) gave the MTBF figures now in the specification's section "Synchronizer MTBF": at SS and 813.8 ps, 33 years for the start synchronizer and 0.48, 0.27 and 0.32 years for the core reset and the west and east gate synchronizers if released every 40 ns. ``git status`` stayed clean.

Release 1.4 still builds from its commit. In a clean clone of commit a76ddba with an empty build folder, ``make gds THREADS=2`` ended with exit 0 in 271 s, and every level's final DEF and GDS equal ``runs/release-1.4.sha256``.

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

Figures of the sign-off
-----------------------

Release 1.4's figure (commit a76ddba) stands in parentheses where it differs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``inverse_tile``
     - ``seed_engine``
     - ``inverse_engine``
   * - setup slack at SS (ps)
     - +20.4 (+19.2)
     - +22.2 (+31.5)
     - +70.0 (+84.0)
   * - hold slack (ps)
     - +8.3 (+7.7)
     - +8.7 (+8.9)
     - +6.8 (+8.5)
   * - pins over 113 ps at SS, worst pin
     - 0 (4,422 had no limit), 111.0 ps
     - 0 (2,623 had no limit), 109.2 ps
     - 0, 108.0 ps
   * - static IR drop, VDD and VSS
     - 0.19%, 0.18% (0.20%, 0.19%)
     - 0.14%, 0.18% (0.15%, 0.18%)
     - 0.86%, 0.75% (0.85%, 0.75%)
   * - workload power at TT (mW)
     - 20.608 (20.391)
     - 18.685 (18.612)
     - 106.225, all levels (105.238); goal at most 123.0
   * - workload energy (nJ)
     - 15,977 (15,809)
     - 14,487 (14,430)
     - 82,357, all levels (81,592)
   * - cells from synthesis, placed
     - 23,090, 27,779 (26,391)
     - 10,901, 14,073 (13,196)
     - 5,896 (5,908), 9,115 (9,473)
   * - cell area (um2)
     - 4,104.4 (3,966.5)
     - 1,962.7 (1,888.2)
     - 1,415.7 (1,448.1)
   * - wire length (um)
     - 159,805 (157,986)
     - 78,015 (76,904)
     - 145,860 (145,048)
   * - lines and branches covered
     - 99.0%, 98.9%
     - 98.9%, 98.0%
     - 99.4%, 98.3%
   * - mutants caught, all and control
     - 30 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - carrier and MBIST cycles in the bench
     - 952,138, 2,726
     - 952,138, 2,726
     - 952,138, 2,727

The seed's setup margin fell by 9.3 ps, to the tile's level, and the top's by 14.0 ps. In the top the worst path is now the east gate's reset synchronizer (``u_clock_reset.u_east_gate_sync``) to the ``inv_valid`` output, through a buffer that drives 11 fF at a 91 ps slew, at +70.0 ps. The top was placed again around the partitions' new views, and that register landed 12 um farther west, 180 um from the east edge against 168 um in release 1.4. In release 1.4 the worst top path ran inside the collector (``u_collect.shift_data[33]`` to ``inv_data[46]``, +84.0 ps). The top's hold fell by 1.7 ps.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan targets (``check-floorplan-LEVEL``)
     - pass at each level; rows at placement 0.574 of the tile and 0.573 of the seed, target 0.54 within 0.06
   * - clock reports (``clock-report-LEVEL``)
     - pass: ``core_clk`` skew at SS 20.8, 13.6 and 22.7 ps (limit 40), at FF 22.5, 17.9 and 16.4 ps (limit 25); port registers within 16.2, 6.8 and 5.2 ps of the mean at SS (limit 40.7); ``apb_clk`` at the top 126.2 to 127.8 ps at SS; east output registers 303.5 to 312.6 ps at SS, latest late arrival 335.9 ps (``u_collect.inv_data[28]``), and 199.7 to 212.8 ps at FF, latest 228.0 ps, figures without a limit; macro clock pins 29.0 to 42.9 ps (tile) and 7.8 to 17.9 ps (seed) after the mean arrival of their launch or capture registers at SS
   * - scan balance and shift (``scan``)
     - 599 to 600, 529 to 530 and 659 to 660 flops a chain; 33 lockup latches; shift through every chain with 0 mismatches (459, 261 and 2,092 bits compared)
   * - four-state reset simulation (``verify``)
     - pass on the RTL and the final netlist of every level, and at the top for each reset alone and both; every macro clock pin rose once in each of the 37 watched cycles of each reset
   * - SLVT share (``verify``)
     - 11.11%, 6.67% and 1.87% of cells, cap 25%
   * - flat timing (``verify``)
     - pass in func, mbist, scan_shift and scan_capture: setup +20.3 ps at SS (scan modes +4,370.2), hold +21.8 ps at SS, at FF +8.3 ps (func, mbist) and +6.9 ps (scan modes)
   * - MBIST clock watch (``verify``)
     - pass on the RTL and on the final netlists: in each of the three windows (2,588, 1,241 and 2,588 cycles) all 30 macro clock pins rose once in every cycle
   * - netlist MBIST (``verify``)
     - the clean run and five fault runs pass in 2,726 and 2,727 cycles; each MBIST_RESULT names exactly the faulty macros of ``doc/mbist_map.rst``
   * - latency (``latency``)
     - 564 cycles with two steps, 292 with one, limit 1,250
   * - ``scan_en`` tree (``scan-enable-timing``)
     - 21,278 SE pins reached from the port alone, the latest 1,250.4 ps after it at SS (``u_seed``), worst setup slack +3,599.9 ps against half a ``scan_clk`` period
   * - test-mode sequencing (``test-mode-sim``)
     - pass on the RTL and the top's final netlist: ID 0x49500100, STATUS 0, CONFIG 0xC01 after the sequence, 0 false clock edges
   * - lane reset, anchor margin, idle shares
     - 8 of 8 random starts clear; both anchor margins pass (20,449 and 7,897 cycles); idle shares pass
   * - MBIST power and IR (``mbist-power``)
     - tile 22.91 mW, 0.20% and 0.20%; seed 24.27 mW, 0.19% and 0.19%; top 122.19 mW, 0.95% and 0.98%
   * - scan shift power and IR (``shift-power``)
     - tile 11.92 mW, 0.12% and 0.12%; seed 11.50 mW, 0.12% and 0.11%; top 60.20 mW, 0.49% and 0.46%
   * - hand-off views (``handoff``)
     - every view of every level written from ``build/LEVEL`` at 813.8 ps, each timing model in a session of its own corner
   * - hand-off timing (``handoff-timing``)
     - pass at every level: most optimistic port check +1.9 ps at the top (``scan_in[0]``, hold at SS), +0.9 ps in the tile and +1.8 ps in the seed (``scan_en``, setup at SS), against the tolerance of 5 ps; 0 ports over
   * - tables (``pin-tables``, ``mbist-map``, ``scan-docs``, ``spare-map``)
     - regenerated equal to the committed files; spare map: 14, 7 and 6 groups (0.92%, 0.90% and 1.20% of the logic cells), farthest logic cell 22.5, 30.2 and 95.2 um (limits 35, 35 and 110)

After the run, ``make pictures congestion-picture-inverse_engine BUILD_DIR=...`` was started from the project's checkout on the run's build folder. It drew the layout pictures from each level's final DEF and the top's congestion map from its clock tree stage, and ran no layout stage: no stage's log was written, and every record kept its time. The pictures are committed (``runs/inverse_engine.png``, ``runs/inverse_tile.png``, ``runs/seed_engine.png``, ``runs/inverse_engine-congestion.png``).

Open items
----------

None is listed in ``signoff/pending``. What the checks do not cover is listed in the integration notes (section "Not checked").

Excerpt of the run's log
------------------------

::

    SIGNOFF PASS inverse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS seed_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS inverse_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    INFO  SS  east insertion             87 registers, 303.5 to 312.6 ps, mean 311.6, -3.9 to +5.2 ps from the mean of all registers, latest late arrival 335.9 ps (u_collect.inv_data[28]$_DFF_P_)
    VT-SHARE PASS
    FLAT-TIMING PASS
    latency: pass
    make signoff: every sign-off run and check passed
    exit 0
