Noise threshold inside the partitions
=====================================

Crosstalk is not analysed in this flow. Since release 1.1 the top holds every net under the router's noise threshold of 113.2 ps at SS instead (``runs/partition-edges.rst``), but the partitions had no such limit. On release 1.4's layouts 4,422 tile pins were slower than 113 ps at SS, in the path class with the block's thinnest setup margin (design review, DR-47). Release 1.5 gives the partitions the top's limit.

Before
------

Sign-off's slew check on release 1.4's final layouts (commit a76ddba, the same DEF and GDS as ``runs/release-1.4.sha256``), run with ``--only electrical`` and the partitions' new constraints::

    inverse_tile  slew/func/SS 4422 pins over; worst rebuffer486/Y 0.2204 ns (at most 0.113), hold2770/Y 0.2171 ns
    inverse_tile  slew/func/TT 137 pins over; worst rebuffer486/Y 0.1387 ns (at most 0.113)
    seed_engine   slew/func/SS 2623 pins over; worst hold1187/Y 0.2281 ns (at most 0.113), rebuffer202/Y 0.1829 ns
    seed_engine   slew/func/TT 11 pins over; worst hold1187/Y 0.1425 ns (at most 0.113)

The other three modes gave the same counts, and FF had none. With the router's extraction the same layouts had 5,286 tile pins over the limit on 824 nets, and 3,224 seed pins on 428 nets. The nets are short (median 29 um of wire, fanout 3 to 4), and their drivers are weak: in the tile 217 of them are driven by ``SDFHx1`` outputs, 222 by ``FAx1``, 87 by ``BUFx2`` and 83 by ``INVx1``, and in the seed 159 by ``INVx1``. The worst are hold and repair buffers that drive several loads. Nothing asked for sharper edges, since the Liberty limit is 320 ps.

Fix
---

- Each partition's constraints set ``set_max_transition 113`` on the design in every sign-off mode, as the top's do, so sign-off's electrical check judges every net of the partition against the threshold.
- The flow sets the limit from global routing on (``edge_limit_at_route`` in the settings). The route stage's ``repair_design`` sizes drivers and buffers nets on the global routes, then repairs setup and hold, and the ECO repairs what is left on the extracted routes with its 5% slew margin. The top keeps the limit in the ECO only.

Four placements of the limit were tried on the same RTL, each a whole layout of every level from an empty build folder, with working copies of the flow and constraints that were not committed:

.. list-table:: Placement of the limit, flow figures at SS at ``10_final``
   :header-rows: 1

   * - Limit set from
     - Tile cells
     - Tile setup, hold (ps)
     - Seed cells
     - Seed setup, hold (ps)
     - Top setup (ps)
   * - no limit (release 1.4)
     - 26,391
     - +15.6, +8.0
     - 13,196
     - +27.5, +9.2
     - +79.9
   * - synthesis and every stage
     - 34,559
     - +18.8, +7.6
     - 15,931
     - +15.3, +9.9
     - +33.7
   * - clock tree
     - 28,766
     - +15.6, +7.8
     - 14,387
     - +18.2, +8.4
     - +121.4
   * - global route (committed)
     - 27,779
     - +15.4, +7.0
     - 14,073
     - +16.3, +8.9
     - +54.5
   * - ECO on extracted routes only, as at the top
     - 27,862
     - -13.1, +11.2
     - 13,715
     - +2.9, +10.8
     - +78.2

Every trial left no pin over the limit in the router's extraction. Set from synthesis, the placement's repair buffered on its estimates and took the start utilization from 57.4% to 63.8% in the tile. In the ECO alone, the repair came after the last setup repair with room left, and the tile missed setup. Global routing gave the fewest cells of the three that met timing.

Result
------

Release 1.5's run (commit fd13c24, ``runs/release-1.5.rst``) against release 1.4's (commit a76ddba), figures of the whole sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, release 1.4
     - Tile, release 1.5
     - Seed, release 1.4
     - Seed, release 1.5
   * - pins over 113 ps at SS, every mode
     - 4,422
     - 0 (worst 111.0 ps)
     - 2,623
     - 0 (worst 109.2 ps)
   * - setup slack at SS (ps)
     - +19.2
     - +20.4
     - +31.5
     - +22.2
   * - hold slack (ps)
     - +7.7
     - +8.3
     - +8.9
     - +8.7
   * - placed cells
     - 26,391
     - 27,779
     - 13,196
     - 14,073
   * - cell area (um2)
     - 3,966.5
     - 4,104.4
     - 1,888.2
     - 1,962.7
   * - utilization of the rows at placement
     - 0.574
     - 0.574
     - 0.573
     - 0.573
   * - utilization of the rows at the final stage
     - 0.603
     - 0.624
     - 0.620
     - 0.644
   * - workload power at TT (mW)
     - 20.391
     - 20.608
     - 18.612
     - 18.685

The tile took 1,388 cells (3.5% more area) and the seed 877 (3.9%). Power rose by 0.22 mW a tile and 0.07 mW in the seed, and the engine's by 0.99 mW to 106.22 mW, against the goal of 123.0 mW. The placement is that of release 1.4, since the limit starts after it. The top itself is unchanged in its constraints; it was placed again around the partitions' new views, and its sign-off counts 0 pins over the limit as before (worst 108.0 ps).

The seed's worst path is the same in both releases, the lane multiplier's carry chain from ``u_lane.imag_carry[0]`` to ``u_lane.product_imag[15]``. Its data part is 12.1 ps slower (637.0 to 649.2 ps from QN to D at SS), with the clock arrivals within 2 ps. The route stage's slew repair resized drivers on the seed's nets, and the setup repair after it leaves paths above its margin of 10 ps as they are.

Not checked
-----------

- Crosstalk itself is still not analysed. The threshold stands in for it at every level now.
- The worst pins stand 2 to 4 ps under the limit at SS (tile 111.0 ps, seed 109.2 ps), so a small change to a partition can break it.
- The seed's setup margin fell by 9.3 ps, to the tile's level (above).
