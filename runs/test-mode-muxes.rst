Test-mode clock muxes and reset bypasses
========================================

The top selects ``scan_clk`` for both domains and bypasses the three reset synchronizer outputs while ``test_mode`` is 1. These five selects were written as ``?:`` in the RTL, and synthesis built each as an OA222 with a consensus term. They are replaced by an inverter and an AO22 each, placed in the RTL, so that case analysis on ``test_mode`` cuts the unselected input.

Cause
-----

A ``?:`` on one bit became ``(!s | a) & (s | b) & (a | b)``. The third term holds no select, so with ``test_mode`` held at 0 the timer still saw an arc from the raw reset through the cell. The synthesized bypass of ``core_reset_n`` (commit 8bcf580)::

    OA222x2_ASAP7_75t_R _07010_ (.A1(_02716_), .A2(core_rst_n), .B1(test_mode),
                                 .B2(_03283_), .C1(core_rst_n), .C2(_03283_))

With ``test_mode`` at 0 the raw resets therefore reached 503 endpoints besides the synchronizer clears, among them every register with a synchronous reset and ``apb_pready``. The constraints bounded those paths by a 10 ns ``set_max_delay`` on the reset ports, and the crossing check accepted them only by a ``scheme = "other"`` entry for all modes, taken on its reason alone. The clock muxes had the same form, with ``scan_clk`` and ``core_clk`` in the consensus term, which the case analysis on the clock ports hid.

Fix
---

- ``rtl/common/clock_mux.v`` places ``INVx1`` and ``AO22x2``, and the new ``rtl/common/reset_bypass.v`` places ``INVx1`` and ``AO22x1``, both cells under ``(* keep *)``. The kit has no 2:1 mux, and these two cells are the smallest structure whose AND terms each hold the select or its complement.
- ``rtl/top/top_clock_reset.v`` uses ``reset_bypass`` for ``core_reset_n``, ``apb_reset_n`` and ``core_reset_seen_n``.
- The SDC marks the ten cells ``set_dont_touch`` once the clock tree is built, so that later repair leaves them as they are. Marked earlier, they would refuse the port buffers of ``test_mode`` and the reset ports and the tree buffers at the core clock mux. Before the tree the layout only buffers, sizes and places.
- The reset ports keep a bound of one core period (904.2 ps) to the four synchronizers that they clear, in the functional modes and the flow mode. The three core-domain synchronizers then release at most one core cycle apart. The 10 ns bound stays only in the scan modes and the flow mode, where the bypass leads the raw resets to the registers and to ``apb_pready``.
- The reset crossing entry keeps ``modes = ["func", "mbist"]``, and the ``other`` entry now lists only ``scan_shift`` and ``scan_capture``.
- The RTL reset simulation and the latency check compile the top's RTL with the simulator and Verilator, which know no kit cells. ``rtl/models/kit_cells.v`` models the three cells from their Liberty functions. It is a ``.v`` file so that the netlist simulations, which read the kit's own models and ``rtl/models/*.sv``, do not get a second definition.

Timing evidence
---------------

``make reset-paths`` reads the top's synthesized netlist in each sign-off mode (``scripts/reset_paths.tcl``), lists every endpoint of a path from ``core_rst_n`` and ``apb_rst_n``, unconstrained ones included, and fails if the functional modes reach anything but a synchronizer clear. The partitions are empty boxes there. Before, with the netlist and constraints of commit 8bcf580::

    func: 511 endpoints from core_rst_n and apb_rst_n, 8 synchronizer clears, 503 others, 0 unbounded
        apb_pready setup 4797.3
        u_clock_reset.partition_reset_n$_DFF_P_/D setup 9588.4
        u_collect.carrier_end$_DFF_P_/D setup 9523.1
    FAIL func: the raw resets reach 503 endpoints besides the synchronizer clears

After::

    func: 8 endpoints from core_rst_n and apb_rst_n, 8 synchronizer clears, 0 others, 0 unbounded
        u_clock_reset.u_apb_reset_sync.stage1$_DFF_PN0_/RESETN recovery 914.2
        u_clock_reset.u_core_reset_sync.sync_rst_n$_DFF_PN0_/RESETN recovery 865.7
        u_clock_reset.u_west_gate_sync.sync_rst_n$_DFF_PN0_/RESETN recovery 870.8
    mbist: 8 endpoints from core_rst_n and apb_rst_n, 8 synchronizer clears, 0 others, 0 unbounded
    scan_capture: 574 endpoints from core_rst_n and apb_rst_n, 8 synchronizer clears, 566 others, 0 unbounded

The same register path in the functional mode, before and after (SS, no wires)::

    Startpoint: core_rst_n (input port)
    Endpoint: u_collect.carrier_end$_DFF_P_
       7.8    7.8 ^ core_rst_n (in)
      92.2  100.0 ^ _07010_/Y (OA222x2_ASAP7_75t_R)
      96.1  196.1 v _07011_/Y (INVx3_ASAP7_75t_SL)
     153.8  349.9 ^ _07012_/Y (INVx1_ASAP7_75t_L)
      96.9  446.9 ^ _09956_/Y (AND5x1_ASAP7_75t_R)
           9523.1   slack (MET)

    No paths found.

In a trial run without the case analysis on the clock ports, a probe clock on ``scan_clk`` in the functional modes, and on ``core_clk`` and ``apb_clk`` in the scan modes, reached no register through the AO22. The case analysis on the clock ports stays all the same, because a port that is neither a clock nor held counts as an input without a delay.

.. list-table::
   :header-rows: 1

   * - Functional modes
     - Before
     - After
   * - Endpoints of the reset ports
     - 511
     - 8
   * - Bound on the reset ports
     - 10 ns, every endpoint
     - 904.2 ps, synchronizer clears only
   * - Crossing entry ``other`` on the reset ports
     - all modes
     - scan modes only
   * - Top cells after synthesis
     - 5,969
     - 5,883

Runs
----

- Synthesis of the three levels passed. The top's warnings are the 21 of the run before.
- ``signoff run signoff/inverse_engine.toml --only lock,design,bench`` passed (17 of 17 bench runs), as did the same for ``inverse_tile`` (15 of 15) and ``seed_engine`` (15 of 15).
- ``make reset-sim-rtl-inverse_engine reset-sim-rtl-inverse_tile reset-sim-rtl-seed_engine`` passed. Without the cell models it failed on the first ``INVx1_ASAP7_75t_R``.
- ``make latency`` passed: 292 cycles for one step and 564 for ``seed_n6``.
- ``--only crossings`` could not run. It needs the partitions' timing views and the routed top, and this folder has neither.

Not checked
-----------

- No layout was run, so the crossing check, timing sign-off, the gate-level and scan simulations and the flow's handling of the dont_touch cells after the tree are unchecked. The flow's placement step finds the core clock mux as the one cell on both ``core_clk`` and ``scan_clk``, which holds for the new AO22.
- In the scan modes ``u_clock_reset.partition_reset_n`` now takes only the raw ``core_rst_n``, bounded by the 10 ns delay. ``check_setup`` lists its D pin as an unconstrained endpoint, because no clocked path reaches it. Before, the consensus term gave it one from the synchronizer. Whether the sign-off check ``constrained`` accepts the bound alone was not seen.
- Whether the router's clock tree and the 904.2 ps reset bound close on the real floorplan, where the west and east gate synchronizers stand about 400 um apart, was not seen.
- Coverage and mutants were not run. The ``?:`` arms of the old muxes no longer exist, so the four points that the verification notes count in the clock and reset muxes are gone.
