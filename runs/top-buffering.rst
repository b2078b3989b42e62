Buffers at the top
==================

The top was placed with 11,405 cells against 5,985 from synthesis, and 5,403 of them were buffers. Every buffer of ``build/inverse_engine/10_final.odb`` was traced back to the stage that added it and to the registers, ports and partition pins that it serves. The largest share came from the repair on global routes in the route stage, which added 2,614 buffers on nets that break no limit.

Cause
-----

Before that repair the design met every limit. On the global routes of ``7_cts`` there were no slew, capacitance or fanout violations, setup had +56 ps at SS and hold +3.7 ps at FF. The router's ``repair_design`` buffered anyway, because on a design with hardened blocks it also sharpens the edges of long nets for noise, and it counts every long net in the spine as a net into or over a block. Its log counted 2,683 nets into or over blocks that need sharper edges, and 2,614 buffers inserted in 2,572 nets (the lines are quoted in ``tools/logs/router.txt``).

None of these nets runs over a partition. The partitions' abstracts block M1 to M6 over their whole outline, and in the global routes of that stage only 2 of the 2,414 buffered nets had a guide over a partition (on M7). In the detailed routes no signal wire crosses a partition. What the buffered nets share is length: every net with a half perimeter over 60 um got a buffer, and most nets between 20 and 60 um did. The buffers cost setup (+56 ps before the repair, -23 ps after it), so the setup repair that followed had to win the time back.

The buffers that the repair added by function, counted on the net that each serves:

.. list-table:: Route-stage buffers of the earlier layout, by the nets they serve
   :header-rows: 1

   * - Nets
     - Buffers
     - Nets buffered
   * - collector pipeline, landing registers to the east port
     - 612
     - 595
   * - spine column 1 stage to tiles 1 and 3
     - 498
     - 440
   * - scan (``scan_en`` tree, ``scan_in`` to the tiles, chain ends to ``scan_out``)
     - 334
     - 328
   * - spine column 0 stage to tiles 0 and 2 and to column 1
     - 305
     - 251
   * - distribution and schedule logic
     - 220
     - 220
   * - distribution and schedule to column 0 and to the seed
     - 160
     - 149
   * - MBIST (``bist_`` broadcast and fail returns)
     - 149
     - 146
   * - APB registers and ``apb_prdata``
     - 132
     - 132
   * - seed anchor outputs to the schedule
     - 78
     - 77
   * - other logic, reset
     - 121
     - 116
   * - total
     - 2,609
     - 2,454

Five buffers of the 2,614 were removed again by the setup repair. The rest of the top's buffers, by stage:

- Placement (+1,930). Timing-driven global placement added 1,536 buffers, ``buffer_ports`` 258 (105 inputs, 153 outputs), and the placement repair 168, of which 26 nets were again counted as needing sharper edges.
- Clock tree (+191). 139 clock buffers, and 420 hold buffers, of which 368 stand behind the west ``gram_*`` input ports, whose minimum delay of 0 meets registers about 300 ps down the tree. The repair took 338 of the placement's buffers out again.
- Route (+630). Hold buffers: 336 between the tiles' ``inv_out_*`` pins and the collector's landing registers, 213 behind the ``gram_*`` ports, the rest on scan links. Only 16 ends missed the 5 ps hold margin, and the repair also pads ends that meet it narrowly.
- ECO (+11). Hold in the scan capture mode.

Fix
---

``flow/route.tcl`` now runs ``repair_design`` on global routes only when a slew, capacitance or fanout limit is missed there, as the ECO stage does already. Setup and hold repair run as before, and the ECO stage still repairs any limit that the extracted layout misses. At the top no limit is missed on the global routes, so the repair is skipped::

    limits missed on global routes: 0

In the partitions the route-stage ``repair_design`` inserted no buffer in the last runs, so they are expected to come out the same. They were not laid out again.

Result
------

Both columns were run with ``make THREADS=4`` on the top alone (``-o`` on the partitions' views and GDS), from the same ``7_cts``. The stages started at ``8_route``, and no partition stage ran. The first column is the committed ``flow/route.tcl``, run again, which gave the sign-off layout's figures exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells from synthesis
     - 5,985
     - 5,985
   * - cells placed at ``10_final``
     - 11,405
     - 8,771
   * - buffers at ``10_final``
     - 5,403
     - 2,769
   * - buffers added at placement, clock tree
     - 1,930, 191
     - 1,930, 191
   * - cells added at route
     - 3,239 (2,609 repair, 630 hold)
     - 603 (hold)
   * - cells added at ECO
     - 11
     - 13
   * - cell area (um2)
     - 1,586.1
     - 1,376.8
   * - setup at SS, hold at FF (ps, flow mode)
     - +107.7, +3.8
     - +142.9, +3.8
   * - routing violations, gcells over adjusted capacity
     - 0, 1
     - 0, 0
   * - power of the top's cells at TT (mW)
     - 4.813
     - 4.741

Power is the sign-off power check on the routed top (``signoff run signoff/inverse_engine.toml -j 4 --only power``, into ``build/so-power-before`` and ``build/so-power``). In a run of this check alone the partitions count for nothing (``macro_power_mw`` is 0), so the figure is the top's own cells, on the same workload and at the same corner.

Open items
----------

- Without the edge repair the router warns at 474 partition input pins, the worst of them at 151 ps against its 113 ps noise threshold (``u_tile0/gram_in_data[23]``; the warning's form is quoted in ``tools/logs/router.txt``). The views allow 320 ps at these pins, and the ECO found no slew miss on the extracted layout. Crosstalk is not checked by sign-off, so this stays unverified. If it has to be cured, a buffer at the spine register's output on the long spine nets does it with far fewer cells than the blanket repair.
- The hold repair on global routes still adds 603 buffers for 17 ends that miss the 5 ps margin, mostly at the collector's landing registers and behind the ``gram_*`` ports. A repair of the missing ends alone, as the ECO stage does, should take a few dozen.
- The column 1 spine stage (``u_spine_column1``) was placed beside tile column 0, a median 134 um from the tile 1 and 3 pins it drives. The section below holds both spine stages beside their tile columns.
- The partitions were not laid out again with the new ``flow/route.tcl``, and no other sign-off check was run on the new top.

Spine stages
------------

The two spine stages (``top_spine_stage``) each feed one tile column, and the collector lands the tiles' outputs at the east end. The runs measured where their registers stand against the pins they read and drive, by tracing each register's input and output through buffers and inverters to the next register, partition pin or port. The top's synthesis had rerun on the current RTL (5,893 cells against 5,985), so the top was laid out again with the committed flow first, and that run is the baseline below (``build/run-base``).

.. list-table:: Baseline at ``6_place``: register position, distance to the pins driven, wire and repeaters on the stage's nets
   :header-rows: 1

   * - Registers
     - x (median, um)
     - Output distance (median, um)
     - Input, output wire (um)
     - Input, output repeaters
     - Worst setup slack, input, output (ps)
   * - ``u_spine_column0`` (196)
     - 115
     - 48 to tile 2, 66 to tile 0, 59 to column 1
     - 8,568, 20,321
     - 264, 429
     - +521, +270
   * - ``u_spine_column1`` (190)
     - 165
     - 142 to tile 3, 151 to tile 1
     - 18,541, 27,256
     - 392, 514
     - +298, +323
   * - ``u_collect.land_*`` (352)
     - 211
     - 11 from the tile pins read
     - 4,004, 3,167
     - 0, 36
     - +402, +182

Wire is the sum of the nets' half perimeters, and the column 0 output nets contain the column 1 input nets. The tile input pins lie at x = 125 to 181 um (column 0) and 262 to 317 um (column 1), the distribution's word registers at x = 12 um.

- ``u_spine_column1`` stands over tile column 0, so the long spine wire lies between it and the tile 1 and 3 pins, where the top has only half the period (``doc/specification.rst``, "Partition budgets"). It belongs beside tile column 1.
- ``u_spine_column0`` spreads from x = 35 to 162 um, west of most of the pins it drives. It belongs beside tile column 0, with the long wires between the distribution and the stage.
- The landing registers already stand beside the ``inv_out_*`` pins (at most 18 um). The rest of the collector runs from register to register with a full period and over 180 ps to spare.

Change
------

``flow/place.tcl`` now creates a region for each spine stage before global placement and adds the stage's registers to it, found by instance name (``u_spine_column0.*``, ``u_spine_column1.*``). The region spans the x range of the input pins (``scan_*`` and ``core_clk`` left out) of the tiles in that column, and the middle half of the spine's height, so that a register is about as far from the tile above as from the tile below. The regions are removed after legalization, so the clock tree and the later repairs place their cells without them::

    u_spine_column0: 196 registers held in 125.0 90.0 180.6 106.0 um
    u_spine_column1: 190 registers held in 261.5 90.0 317.1 106.0 um

Judged at placement and the trial global route of ``6_place``:

.. list-table::
   :header-rows: 1

   * - Figure at ``6_place``
     - Baseline
     - Both stages held
     - Column 1 alone
     - Both, and collector spine stage
   * - cells, buffers
     - 7,798, 1,898
     - 7,728, 1,827
     - 7,814, 1,912
     - 7,720, 1,820
   * - setup (ps, ideal clocks)
     - +52.1
     - +72.1
     - +118.3
     - +11.2
   * - half-perimeter wire (um)
     - 116,021
     - 115,921
     - 116,206
     - 117,599
   * - trial global route wire (um)
     - 152,052
     - 155,211
     - 153,647
     - 159,878
   * - first-route overflow (tracks), final overflow
     - 1,583, 0
     - 475, 0
     - 1,316, 0
     - 574, 0
   * - repeaters on the spine stages' nets
     - 1,207
     - 1,178
     - 1,182
     - 1,118

With column 1 alone held, global placement drew ``u_spine_column0`` west to x = 80 um, and its output nets grew to 43,372 um. Holding ``u_collect.spine_*`` halfway between the column merges (x = 249 to 275 um, above the column 1 band) added 66 repeaters on its own nets and cost 61 ps of setup, so it was left out. The flow keeps both spine stages held.

With the stages held, the stage outputs into the tiles are short (median 29 um to tile 1 and 24 um to tile 3, setup slack at those pins +515 ps against +323 ps), and the long wires run into ``u_spine_column1`` (median 139 um) and into ``u_spine_column0`` from the distribution (median 78 um, 118 um from the word registers), with a full period each.

Result at ``10_final``
^^^^^^^^^^^^^^^^^^^^^^

Both runs were made with ``make THREADS=4`` on the top alone (``-o`` on the partitions' views and GDS), and no partition stage ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off layout (earlier netlist)
     - Baseline
     - Stages held
   * - cells from synthesis
     - 5,985
     - 5,893
     - 5,893
   * - cells placed at ``10_final``
     - 8,771
     - 8,330
     - 7,918
   * - buffers at ``10_final``
     - 2,769
     - 2,430
     - 2,010
   * - cell area (um2)
     - 1,376.8
     - 1,339.1
     - 1,312.0
   * - setup at SS, hold at FF (ps, flow mode)
     - +142.9, +3.8
     - +143.2, +7.4
     - +156.4, +5.0
   * - routed wire (um)
     - not measured
     - 137,589
     - 141,063
   * - routing violations, gcells over adjusted capacity
     - 0, 0
     - 0, 0
     - 0, 0
   * - partition pins over the router's noise threshold
     - 474
     - 740
     - 292

Most of the 412 cells saved come from the clock tree stage, not from placement. Its setup repair removed 382 buffers in the run with the stages held and none in the baseline, and its hold repair added 299 buffers against 337. Which nets those removed buffers were on was not traced. The route stage then added 44 hold buffers against 6.

The worst setup path is now the reset synchronizer into ``u_spine_column0.control_out[7]`` (+156.4 ps), which the move of the stage to the east lengthened. Hold stays at the 5 ps margin or above.

Not run
^^^^^^^

- No sign-off check was run on the new top, nor the power check. Crosstalk is still unchecked by sign-off.
- The partitions were not laid out again. ``flow/place.tcl`` also feeds their stamps, but the regions apply to the top only.
- Each variant was run once, on one netlist, so it is not known how much of the change at the clock tree stage would hold on another.
