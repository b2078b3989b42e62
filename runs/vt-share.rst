SLVT share
==========

The SLVT cap is 25% of the standard cells at every level. ``make vt-share`` counts the cells of each level's netlist by flavour (``_L``, ``_R``, ``_SL``) and sums their LEF area. Macros, partition instances, taps, fillers and decaps are not counted. It fails when SLVT cells pass the cap by count or by area. The runs were made at commit 47b5237.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Cells
     - SLVT cells
     - Share of cells
     - Share of area
   * - ``inverse_tile``
     - synthesized
     - 22,543
     - 3,275
     - 14.53%
     - 10.22%
   * - ``inverse_tile``
     - placed
     - 23,819
     - 3,223
     - 13.53%
     - 10.46%
   * - ``inverse_tile``
     - routed (flow's ``final.v``)
     - 25,184
     - 2,953
     - 11.73%
     - 9.06%
   * - ``seed_engine``
     - synthesized
     - 10,739
     - 813
     - 7.57%
     - 5.90%
   * - ``seed_engine``
     - placed
     - 11,458
     - 1,025
     - 8.95%
     - 7.39%
   * - ``seed_engine``
     - routed (flow's ``final.v``)
     - 12,868
     - 918
     - 7.13%
     - 6.51%
   * - ``inverse_engine``
     - synthesized
     - 5,973
     - 20
     - 0.33%
     - 0.20%
   * - ``inverse_engine``
     - placed
     - 7,954
     - 4
     - 0.05%
     - 0.09%

Every level passes. The routed top had not been written when these runs were made. An earlier placement of the tile, from its netlist before the seventh scan segment, stood at 19.36%, so placement repair can move the tile's share by several points, and the routed level must still be checked.

Failure on a bad input
----------------------

A copy of the synthesized seed with every RVT cell renamed to its SLVT twin was refused::

    seed_engine        10739    761      0   9978  92.91%    1492.2    1378.7  92.39%  build/verify/try/seed_all_slvt.v
    VT-SHARE FAIL: SLVT above the cap in seed_engine
