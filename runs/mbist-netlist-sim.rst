MBIST simulation of the netlists
================================

``make mbist-netlist-sim`` runs the main bench's MBIST entries from ``design.json`` on the top's netlist with the partitions' netlists below it, the kit's cell models (copies for the LVT and SLVT flavours) and the macro models of ``rtl/models``. The simulator runs in four states from X, at zero delay. A run passes when the bench's last line is ``BENCH PASS`` and every line it printed is understood. The runs were made at commit 47b5237.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized netlists
     - Placed netlists
   * - ``+test=mbist``
     - pass, 3 checks, 2,720 and 2,719 cycles
     - pass, 3 checks, 2,720 and 2,719 cycles
   * - ``+test=mbist_fault +sram_fault=u_tile1.u_inverse_bank1 +sram_fault_bit=5 +sram_fault_value=1``
     - pass, 4 checks, MBIST_RESULT 0x200
     - pass, 4 checks, MBIST_RESULT 0x200

Both runs take about 2 s each on the 107,000 cells of the engine. The MBIST run lengths equal those of the RTL.

Failure on a bad input
----------------------

With a stuck bit added to every run (``MBIST_PLUSARGS='+sram_fault=u_seed.u_work_bank2 +sram_fault_bit=0 +sram_fault_value=1'``), the plain MBIST run failed as it must::

    BENCH FAIL 2564.069 ns: MBIST_RESULT 0x04000000, expected 0x00000000
    CHECK MBIST passes on every macro: FAIL
    no BENCH PASS as the last line

The fault run still passed, because the bench takes the first ``+sram_fault`` it is given.

Open points
-----------

- No routed top existed, so the final netlists were not simulated.
- The synthesized top at one point was older than the partitions (6 against 7 scan segments per tile). The simulation passed without a message about the port widths, so a stale set of netlists is not caught here.
