Project checks on the final netlists
====================================

After the whole sign-off runs at commit a024469 we ran the project's own checks on the final netlists and parasitics that those runs wrote (``build/signoff/LEVEL/layout/final.v`` and ``parasitics/``).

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
