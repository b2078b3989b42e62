Release 1.6
===========

Release 1.6 of the inverse engine is commit 6ff07b6 (clones carry no tags, so the release is named by its commit). Its design is that of commit 793fb3b, release 1.5 with the top changed at the moment a reset pin falls (run record "Reset timing at the ports"). The commits after it change the hand-off comparison, so that it reads every path-delay bound of a reset pin (commit c98a379, run record "Hand-off timing of release 1.6"), and the documents. The partitions' final DEF and GDS are release 1.5's, byte for byte.

Its run was made from a clean clone of commit 6ff07b6 in the project's parent folder, with ``build/`` a link to an empty folder under ``/var/cache``::

    make -j2 signoff THREADS=6 SIGNOFF_JOBS=12 SIGNOFF_RELEASE=1

That one command synthesized and laid out every level to GDS, and ran the whole sign-off of ``inverse_tile``, ``seed_engine`` and ``inverse_engine`` in that order with ``--release``. It then ran the project's own checks on the final netlists, wrote the hand-off views, compared their timing with flat timing, and regenerated the tables. It started at 12:01 UTC and ended at 14:09 UTC (7,674 s) with exit 0::

    make signoff: every sign-off run and check passed

An earlier attempt at the same command ran from a clone that stood apart from the project's locked limits. Its ``lock`` check found nothing to compare (N/A), so it was stopped during the seed engine's sign-off and made again from the parent folder.

After the run ``git status`` in the clone was clean. The regenerated tables (pin tables, MBIST map, scan descriptions, spare map and the flat timing list) therefore equal the committed ones. ``signoff/pending`` holds no row. The ``record`` check of every level found each figure of ``runs/signoff.csv`` within its 2%. Every figure in the three sign-off reports equals that of the record runs of commit 793fb3b ("Reset timing at the ports"), except the RTL simulation time. The final DEF and GDS of every level are the same bytes as that run's. Their hashes are in ``runs/release-1.6.sha256``, and the partitions' hashes equal those of ``runs/release-1.5.sha256``.

CI ran after it on another clean clone, of commit 2aa3f16 (this record), with an empty HOME and no environment but PATH (``.ci/run``): 17 passed, 0 failed, in 1,443 s.

Later, ``make pictures congestion-picture-inverse_engine THREADS=4`` in the clone drew the layout pictures from each level's final DEF and the top's congestion map from its clock tree stage. It ran no layout stage, and ``git status`` stayed clean, so the committed pictures are this run's.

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

The sign-off's figures are those of "Reset timing at the ports": at the top, setup +57.6 ps at SS (the bound from ``apb_rst_n`` to ``inv_valid``), hold +6.4 ps, workload power 106.21 mW, 9,419 placed cells, and 0 pins over the slew limit (worst 107.3 ps). The partitions give setup +20.4 and +22.2 ps and hold +8.3 and +8.7 ps, as in release 1.5.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan targets (``check-floorplan-LEVEL``)
     - pass at each level; rows at placement 0.574 of the tile and 0.573 of the seed, target 0.54 within 0.06 (a miss against the requirements' 54%, listed in the README)
   * - clock reports (``clock-report-LEVEL``)
     - pass: ``core_clk`` skew at SS 20.8, 13.6 and 14.0 ps (limit 40), at FF 22.5, 17.9 and 10.4 ps (limit 25); ``apb_clk`` at the top 4.0 ps at SS; east registers' latest late arrival 338.7 ps at SS, a figure without a limit
   * - scan balance and shift (``scan``)
     - 599 to 600, 529 to 530 and 659 to 660 flops a chain; 33 lockup latches; shift through every chain with 0 mismatches (459, 261 and 2,091 bits compared)
   * - four-state reset simulation, SLVT share, flat timing, netlist MBIST, MBIST clock watch (``verify``)
     - pass, the reset simulation on the RTL and the final netlist of every level and at the top for each reset alone and both; flat timing: setup +20.3 ps at SS in ``func`` and ``mbist`` and +3,113.2 ps in the scan modes, hold +21.8 ps at SS, +8.3 ps at FF (``func``, ``mbist``) and +6.6 ps at FF (scan modes); each MBIST_RESULT of the five fault runs names exactly its macros
   * - latency, ``scan_en`` timing, test-mode sequencing, lane reset, anchor margin, idle shares
     - pass
   * - MBIST power and shift power (``mbist-power``, ``shift-power``)
     - pass; shift at the top 60.20 mW, 0.49% and 0.46%
   * - hand-off views and their timing (``handoff``, ``handoff-timing``)
     - pass at every level: most optimistic port check +2.9 ps at the top (``apb_pwrite``, hold at SS), +0.9 ps in the tile and +1.8 ps in the seed (``scan_en``, setup at SS); every path-delay bound of the reset pins in ``func`` compared, to the registers and to each output, within 0.7 ps of flat timing at the outputs
   * - tables (``pin-tables``, ``mbist-map``, ``scan-docs``, ``spare-map``)
     - regenerated equal to the committed files; spare map: farthest logic cell 22.5, 30.2 and 93.5 um (limits 35, 35 and 110)

Open items
----------

None is listed in ``signoff/pending``. The README lists the misses against the requirements that no check fails: the partitions' start utilization, the waiting start's ``apb_pready`` inside the north window, and the synchronizer MTBF, which was not taken again on the new top. What the checks do not cover is listed in the integration notes (section "Not checked").

Excerpt of the run's log
------------------------

::

    SIGNOFF PASS inverse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS seed_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS inverse_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    VT-SHARE PASS
    FLAT-TIMING PASS
    latency: pass
    SCAN-ENABLE-TIMING PASS
    HANDOFF-TIMING PASS
    HANDOFF-TIMING PASS
    HANDOFF-TIMING PASS
    make signoff: every sign-off run and check passed
    7674.14 s
    exit 0
