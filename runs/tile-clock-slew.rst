Tile clock slew at the SRAM leaves
==================================

The first routed tile passed placement, grid, routing, macros, slack and electrical in
the layout checks of sign-off, and failed the clock checks in every mode::

    FAIL  clocks       16 of 20 items passed, 650 s
            fail slew/func/TT: 74.985 ps (at most 60), g_four_lanes.pair_sum0_imag[32]$_DFF_P_/CLK; 106 of 4196 pins over

Cause
-----

The SRAMs' clock pins were taken off the net before the tree was built and then joined
straight to the nearest leaf net of the register tree. Each of the six leaves that took
an SRAM drove its 24 registers and, beside them, the SRAM's clock pin at the end of a
wire of 5 to 18 um. The 106 pins over the limit are the registers of those six leaves.
The flow's own estimate had the slew at 40 ps, since the tree builder never saw these
loads.

Fix
---

Each SRAM clock pin now gets a buffer of its own, of the leaf buffer's size, placed
beside the pin and fed from the net above the nearest leaf buffer. The SRAM then sits
at the registers' depth, and the leaves keep the load that the tree builder sized them
for. At the same time the leaves were built from ``BUFx8`` and up, without ``BUFx4``.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst clock pin slew at TT (ps)
     - Pins over 60 ps
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Clock checks
   * - SRAMs on the leaves (``build/be/inverse_tile-1``)
     - 75.0
     - 106
     - +30.1
     - +13.1
     - 16 of 20
   * - SRAMs on buffers of their own (``build/be/inverse_tile-2``)
     - 24.0
     - 0
     - +28.6
     - +8.8
     - 20 of 20

The slacks are sign-off's. The first run was made on the stage scripts of commit 47b5237
and the second on those of commit f8ffea9, where every layout check of sign-off that
ran passed::

    PASS  clocks       20 of 20 items passed, 590 s
    SIGNOFF PARTIAL inverse_tile (not signed off): 7 passed; not run: lock, design, ...

The SRAM clock pins now come about 30 ps after the registers at SS, which the read paths
out of the SRAMs pay for in setup. Hold into the SRAMs is repaired with 20 ps of margin
beyond the constraints' 8 ps.
