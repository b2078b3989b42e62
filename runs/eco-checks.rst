Own checks of the ECO'd top
===========================

Release 1.2 adds STATUS[12] INPUT_LATE to the frozen 1.1 top in the metal layers only. The partitions do not change, so the project's own checks of the top are run again on the ECO'd top with the partitions' 1.1 netlists and parasitics: scan tracing, balance and shift, flat timing in all four modes, the four-state reset runs and the netlist MBIST. ``make eco-checks`` runs them all (``mk/eco_checks.mk``) and fails if any one fails.

Checks
------

Each check is the frozen levels' own target, called with its inputs and output folder overridden, so its logic stays where it was. ``build/eco/checks/signoff/LEVEL`` links each level's name to the sign-off run of that level (``inverse_engine`` to ``build/signoff/inverse_engine_eco``), and every output goes under ``build/eco/checks/``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
   * - ``eco-spare-ties``
     - ``scripts/eco_spare_ties.py``: SE and SI of ``spare_3_14`` and ``spare_2_14`` (``SDFHx1``) on their group's tie-low net, SETN and RESETN of ``spare_2_15`` (``DFFASRHQNx1``, no scan pins) on its tie-high net
   * - ``eco-scan``
     - ``scan-balance-inverse_engine`` and ``scan-sim-inverse_engine`` with ``SCAN_STAGE=final``, the macro models of the patched sources
   * - ``eco-flat-timing``
     - ``flat-timing`` with ``VERIFY_STAGE=final`` on the top's constraints and the ECO's joined in one file, and the allowed list of 1.1; then ``scripts/eco_flop_timing.py`` on the paths into the three new flops and into the rewired ``apb_prdata[12]`` register
   * - ``eco-reset-sim``
     - ``reset-sim-rtl-inverse_engine`` on the patched RTL and ``reset-sim-netlist-inverse_engine`` on the final netlists
   * - ``eco-mbist-sim``
     - ``mbist-netlist-sim`` with the ECO's design description (the patched bench) and the clean ``+test=mbist`` run added
   * - ``eco-checks-selftest``
     - the failures below, and the scan self-test of the top on the ECO'd netlist

The flat sessions write the worst path into each named pin from each launching clock (``scripts/flat_pin_paths.tcl``, read at the end of ``scripts/flat_timing.tcl`` through ``FLAT_EXTRA_REPORT``). In ``func`` and ``mbist`` the path from ``core_clk`` into ``spare_2_15/D``, the first synchronizer stage, must be bounded by the ECO's crossing delay of 904.2 ps and have no hold check. Every other path into those pins must be a clock check with a slack that is not negative.

Two checks read the patched sources in a way that needs a note:

- The reset bench is read from ``tb/``. The patch leaves it as it is, and the target fails unless the patched copy is equal.
- The ECO's design description lists its ``input_late`` run in place of ``mbist`` to stay within twelve bench runs. That run takes three whole carriers, far too long on a netlist, so the clean ``+test=mbist`` run is added to the ``mbist_fault`` entry and the four fault runs of the frozen check.

Run
---

On the lead's build ``/var/cache/joensuu-r2``, at commit c1ce53e, after the ECO's whole sign-off of the third attempt had passed (``build/signoff/inverse_engine_eco/report.json``, SIGNOFF PASS)::

    make eco-checks THREADS=3

It passed in 84 s. The top's netlist was ``build/signoff/inverse_engine_eco/layout/final.v`` (SHA-256 begins ``69bed11b9fb95afc``), and its parasitics ``parasitics/SS.spef`` and ``FF.spef``. The sign-off writes the same file for both corners (both begin ``7c33bff954db5f1b``), as the 1.1 run did. The partitions were read from ``build/signoff/inverse_tile`` and ``build/signoff/seed_engine``.

The three new flops are on no scan chain. Their scan pins stay on their groups' tie cells::

    spare_3_14   SDFHx1_ASAP7_75t_R         SE      spare_3_low      tied
    spare_3_14   SDFHx1_ASAP7_75t_R         SI      spare_3_low      tied
    spare_2_15   DFFASRHQNx1_ASAP7_75t_R    SETN    spare_2_high     tied
    spare_2_15   DFFASRHQNx1_ASAP7_75t_R    RESETN  spare_2_high     tied
    spare_2_14   SDFHx1_ASAP7_75t_R         SE      spare_2_low      tied
    spare_2_14   SDFHx1_ASAP7_75t_R         SI      spare_2_low      tied

The chain tracer found them among the six spare scan cells of the top, none on a chain or on the ``scan_en`` tree. The traced description equals ``doc/scan/inverse_engine.txt`` byte for byte.

.. list-table::
   :header-rows: 1

   * - Check
     - ECO'd top
     - Frozen 1.1 top (release 1.1 run)
   * - scan chains
     - 32 chains of 659 to 660 flops, 33 lockup latches, 99.8% of the longest (limit 627)
     - the same
   * - scan shift
     - 2,095 bits compared, 0 mismatches
     - 2,095 bits, 0 mismatches
   * - reset runs
     - pass on the RTL and the final netlists, for each reset alone and both
     - the same
   * - netlist MBIST
     - clean run and five fault runs pass in 2,720 cycles, each MBIST_RESULT as the map gives
     - the same
   * - flat setup at SS, func and mbist
     - +32.2 ps
     - +32.2 ps
   * - flat hold, func and mbist
     - +20.5 ps at SS, +7.9 ps at FF
     - the same
   * - flat setup at SS, scan modes
     - +4,362.9 ps
     - +4,407.8 ps
   * - flat hold, scan modes
     - +20.5 ps at SS, +4.2 ps at FF
     - +20.5 ps at SS, +7.9 ps at FF
   * - unconstrained endpoints
     - 32 in func and mbist, 28 in the scan modes, all on the 1.1 list
     - the same

No endpoint of the new flops is unconstrained, so the allowed list needs no ECO variant. The paths into the ECO's flops in ``func`` (``mbist`` gives the same figures)::

    mode   corner  check  clock     kind        slack ps  pin
    func   SS      setup  core_clk  check          415.9  spare_3_14/D
    func   SS      setup  core_clk  path_delay     708.8  spare_2_15/D
    func   SS      setup  apb_clk   check         9438.6  spare_2_15/D
    func   SS      setup  apb_clk   check         9422.2  spare_2_14/D
    func   SS      setup  apb_clk   check         4378.4  u_registers.apb_prdata[12]$_SDFFE_PP0P_/D
    func   FF      hold   core_clk  check           50.7  spare_3_14/D
    func   FF      hold   apb_clk   check          166.5  spare_2_15/D
    func   FF      hold   apb_clk   check           35.4  spare_2_14/D
    func   FF      hold   apb_clk   check           58.5  u_registers.apb_prdata[12]$_SDFFE_PP0P_/D

In the scan modes every path runs on ``scan_clk`` and is a clock check. The thinnest is hold into ``spare_2_15/D`` at FF, +7.4 ps.

Scan-mode hold
--------------

The scan modes' hold at FF fell from +7.9 to +4.2 ps. The worst path is the same as in 1.1, from ``u_mbist.result[5]`` into ``u_registers.g_status_sync[8].u_sync.stage1``, which both run on ``scan_clk`` in the scan modes. Its capture flop hangs on ``clkbuf_leaf_5__02716_``, the APB leaf that ``spare_2_15`` and ``spare_2_14`` joined. That buffer's load rose from 16.6 to 20.9 fF, the slew at the flop's clock pin from 15.2 to 18.8 ps, the clock arrival by 1.8 ps and the library hold time from 3.8 to 5.8 ps (``scan_shift_FF/hold.rpt`` of both runs). The check passes, but this is now the thinnest hold margin of flat timing.

Failures seen
-------------

``make eco-checks-selftest`` passed on the same build, which means that each check failed on its bad copy:

- With ``spare_2_14``'s SI moved onto ``scan_in[0]`` in a copy of the netlist, the tie check failed: ``spare_2_14/SI is on scan_in[0], not on its group's tie net spare_2_low``.
- With the crossing timed from ``core_clk`` as a clock check in copies of the paths, the path check failed in ``func`` and ``mbist`` at both corners (``not the crossing's path delay``, ``where the crossing has none``).
- On the ECO'd netlist, the scan self-test failed the balance on a chain 40 flops short (``chain 1 holds 620 flops, below 627.0``) and the shift on a chain cut before its last flop (``chain 1 first differs at cycle 661``).

One more flat session ran (``func`` at SS) on the netlist of the first ECO attempt with the top's constraints alone. The crossing into ``spare_2_15/D`` was then timed as a ``core_clk`` to ``apb_clk`` check with a slack of -426.7 ps, and the timer warned that the two clocks have no common period, which fails the session. The path check failed on it too.

Not checked
-----------

- The ``input_late`` bench run was not simulated here. On the final netlist it ran only in the sign-off's gate simulation, with zero delay (``final/test=input_late``, pass from three random starts and from all ones).
- The path check reads the worst path from each launching clock into each named pin, not every path.
- ``scan-enable-timing``, ``test-mode-sim`` and the test-mode power checks were not run on the ECO'd top here.
