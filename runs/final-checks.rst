Project checks on the final netlists
====================================

Closure layout
--------------

After the whole sign-off runs of the closure layout (``inverse_tile`` and ``seed_engine`` on the partition layouts of commit 83d0b6b, which commit fb206ab rebuilds unchanged, and ``inverse_engine`` at commit fb206ab, each ``SIGNOFF PASS``) the project's own checks ran on the final netlists and parasitics that those runs wrote (``build/signoff/LEVEL/layout/final.v`` and ``parasitics/``), with ``VERIFY_STAGE=final`` and ``SCAN_STAGE=10_final``. Every one passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Four-state reset simulation
     - ``make reset-sim VERIFY_STAGE=final``
     - pass at every level, RTL and final netlist, each reset alone and both together
   * - SLVT share
     - ``make vt-share VERIFY_STAGE=final``
     - tile 13.46% of cells (9.98% of area), seed 5.80%, top 1.71%, cap 25%
   * - Flat timing
     - ``make flat-timing VERIFY_STAGE=final``
     - every mode passes: setup +26.9 ps at SS, hold +23.1 ps at SS and +7.0 ps at FF (``runs/flat-timing.rst``)
   * - Netlist MBIST
     - ``make mbist-netlist-sim VERIFY_STAGE=final``
     - the clean run and five fault runs pass, 2,720 cycles; each read of MBIST_RESULT names exactly the faulty macros of the map (``u_tile1.u_inverse_bank1``, ``u_tile2.u_product_bank``, ``u_seed.u_anchor_queue``, ``u_tile0.u_gram_bank0``, and the nine ``*bank1`` macros at once, 0x0228a28a)
   * - Scan balance and shift
     - ``make scan SCAN_STAGE=10_final``
     - 7, 4 and 32 chains at 99.8% of the longest (599 to 600, 529 to 530, 659 to 660 flops, 33 lockup latches); a pattern shifted through every chain of each level with no mismatch (459, 261 and 2,095 bits compared)
   * - Floorplan targets
     - ``make check-floorplan-LEVEL``
     - 13 of 13 at each level: utilization 0.557 tile and 0.563 seed (target 0.54 within 0.06), channels 8.64 um, outline 392.3 x 196.0 um, every pin on its side
   * - Clock report
     - ``make clock-report-LEVEL``
     - skew at SS 18.4 ps tile, 14.7 ps seed, 17.0 ps top (limit 40); east output registers at most 325.3 ps of insertion (limit 345)
   * - Latency
     - ``make latency``
     - 564 cycles (two steps), 292 (one step), limit 1,250

Earlier layout
--------------

After the whole sign-off runs at commit a024469 the project's own checks ran on the final netlists and parasitics that those runs wrote (``build/signoff/LEVEL/layout/final.v`` and ``parasitics/``).

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Four-state reset simulation
     - ``make reset-sim VERIFY_STAGE=final``
     - pass at every level, RTL and final netlist, each reset alone and both together
   * - SLVT share
     - ``make vt-share VERIFY_STAGE=final``
     - tile 15.50% of cells (12.87% of area), seed 7.63%, top 6.20%, cap 25%
   * - Netlist MBIST
     - ``make mbist-netlist-sim VERIFY_STAGE=final``
     - both runs pass, 2,720 cycles, the stuck bit named as macro 9
   * - Scan balance and shift
     - ``make scan SCAN_STAGE=10_final``
     - 7, 4 and 32 chains at 99.8% of the longest, every bit of every chain shifted through with no mismatch
   * - Latency
     - ``make latency``
     - 564 cycles (two steps), 292 (one step), fixed
   * - Flat timing
     - ``make flat-timing VERIFY_STAGE=final``
     - fails, see below

The first reset simulation of the final netlists failed, because it held ``scan_out`` to be known after reset. Once the chains are stitched each scan output is the last flop of a chain, a data register without reset, and it is read only in scan shift, so ``scan_out`` is no longer counted as a control output. The first netlist MBIST run failed on a bench line that the script did not know (the fault run's expected result), which the script now reads.

Flat timing, from the top's final netlist with the partition netlists and every level's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Unconstrained endpoints
   * - func, mbist
     - +32.7
     - +25.0
     - +8.1
     - 60
   * - scan_shift, scan_capture
     - +4,197.4
     - +25.0
     - -1.6 (TNS -1.8)
     - 28

Functional and MBIST timing are met flat. The scan modes miss hold by 1.6 ps at FF from ``apb_penable`` to ``u_registers.response_ready``: the script counts the APB port delays from the mean clock arrival over the whole flat design, which includes the tiles' registers about 220 ps down the tree, where the top's own run counts them from the top's registers (+8.8 ps there). The 28 unconstrained endpoints are the APB inputs that no register reads (``apb_paddr[1:0]`` and 26 bits of ``apb_pwdata``), and in the functional modes 32 more are the partitions' first scan flops, whose scan inputs come from ``scan_in``, cut by a false path. Both stand in ``signoff/pending`` under ``flat-timing``.
