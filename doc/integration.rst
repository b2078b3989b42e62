Inverse engine integration notes
================================

The inverse engine (``inverse_engine``) is a hard block in ASAP7 that inverts the precoder Gram matrices of one 100 MHz carrier. The beamforming chip places it twice, once per carrier, and the two instances share nothing but supplies, clocks and test control. Each instance holds four ``inverse_tile`` partitions, one ``seed_engine`` partition and 30 SRAM macros, with memory BIST and 32 scan chains. What is seen at the ports and registers is given in the interface specification, and the partition pins, the MBIST map and the scan chains in the generated files listed under "Generated tables".

Release 1.6 (run record "Reset timing at the ports") is release 1.5 with the top changed at the moment a reset pin falls. A start write that the master completes as a core reset arrives is aborted instead of lost, the handshake outputs fall with the raw reset pins on bounded paths, and in the scan modes the reset pins change only within 1 ns after the falling edge of ``scan_clk`` (section "Resets"). The ports, registers, cycle counts, outline, die areas and pin tables are release 1.5's, and so are the partitions' layouts. Figures that name release 1.6 come from its sign-off runs and, for the hand-off views, from the comparison of run record "Hand-off timing of release 1.6". The others, the currents among them, are release 1.5's, of the same partitions and of a top placed from the same floorplan. In the release 1.6 runs the workload power (106.21 mW), the IR drop at the top (0.86% workload, 0.98% MBIST, 0.49% scan shift) and the MBIST and shift power (122.24 and 60.20 mW) came out within 0.05 mW and 0.01% of release 1.5's.

Release 1.5 (run record "Release 1.5") is release 1.4, the speed grade of release 1.3 at a core clock of 1.2288 GHz (813.8 ps), with three changes. The partitions hold every net under the router's noise threshold of 113 ps at SS, as the top does (run record "Noise threshold inside the partitions"). The east output insertion limit is withdrawn. The MBIST clock watch also runs on netlists synthesized from the ``bist_enable`` mutant of the macro gates. It has the RTL, ports, registers, cycle counts, outline, die areas and pin tables of release 1.4, and every level is laid out again from ``rtl/`` and handed off from ``build/LEVEL``. The partitions' chain segments are those of release 1.4, but the top's flops stand in other positions, so the top's scan description and any test patterns of release 1.4 do not apply. The figures below come from the release 1.5 run (commit fd13c24) unless their source names another. The generated tables are refreshed by ``make pin-tables mbist-map scan-docs``.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - die
     - 392.256 x 196.020 um
     - ``build/inverse_engine/final.def``, release 1.5 run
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
   * - power of one engine, workload at 1.2288 GHz
     - 106.22 mW, of it 101.12 mW in the partitions (release 1.3 at 1.10592 GHz: 98.19 mW)
     - whole sign-off of the top, release 1.5 run (``runs/signoff.csv``)
   * - power of each partition, workload
     - tile 20.6 mW, seed 18.7 mW
     - whole sign-off of the partitions, release 1.5 run
   * - power of one engine, MBIST run
     - 122.2 mW, the highest of the measured runs, because MBIST clocks every macro in every cycle
     - ``make mbist-power``, release 1.5 run
   * - current of each rail, ``VDD`` and ``VSS``
     - about 152 mA per engine in the workload and 175 mA in MBIST, 349 mA for both engines in MBIST (estimate)
     - the power above at the nominal 0.7 V
   * - current per bump
     - about 4.8 mA in MBIST (estimate)
     - 174.6 mA over 36 bumps, evenly shared
   * - static IR drop at the top
     - 0.86% on ``VDD``, 0.75% on ``VSS`` in the workload, 0.95% and 0.98% in MBIST, against the 2% share of the top
     - whole sign-off of the top and ``make mbist-power``, release 1.5 run

The currents are estimates. They divide sign-off's power by the nominal supply and assume every bump carries an equal share, which the analysis did not report. The partitions draw their current through the top's M7 straps, which are sized over each partition from its current and joined to every M6 pin row by via arrays (``runs/top-ir.rst``). Each partition's own drop comes on top, within its 1% share.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 813.8 ps (1.2288 GHz)
     - datapath, partitions, scheduler, collector, MBIST
   * - ``apb_clk``
     - 10 ns
     - APB registers, asynchronous to ``core_clk``
   * - ``scan_clk``
     - 10 ns
     - every register while ``test_mode`` is 1

The engine was signed off with 27 ps of setup and 8 ps of hold uncertainty on every clock and 5% OCV derates, setup at SS and hold at SS and FF. The chip's constraints for the interface paths should use the same values.

Release 1.5, like release 1.4, is the speed grade for a chip clock of 1.2288 GHz, ten times the 122.88 MS/s sample rate. At the present clock of 1.10592 GHz (904.2 ps) release 1.3 is the part signed off. The release 1.5 layouts run at that clock too: the project's own flat timing of them with the period-derived bounds at 904.2 ps gives +110.7 ps of setup at SS and the same hold as at 813.8 ps (``make flat-timing-present VERIFY_STAGE=final``, run on the release 1.5 netlists in the clone of the release run after it), which is not a sign-off.

Clock insertion
~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the engine's registers, as sign-off times them, and not from the ``core_clk`` pin. The chip's clock plan must therefore balance its registers on the other side of each crossing against the engine's insertion, or take the difference out of its own half of the period. The table below gives what it must balance. Every figure comes from the release 1.5 run (commit fd13c24), read from the clock report of the final database (``make clock-report-inverse_engine``) in the functional mode, and a later release run replaces them here. The port register row comes from the report as changed after the release (commit d53b5d5), which counts the registers that sign-off's port register window counts, run on the release 1.5 layouts rebuilt in a clean clone of that commit (run record "Clock report after release 1.5"); the release run's report counted 185, with the same farthest register and figures.

.. list-table:: Clock arrival at the top's registers, release 1.5 run
   :header-rows: 1

   * - Registers
     - SS (ps)
     - FF (ps)
   * - every ``core_clk`` register (2,094), mean and range
     - 307.5 (301.5 to 324.2)
     - 204.0 (196.6 to 213.0)
   * - east output registers (87), range
     - 303.5 to 312.6
     - 199.7 to 212.8
   * - east output registers, offset from the mean
     - -3.9 to +5.2
     - -4.3 to +8.8
   * - latest east output register, late arrival (``u_collect.inv_data[28]``)
     - 335.9
     - 228.0
   * - every ``apb_clk`` register (121), mean and range
     - 127.2 (126.2 to 127.8)
     - 73.6 (72.2 to 74.3)
   * - ``core_clk`` port registers (181, the set of sign-off's port register window), farthest from the mean (``u_collect.inv_data[28]``)
     - 5.2
     - 8.8

Each arrival is taken midway between the early and the late arrival, except the latest one, and counts from the clock edge at the input of the ``BUFx2_ASAP7_75t_R`` that the constraints put before each input pin. That driver takes 10.3 ps at SS and 5.1 ps at FF to the pin. In the functional modes the constraints count every budget from the clock pin of one register near the mean arrival, which sign-off's timing puts 0.7 ps from its mean at SS and 2.4 ps at FF. Sign-off holds each port register within 40.7 ps of the mean, and the APB budgets count from the mean of ``apb_clk``. In the scan modes ``scan_clk`` reaches both domains through the clock muxes at the top.

The hand-off timing models carry the insertion in their arcs. A clock-to-output arc of ``inverse_engine_SS.lib`` or ``inverse_engine_FF.lib`` runs from the ``core_clk`` pin to the output pin and holds the register's insertion, its clock to output and the path to the pin, with the engine's 5% OCV, and the setup and hold arcs of the inputs hold the insertion in the same way. A chip that times the model with a propagated clock therefore gets the engine's insertion from the model and must not add it again. The table compares the late arc to ``inv_data[28]``, the output of the latest east register, with the same path in flat timing of the final database. Both were read with ``report_checks -format full_clock_expanded`` in the functional mode, the database with its SPEF and the model in a wrapper of one instance with a propagated clock, each with the constraints' driver and 10 fF load.

.. list-table:: ``core_clk`` pin to ``inv_data[28]``, late, release 1.5 run
   :header-rows: 1

   * - Part of the path
     - SS (ps)
     - FF (ps)
   * - insertion from the pin to ``u_collect.inv_data[28]`` (the latest arrival above less the driver's time)
     - 325.5
     - 222.9
   * - register clock to output (``SDFHx1_ASAP7_75t_L``)
     - 70.1
     - 35.8
   * - inverter, output buffer and wire to the pin
     - 96.1
     - 43.3
   * - sum in the timing report
     - 491.7
     - 302.1
   * - the model's clock-to-output arc
     - 493.8
     - 305.2

A chip capture register clocked at the engine's mean arrival has the 452 ps of the east budget for the wire and its setup, and the top's sign-off gave the east outputs +70.0 ps of slack against that budget at SS (``inv_valid``). A capture register clocked at the ideal edge, with no insertion, would have only 202.1 ps at SS on the same output (813.8 - 27 - 584.7 ps, the late arc of the SS model to ``inv_valid``).

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low. Each is asserted asynchronously and released through a two-stage synchronizer in its own domain. An APB reset also resets the core domain. Both clocks must run during a reset, and each reset must be held for at least 40 ns, which is four ``apb_clk`` periods and 49 ``core_clk`` periods at 1.2288 GHz. In the functional modes the constraints bound the path from each reset pin to the four reset synchronizers that it feeds by one core period (813.8 ps), and leave out its hold check. The pins also gate the handshake outputs directly: ``gram_ready`` and ``inv_valid`` fall within 451.8 and 361.8 ps of either pin's fall, and ``apb_pready`` within 5 ns (one core period and one APB period with the output delays counted). A neighbour that samples within its budget therefore counts no beat at an edge more than one core period after the fall, and a beat at an edge within that period may be counted by the source and is dropped by the engine, whose carrier is abandoned (interface specification, section "Clocks and resets"). In the release 1.6 sign-off these bounds held with +83.7 ps (``gram_ready``) and +57.6 ps (``inv_valid``, the top's worst setup path) at SS. In test mode the reset pins bypass the synchronizers and reset every register directly. The tester changes them only from the falling edge of ``scan_clk`` to 1 ns after it, and sign-off times them against that edge, setup and hold, in both scan modes. They reach no output port in test mode.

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
     - reset asynchronous, 813.8 ps bound (10 ns in the scan modes)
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
     - ``doc/scan/inverse_engine.txt``, ``make scan-docs`` on the release 1.5 sign-off netlists
   * - polarity
     - chains of 660 flops deliver ``scan_in`` unchanged, chains of 659 inverted
     - same
   * - ``scan_en`` timing
     - 21,278 SE pins reached from the port, the latest 1,250.4 ps after it at SS, worst setup slack +3,599.9 ps against half a ``scan_clk`` period
     - ``make scan-enable-timing VERIFY_STAGE=final``, release 1.5 run
   * - shift simulation
     - 2,092 bits through all 32 chains, no mismatch
     - ``make scan SCAN_STAGE=10_final``, release 1.5 run

A shift takes 660 ``scan_clk`` cycles, 6.6 us at 100 MHz. The lengths and ports are those of release 1.4, and the partitions' segments hold the same flops in the same order. The top was placed and stitched again, so nearly every position of its segments holds another flop, and patterns must be made from ``doc/scan/`` of this release. The chip can give each engine its own 32 chain ports, or join the chains of the two engines. A join must have a lockup latch on the chip, because the scan clock trees of the two instances are not balanced against each other. No ATPG pattern set and no fault coverage figure exist for the engine.

Memory BIST
~~~~~~~~~~~

MBIST runs in the functional mode with ``core_clk`` at speed, controlled over APB:

#. While STATUS.BUSY is 0, write CONTROL (0x004) with only bit 1 (MBIST_START) set.
#. Poll STATUS (0x008) until DONE (bit 1) is set. KIND (bit 3) reads 1 for an MBIST run.
#. Read MBIST_FAIL (STATUS bit 11) and MBIST_RESULT (0x010). Bit n of MBIST_RESULT is the macro with MBIST number n in ``doc/mbist_map.rst``, which also gives each macro's placement in the engine's coordinates.

A run took 2,726 or 2,727 core cycles at 1.2288 GHz from the start write to the result in the bench (about 2.2 us), in RTL and in the final netlists, and the specification allows 4,000. The controller's sequence is that of release 1.3, which took 2,720 cycles at 1.10592 GHz: the count includes the APB transfers and synchronizers, which take more core cycles at the faster clock. During the run ``gram_ready`` and ``inv_valid`` stay 0. The run overwrites every macro. Both engines can be tested at once over their own APB ports. Since release 1.3 an MBIST run draws more power than the functional workload (122.2 mW against 106.2 mW per engine at 1.2288 GHz), because the macro gates stop idle macros in the workload but stay open through MBIST. Its static drop stays within each level's limit (section "Power").

The final netlists of the release 1.5 run were simulated at 813.8 ps with ``make mbist-netlist-sim VERIFY_STAGE=final``: a clean run, and one run each with a stuck data bit in ``u_tile1.u_inverse_bank1``, ``u_tile2.u_product_bank``, ``u_seed.u_anchor_queue``, ``u_tile0.u_gram_bank0``, and in the nine ``*bank1`` macros of every partition at once. Each read of MBIST_RESULT named exactly the macros that the map gives. For chip-level simulation the SRAM models in ``rtl/models`` take a stuck bit by the plusargs ``+sram_fault``, ``+sram_fault_bit`` and ``+sram_fault_value`` (specification, section "Memories").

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

``make handoff-timing`` reads the views of every level as a chip would, one instance in a wrapper with the level's port budgets, and compares the slack of each port check with flat timing of the final netlists. No check may be more than 5 ps more optimistic than flat timing. The checks are those in the table below. Each one is compared at SS and at FF, setup at FF included, although sign-off judges setup at SS only.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Checks
   * - ``gram_*``, ``inv_*``, ``apb_p*`` (top), data ports (partitions)
     - ``func``
     - setup and hold against the port budgets
   * - ``bist_*`` (partitions)
     - ``mbist``
     - setup and hold against the port budgets
   * - ``scan_in*``, ``scan_out*``
     - ``scan_shift``
     - setup and hold against the port budgets
   * - ``scan_en``
     - ``scan_shift``, with its case analysis lifted
     - setup and hold against ``scan_clk``, budget 0 to 5 ns at the top and that of the hand-off SDC in a partition
   * - ``core_rst_n``, ``apb_rst_n`` (top)
     - ``func``
     - each bound of the constraints' ``set_max_delay``, to the registers and to each output that it reaches, setup only
   * - ``core_rst_n``, ``apb_rst_n`` (top)
     - ``scan_shift``
     - setup against the falling edge of ``scan_clk``, budget 0 to 1 ns; hold in flat timing only

Release 1.6's views, checked against its constraints and limits at 813.8 ps, are at most 2.9 ps more optimistic at the top (``apb_pwrite``, hold at SS), 0.9 ps in the tile and 1.8 ps in the seed engine (``scan_en``, setup at SS in both). Setup at FF is at most 0.4 ps more optimistic at the top and 1.2 ps in a partition, and ``scan_en`` at most 0.6 ps at the top. The arcs from the reset pins to ``gram_ready``, ``inv_valid`` and ``apb_pready`` are within 0.7 ps of flat timing, and the reset pins in ``scan_shift`` within 1.0 ps, all on the pessimistic side (run record "Hand-off timing of release 1.6"). Release 1.5's views were at most 1.9 ps more optimistic at the top (``scan_in[0]``, hold at SS). Release 1.3's views, checked against release 1.3's constraints and limits, were at most 2.2 ps more optimistic at the top and 0.9 ps in a partition.

The models hold no recovery or removal arc. The reset synchronizers' recovery checks and the test-mode reset bypass appear as setup arcs on the reset pins. There is no hold arc, since the models are written from the flow constraints, which leave out hold from both resets. In the scan modes sign-off times hold on the reset pins against the falling edge of ``scan_clk``, and flat timing gives +4,984.1 ps at FF in ``scan_shift``, a figure that a chip must take from here and not from the models. In ``func`` and ``mbist`` the constraints bound a reset by path delays with ``-ignore_clock_latency``. A model cannot carry that at a register, because its setup arcs include the clock insertion inside the engine. If a chip bounds a reset pin of the model in that way, the model reads too optimistic by the clock insertion at the registers that the reset reaches. On release 1.3's views, its check of ``apb_rst_n`` against ``scan_clk`` in ``scan_shift`` at SS then read +9,517.9 ps, where flat timing gave +9,111.1 ps (406.8 ps). Bound the reset pins with the clock latency counted, or subtract the model's latest insertion (``report_clock_latency -include_internal_latency``). The check compares the resets in this way. Flat timing counts the capture clock's arrival and the setup uncertainty at every register that the reset reaches. An output keeps the figure that sign-off gives it.

The models are written in one mode in which ``test_mode`` and ``scan_en`` are free, so in ``func`` they also hold the paths that the test-mode reset bypass opens. In ``func`` they therefore read the resets' bound at the registers 241.9 to 668.7 ps more pessimistic than flat timing, and the model leaves ``apb_rst_n`` +122.8 ps at SS there, against +529.0 ps in flat timing as sign-off times it. A reset's bound is judged on flat timing, and such a model figure is only listed. ``test_mode`` has no check in any mode. Every sign-off mode holds it by case analysis, and the flow gives it no delay, because it changes only while every clock is stopped (interface specification, section "Test-mode sequencing"). Its arcs in the models belong to no mode and must not be timed.

The SRAM macros take a 10% derate in flat timing and sign-off. The model writer carries the derate of a library cell into the check arcs, but it leaves every derate out of the delay arcs, and those arcs get the design-wide 5% only. In releases 1.3 to 1.6 no path of a partition port reaches a macro or leaves one, so the models are the same with or without the SRAM derate. The check lists every compared port whose worst path passes a macro, with the model's slack less the flat slack, and it found none at any level.

The check fails if a partition's hand-off SDC gives a clock another period than the limits do, since a partition's budgets are half a period. A hand-off is therefore checked with the constraints and limits it was made with.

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

- The east output insertion has no limit. The chip's clock plan must balance it (section "Clock insertion"), and no check of the engine can see the chip's side of the crossing.
- Hold margins are thin: +6.4 ps at the top (release 1.6), +8.3 ps in the tile and +8.7 ps in the seed at sign-off, and at FF +8.3 ps in the functional modes and +6.6 ps in the scan modes of flat timing (release 1.6 layouts).
- Crosstalk is not analysed. Every net of every level is held under the router's noise threshold of 113 ps at SS instead (``runs/partition-edges.rst``, ``runs/partition-noise-1.5.rst``), and the worst pins stand 2 to 5 ps under it.
- The SRAM macros have a typical Liberty only, read at every corner with a 10% derate. Every SS and FF figure on a path through a macro is an estimate.
- The currents above are estimates. Power comes from a zero-delay simulation, so glitches are not counted, and MBIST and scan shift power rest on the typical SRAM views. The MBIST power is averaged over the whole MBIST bench run, and the ``macro_mw`` estimates of the limits (36.8 mW) do not scale with the clock.
- Macro inputs still toggle while a bank is idle. The release 1.3 review put that under 0.4% of the saved clock energy, and it was not changed.
- The synchronizers into ``core_clk`` have about 90 ps less to resolve at 813.8 ps than at 904.2 ps. At SS and at the design's bounds on their data rates, their MTBF falls about 70 times, to 33 years for the start synchronizer (2.5e3 years at 904.2 ps) and 0.27 to 0.48 years for the reset synchronizers if the resets were released every 40 ns. A reset released now and then fails once in at least 2e14 releases (``make sync-mtbf``, specification, section "Synchronizer MTBF"). The first-stage cells are characterized with the routed wire as a lumped load, and at SS only. These figures were taken on the release 1.5 layouts. The top's layout of release 1.6 moves the west and east gate synchronizers, and ``make sync-mtbf`` was not run on it.
- The ``scan_en`` tree is timed by no sign-off mode, only by a run of its own against the tester's half period (``make scan-enable-timing``, scan chain notes, section "scan_en timing").
- The sequencing above is simulated without cell delays (design review DR-14), so the pulse of an AO22 whose select changes with both data inputs high is not seen.
- A mutant that removes only ``bist_enable`` from a macro gate's enable changes no port and no compared word, so it passes every bench run (design review, DR-30). The MBIST clock watch (``make mbist-clock-watch``) catches it at the macro clock pins, on the patched RTL (``make mbist-clock-watch-fault``) and on netlists synthesized from it (``make mbist-clock-watch-fault-netlist``, 0, 1 and 0 of 30 pins clean, while netlists synthesized from the plain RTL pass 30 of 30). No laid-out netlist of the mutant was built. A gate that never clocks its macro in MBIST fails the fault-free ``mbist`` run on the collars' ``bist_compare_known`` assertion in the four-state simulator, and a gate without its reset term fails the four-state reset simulation (DR-36, DR-37). The reset watch leaves out the first seven edges of a reset, and the MBIST watch the first three edges of a run.
- Two mutants that change a tile's lane gate enable survive the sign-off's mutant check (top 97, tile 98), since no port shows them. The RTL assertions on the lane gate and ``make lane-reset-faults`` catch both (``doc/verification.rst``).
- The INPUT_LATE checks run in the bench and the sign-off's gate simulation without delays. A pause only in the seed's copies, long enough to delay a Gram, is not tested. The ID register is unchanged, so software can't tell from it whether STATUS[12] exists.
- The sign-off's DRC deck samples windows, so another layout may hide markers in windows that were not drawn.
- Only orientation R0 was signed off.
- The timing models give each port the derated paths of flat timing, without the credit for a clock path shared with the reference register, so they read up to 39.5 ps pessimistic at the top's outputs. They are written in one mode, so in ``func`` they read the resets' bound at the registers 241.9 to 668.7 ps pessimistic, a reset pin bounded with ``-ignore_clock_latency`` reads too optimistic by the clock insertion, and they hold no hold check at the reset pins, which sign-off times in the scan modes. ``test_mode`` has no check in any mode. The SRAMs' 10% derate is in no delay arc, and in release 1.6 no port's path passes a macro (section "Hand-off views").
- A waiting start write's ``apb_pready`` falls at once when a reset pin falls, so it can change inside the last 5 ns of an access phase, which the north budget does not provide for. The engine ends in the state that the master took, whichever value it took, but a master that samples ``apb_pready`` as it falls must resolve it (design review, DR-48).
- The partitions start at 57.4% (tile) and 57.3% (seed) utilization, against 54%, inside the floorplan check's tolerance of 0.06 (DR-51).
