Top hold in the scan modes
==========================

With the clock tree of commit f8ffea9 the routed top passed every layout check of
sign-off but slack, where two endpoints missed hold at FF in both scan modes::

    FAIL  slack        88 of 90 items passed, 285 s
            fail hold/scan_capture/FF: -0.004733 ns (at least 0), apb_pwdata[9] to u_registers.config_iterations[1]$_DFFE_PP_/D; 2 of 5324 endpoints miss, by 0.006239 ns in all

The flow had met hold everywhere (+5.1 ps at FF), because the constraints of the flow
mode time the APB inputs against ``apb_clk``. The scan modes time every port against
``scan_clk``, whose mean arrival is that of the core registers, 248 ps at FF. The APB
registers take ``scan_clk`` through the APB clock mux at 298 ps, so an input that
changes at the mean arrival reached ``config_iterations[1]`` 4.7 ps too early::

    0.2483 v input external delay
    0.2495 v apb_pwdata[9] (in)
    0.3050 v u_registers.config_iterations[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
    0.2978 ^ u_registers.config_iterations[1]$_DFFE_PP_/CLK
    0.3097   data required time
   -0.0047   slack (VIOLATED)

Fix
---

The ECO stage now reads the constraints again in the scan capture mode after its
flow-mode repair, which replaces the flow mode's, and repairs hold at FF with the same
5 ps margin. On the top it found the two endpoints (-5.3 ps on the flow's extraction)
and five more under the margin, and added 275 hold buffers. 281 cells were new or
changed, 514 nets were routed again, and the route ended without violations. The
partitions had no hold miss in that mode, and the stage passed them on unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold, scan modes at FF (ps)
     - Hold, functional modes at FF (ps)
     - Setup at SS (ps)
     - Slack items
   * - before (``build/be/inverse_engine-1``, commit f8ffea9)
     - -4.7
     - +16.4
     - +164.4
     - 88 of 90
   * - after (``build/be/inverse_engine-2``, commit c9f5a7f)
     - +16.4
     - +16.4
     - +164.8
     - 90 of 90

The figures are sign-off's. On the top at 2 to 1 (commit f3c6d7d) the ECO stage found seven
endpoints missing hold in the capture mode, the worst by 12.2 ps on the flow's extraction,
and left none, and sign-off passed all 90 slack items with +16.0 ps of hold at FF. With
the SRAM margin kept in every repair (commit ffdd1d0) the partitions' views changed, the
stage found eleven endpoints, the worst at -12.9 ps, and added 914 hold buffers, and
sign-off gave +18.0 ps. The repair padded the endpoints that met hold narrowly too, so
the ECO now asks it to mend only the ends that miss (commit 8b318e9). It then added 14
buffers, and sign-off gave +7.5 ps of hold at FF in every mode
(``build/be/inverse_engine-5``). Not checked: flat timing of the top with the partitions'
netlists after the ECO.
