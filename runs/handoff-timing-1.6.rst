Hand-off timing of release 1.6
==============================

Release 1.6's top constraints bound each reset pin in ``func`` by two path delays, one core period (813.8 ps) to the clears of the reset synchronizers and to ``gram_ready`` and ``inv_valid``, and one APB period (10 ns) to ``apb_pready``. In the scan modes they time both pins as inputs against the falling edge of ``scan_clk``, 0 to 1 ns after it. The reset step of ``make handoff-timing`` expected one bound per pin and mode, so at the top it stopped before it compared any port::

    Error: handoff_timing.tcl, 229 core_rst_n has the path delay bounds {10000.0 813.8} in func, not one
    Error: handoff_timing.tcl, 229 core_rst_n reaches u_clock_reset.u_east_gate_sync.sync_rst_n$_DFF_PN0_/RESETN on a path that no path delay bounds

``make signoff`` therefore ended failing at that target (run record "Reset timing at the ports").

The comparison
--------------

Commit c98a379 changed the comparison alone (``scripts/handoff_timing.py``, ``scripts/handoff_timing.tcl``, ``mk/handoff.mk``). The constraints, layouts and views are those of release 1.6.

- Flat timing writes every path-delay bound of a reset pin in ``func``, once for the registers that it reaches and once for each output. The model session sets each bound on its own endpoints, the checks at the reset pin or the arc to one output, and reads each one. Each is a member of its own, named ``port@bound/endpoint``. The output bounds are set before the port figures are written, because flat timing counts them in the figures of ``gram_ready``, ``inv_valid`` and ``apb_pready`` as well.
- In ``scan_shift`` the reset pins are clocked inputs, setup compared at SS and FF. Their budget, 0 to 1 ns, comes from the top's sign-off configuration, since the top's limits give none. The model's outside clock takes the falling edge's arrival at the reference register as its fall latency. Flat timing writes that arrival next to the rising edge's.
- Hold of the reset pins in ``scan_shift`` is given from flat timing only, and it must be met. The models carry no hold check at the reset pins. They are written from the flow constraints, which leave out hold from both resets.

The first run of the new comparison counted the falling edge from the rising edge's arrival, and it failed on both pins in ``scan_shift``. The model read 25.6 ps (``apb_rst_n``) and 24.8 ps optimistic at SS, and 13.0 and 12.9 ps at FF. A path report of flat timing showed the cause. At SS the reference register ``u_schedule.anchor_data[14]`` receives the falling edge of ``scan_clk`` 478.2 ps after the edge (late), while the rising edge arrives after 452.4 ps. The run reported here takes the falling edge's own arrival.

Runs
----

In the project's checkout at commit c98a379, on the release 1.6 layouts, their sign-off runs with ``--record`` and the hand-off views written from them::

    make handoff-timing THREADS=8 HANDOFF_TIMING_OUT=<folder>            55 s, exit 0
    make handoff-timing-selftest THREADS=8 HANDOFF_TIMING_OUT=<folder>   232 s, exit 0

Each level ended with ``HANDOFF-TIMING PASS``. The largest figures by which a model is more optimistic than flat timing:

.. list-table::
   :header-rows: 1

   * - Level
     - Most optimistic
     - Setup at FF
     - Release 1.5
   * - ``inverse_tile``
     - +0.9 ps, ``scan_en``, setup at SS
     - +0.3 ps
     - +0.9 ps
   * - ``seed_engine``
     - +1.8 ps, ``scan_en``, setup at SS
     - +1.2 ps
     - +1.8 ps
   * - ``inverse_engine``
     - +2.9 ps, ``apb_pwrite``, hold at SS
     - +0.4 ps
     - +1.9 ps (``scan_in[0]``, hold at SS)

The partitions' layouts and views are release 1.5's, and their figures did not change.

At the top, the reset rows of the comparison read as follows (excerpt; model and flat worst in ps, then the largest and the smallest difference)::

    reset   scan_shift  setup  SS   2   3113.0   3113.2   -0.2 apb_rst_n        -1.0 core_rst_n        0
    reset   scan_shift  setup  FF   2   3520.2   3520.7   -0.4 apb_rst_n        -0.5 core_rst_n        0
    bound   func        setup  SS   8     57.6     57.7   -0.0 core_rst_n@813.8/gram_ready   -668.7 apb_rst_n@813.8/registers   0
    bound   func        setup  FF   8    166.6    166.8   -0.1 apb_rst_n@813.8/gram_ready    -343.3 apb_rst_n@813.8/registers   0
    reset   scan_shift  hold   SS   2   not compared   4989.9  flat timing only, worst at apb_rst_n
    reset   scan_shift  hold   FF   2   not compared   4984.1  flat timing only, worst at apb_rst_n

and the bounds at SS, in ps (flat timing as sign-off times it, with the capture clock counted at the registers, and the model)::

    port        bound    endpoints    sign-off  counted   model
    apb_rst_n   813.8    gram_ready       83.9     83.9    83.9
    apb_rst_n   813.8    inv_valid        57.7     57.7    57.6
    apb_rst_n   813.8    8 registers     529.0    791.5   122.8
    apb_rst_n   10000.0  apb_pready     4456.9   4456.9  4456.3
    core_rst_n  813.8    gram_ready       89.0     89.0    89.0
    core_rst_n  813.8    inv_valid        60.8     60.8    60.7
    core_rst_n  813.8    6 registers     534.1    796.6   348.1
    core_rst_n  10000.0  apb_pready     4460.1   4460.1  4459.4

Every arc from a reset pin to an output is within 0.7 ps of flat timing at SS and FF, on the pessimistic side. The models read the registers' bound 241.9 to 668.7 ps pessimistic. They are written in one mode in which ``test_mode`` is free, so their checks at the reset pins also hold the registers behind the test-mode reset bypass.

The self-test failed the check, as it must, on each of its seven faulty inputs, each with exactly one problem. The two reset cases are copies of the top's SS model with one combinational arc 10 ps shorter::

    core_rst_n@813.8/gram_ready: setup at SS is 10.0 ps more optimistic by the model (99.0 against 89.0 ps)
    core_rst_n@10000/apb_pready: setup at SS is 9.4 ps more optimistic by the model (4469.4 against 4460.1 ps)

Before this change the arc to ``gram_ready`` was read by no comparison. Its bound's worst output was ``inv_valid``, and ``gram_ready``'s port figure was set by its clocked path.

Not compared
------------

- Hold at the reset pins, for the reason above. Flat timing gives +4,989.9 ps at SS and +4,984.1 ps at FF in ``scan_shift``.
- The top's ``mbist`` and ``scan_capture`` modes, and the partitions' ``scan_capture``, as in earlier releases.
