Routed levels
=============

The three levels were taken from their synthesized netlists to GDS with the stage
scripts of commit 8b318e9, the partitions first and then the top, at 2 to 1, on the
partitions' views. The partitions came out bit for bit as with commit ffdd1d0, on which
their sign-off runs were made. Each level then ran the layout checks of sign-off (placement, macros,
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
     - ``build/be/inverse_tile-4``
     - +27.9
     - 0
     - +8.9
     - 0
     - 0
   * - ``seed_engine``
     - ``build/be/seed_engine-3``
     - +40.9
     - 0
     - +6.5
     - 0
     - 0
   * - ``inverse_engine``
     - ``build/be/inverse_engine-5``
     - +161.0
     - 0
     - +7.5
     - 0
     - 0

Setup and hold are the worst over the four modes. The top is timed by the partitions'
views, not flat. The flow's own setup on its extraction was 5 to 28 ps below these (tile
+20.3, seed +35.5, top +132.8). Its hold figures hold the SRAMs' extra 20 ps of margin
and are not comparable. The tile had one gcell over the adjusted capacity of global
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
     - 24,719
     - 1,690
     - 3,775
     - 2,167
     - 56.8%
     - 155.8
   * - ``seed_engine``
     - 86.40 x 77.76
     - 12,369
     - 1,326
     - 1,790
     - 2,508
     - 58.8%
     - 77.0
   * - ``inverse_engine``
     - 392.26 x 196.02
     - 12,579
     - 6,604
     - 1,670
     - partitions
     - 7.0%
     - 157.5

Cells count neither fillers nor taps. Row utilization is cell area over the area of the
rows, which leave out the macros and their halos. At the top almost every row is empty
apart from the spine and the control column. The rows that these runs add to
``runs/runs.csv`` give as area the cell area plus the macros' LEF area (the top's own
cells only), and as hold the worst hold slack.

The tile grew from 22,549 cells after synthesis to 24,719, most of it in 769 hold
buffers, many at the SRAM inputs. At the top the repair on global routes buffered about
2,900 nets that cross the partitions, and the ECO added 14 hold buffers in the scan
capture mode, where eleven endpoints missed hold by up to 12.9 ps on the flow's
extraction.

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
     - 135 to 144
     - 8.9
     - 86 to 96
     - 24.0
   * - ``seed_engine``
     - 95 and 6 for the SRAMs
     - 107 to 115
     - 8.6
     - 66 to 74
     - 21.6
   * - ``inverse_engine``
     - 115, 5 for the partitions and one at the clock pin
     - 279 to 285
     - 5.5
     - 183 to 194
     - 32.7

Insertion and skew are those of ``make clock-report-LEVEL`` (midway between early and
late, registers only), and the slew is sign-off's. The east output registers of the top
are clocked at 310 ps at the latest, within the 345 ps that their budget leaves.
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
