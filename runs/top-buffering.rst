Buffers at the top
==================

The top was placed with 11,405 cells against 5,985 from synthesis, and 5,403 of them were buffers. We traced every buffer of ``build/inverse_engine/10_final.odb`` back to the stage that added it and to the registers, ports and partition pins that it serves. The largest share came from the repair on global routes in the route stage, which added 2,614 buffers on nets that break no limit.

Cause
-----

Before that repair the design met every limit. On the global routes of ``7_cts`` there were no slew, capacitance or fanout violations, setup had +56 ps at SS and hold +3.7 ps at FF. The router's ``repair_design`` buffered anyway, because on a design with hardened blocks it also sharpens the edges of long nets for noise, and it counts every long net in the spine as a net into or over a block::

    [INFO RSZ-9972] Found 2683 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 2614 buffers in 2572 nets.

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

- Without the edge repair the router warns at 474 partition input pins, the worst of them at 151 ps against its 113 ps noise threshold (``RSZ-9976``, ``u_tile0/gram_in_data[23]``). The views allow 320 ps at these pins, and the ECO found no slew miss on the extracted layout. Crosstalk is not checked by sign-off, so this stays unverified. If it has to be cured, a buffer at the spine register's output on the long spine nets does it with far fewer cells than the blanket repair.
- The hold repair on global routes still adds 603 buffers for 17 ends that miss the 5 ps margin, mostly at the collector's landing registers and behind the ``gram_*`` ports. A repair of the missing ends alone, as the ECO stage does, should take a few dozen.
- The column 1 spine stage (``u_spine_column1``) is placed beside tile column 0 (registers at x = 136 to 274 um, median 164 um), a median 134 um from the tile 1 and 3 pins it drives, so all its outputs are long. Fixing its registers beside tile column 1 during global placement would move that length onto the column 0 to column 1 nets and make the stage outputs short. This was not tried.
- The partitions were not laid out again with the new ``flow/route.tcl``, and no other sign-off check was run on the new top.
