Speed grade of release 1.4
==========================

Release 1.4 qualifies the engine of release 1.3 (commit 0ff90dc) at a core clock of 1.2288 GHz, 813.8 ps, ten times the 122.88 MS/s sample rate, where release 1.3 was signed off at 904.2 ps. The RTL is that of release 1.3 (the only RTL change, a simulation-only assertion in the BIST collar, leaves every netlist byte-equal), and so are the ports, registers, cycle counts, outlines, die areas and pin orders. The period moved in the locked limits of all three levels, in every constraint and table that derives from it, and the partitions were synthesized again for it. That one change closed every class of failing path, each at its cause, and no multicycle or false path was added.

Before the change
-----------------

Release 1.3's routed layouts were timed flat at 813.8 ps, at SS with the sign-off's extracted parasitics (``make endpoint-classes VERIFY_STAGE=final`` with ``SIGNOFF_DIR`` at the release 1.3 build, commit ea53398). The worst setup slack is -64.8 ps, and 1,764 endpoints fail in ``func``, the same 1,764 in ``mbist``. The counts below are over the four tiles and the seed, so a tile class counts each endpoint four times. Nothing at the top's own logic fails.

.. list-table:: Failing setup endpoints of release 1.3's layouts at 813.8 ps, flat, SS, ``func``
   :header-rows: 1

   * - Class
     - Level
     - Endpoints
     - Worst slack (ps)
     - Worst path
   * - Operand ring broadcast
     - tile
     - 1,020
     - -64.8
     - ``g_four_lanes.ring[0][82]`` to ``g_lane[2].u_mac.imag_imag_low[22]``, a 16 x 9 partial product in one stage
   * - Lane multipliers and adder trees
     - tile, seed
     - 465
     - -64.7
     - ``g_lane[1].u_mac.imag_carry[0]`` to ``product_imag[32]``, the 33-bit final add, a chain of FAx1 LVT carries
   * - Renormalize and exponent shifts
     - tile, seed
     - 262
     - -40.7
     - ``residual_shift[0]`` to ``u_renormalize1.real_half[0]``
   * - SRAM reads
     - seed
     - 4
     - -48.7
     - ``u_work_bank0.u_collar.read_data[0]`` to ``u_sequencer.trace[18]``
   * - Seed reciprocal
     - seed
     - 4
     - -42.9
     - ``u_reciprocal.multiplicand[0]`` to ``product[30]``
   * - Seed sequencer
     - seed
     - 3
     - -41.8
     - ``u_magnitude.magnitude[1]`` to ``u_sequencer.shift[4]``
   * - SRAM writes
     - seed
     - 6
     - -5.7
     - ``test_enable`` to ``u_anchor_queue.u_macro/wd_in[21]``
   * - Macro gates' enables, BIST paths, partition ports, west and east ports, collector and spine, crossings
     - none
     - 0
     -
     -

Each level was also timed alone by the sign-off's slack check at 813.8 ps on the same layouts, with the new constraints (``signoff run signoff/LEVEL.toml --only slack``): the tile at -64.6 ps with 404 of 8,828 endpoints failing (247 ring broadcast, 99 multiplier, 58 renormalize and exponent), the seed at -53.2 ps with 119 failing (85 multiplier, 18 renormalize, 4 SRAM read, 4 reciprocal, 3 sequencer, 5 SRAM write), no partition port among them. The top alone met setup by +84.7 ps and hold by +5.8 ps, but the partitions' views of release 1.3 gave them a minimum period of 884.2 ps, which failed the top's period check by 70.4 ps.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Classes
     - At placement
     - After routing
   * - Synthesis of the tile and the seed at 813.8 ps. The synthesis maps the partial-product trees and final adders for the shorter period, with SLVT cells where the paths need them (tile 17.3% of the synthesized cells against 12.5% in release 1.3, seed 8.1% against 7.8%), for 1.7% more cell area in the tile and 0.3% in the seed
     - lane multipliers and adder trees, operand ring broadcast, renormalize, seed reciprocal, sequencer and SRAM reads
     - tile +26.6 ps, seed +30.7 ps at 813.8 (release 1.3's placements: +40.3 and +23.1 ps at 904.2, that is -50.1 and -67.3 ps at 813.8)
     - flow's estimate after routing: tile +15.6 ps, seed +27.5 ps; sign-off: tile +19.2 ps, seed +31.5 ps
   * - The partitions keep release 1.3's outlines (127.008 and 86.400 um wide), whatever their cell area
     - outline, pins
     - tile rows start at 0.574 of the free area (release 1.3: 0.560), seed at 0.573 (0.570)
     - pin tables and outline unchanged
   * - The top laid out again against the partitions' new views
     - the partition views' minimum period
     - -167.2 ps before the clock tree, as in every release (-161.7 ps in 1.3), +73.4 ps after it
     - sign-off +84.0 ps setup, +8.5 ps hold
   * - A second slew round in the routed-database ECO
     - top slew limit
     - none
     - the first top layout at 813.8 left four scan output pins up to 31.8 ps over the 113 ps limit; the second round repaired 13 cells and 23 nets, and the slew check passes

The class figures after the change, from the sign-off timing tables of each level (``scripts/endpoint_classes.py --signoff --below 40``): in the tile the ring broadcast's worst endpoint has +24.9 ps and the final adders +19.2 ps (84 endpoints under 40 ps, all in these two classes); in the seed the lane has +31.5 ps and the SRAM read path +39.0 ps (seven under 40 ps). Every other class has more than 40 ps.

SLVT, cells and power
---------------------

.. list-table:: SLVT share of the routed cells (``make vt-share VERIFY_STAGE=final``)
   :header-rows: 1

   * - Level
     - Release 1.4
     - Release 1.3
   * - ``inverse_tile``
     - 11.10% (2,930 of 26,391)
     - 9.48%
   * - ``seed_engine``
     - 4.70% (620 of 13,196)
     - 5.96%
   * - ``inverse_engine``
     - 1.65% (156 of 9,473)
     - 1.94%

By unit (``scripts/vt_units.py`` on the final netlists; a cell counts in the one unit whose register inputs it reaches, or as shared), the tile's lanes hold 12.7% SLVT (1.3: 11.8%), its operand ring 7.2% (7.8%), the renormalize units 5.8% and 6.6% (4.2% and 2.6%), the magnitude trackers 14.4% and 14.7%, and the cells shared between units 49.5% (32.4%). The seed's lane holds 9.0% (13.3%), its reciprocal unit 2.8% (2.8%), sequencer 3.2% (4.2%) and queue 0.4% (0.1%). No unit comes near the cap of 25%.

Cells: synthesis gives 23,090 cells a tile (release 1.3: 22,211), 10,901 in the seed (10,791) and 5,908 at the top (5,902); routed, 26,391 (25,412), 13,196 (13,207) and 9,473 (9,246).

.. list-table:: Power per engine in the sign-off's workload run, at 1.2288 GHz against release 1.3 at 1.10592 GHz (mW)
   :header-rows: 1

   * - Level
     - Release 1.4
     - Release 1.3
   * - ``inverse_tile``
     - 20.391
     - 19.011
   * - ``seed_engine``
     - 18.612
     - 17.592
   * - ``inverse_engine``, with four tiles and the seed
     - 105.24
     - 98.19

The goal of at most 123.0 mW holds. The workload takes 775.3 us (861.4 us at 904.2 ps) and 81,592 nJ (84,579 nJ): the dynamic power rises with the clock and the leakage is spent over a shorter run. The ``macro_mw`` estimates of the limits (36.8 mW) do not scale with the clock. The MBIST run draws 121.4 mW (113.3 mW).

What was tried and judged
-------------------------

- Synthesis at the new period, judged at placement of each partition (tile +26.6 ps, seed +30.7 ps), then routed. No RTL restructuring, retiming, register duplication, useful skew or floorplan change was needed, so none was made.
- The east output insertion limit. The architecture derives it from the east budget: 813.8 - 27 - 452 = 334.8 ps for the launch register's insertion, its clock to output and the wire, so under about 255 ps of insertion if those take 80 ps. The routed top has 341.9 ps (release 1.3: 328.3 ps against 345 ps), and the clock to output and wire take 166 to 214 ps, not 80 ps, which release 1.3 also exceeded (219 to 233 ps). Sign-off counts the port budgets from the registers' mean clock arrival, and the east outputs meet them with +120.7 ps. The trials below measured what the clock trees can give; none reaches the limit, and the check stays as a listed miss (section "East output insertion").

East output insertion
---------------------

The clock report times each register's clock pin at SS, and the east limit is held against the late arrival, 341.9 ps at ``u_collect.inv_data[59]``. Its clock path, read from the release layout (``report_checks -format full_clock_expanded``): 10.3 ps to the pin, 22.5 ps in the input buffer and 35.7 ps in the test clock mux (``AO22x2``), 68.5 ps before the tree's first buffer, then nine tree buffers of 27 to 46 ps each. The top's registers are balanced against the partitions' registers (the port budgets of the partitions count from those), so their insertion is that of a partition's pin, 126 ps after the port, plus the partition's own tree: 176.0 to 195.7 ps in the tile and 153.8 to 167.0 ps in the seed (midway arrivals). In the tile the slowest registers sit behind a register-group gate: two tree buffers, the ``ICGx1`` gate (40.7 ps), a buffer driving 15 loads at 52 ps of slew (40.2 ps) and a leaf; the ungated registers are delayed to match.

The trials ran in a separate worktree of commit a76ddba with its own build folder. A trial change to ``flow/cts.tcl``, not committed, took the tree builder's buffer list, cluster size and further options from the environment, and could swap every ``ICGx1_ASAP7_75t_R`` register-group gate for another size before the tree was built. Each trial rebuilt the tile's clock tree stage (``make cts-inverse_tile THREADS=4``) from the same placement, and the builder's report gave the latency range:

.. list-table:: Tile clock tree trials, builder's latency at SS
   :header-rows: 1

   * - Trial
     - Latency (ps)
     - Depth
     - Setup, hold after the tree's repair (ps)
   * - release settings (24 sinks a leaf, sink slew 45 ps)
     - 183.1 to 191.3
     - 5 to 6
     - +22.6, +7.4
   * - 16 sinks a leaf
     - 183.7 to 192.7
     - 5 to 6
     - +6.4, +5.6
   * - 32 sinks a leaf
     - 184.6 to 202.8
     - 6 to 7
     - +7.2, +7.1
   * - 40 sinks a leaf, sink slew 55 ps (whole tile flow)
     - 210.5 to 218.1
     - 6 to 7
     - +21.6, +7.7 (final)
   * - ``BUFx16f`` and ``BUFx24`` only
     - 205.5 to 211.3
     - 6 to 7
     - +12.4, +7.8
   * - ``-distance_between_buffers 60``
     - 203.0 to 207.6
     - 7
     - +21.9, +6.4
   * - ``-sink_clustering_max_diameter 30``
     - 182.0 to 192.6
     - 5 to 6
     - +29.8, +6.6
   * - gates ``ICGx2`` SLVT
     - 165.4 to 174.6
     - 6 to 7
     - +28.7, +6.1
   * - gates ``ICGx3`` SLVT
     - 162.4 to 173.2
     - 6
     - +22.3, +6.6
   * - gates ``ICGx4`` SLVT
     - 164.9 to 172.6
     - 5 to 6
     - +19.9, +5.4
   * - gates ``ICGx5`` SLVT
     - 167.6 to 175.6
     - 5 to 6
     - +23.6, +6.9
   * - gates ``ICGx5`` SLVT, root ``BUFx24``
     - 175.0 to 184.3
     - 5 to 6
     - +19.0, +5.5
   * - gates ``ICGx3`` SLVT, ``-load_ratio 0.4``
     - 164.6 to 173.4
     - 6 to 7
     - +24.2, +6.8

The builder's own options gave nothing: larger clusters and stronger or farther-spaced buffers made the tree deeper. Only a larger gate shortened it, by about 19 ps. With ``ICGx3`` SLVT gates at every level (``make gds THREADS=4`` of all three levels, then ``make clock-report-inverse_engine``) the seed's tree fell to 126.0 to 136.3 ps and the tile's to 162.4 to 173.2 ps, the top's registers to 299.2 to 306.8 ps (mean 303.0, from 316.7), and the latest east register to 327.0 ps, 14.9 ps less than the release layout and still 72.2 ps over the limit.

What is left is bounded. The 68.5 ps before the top's first tree buffer hold the port, one buffer and the test clock mux that the specification requires. Sign-off holds every port register within 40.7 ps of the top's mean arrival, so even east registers clocked that much ahead of the rest, which the worst setup path of the top (+84.0 ps, into those registers) could pay for, would leave about 285 ps of late insertion with the larger gates. The limit needs a different clock plan: a receiver that balances against the engine's insertion, as sign-off and the integration notes count the budget, or an east clock entry with no test mux and no partition tree before it. The larger gates were not taken into the release: they close no target, and they would move every level's layout after its sign-off.


Margins that fell
-----------------

Against release 1.3 at 904.2 ps, three setup margins fell by more than 5 ps. At the top, +166.4 ps fell to +84.0 ps, by 82.4 ps of the 90.4 ps that the period lost: the worst path is the collector's output shift into the east output registers (``u_collect.shift_data[33]`` to ``u_collect.inv_data[46]``), the path that had +175.1 ps in release 1.3, laid out alike. In the tile, +25.8 ps fell to +19.2 ps: the worst path is now a lane's 33-bit final add (``g_lane[3].u_mac.imag_save[0]`` to ``product_imag[32]``), which synthesis built for the layout estimate's +3 ps at 813.8 ps, where release 1.3's worst was the operand ring into a partial product. In the seed, +37.2 ps fell to +31.5 ps on the same kind of path, the lane's final add (``u_lane.imag_carry[0]`` to ``product_imag[15]``). No hold margin fell by more than 5 ps: the tile's by 1.0 ps, the seed's by 1.7 ps, and the top's rose by 2.7 ps.
