Congestion of the top at global route
=====================================

The top's signals route on M2 to M7 in the spine (31.86 um), the 8.64 um channels and the margins, and only on M7 over the partitions, whose abstracts block M1 to M6 over their whole outline. Global routing holds back half of M2, 30% of M3 and 20% of M4 to M7.

.. image:: inverse_engine-congestion.png

The map is drawn by ``make congestion-picture-inverse_engine`` (``scripts/congestion_picture.tcl`` in OpenROAD, offscreen, then ``scripts/shrink_png.py`` at half size), and the PNG is a generated file. OpenROAD cannot read the router's database, so the script reads ``build/inverse_engine/7_cts.def``, the input of the route stage, and routes it again with OpenROAD's own global router, with the flow's layers and adjustments. The map shows the use of every layer together, and the legend is in percent of the adjusted capacity. The partitions show full because they have no capacity below M7.

Use by layer
------------

The router's own global route in the route stage (``build/inverse_engine/8_route.log``, run with the ``flow/route.tcl`` of this change, on the same ``7_cts``) and OpenROAD's route behind the map:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Router
     - OpenROAD (map)
   * - M2
     - horizontal
     - 7.05%
     - 13.68%
   * - M3
     - vertical
     - 4.52%
     - 4.74%
   * - M4
     - horizontal
     - 10.51%
     - 10.13%
   * - M5
     - vertical
     - 2.90%
     - 4.27%
   * - M6
     - horizontal
     - 8.80%
     - 2.29%
   * - M7
     - vertical
     - 0.95%
     - 0.00%
   * - all
     -
     - 4.97%
     - 5.89%

Neither route ends with overflow. The router reports its tightest gcells at (69.5, 80.9) to (71.8, 83.2) um, at 87% of what detailed routing can fill, where the input distribution and the schedule fan out into the spine at the west end. The two routes differ in layer choice: OpenROAD puts the horizontal spine buses on M2 and M4, the router on M4 and M6, and OpenROAD counts fewer M7 tracks over the partitions (567,828 against 1,854,414), where it routes nothing.

What the map shows
------------------

- The load lies in the spine. The channels and the margins around the partitions are nearly empty, and only the control column above the seed carries some APB and MBIST wiring.
- The hottest band runs in the lower half of the spine from the distribution (x = 75 um) to the gap between the tile columns (x = 231 um). A second band in the upper half runs from about 180 um to 300 um, across the gap, where the outputs of the column 1 spine registers, placed beside tile column 0, run east beside the collector's landing path (``runs/top-buffering.rst``).
- The collector's end of the spine, beside tiles 1 and 3, is warm but not tight.
- In the control column a vertical line of use (x = 55 um) joins the APB registers above the spine to the MBIST and status logic at its edge.
- No gcell is over its adjusted capacity in the router's route. The spine width, which ``flow/README.rst`` derives for 40% of the M4 and M6 tracks, leaves room.

Checks
------

The map was made once, from the ``7_cts.def`` of the last sign-off build, which this change leaves as it was. Its values were not exported as a table, because the OpenROAD heat map was not filled with data until the picture was drawn. The router's own congestion was not drawn, because it writes no map.

The committed picture was drawn again from the closure layout of commit fb206ab (the top grid of 83d0b6b and the chain order of df01675), whose global route also has no overflow.
