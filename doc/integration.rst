Inverse engine integration notes
================================

The inverse engine (``inverse_engine``) is a hard block in ASAP7 that inverts the precoder Gram matrices of one 100 MHz carrier. The beamforming chip places it twice, once per carrier, and the two instances share nothing but supplies, clocks and test control. Each instance holds four ``inverse_tile`` partitions, one ``seed_engine`` partition and 30 SRAM macros, with memory BIST and 32 scan chains. What is seen at the ports and registers is given in the interface specification, and the partition pins, the MBIST map and the scan chains in the generated files listed under "Generated tables".

Release 1.3 (commit 0ff90dc, ``runs/release-1.3.rst``) lays out every level again from ``rtl/``, the top with STATUS[12] INPUT_LATE in its RTL, and hands each level off from ``build/LEVEL``. Its pins, outline and pin tables are those of release 1.2. The power figures below come from its release run. Other figures that depend on the layout name their run, most of them the release 1.2 run at commit 5f06009 (``runs/release-1.2.rst``), and are to be refreshed from the release 1.3 run. The generated tables are refreshed by ``make pin-tables mbist-map scan-docs``.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - die
     - 392.256 x 196.020 um
     - ``build/eco/final.def``, 5f06009
   * - core inset from the die edge
     - 4.32 um on every side
     - ``flow/settings.tcl`` (``top_core_margin``)
   * - partitions
     - tiles 0 and 1 north of the spine, tiles 2 and 3 south of it mirrored about x, seed south-west
     - ``doc/pins/inverse_tile.rst``, ``doc/pins/seed_engine.rst``

Data flows from west to east. Gram matrices enter on the west edge, inverses leave on the east edge, APB and test ports are on the north edge, and ``core_clk`` and ``core_rst_n`` enter from the south. The block was signed off in orientation R0 only. A mirrored or rotated placement swaps the pin edges in the table below and has not been checked by any run.

Pins and layers
---------------

.. begin generated top pins: scripts/pin_table.py (make pin-tables) writes the table and the paragraph below
   from build/inverse_engine/final.def. Do not edit them.

.. list-table:: Signal pins of ``inverse_engine`` (``build/inverse_engine/final.def``)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span along the edge (um)
   * - west
     - M4
     - ``gram_*``
     - 88
     - y 89.676 to 106.380
   * - east
     - M4
     - ``inv_*``
     - 86
     - y 89.868 to 106.188
   * - north
     - M5
     - ``apb_*`` (``apb_clk`` and ``apb_rst_n`` included), ``scan_*`` (``scan_clk`` included), ``test_mode``
     - 150
     - x 4.620 to 90.444
   * - south
     - M5
     - ``core_clk``, ``core_rst_n``
     - 2
     - x 230.604 to 230.796

The supply pins ``VDD`` and ``VSS`` are on M9, 70 stripes of ``VDD`` and 71 of ``VSS``, each 1.66 um wide at a pitch of 5.4 um for its net.

.. end generated top pins

The west and east pins sit level with the spine, so a chip bus to the neighbouring blocks should arrive at those heights.

The engine routes signals on M2 to M7 and carries its power mesh on M8 and M9. The chip may not route signals over the block on any layer. Over the block it may only continue its power mesh on M8 and M9, on top of the engine's own straps and net for net. M7 belongs to the engine's top level, for signals and for the straps that feed the partitions.

Power
-----

The chip connects to the engine's M9 straps. For the static IR analysis of sign-off the engine was fed at bump points on M9, which ``flow/bump_sources.py`` writes into ``signoff/inverse_engine.toml``: the bumps of each rail stand 43.2 um apart on every second strap of their net, and the rows of the two rails are half a pitch apart. That gives 36 bumps a rail in 9 columns and 4 rows. The chip's bumps or mesh must feed the M9 straps at least this densely, because the measured drop below already assumes these feed points.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - power of one engine, workload
     - 98.19 mW, of it 93.64 mW in the partitions (release 1.2: 175.92 mW)
     - whole sign-off of the top, 0ff90dc (``runs/release-1.3.rst``, ``runs/signoff.csv``)
   * - power of each partition, workload
     - tile 19.0 mW, seed 17.6 mW
     - whole sign-off of the partitions, 0ff90dc
   * - power of one engine, MBIST run
     - 113.3 mW, the highest of the measured runs, because MBIST clocks every macro in every cycle
     - ``make mbist-power``, 0ff90dc
   * - current of each rail, ``VDD`` and ``VSS``
     - about 140 mA per engine in the workload and 162 mA in MBIST, 324 mA for both engines in MBIST (estimate)
     - the power above at the nominal 0.7 V
   * - current per bump
     - about 4.5 mA in MBIST (estimate)
     - 162 mA over 36 bumps, evenly shared
   * - static IR drop at the top
     - 0.79% on ``VDD``, 0.71% on ``VSS`` in the workload, 0.88% and 0.91% in MBIST, against the 2% share of the top
     - whole sign-off of the top and ``make mbist-power``, 0ff90dc

The currents are estimates. They divide sign-off's power by the nominal supply and assume every bump carries an equal share, which the analysis did not report. The partitions draw their current through the top's M7 straps, which are sized over each partition from its current and joined to every M6 pin row by via arrays (``runs/top-ir.rst``). Each partition's own drop comes on top, within its 1% share.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 904.2 ps (1.10592 GHz)
     - datapath, partitions, scheduler, collector, MBIST
   * - ``apb_clk``
     - 10 ns
     - APB registers, asynchronous to ``core_clk``
   * - ``scan_clk``
     - 10 ns
     - every register while ``test_mode`` is 1

The engine was signed off with 27 ps of setup and 8 ps of hold uncertainty on every clock and 5% OCV derates, setup at SS and hold at SS and FF. The chip's constraints for the interface paths should use the same values.

The port budgets below count from the mean clock arrival at the engine's registers, not from the clock pin. The insertion from the ``core_clk`` pin is therefore part of the interface, and the chip must balance the registers on its side of each crossing against it or take the difference out of its own half.

.. list-table:: Insertion of ``core_clk`` at SS in the functional mode
   :header-rows: 1

   * - Registers
     - Insertion
     - Source
   * - every register of the top level (2,093)
     - 306.8 to 316.5 ps, mean 310.8 ps
     - ``make clock-report-inverse_engine`` on the frozen top's layout of 5f06009 (``build/inverse_engine/clock_report_SS.txt``); the ECO adds two ``apb_clk`` sinks and one ``core_clk`` sink and moves no buffer
   * - port registers of the top level (185)
     - within 2.4 ps of that mean
     - same report
   * - east output registers (87)
     - at most 336.3 ps, limit 345 ps
     - same report

The range over the registers is midway between early and late arrival, and the east figure is the latest arrival. The 119 registers of ``apb_clk`` at the top have an insertion of 124.5 to 126.5 ps at SS (mean 125.6 ps) and 72.0 to 74.6 ps at FF (mean 73.7 ps), from the same report on the same layout, and the APB budgets count from that mean. In the scan modes ``scan_clk`` reaches both domains through the clock muxes at the top.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low. Each is asserted asynchronously and released through a two-stage synchronizer in its own domain. An APB reset also resets the core domain. Both clocks must run during a reset, and each reset must be held for at least 40 ns, which is four ``apb_clk`` periods and 44 ``core_clk`` periods. In the functional modes the constraints bound the path from each reset pin to the four reset synchronizers that it feeds by one core period (904.2 ps), and leave out its hold check. In test mode the reset pins bypass the synchronizers and reset every register directly, so the tester drives them, and the bound is one ``scan_clk`` period (10 ns).

For chip-level simulation, note that the assertions in the engine's RTL are armed only after sixteen reset cycles in a row. An engine whose first reset is shorter runs unchecked until its next reset.

Port budgets
------------

Each input is driven by ``BUFx2_ASAP7_75t_R`` and each output is loaded with 10 fF in the engine's constraints. Minimum delays are 0. The chip's side of each crossing must fit the delay outside the engine.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Delay outside the engine (max)
     - Clock
   * - west
     - ``gram_*`` inputs
     - 362 ps
     - ``core_clk``
   * - west
     - ``gram_ready``
     - 362 ps
     - ``core_clk``
   * - east
     - ``inv_*``
     - 452 ps
     - ``core_clk``
   * - north
     - APB ports
     - 5 ns
     - ``apb_clk``
   * - north
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 5 ns
     - ``scan_clk``
   * - south
     - ``core_clk``, ``core_rst_n``
     - reset asynchronous, 904.2 ps bound (10 ns in the scan modes)
     - none

A west input must reach its pin 362 ps after the mean clock arrival at the engine's registers at the latest, which leaves the chip about 240 ps of wire after a launch register's clock to output of about 120 ps (the estimate of the specification, section "Partition budgets"). An east output gives the chip 452 ps, less its capture register's setup, from the engine's pin to that register. In the scan modes every port is timed against ``scan_clk`` with the same delays.

Test
----

``test_mode`` at 1 hands both domains to ``scan_clk`` and bypasses the reset synchronizers. It must be 0 in functional use and during MBIST. It changes only with ``core_clk``, ``apb_clk`` and ``scan_clk`` stopped low, and both resets are asserted before it returns to 0 and held for their minimum length once the clocks run again, since the clock muxes and reset bypasses are AO22 cells that can pulse while their select changes. ``scan_en`` changes only with ``scan_clk`` low, at least 5 ns before the next rising edge, which is the budget of its tree (interface specification, section "Test-mode sequencing").

Scan
~~~~

The engine has 32 chains from ``scan_in[31:0]`` to ``scan_out[31:0]``, with one ``scan_en``. Every chain starts with a segment of a partition and ends in the top level. A lockup latch stands at each partition exit, and one more where a chain changes from the APB domain's flops to the core's, 33 in all.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - chain length
     - 659 to 660 flops
     - ``doc/scan/inverse_engine.txt``, ``make scan-docs`` on the 5f06009 sign-off netlists; ``make eco-scan`` of that commit traced the same chains on the ECO'd top
   * - polarity
     - chains of 660 flops deliver ``scan_in`` unchanged, chains of 659 inverted
     - same
   * - ``scan_en`` tree
     - 144 buffers and inverters, 14 deep, at most 30 loads a net
     - same
   * - shift simulation
     - 2,095 bits through all 32 chains, no mismatch
     - same run

A shift takes 660 ``scan_clk`` cycles, 6.6 us at 100 MHz. The chip can give each engine its own 32 chain ports, or join the chains of the two engines. A join must have a lockup latch on the chip, because the scan clock trees of the two instances are not balanced against each other. No ATPG pattern set and no fault coverage figure exist for the engine.

Memory BIST
~~~~~~~~~~~

MBIST runs in the functional mode with ``core_clk`` at speed, controlled over APB:

#. While STATUS.BUSY is 0, write CONTROL (0x004) with only bit 1 (MBIST_START) set.
#. Poll STATUS (0x008) until DONE (bit 1) is set. KIND (bit 3) reads 1 for an MBIST run.
#. Read MBIST_FAIL (STATUS bit 11) and MBIST_RESULT (0x010). Bit n of MBIST_RESULT is the macro with MBIST number n in ``doc/mbist_map.rst``, which also gives each macro's placement in the engine's coordinates.

A run took 2,720 core cycles from the start write to the result in the bench (about 2.5 us), in RTL and in the final netlists, and the specification allows 4,000. During the run ``gram_ready`` and ``inv_valid`` stay 0. The run overwrites every macro. Both engines can be tested at once over their own APB ports. Since release 1.3 an MBIST run draws more power than the functional workload (113.3 mW against 98.2 mW per engine), because the macro gates stop idle macros in the workload but stay open through MBIST. Its static drop stays within each level's limit (``runs/power-recovery-1.3.rst``).

The final netlists of 5f06009 (the frozen top's, and with that commit's ``make eco-mbist-sim`` the ECO'd top's) were simulated with ``make mbist-netlist-sim VERIFY_STAGE=final``: a clean run, and one run each with a stuck data bit in ``u_tile1.u_inverse_bank1``, ``u_tile2.u_product_bank``, ``u_seed.u_anchor_queue``, ``u_tile0.u_gram_bank0``, and in the nine ``*bank1`` macros of every partition at once. Each read of MBIST_RESULT named exactly the macros that the map gives. For chip-level simulation the SRAM models in ``rtl/models`` take a stuck bit by the plusargs ``+sram_fault``, ``+sram_fault_bit`` and ``+sram_fault_value`` (specification, section "Memories").

Hand-off views
--------------

``make handoff`` builds the views of each level into ``build/handoff/LEVEL/``. The chip integrates ``inverse_engine``. The partitions' views are needed only to time the engine flat.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the layout, with the partitions merged in
   * - abstract LEF
     - outline, pins and blockages for the chip's placement and routing
   * - Liberty at SS and FF
     - timing of the block's ports for setup and hold, with the sign-off's derates in the delay arcs
   * - final netlist
     - the netlist of the last whole sign-off, partitions as instances of their own modules
   * - SPEF
     - parasitics at SS, TT and FF
   * - SDC
     - one set each for the modes ``func``, ``mbist``, ``scan_shift`` and ``scan_capture``

The Liberty views are the quicker way to time the interface. They are written from the sign-off's extraction, and their clock to output and input to output arcs already carry the engine's 5% OCV (early arcs at 0.95, late ones at 1.05 of the nominal delay). A chip that derates its own cells must leave the engine's cell out, for example with ``set_timing_derate -early 1.0`` and ``-late 1.0`` on its library cell, or the engine's paths are derated twice.

``make handoff-timing`` reads the views of every level as a chip would, one instance in a wrapper with the level's port budgets, and compares each port's setup slack at SS and hold slack at SS and FF with flat timing of the final netlists. No port check may be more than 5 ps more optimistic than flat timing. On the release 1.3 layouts the views are at most 2.2 ps more optimistic at the top (``scan_in[20]``, hold at SS) and 0.9 ps in a partition (release run at 0ff90dc). On the release 1.1 layouts they were at most 2.1 ps more optimistic at the top and 1.4 ps in a partition, and up to 36.2 ps more pessimistic at the top's outputs, where flat timing credits the clock path that the output register shares with the reference register (``runs/handoff-timing-1.2.rst``). Only the ``func``, ``mbist`` (partitions) and ``scan_shift`` modes are compared, not setup at FF, and at the top neither the reset ports nor ``scan_en`` and ``test_mode``.

For a flat timing of the engine inside the chip, the netlists and SPEF of all three levels must be read together, the top's with the partitions' under their instances.

Spare cells
-----------

Every level carries groups of spare cells for a functional change after tape-out that leaves the base layers as they are. ``doc/spare_map.rst`` gives each group's place and the cells in it. A group holds sixteen cells of the functions that synthesis uses most (inverters, a buffer, NAND2, NOR2, AND2, OR2, XOR2, AO21, OA21, AO22, AO32, AOI22, a full adder), one scan flop (SDFHx1) and one flop with asynchronous set and reset (DFFASRHQNx1), and its own TIELO and TIEHI cells. Every input is tied, every output is open, and the combinational cells are kept through every repair of the flow.

The groups stand beside the control logic where a late change is likeliest, and a grid covers the rest:

- ``inverse_tile``: the sequencer (slot and timer registers) and the renormalize control.
- ``seed_engine``: the sequencer and the reciprocal unit.
- ``inverse_engine``: the schedule, the collector, the APB registers and the MBIST controller.

No logic cell lies further from a group than 35 um in a partition and 110 um at the top. About 1% of each level's cells are spares.

A metal-only change follows these steps, as the release 1.2 ECO did (``runs/eco-input-late.rst``; its patch, scripts and make targets are kept at commit 5f06009):

#. Make the change in the RTL as a patch on a copy of the sources and synthesize the patched copy. The registers keep their names, so the changed cones can be found by comparing the new netlist with the final one.
#. Find the nets of the final netlist that the changed cones need by their function, and pick spare cells from the nearest groups, taking each input from the copy of a signal whose driver stands nearest the group. A long connection from a weak driver breaks the top's 113 ps edge limit: give it a spare buffer or route it at double width and spacing.
#. Disconnect the chosen inputs from their tie nets and connect them, and the outputs, to the design's nets in the database. A spare flop's clock pin is joined to the nearest leaf net of the clock tree of its domain.
#. Route only the changed nets again, check that no cell moved and only metal and via layers differ from the released layout, and run the sign-off again with the released database as the frozen start.

Release 1.2 added STATUS[12] INPUT_LATE in this way on 14 spares of the top's groups ``spare_3`` (beside the MBIST controller and the scheduler) and ``spare_2`` (the APB registers). Its three flops joined the leaf nets of ``core_clk`` and ``apb_clk`` and stand on no scan chain of that top: their SE and SI pins stay tied low, so scan neither loads nor observes them. The 32 chains and their length are those of 1.1. From release 1.3 on, INPUT_LATE is in the RTL and the top is laid out from it, so that top uses no spare.

The unused spare flops stand on no scan chain and on no clock, so they hold an unknown value. No check reads them. The scan chain trace lists them apart.

Generated tables
----------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Target
   * - ``doc/pins/inverse_tile.rst``, ``doc/pins/seed_engine.rst``
     - every partition pin with its edge, layer, position and budget, and the partitions' placements in the top
     - ``make pin-tables``
   * - ``doc/mbist_map.rst``
     - the 30 macros by MBIST number, with instance path, level, placement in the top and bit of MBIST_RESULT
     - ``make mbist-map``
   * - ``doc/scan/*.txt``
     - every chain of every level, flop by flop
     - ``make scan-docs``
   * - ``doc/spare_map.rst``
     - every spare cell group by level, with its place and purpose, the farthest logic cell from a group, and, in a level that a metal-only change has touched, the spares that the change uses
     - ``make spare-map``

Each script fails when the layout disagrees with the specification: a partition pin without a budget or off its port edge, a port edge that does not face the spine, an MBIST number that differs between the RTL and the specification, a macro without a number, and a chain out of balance or one that does not shift. ``make tables-selftest`` shows the first two scripts failing on bad copies of their inputs.

Not checked
-----------

- The SRAM macros have a typical Liberty only, read at every corner with a 10% derate. Every SS and FF figure on a path through a macro is an estimate.
- The ``scan_en`` tree is timed by no sign-off mode, only by a run of its own against the tester's half period (``make scan-enable-timing``, scan chain notes, section "scan_en timing").
- The sequencing above is simulated without cell delays (design review DR-14), so the pulse of an AO22 whose select changes with both data inputs high is not seen.
- Two mutants that change a tile's lane gate enable survive the sign-off's mutant check, since no port shows them. The RTL assertions on the lane gate and ``make lane-reset-faults`` catch both (``doc/verification.rst``).
- The currents above are estimates. MBIST and scan shift power rest on the typical SRAM views and on zero-delay activity, so glitches are not counted.
- Crosstalk is not analysed. The top's nets are held under the router's noise threshold of 113 ps at SS instead (``runs/partition-edges.rst``).
- Only orientation R0 was signed off.
- The timing models give each port the derated paths of flat timing, without the credit for a clock path shared with the reference register, so they read up to 36.2 ps pessimistic at the top's outputs. Derates on single cells, such as the SRAMs' 10%, are not carried into the models (section "Hand-off views").
