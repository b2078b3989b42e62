Clock gates
===========

Before the closure work every one of the 21,105 flops was clocked in every cycle, because synthesis infers no clock gates. The workload keeps a tile's lanes busy for 556 of the 1,100 cycles of a two-step slot and about 290 of a one-step slot, and the MBIST controller and the collars are idle in the functional mode. The specification (section "Clock gating") now names each gate, its registers and its enable, and the idle share of each in the ``workload`` run.

Change
------

- ``rtl/common/clock_gate.v`` instances the kit's ICGx1_ASAP7_75t_R, with its test enable on the level's ``scan_en``. The RTL instances it by hand: 15 gates in a tile, 10 in the seed and 1 at the top. A tile has 3,857 of its 4,196 flops behind gates, the seed 1,334 of 2,119 and the top 123 of 2,212 (counts of synthesis).
- Scan stitching walks each clock back through repeaters and gates to its root, so gated and free registers of one domain share chains without lockup latches.
- The clock tree hangs the SRAM macros' clock pins only on leaves of the free clock (review finding DR-11).
- The top's chain that holds the APB registers now runs from its lockup latch through the APB registers to the core registers, and ends on a core register (see "Chain end" below).

Chain end
---------

The gates moved the top's registers, and the chain that holds the APB domain came to end on ``u_registers.start_toggle``, the launch register of the start handshake. The top's first whole sign-off of the closure layout failed ``crossings``::

    fail synchroniser/u_registers.start_toggle: u_registers.start_toggle reaches scan_out[31], which is no flip-flop
    fail static/u_registers.apb_prdata*: u_registers.apb_prdata*, scan_out: matches no crossing that an earlier entry has not taken

A chain that ends on an APB register adds a crossing from that register to ``scan_out``, which the constraints time against the core clock. The earlier layout had ended on an ``apb_prdata`` register by chance, and a static crossing entry covered it. The stitching now puts the APB registers right after the chain's lockup latch and returns to core registers before the scan output, with the domain's second lockup latch on the APB clock; a chain that would end in another domain stops the stage. With a deliberate fault in a scratch copy of the stitching (every chain that holds APB registers lost its core registers), the place stage of the top stopped with ``chain 31 would end on a register of another clock domain``. The static entry is gone.

That latch feeds the scan input of a core register, a path from ``apb_clk`` to ``core_clk`` that is read only in scan shift, where both domains run on ``scan_clk``. The flow mode timed it between the two functional clocks, over an edge pair 3.4 ps apart, and the hold repair could not meet it (-118.5 ps after the ECO). The sign-off then failed ``slack`` in func and mbist (-137.9 ps at SS), and with a false path it failed ``constrained``, which wants every crossing bounded. The constraints now bound it like the other crossings, one core period with ``-ignore_clock_latency`` and no hold check, and the reason stands above the lines. The layout of the top came out identical to the one with the false path.

Power
-----

Power is that of the sign-off's ``power`` check on the ``workload`` run at TT, in the whole sign-off of each level. The earlier figures are from commit a024469, before the gates.

.. list-table::
   :header-rows: 1

   * - Level
     - Before (mW)
     - After (mW)
     - Change
     - After: macros, clock, sequential, combinational (mW)
   * - ``inverse_tile``
     - 41.545
     - 35.004
     - -15.7%
     - 25.92, 1.51, 4.12, 3.46
   * - ``seed_engine``
     - 32.757
     - 31.335
     - -4.3%
     - 26.64, 1.07, 2.29, 1.32
   * - ``inverse_engine``, all levels
     - 203.75
     - 175.85
     - -13.7%
     - 171.35 in the partitions, 4.50 in the top's own cells

The top's own cells drew 4.85 mW before (203.75 less 198.9 in the partitions). The split of the earlier runs by group was not kept, so the saving is not divided between the macros and the cells; the macros sit on the free clock in both layouts. Leakage at TT is 0.82 mW in a tile and 0.79 mW in the seed.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells before
     - Cells after
     - Setup slack after (ps)
     - Hold slack after (ps)
   * - ``inverse_tile``
     - 24,722
     - 25,026
     - +27.3
     - +6.9
   * - ``seed_engine``
     - 12,498
     - 12,959
     - +33.6
     - +10.4
   * - ``inverse_engine``
     - 11,405
     - 8,309
     - +140.5 (flow)
     - +5.6 (flow)

The slacks after are those of the whole sign-off, the top's from the flow's final report; the top's cell count fell for the route-stage repair (``runs/top-buffering.rst``), not for the gates.

Not checked
-----------

- The power is that of a zero-delay simulation, so glitch power is left out, and the macros' power is what their typical Liberty gives.
- Two mutants that change the lane gate's enable survive every bench run (``doc/verification.rst``, top 97 and tile 98); no test sees a gate that opens too often, since only power shows it.
