Reset simulation from X
=======================

Each level has a bench of its own (``tb/reset_LEVEL_tb.sv``) that starts the simulator in four states with every register unknown, runs the clocks, applies the reset for its minimum length and then watches the control outputs for 3,000 core cycles. ``make reset-sim`` runs it on the RTL and on the netlists of ``VERIFY_STAGE``. The runs below were made at commit 47b5237 with the netlists then in ``build/``.

The top is reset three ways, each for 40 ns from time 0:

- ``both``: both resets, as at power-on. Every control output is checked.
- ``apb``: ``apb_rst_n`` alone, which must also reset the core domain. Every control output is checked.
- ``core``: ``core_rst_n`` alone. The APB domain is never reset here and keeps its unknown state, as the interface allows, so ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are not checked.

A partition's reset is synchronous, so it is held for 44 core cycles (the top's 40 ns). Payload inputs are driven unknown while their strobes are low, so a control output that depends on them shows up.

.. list-table:: Outputs checked
   :header-rows: 1

   * - Level
     - Outputs
   * - ``inverse_engine``
     - ``gram_ready``, ``inv_valid``, ``inv_last``, ``scan_out``, and in the ``both`` and ``apb`` cases ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
   * - ``inverse_tile``
     - ``inv_out_valid``, ``inv_out_last``, ``bist_fail``, ``scan_out``
   * - ``seed_engine``
     - ``gram_in_release``, ``anchor_out_available``, ``anchor_out_valid``, ``anchor_out_index``, ``anchor_out_tile``, ``bist_fail``, ``scan_out``

The outputs are sampled once just before the release and then at every falling core clock edge. The bench also requires ``gram_ready`` and ``inv_valid`` (and ``apb_pready`` where the APB reset is asserted) to be 0 at the end of the reset.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - Synthesized netlist
     - Placed netlist
     - Routed partition (flow's ``final.v``)
   * - ``inverse_engine``, three cases
     - pass
     - pass
     - pass
     - not built
   * - ``inverse_tile``
     - pass
     - pass
     - pass
     - pass
   * - ``seed_engine``
     - pass
     - pass
     - pass
     - pass

The routed partitions were run with ``VERIFY_STAGE=final VERIFY_FINAL_NETLIST=build/%/final.v``, since no whole sign-off run had written its own netlist yet. Each run takes under a second.

Failure on a bad input
----------------------

A copy was made of the synthesized tile in which the sticky fail flop of ``u_gram_bank0.u_collar`` had lost its reset. The AND gate that combined the reset with the clear was replaced, for this flop alone, by one whose reset input is tied to 1::

    inverse_tile bad                         FAIL
        simulator exit 1
        RESET FAIL 41.593 ns after the release: bist_fail is unknown
        RESET FAIL 42.497 ns after the release: bist_fail is unknown

``bist_fail`` is still known at the end of the reset, because its output register has a reset of its own, and becomes unknown one cycle after the release. Removing the reset from ``inv_out_valid`` instead was not seen, because its inputs are reset and it takes 0 on the first edge. That is correct behaviour, and it shows that the check finds only flops that hold state.

Open points
-----------

- The simulator joins a partition port to a wider or narrower connection without a message. A top netlist that is older than its partitions (6 against 7 scan segments, seen once) passed here. Flat timing refuses such a set.
- Scan chains are not stitched in the synthesized and placed netlists, so ``scan_out`` is a constant there. Only the routed partitions had stitched chains.
