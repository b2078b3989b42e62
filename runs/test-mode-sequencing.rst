Test-mode sequencing in simulation
==================================

The two test clock muxes and three reset bypasses are AO22 cells selected by ``test_mode``, and the interface specification (section "Test-mode sequencing") lets ``test_mode`` change only with the clocks stopped low and asks for both resets after test mode. Until now that was a rule without a run (design review DR-14). The bench ``tb/test_mode_inverse_engine_tb.sv`` now drives the sequence on the top and shows the state that it leaves.

Bench
-----

The bench starts from a power-on reset and runs the engine as software would: it writes CONFIG to 0x900, runs MBIST to DONE and starts a second MBIST run. With that run in progress (STATUS 0x9) it stops ``core_clk`` and ``apb_clk`` low, sets ``test_mode`` to 1 and starts ``scan_clk``. A scan pattern follows as 700 shift cycles, one capture and 700 more shift cycles, with ``scan_in``, both resets and every APB and Gram input unknown, so the netlist's chains fill with X. ``scan_en`` changes at falling ``scan_clk`` edges. It then leaves test mode by the steps of the interface specification: ``scan_clk`` stopped low with ``scan_en`` at 0, both resets asserted, ``test_mode`` to 0, the functional clocks started and the resets held 40 ns.

After the release it checks that:

- ID, STATUS, CONFIG and MBIST_RESULT read 0x4950_0100, 0, 0xC01 and 0;
- ``gram_ready``, ``inv_valid``, ``inv_last``, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are known at every falling core edge for 3,000 cycles after the last read, and the three handshake outputs are low at the end of the reset;
- a new MBIST run reaches DONE with KIND set and no failing macro, which needs both domains on their functional clocks and the start and done toggles in step.

Over the whole run every change at the output of either clock mux must be an edge of the clock that ``test_mode`` selects, in the same time step. The monitor reads the mux outputs by their RTL names, or by the AO22 instances' Y pins in a netlist (``TEST_MODE_NETLIST``).

``make test-mode-sim`` runs the sequence on the RTL and on the netlists of ``VERIFY_STAGE``. ``make test-mode-selftest`` runs two sequences that break the rule and passes only if each fails for its own reason: ``no_reset`` leaves the reset out, and ``clocks_running`` changes ``test_mode`` both ways while ``core_clk`` and ``apb_clk`` are high, with the reset kept.

Runs
----

From a clean export of commit db43603, with the netlists of the release 1.0 build (commit 21ba60c)::

    make test-mode-sim VERIFY_STAGE=final SIGNOFF_DIR=<release build>/signoff THREADS=2
    make test-mode-selftest VERIFY_STAGE=final SIGNOFF_DIR=<release build>/signoff THREADS=2

Both passed. The RTL and the netlist gave the same lines::

    inverse_engine final sequence=prescribed           pass
        before test mode: CONFIG 0x00000900, STATUS 0x00000009
        after the sequence: ID 0x49500100, STATUS 0x00000000, CONFIG 0x00000c01
        MBIST after the sequence: STATUS 0x0000000a in 2430.0 ns, MBIST_RESULT 0x00000000
        core clock mux: 17681 edges from core_clk, 2806 from scan_clk; apb clock mux: 1599 from apb_clk, 2806 from scan_clk; 0 false

The self-test::

    inverse_engine rtl sequence=no_reset               failed as it must
        TEST-MODE FAIL 16779.100 ns: STATUS reads 0x00000009, expected 0x00000000
        TEST-MODE FAIL 16809.100 ns: CONFIG reads 0x00000900, expected 0x00000c01
        TEST-MODE FAIL 16869.100 ns: write of 0x00000002 to 0x004: apb_pslverr 1
    inverse_engine rtl sequence=clocks_running         failed as it must
        TEST-MODE FAIL 2629.385 ns: false edge at the core clock mux: output 0, test_mode 1, core_clk 1, scan_clk 0
        TEST-MODE FAIL 2629.385 ns: false edge at the apb clock mux: output 0, test_mode 1, apb_clk 1, scan_clk 0
        TEST-MODE FAIL 16678.901 ns: false edge at the core clock mux: output 1, test_mode 0, core_clk 1, scan_clk 0
    inverse_engine final sequence=no_reset             failed as it must
        TEST-MODE FAIL 16727.164 ns: gram_ready x, inv_valid x, inv_last x
        TEST-MODE FAIL 16727.164 ns: apb_pready 0, apb_pslverr 0, apb_prdata xxxxxxxx
    inverse_engine final sequence=clocks_running       failed as it must

Without the reset the netlist comes out of test mode with unknown control outputs and register reads (STATUS 0x00000x0x). The RTL keeps the state from before test mode instead, BUSY of the interrupted run and the written CONFIG. That is taken to be the RTL's ``if`` on an unknown reset or enable taking its else branch, which was not traced. With the functional clocks high at the change, the muxes turn the select into a falling edge on entry and a rising edge on exit, both of them edges of no clock. The reset then restores every register, so the monitor alone shows the fault. The RTL runs took under a second, the netlist runs about 3 s each.

.. list-table::
   :header-rows: 1

   * - DR-14
     - Before
     - After
   * - Sequence covered by
     - a rule only
     - ``make test-mode-sim`` on the RTL and the final netlists
   * - State after the sequence
     - not seen
     - reset values in every register read, control outputs known, MBIST passing
   * - Clocks that must be stopped at a change
     - ``core_clk`` and ``scan_clk``
     - ``core_clk``, ``apb_clk`` and ``scan_clk``
   * - Sequences that break the rule
     - not run
     - both fail in the self-test, on the RTL and the netlist

Findings
--------

- The interface specification named only ``core_clk`` and ``scan_clk`` as stopped at a change of ``test_mode``, but the APB domain has its own mux between ``apb_clk`` and ``scan_clk``, and the ``clocks_running`` run shows its false edge. The section now names all three clocks and the order of the steps, asserting the resets before ``test_mode`` falls so that the reset bypasses stay low through the change. It also cited the specification's section "Scan" for the AO22 cells, which are described in section "Clocks, resets and crossings".
- The integration notes repeated the old rule in their section "Test" and listed the sequencing and the ``scan_en`` tree as unchecked. Those sentences now follow the interface specification and the two runs.

Not checked
-----------

- The simulation has no cell delays, so the pulse of an AO22 whose select changes with both data inputs high cannot show. The rule covers it by keeping the clocks low, which the bench checks before each change, and no run exercises the pulse itself.
- The reset bypass outputs are not monitored for pulses. In the prescribed sequence their raw and synchronized inputs are low through the change.
- Only the RTL and the final netlists were run. The synthesized and placed netlists, and a ``scan_clk`` left high at a change, were not.
- One sequence of events and one seed; a reset shorter than 40 ns and an exit without an APB reset were not tried.
