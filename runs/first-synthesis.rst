First synthesis
===============

Every level was synthesized at full size from commit 1200820, with the SS Liberty of the L, R and SL flavours, the flow-mode constraints and the settings in ``tools/``. The tile was built at its default ``LANES = 2`` and once more with ``LANES = 4`` set at synthesis. The top holds the five partitions as black boxes without views, so its paths into and out of them are not timed yet. Every run took under 5 s on 3 threads.

Cell counts
-----------

Cells are those of the level's own netlist, macros included. Area is the Liberty area of cells and macros (343.985 um2 for each fakeram7_128x64, 687.971 um2 for the fakeram_256x64).

.. list-table::
   :header-rows: 1

   * - Level
     - LANES
     - Cells (own)
     - Flops
     - Macros
     - SLVT share
     - Area (um2)
     - Cell area without macros (um2)
   * - ``inverse_tile``
     - 2
     - 14,343
     - 2,765
     - 6
     - 12.0%
     - 4,098.2
     - 2,034
   * - ``inverse_tile``
     - 4
     - 22,390
     - 4,196
     - 6
     - 12.6%
     - 5,316.0
     - 3,252
   * - ``seed_engine``
     - 1
     - 10,722
     - 2,119
     - 6
     - 7.9%
     - 3,900.0
     - 1,492
   * - ``inverse_engine``
     - none
     - 5,965
     - 2,212
     - 0
     - 0.2%
     - 967.2
     - 967

With the partitions the engine holds 74,059 cells at ``LANES = 2`` and 106,247 at ``LANES = 4`` (5,965 + 4 x tile + 10,722), and 30 macros. The plan was 119,000. The seed and the top are at about half of their planned 19,000 and 12,000. The top has 2,212 flops, above the 1,400 that its three top-only scan chains need. Its only asynchronous flops are the 10 DFFASRHQNx1 of the five reset synchronizers.

Choice of LANES
---------------

The choice is ``LANES = 4``. At 22,390 cells the tile is 390 cells (1.8%) over the planned 22,000, where the two-lane tile is 7,657 cells under it. Its 3,252 um2 of standard cells also match the floorplan's estimate of about 3,100 um2 of cells in a 110 x 90 um tile. A hardened partition is instantiated without a parameter override, so the choice is the RTL's default, which is 4 from commit 6960c1c on.

Worst setup paths
-----------------

Synthesis gives two figures. Its own layout estimate (wires, clock tree and port buffers, after the repairs that layout will make) is what it builds for. The ideal-clock timing of ``synth_paths.txt`` counts wires by fan-out alone and no repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Slack by the estimate (ps)
     - Worst slack, ideal clocks (ps)
     - Worst path (ideal clocks)
   * - ``inverse_tile``, 2 lanes
     - +3
     - -74.6
     - ``g_two_lanes.ring[0][47]`` to ``g_two_lanes.u_mac1.real_real_high[22]``
   * - ``inverse_tile``, 4 lanes
     - +4
     - -104.8
     - ``g_four_lanes.ring[0][95]`` to ``g_four_lanes.g_lane[2].u_mac.real_imag_high[22]``
   * - ``seed_engine``
     - +2
     - -44.7
     - ``right_entry[31]`` to ``u_lane.real_imag_high[22]``
   * - ``inverse_engine``
     - +4
     - -17.2
     - ``u_schedule.slot_tile[0]`` to ``u_schedule.slot_round[6]``

In the partitions the worst path runs from the operand ring into the first multiplier stage of a lane. With four lanes a ring bit drives 35 pins and, behind an inverter, 51 more, which takes 230 ps before the partial products start::

    135.3  135.3  fanout 35  g_four_lanes.ring[0][95]$_DFF_P_/CLK -> QN (DFFHQNx2_ASAP7_75t_L)
     93.3  228.6  fanout 51  _32964_/A -> Y (INVx3_ASAP7_75t_SL)
     84.0  312.5  fanout 22  _32965_/B1 -> Y (OA33x2_ASAP7_75t_SL)
           952.0  arrival at g_four_lanes.g_lane[2].u_mac.real_imag_high[22]$_DFF_P_/D
           847.2  required, slack -104.8

Layout buffers these nets, which the estimate counts. If placement still misses here, a copy of the ring register for each pair of lanes in the RTL is the cheapest fix.

Keeping ``complex_mac`` as a module of its own gave 22,980 cells, -69.8 ps by ideal clocks and +3 ps by the estimate, against 22,390, -104.8 and +4 flat. The levels stay flat.

Not checked
-----------

- Hold is not timed at synthesis, and nothing was placed for these counts, so the hold, overflow and DRC columns of ``runs/runs.csv`` stay empty for these rows.
- The top's ports to the partitions are untimed until the partitions' views exist.
- The counts hold for commit 1200820. The tile and top RTL are still changing, and later netlists will differ.
