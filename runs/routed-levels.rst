Routed levels
=============

The three levels were taken from their synthesized netlists to GDS, the partitions first
and then the top on the partitions' views. The partitions ran the stage scripts of
commit c9f5a7f and the top those of commit f3c6d7d, whose outline is 2 to 1 (the
partitions come out the same with both). Each level then ran the layout checks of sign-off (placement, macros, grid,
routing, slack, electrical and clocks), and all seven passed at every level:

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
     - ``build/be/inverse_tile-3``
     - +28.6
     - 0
     - +8.8
     - 0
     - 0
   * - ``seed_engine``
     - ``build/be/seed_engine-2``
     - +41.4
     - 0
     - +6.5
     - 0
     - 0
   * - ``inverse_engine``
     - ``build/be/inverse_engine-3``
     - +128.0
     - 0
     - +16.0
     - 0
     - 0

Setup and hold are the worst over the four modes. The top is timed by the partitions'
views, not flat. The flow's own figures on its extraction were within 8 ps of these
(tile +20.6 and +8.9, seed +35.5 and +5.2, top +122.3 and +16.4).

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Cells
     - Cell area (um2)
     - Macro area (um2)
     - Row utilization
     - Wire (mm)
   * - ``inverse_tile``
     - 127.87 x 77.76
     - 24,662
     - 3,770
     - 2,167
     - 56.7%
     - 155.6
   * - ``seed_engine``
     - 86.40 x 77.76
     - 12,264
     - 1,779
     - 2,508
     - 58.4%
     - 76.8
   * - ``inverse_engine``
     - 392.26 x 196.02
     - 11,316
     - 1,581
     - partitions
     - 6.6%
     - 142.7

Cells count neither fillers nor taps. The rows that these runs add to ``runs/runs.csv``
give as area the cell area plus the macros' LEF area (the top's own cells only), and as
hold the worst hold slack. Row utilization is cell area over the area of the
rows, which leave out the macros and their halos. At the top almost every row is empty
apart from the spine and the control column. The tile grew from 22,543 cells after
synthesis to 24,662, mostly by 1,633 buffers, of which about 1,100 are hold buffers
(many at the SRAM inputs, which need 50 ps of hold).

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
     - 8.7
     - 86 to 95
     - 24.0
   * - ``seed_engine``
     - 95 and 6 for the SRAMs
     - 107 to 116
     - 8.6
     - 66 to 74
     - 21.5
   * - ``inverse_engine``
     - 117 and 5 for the partitions
     - 293 to 301
     - 7.7
     - 189 to 197
     - 35.0

Insertion and skew are those of ``make clock-report-LEVEL`` (midway between early and
late, registers only). The east output registers of the top are clocked at 323 ps at the
latest, within the 345 ps that their budget leaves. Insertion at the top counts from
the ``core_clk`` pin through the test clock mux. The tiles' registers are clocked
about 20 ps after the top's, which the paths from the partitions pay in setup.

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
