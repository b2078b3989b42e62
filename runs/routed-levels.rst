Routed levels
=============

The three levels were taken from their synthesized netlists to GDS with the stage
scripts of commit 455b568, the partitions first and then the top, at 2 to 1, on the
partitions' views. Each level then ran the layout checks of sign-off (placement, macros,
grid, routing, slack, electrical and clocks), and all seven passed at every level:

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off run
     - Setup at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Overflow
     - Routing violations
   * - ``inverse_tile``
     - ``build/be/inverse_tile-5``
     - +36.6
     - 0
     - +6.4
     - 0
     - 0
   * - ``seed_engine``
     - ``build/be/seed_engine-4``
     - +33.0
     - 0
     - +4.6
     - 0
     - 0
   * - ``inverse_engine``
     - ``build/be/inverse_engine-6``
     - +110.6
     - 0
     - +8.8
     - 0
     - 0

Setup and hold are the worst over the four modes. The top is timed by the partitions'
views, not flat. The flow's own setup on its extraction was 3 to 5 ps below these (tile
+33.0, seed +27.7, top +107.7). Its hold figures hold the SRAMs' extra 20 ps of margin
and are not comparable. The top had one gcell over the adjusted capacity of global
routing, with free tracks, and no overflow.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Cells
     - Buffers
     - Cell area (um2)
     - Macro area (um2)
     - Row utilization
     - Wire (mm)
   * - ``inverse_tile``
     - 127.87 x 77.76
     - 24,722
     - 1,729
     - 3,776
     - 2,167
     - 56.8%
     - 156.3
   * - ``seed_engine``
     - 86.40 x 77.76
     - 12,498
     - 1,381
     - 1,802
     - 2,508
     - 59.2%
     - 77.4
   * - ``inverse_engine``
     - 392.26 x 196.02
     - 11,405
     - 5,403
     - 1,586
     - partitions
     - 6.6%
     - 140.8

Cells count neither fillers nor taps. Row utilization is cell area over the area of the
rows, which leave out the macros and their halos. At the top almost every row is empty
apart from the spine and the control column. The rows that these runs add to
``runs/runs.csv`` give as area the cell area plus the macros' LEF area (the top's own
cells only), and as hold the worst hold slack.

The tile grew from 22,549 cells after synthesis to 24,722, most of it in 800 hold
buffers, many at the SRAM inputs. At the top the repair on global routes buffered about
2,600 nets that cross the partitions, and the ECO added 11 hold buffers in the scan
capture mode, where six endpoints missed hold by up to 10.4 ps on the flow's extraction.

The estimated static drop at TT with an input activity of 0.1 is 1.6% in the tile and
0.9% in the seed (``runs/partition-ir-estimate.rst``), against the 1% budget.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Clock buffers
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Insertion at FF (ps)
     - Worst clock pin slew at TT (ps)
   * - ``inverse_tile``
     - 183 and 6 for the SRAMs
     - 138 to 147
     - 9.1
     - 87 to 96
     - 22.4
   * - ``seed_engine``
     - 94 and 6 for the SRAMs
     - 117 to 125
     - 8.6
     - 70 to 79
     - 23.3
   * - ``inverse_engine``
     - 110, 5 for the partitions and one at the clock pin
     - 303 to 307
     - 4.9
     - 196 to 203
     - 30.1

Insertion and skew are those of ``make clock-report-LEVEL`` (midway between early and
late, registers only), and the slew is sign-off's. The east output registers of the top
are clocked at 330 ps at the latest, within the 345 ps that their budget leaves.
Insertion at the top counts from the ``core_clk`` pin through the test clock mux.

Checks seen to fail
-------------------

- The clock report on the first routed top: ``FAIL  SS  east insertion  87 registers,
  latest 428.4 ps (u_collect.inv_data[36]$_DFF_P_), limit 345.0``. On the first tile, in a
  draft with 25 ps of skew allowed at FF: ``FAIL  FF  core_clk skew  4202 registers,
  insertion 91.4 to 116.7 ps, mean 95.9, skew 25.4, limit 25.0``. With a missing SPEF it
  stopped (``missing build/be/scratch/missing.spef``), and with one cut short it stopped
  on the timer's syntax error (``STA-1670``).
- The route stage on the first top: ``28 routing violations left``.
- The floorplan check with a partition height of 70 um: ``FAIL  height  core 75.60 um
  tall, partitions 70.00``.
- The congestion count on a report with a line it could not read (``unread line in
  ...``), and on a made-up gcell of 11 tracks over a capacity of 8 (3 tracks counted).

Not checked
-----------

- DRC and LVS of the GDS, antenna, power, IR drop and the whole sign-off run were not
  run. The GDS was only read back, to see that every kit cell and the partitions have
  shapes and that the fakeram macros are empty.
- Flat timing of the top with the routed partitions.
- Every SRAM figure rests on the fakeram views, which are typical only and derated by
  10%, so the setup and hold into and out of the SRAMs are estimates.
