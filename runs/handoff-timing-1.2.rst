Hand-off timing models, release 1.2
===================================

The integrator times the engine by the Liberty models in ``build/handoff/LEVEL/``. On the release 1.1 views ``make handoff-timing`` failed at 75 port checks of the top, 14.0 ps at most (``apb_pready``, setup at SS), and the release record left it open (``runs/handoff-readback.rst`` describes the check). Three causes lay in the way the models were written; they are mended in the hand-off flow, and the check is extended to the partitions' own models. The flow's views, which the top's synthesis and layout read, are written as before.

All runs below were made on a copy of the release 1.1 build (the release run at commit 0c8a893, ``runs/release-1.1.rst``), from a clean export of commit 1dd957b with ``build`` pointing at that copy and ``THREADS=3``::

    make handoff
    make handoff-timing
    make handoff-timing-selftest
    make handoff-timing HANDOFF_TIMING_OUT=build/handoff/timing_rel11 \
        HANDOFF_TIMING_FOLDER_LEVEL=<the 1.1 build's handoff/LEVEL>      (the 1.1 views, for each LEVEL)

The models named as probes below were written by hand with ``flow/handoff_views.tcl`` or its earlier form on other parasitics or views, and checked with ``make handoff-timing-inverse_engine HANDOFF_TIMING_FOLDER_inverse_engine=<probe>``. No make target repeats them.

Causes
------

**The router's extraction.** The top's models were timed on ``final.spef``, the router's own extraction, and the partitions handed over the flow's views, timed the same way. It has more wire capacitance than sign-off's extraction at every level (top 19.83 against 18.25 pF, tile 28.03 against 25.66 pF, seed 13.04 against 11.93 pF). Slower data makes the hold checks at the inputs shorter: at SS and zero slew the hold check of ``scan_in[23]`` against ``scan_clk`` was 84.7 ps in the 1.1 model and is 97.3 ps from sign-off's extraction, that of ``apb_paddr[5]`` against ``apb_clk`` -58.0 against -51.0 ps. The top's 1.1 model was therefore 13.6 ps optimistic at ``scan_in[23]`` and 6.7 ps at ``apb_paddr[5]``.

**Delay arcs without derates.** The model writer leaves the constraints' 5% OCV out of every delay arc and keeps it in the setup and hold checks. Written from sign-off's extraction, the top's late clock to output of ``apb_pready`` is 590.8 ps at zero slew and 0.31 fF, where the derated path of the same session arrives at 620.8 ps, 1.05 times as much. In the wrapper the model reaches the pin at 649.2 ps against 679.6 ps in flat timing, which in turn credits 12.1 ps of clock path shared with the reference register, so the model is 18.4 ps optimistic. The early arcs are late by the same 5%: ``apb_prdata[2]`` reaches its pin at 318.7 ps by the model at hold, 303.1 ps flat. At the top's outputs the missing derate was mostly about as large as the credit for the shared clock path, which the model cannot have (24.8 against 24.1 ps at ``inv_data[5]``, 15.5 against 17.6 ps at ``apb_prdata[2]``), and with sign-off's extraction that hid the error at every port but ``apb_pready``. The partitions' views have the same fault and less credit to hide it.

**The partitions under the top.** The top's 1.1 models were written on the flow's partition views, which carry the partitions' own share of the first cause. At ``scan_in[29]`` the top's hold check against ``scan_clk`` is 204.4 ps in the 1.1 model, 209.5 ps with the top from sign-off's extraction and 210.5 ps with the partitions' models from it too. The 11 ps that the 1.0 record found in the seed's own arc at ``scan_in[29]`` is not seen on 1.1: the seed's views are within -0.7 and +1.3 ps of flat timing at its scan inputs.

.. list-table:: Probes of the top's model (port checks over 5 ps, most optimistic)
   :header-rows: 1

   * - Model of the top
     - Over
     - Most optimistic
   * - 1.1: router's extraction, flow's partition views, nominal arcs
     - 75
     - +14.0 ps, ``apb_pready`` setup SS
   * - sign-off's extraction, flow's partition views, nominal arcs
     - 1
     - +18.4 ps, ``apb_pready`` setup SS
   * - router's extraction, flow's partition views, derated arcs
     - 36
     - +13.6 ps, ``scan_in[23]`` hold SS
   * - delivered: sign-off's extraction, partitions' nominal models, derated arcs
     - 0
     - +2.1 ps, ``scan_in[21]`` hold SS

Models of the partitions from sign-off's extraction with nominal arcs still failed at 211 (tile) and 218 (seed) port checks, up to 12.4 ps at ``scan_out[5]`` of the tile.

Fix
---

- ``flow/handoff_views.tcl`` writes each level's SS and FF models, a corner a session, from the level's final database and the hand-off SPEF, which equals sign-off's extraction. It records the design-wide derates while the constraints are read and scales the early delay arcs (the groups with an ``sdf_cond``, and the minimum tree paths) by 0.95 and the late ones by 1.05. It fails on a derate by clock, data or edge, on cell and net derates that differ, and on a model whose early and late delay arcs do not pair up.
- The unscaled model is kept as ``LEVEL_CORNER_nominal.lib``. The top's models are written on the partitions' nominal models, so that the top's derates are counted once.
- The partitions' hand-off models are no longer copies of the flow's views. Their abstracts still are, and ``flow/views.tcl`` is unchanged.
- A level's hand-off is made from ``HANDOFF_SOURCE_LEVEL``, a folder with ``final.odb``, ``final.def`` and ``final.gds``, by default ``build/LEVEL``.
- ``make handoff-timing`` runs ``handoff-timing-LEVEL`` for every level and fails at the end if any failed. A partition is compared with flat timing of its own netlist and parasitics, with the budgets, driver and load of its hand-off SDC of each mode: ``bist_*`` in ``mbist``, ``scan_in`` and ``scan_out`` in ``scan_shift``, and every other port but ``core_clk``, ``scan_en`` and ``bist_enable`` in ``func``.

After ``make handoff`` every file of ``build/LEVEL/`` was byte-equal to the release build's, and no layout stage ran, so the final DEF and GDS and the flow's views are those of 1.1. Of the hand-off files the GDS, abstracts, netlists and SDC are equal to the 1.1 hand-off, the SPEF files differ in their date line only, and the Liberty files are new.

Results
-------

.. list-table:: Model slack minus flat slack (``make handoff-timing``)
   :header-rows: 1

   * - Level
     - 1.1 views: checks over 5 ps
     - 1.1 views: most optimistic
     - 1.2 views: checks over 5 ps
     - 1.2 views: most optimistic
     - 1.2 views: most pessimistic
   * - ``inverse_engine``
     - 75
     - +14.0 ps, ``apb_pready`` setup SS
     - 0
     - +2.1 ps, ``scan_in[21]`` hold SS
     - -36.2 ps, ``gram_ready`` setup SS
   * - ``inverse_tile``
     - 223
     - +15.0 ps, ``inv_out_data[17]`` hold SS
     - 0
     - +0.3 ps, ``gram_in_data[16]`` hold SS
     - -9.7 ps, ``scan_out[5]`` setup SS
   * - ``seed_engine``
     - 192
     - +16.6 ps, ``bist_fail[1]`` hold SS
     - 0
     - +1.4 ps, ``bist_address[1]`` setup SS
     - -13.3 ps, ``anchor_out_index[0]`` hold FF

Every port over 5 ps in the partitions' 1.1 views is an output (101 of the tile's, 97 of the seed's). With the 1.2 views no port misses its budget in either session. Their pessimism is at the outputs and is about the credit that flat timing gives for the clock path shared by the launching register and the reference register, which a black-box model cannot carry: at ``inv_data[5]`` the model is 25.6 ps pessimistic at setup and 24.1 ps at hold, and the credit is 24.1 ps; at ``apb_prdata[2]`` 18.4 and 16.9 ps against 17.6 ps. The inputs lie within -1.1 and +2.1 ps of flat timing at every level, the outputs within -36.2 and -3.0 ps. From the top's summary::

    group  check  corner  ports  untimed  model worst  flat worst                  most optimistic                 most pessimistic  over
    inv    setup  SS         86        0        145.9       171.6               -25.4 inv_data[12]               -25.8 inv_data[16]     0
    apb    setup  SS         81       28       4410.7      4423.8                  +0.7 apb_pwrite              -18.4 apb_prdata[0]     0
    scan   hold   SS         64        0        118.0       152.8                 +2.1 scan_in[21]               -34.8 scan_out[15]     0
    HANDOFF-TIMING PASS

Failures seen
-------------

- The 1.1 views fail as listed above (75, 223 and 192 problems).
- ``make handoff-timing-selftest``: a copy of the top's SS model whose setup checks of ``gram_data[0]`` were made 10 ps shorter (``scripts/handoff_fault.py``) failed with exactly one problem, ``gram_data[0]: setup at SS is 10.3 ps more optimistic by the model (273.4 against 263.0 ps)``, and the same on the tile's ``gram_in_data[0]`` with ``10.2 ps ... (278.5 against 268.3 ps)``. The earlier cases still fail: the model without ``gram_valid`` stops the model session of func/SS, and the west budget cut to 262 ps fails ``gram_last`` by 100.3 ps.
- By hand, a copy of the seed's hand-off without its ``mbist`` SDC failed with ``hand-off timing: missing files: .../seed_engine_mbist.sdc``.

Not checked
-----------

- The metal-only ECO of the top does not exist yet, so neither the models nor the check have run on it. With its layout in ``build/eco`` and its sign-off run in ``build/signoff/inverse_engine_eco``, the commands are ``make handoff HANDOFF_SOURCE_inverse_engine=build/eco`` and ``make handoff-timing HANDOFF_TIMING_SIGNOFF_inverse_engine=build/signoff/inverse_engine_eco``. Flat timing then reads ``constraints/inverse_engine.sdc`` alone (``FLAT_SDC``), which is right while ``constraints/inverse_engine_eco.sdc`` holds no command.
- Derates on single cells are not carried into the models. A port path through an SRAM gets 5% on the macro's delay where flat timing gives it 10%. Which ports have such a path was not traced, and none of them is over 5 ps.
- Setup at FF, the ``scan_capture`` mode and the top's ``mbist`` mode were not compared, nor the top's reset ports, ``scan_en`` and ``test_mode``, or the partitions' ``scan_en`` and ``bist_enable``.
- The models were read by the router alone. That a chip can exempt the engine's cell from its own derates with ``set_timing_derate`` on the library cell, as the integration notes say, was not tried in a chip session.
- The probes of the table above and the path figures in "Causes" were made by hand and are not repeated by a make target.
