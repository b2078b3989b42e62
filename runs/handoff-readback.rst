Hand-off views read back
========================

Until now no tool had read the top's abstract and timing models. ``make handoff-timing`` reads them as a chip reads them, with one instance of ``inverse_engine`` in a wrapper whose ports carry the port budgets of the specification, and compares every port's slack with flat timing of the final netlists. The same work made the top's pin table in the integration notes a generated table and added ``apb_clk`` to the clock report.

The causes of the check's failure were traced and mended for release 1.2, and the check now covers the partitions' own models too (``runs/handoff-timing-1.2.rst``).

All runs below were made on the release 1.0 build (commit 21ba60c) from a clean export of commit 53a44ec, with ``THREADS=2``. The hand-off views are the 1.0 build's own: their stamp names the same ``final.def`` and ``final.gds`` hashes as the release run's layout, and they were copied before the build folder could change. The flat sessions read the sign-off netlists and parasitics of the release run (``SIGNOFF_DIR``) and the top's constraints as of 21ba60c (``FLAT_SDC``), since a later commit added a slew limit to that file::

    make handoff-timing SIGNOFF_DIR=<release build>/signoff HANDOFF_TIMING_FOLDER=<copy of its handoff/inverse_engine> \
        FLAT_SDC=<constraints/inverse_engine.sdc of 21ba60c> THREADS=2
    make handoff-timing-selftest (same variables)
    make pin-tables TABLES_COMPARE=yes and make tables-selftest, with build/LEVEL/final.def from the release build
    make clock-report-inverse_engine on copies of the release build's database, SPEF and partition views
    (tree of commit 47bc1d7, the database named with make -o so that no stage could start)

The check
---------

Each session reads one corner. The model session reads the kit's LEF and Liberty, the abstract and the top's SS or FF model, links the wrapper and sets the limits of ``signoff/inverse_engine.limits.toml``: the driver ``BUFx2_ASAP7_75t_R`` on every input, 10 fF on every output, 27 and 8 ps of uncertainty, and the budgets of each port group (``gram_*`` 362 ps, ``inv_*`` 452 ps, ``apb_p*``, ``scan_in`` and ``scan_out`` 5 ns, minimum 0). The flat session is the project's flat timing session, loaded whole, after which the same per-port figures are read. Both take each port's worst setup and hold slack through the port.

- Groups ``gram``, ``inv`` and ``apb`` are timed in ``func`` against ``core_clk`` and ``apb_clk``, the scan ports in ``scan_shift`` against ``scan_clk``. Setup is compared at SS, hold at SS and FF.
- The clocks of the model session are propagated. With ideal clocks both the router and OpenSTA take the model's earliest or latest tree path off each check (261 to 266 ps at capture and 315 ps at launch for ``core_clk`` at SS), which gave ``inv_data[5]`` a hold slack of -127.5 ps in a probe.
- The budgets count from the register that the flat constraints pick as nearest the mean arrival, at its early arrival for minimum delays and its late arrival for maximum ones. A virtual clock carries both (``core_clk`` at SS: 282.7 and 327.4 ps at ``u_collect.land_data[0]``). A first run with the mean arrival alone made the model up to 42 ps more optimistic than flat, and at least 16 ps at the setup of every west input, which was the reference and not the model.
- The abstract must load without a warning, be a block of the die's size and have every port of the netlist with its direction, and so must each Liberty file.

A port fails where the model's slack exceeds the flat slack by more than 5 ps, where either session gives it negative slack, or where one session times it and the other does not. A missing port, a session warning, an unparsed line and a port in no group fail the run. The clocks, the reset ports (bounded by a path delay, which the model leaves out) and ``scan_en`` and ``test_mode`` (held by case analysis in every sign-off mode) are listed and not compared.

Results on the 1.0 views
------------------------

The abstract loaded clean with 328 pins (326 signal pins, ``VDD`` and ``VSS``) and an outline of 392.256 x 196.020 um, equal to the die. Its pins and both models' pins equal the netlist's ports and directions. The check fails, on 90 port checks more than 5 ps optimistic:

.. list-table:: Model slack minus flat slack, ps (``make handoff-timing`` on the 1.0 views)
   :header-rows: 1

   * - Group
     - Setup SS
     - Hold SS
     - Hold FF
     - Checks over 5 ps
   * - ``gram`` (88)
     - -6.1 to +0.4
     - -10.2 to +4.8
     - -8.0 to +4.2
     - 0
   * - ``inv`` (86)
     - -1.4 to +5.8
     - -15.2 to -7.9
     - -13.2 to -9.9
     - 1
   * - ``apb`` (81, 28 untimed in both)
     - -10.8 to +8.4
     - +1.1 to +11.4
     - -1.2 to +5.4
     - 43
   * - ``scan`` (64)
     - -17.9 to +6.9
     - -14.7 to +14.2
     - -22.0 to +9.6
     - 46

No port misses its budget in either session. The worst model slacks are +185.8 ps setup and +24.7 ps hold at FF at the west inputs, against +191.8 and +20.7 ps flat. The largest optimism is at ``scan_in[29]`` (hold +172.0 ps by the model, +157.8 ps flat, at SS) and ``apb_prdata[2]`` (+191.6 against +180.2 ps).

Path reports show three causes:

- ``scan_in[29]`` reaches a scan flop in the seed. The top's model composes the seed's own hold arc, 207.6 ps at the pin, where the flat path needs 218.7 ps, so the partition view alone is 11 ps optimistic here.
- The model's early clock-to-output of ``apb_prdata[2]`` is 318.7 ps at the pin, against 296.6 ps flat, so hold at the APB outputs reads later data than flat timing does.
- Flat timing credits the common clock path between the reference register and the launching register at the outputs (28.4 ps for ``core_clk``, 11.2 ps for ``apb_clk`` at SS). The model session has no common path, which makes it pessimistic at every output and hides part of the error above.

The top's views are written from the flow's extraction with the partitions as their views, while flat timing reads sign-off's extraction and the partitions' netlists. The mean ``core_clk`` arrival at the top's registers is 300.1 ps in the first and 305.1 ps in the second, which likely explains the +4 to +6 ps at the west inputs' hold and the east outputs' setup. That was reasoned and not traced.

The FF model carries FF delays. Its ``core_clk`` tree paths at the smallest slew are 168 to 213 ps against 261 to 315 ps at SS, and its hold figures lie within -22.0 to +9.6 ps of flat timing at FF.

Top pin table
-------------

``scripts/pin_table.py`` now writes the table and the supply sentence of "Pins and layers" in ``doc/integration.rst`` between two comment markers, and checks that each top pin lies on one edge, on M7 or below, at a position of its own, that each port prefix keeps to one edge and layer, and that the supply pins are on M9. ``make tables`` and a release run (``SIGNOFF_RELEASE``) compare every pin table with the committed file, the partitions' included, and fail on a difference after writing it.

.. list-table:: Top pins from the 1.0 DEF
   :header-rows: 1

   * - Edge
     - Copied by hand
     - Generated (``make pin-tables TABLES_COMPARE=yes``)
   * - west, M4
     - 88 pins, y 89.676 to 106.380
     - the same
   * - east, M4
     - 86 pins, y 89.868 to 106.188
     - the same
   * - north, M5
     - 150 pins, x 4.620 to 90.444
     - the same
   * - south, M5
     - 2 pins, x 230.604 to 230.796
     - the same
   * - supply, M9
     - 70 and 71 stripes, 1.66 um wide, pitch 5.4 um
     - the same

The regenerated partition tables equal the committed ones, and a second run reported every file unchanged. The port column is now written from the names, in prefix order.

Insertion of ``apb_clk``
------------------------

The clock report of the top now gives ``apb_clk`` a line of its own, from the same arrivals and against the same skew limit as ``core_clk``. The ``core_clk`` lines are unchanged from the release record.

.. list-table:: ``make clock-report-inverse_engine`` on the 1.0 layout
   :header-rows: 1

   * - Corner
     - Registers
     - Insertion (ps)
     - Mean (ps)
     - Skew (ps), limit
   * - SS
     - 119
     - 128.1 to 130.2
     - 129.1
     - 2.1, 40
   * - FF
     - 119
     - 72.0 to 74.2
     - 73.7
     - 2.2, 25

Failures seen
-------------

- ``make handoff-timing-selftest``: the SS model without the ``gram_valid`` pin group stopped the model session of func/SS on the router's warning that the pin is missing from the Liberty cell (``tools/logs/handoff.txt``). Limits with the west input budget cut to 262 ps failed the setup of all 87 west inputs, the first ``gram_last: setup at SS is 97.0 ps more optimistic by the model (377.2 against 280.1 ps)``.
- A copy of a model session's result with one word added to the line of ``gram_valid`` failed with ``unparsed line in .../ports.txt``, and one without its last line with ``stops before its end``.
- ``make tables-selftest``: the top's DEF with ``gram_valid`` moved to x = 5 um failed with ``gram_valid does not lie on exactly one edge of the die``, and a copy of the integration notes with 87 west pins failed ``--compare`` with ``pin table: differs from the layout``.
- The clock report with the SS skew limit set to 2.0 ps in a copy of the settings failed ``apb_clk skew`` at 2.1 ps.

Not checked
-----------

- The check fails on the 1.0 views, and nothing was changed to make it pass. Until the views are mended or the rule is changed, a chip must not spend the model's slack beyond the budget at the APB and scan ports.
- ``make handoff-timing`` is not part of ``make signoff``.
- Only ``func`` and ``scan_shift`` were timed. ``mbist`` has the clocks and budgets of ``func``, and ``scan_capture`` was not run. Setup at FF, the reset ports, ``scan_en`` and ``test_mode`` were not compared.
- The model was read by the router alone. A probe in OpenSTA, with the model, propagated clocks and one reference, gave the same slack to 0.01 ps at four ports, and no more was compared.
- The early and late reference arrivals come from the flat session. A chip that counts from the integration notes' mean alone gets neither.
