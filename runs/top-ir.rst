Top IR drop
===========

The whole sign-off of the top failed only its static IR drop, 6.65% on VDD and 4.80% on
VSS against the top's 2% share (``runs/signoff-top.rst``). That result was rebuilt on the
same final layout with ``--only power,ir`` (run ``build/so-ir-before-mw``)::

    fail drop/VDD: 6.6507 % (at most 2), 46.6 mV at u_tile0 (163.296, 151.017)
    fail drop/VSS: 4.8029 % (at most 2), 33.6 mV at u_tile2 (163.296, 45.387)

The partitions draw 198.9 of the 203.7 mW. At 0.7 V a tile takes 59.3 mA (5.96 uA/um2)
and the seed 46.8 mA (6.97 uA/um2).

Diagnosis
---------

The solver that sign-off runs draws a block's current at the middle of each of its pin
shapes. Each partition has 14 M6 pin rows for each supply, so a tile's current enters at
14 points of 4.24 mA on its vertical centre line, and the seed's at 14 points of 3.34 mA.
In the current file of the run, every M6 node that takes current lies at x = 163.296 or
299.808 (tiles) or 47.526 (seed).

On the old grid that current had to run along the 0.288 um pin (1.32 ohm/um) to the next
M7 strap of its net. The M7 straps stood 10.8 um apart, so the middle of tiles 0 and 2 lay
5.1 um from the nearest one, about 7 ohm of pin. It then went up one M7 strap and out along
M8 straps of 1.6 um every 21.6 um. The largest segment current was 11.1 mA, in M8 beside the
VDD bump at (313.36, 141.9). VDD is worse than VSS because the last row of VDD bumps ends at
y = 147.2 um, while tiles 0 and 1 reach 191.7 um. The deepest band without VSS bumps is the
24.3 um along the south edge.

The router's own solver spreads a block's current along its pins, and read only 3.92% and
2.37% on the same layout. ``flow/top_ir_estimate.tcl`` was therefore written; it reads the
layout from its DEF and runs in OpenROAD. Each partition draws the power of its last
recorded sign-off run (``runs/signoff.csv``), the feed points are those of
``flow/bump_sources.py`` and the resistances are the ones sign-off uses. On the old final
layout it gave 6.66% and 4.81%.

Fix
---

The feed is unchanged, with 108 points for each supply, three on one strap under each 16 um
pad, and the pads 43.2 um apart at the same places as before. The grid above the partitions
was rebuilt in ``flow/power.tcl``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
     - Sheet of each supply (ohm/sq)
   * - M9, whole core
     - 1.6 um every 21.6 um
     - 1.66 um every 5.4 um
     - 5.41 to 1.30
   * - M8, whole core
     - 1.6 um every 21.6 um
     - 1.66 um every 5.4 um
     - 5.41 to 1.30
   * - M7, over the tiles
     - 0.544 um every 10.8 um
     - 0.544 um every 2.7 um, a pair astride the middle
     - 7.96 to 1.99
   * - M7, over the seed
     - 0.544 um every 10.8 um
     - 0.544 um every 5.4 um, a pair astride the middle
     - 7.96 to 3.98
   * - V6 arrays onto the pin rows, each supply
     - 154 or 168 a tile, 112 for the seed
     - 658 a tile, 210 for the seed
     - 4 x 7 cuts, 0.29 ohm each

The sizes follow from the currents as below.

- M8 and M9 spread each bump's current, which is the largest single term. The deck allows
  2.0 um at most on either layer, and wires that wide stand 1.04 um apart
  (``runs/top-grid-spacing.rst``). The pitch must divide the 43.2 um bump pitch, so that
  every bump stays on a strap. The widest pair at such a pitch is 2 x (1.66 + 1.04) = 5.4 um,
  which also matches the partitions' pin row pitch. ``bump_sources.py`` now takes every eighth strap of a rail, which gives the
  old bump places.
- M7 and M9 carry the current up to the band beyond the last bump row. For a sheet fed
  along one edge the drop is J x Rs x L^2 / 2. Tiles 0 and 1 reach L = 44.5 um beyond the
  last VDD points, and at 5.96 uA/um2 a drop of 5 mV needs Rs of 0.85 ohm/sq. M9 gives
  1.30, so M7 must add 2.4 ohm/sq or less, 17% of the layer for each supply. That is a
  0.544 um strap (the widest M7 that the kit allows) every 3.2 um, and 2.7 um divides the
  pin row pitch. All four tiles are copies of one block and take the same grid.
- The seed's deepest band is 24.3 um (VSS). At 6.97 uA/um2, M9 alone keeps it to 2.7 mV,
  so the seed keeps M7 at 5.4 um, half the core's pitch.
- The solver's feed at the middle of each pin row is met by a VDD and a VSS strap whose
  centres lie 0.32 um either side of the middle. The current then goes straight into a
  V6 array (28 cuts at the 0.078 um pitch of ``settings.tcl``, 0.29 ohm) instead of along
  the pin.
- Every M7 strap of a partition grid meets each of the 14 pin rows of its net with a V6
  array, and every M8 strap it crosses with a V7 array. The partition grids take the place
  of the core's M7 over each partition and its halo.

A first estimate with M7 at 5.4 um over the tiles too gave 1.92% on VDD, which left too
little margin for the top's own cells and the solver's spread. At 2.7 um it fell to 1.73%.

Results
-------

The figures are sign-off's (``--only power,ir,grid``, run ``build/so-ir``) unless marked as
the estimate, which ran on ``4_power`` before routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Estimate, M7 at 5.4 um
     - Estimate, chosen grid
     - After
   * - VDD drop
     - 6.65%, 46.6 mV at ``u_tile0``
     - 1.92%, 13.4 mV
     - 1.73%, 12.1 mV
     - 1.73%, 12.1 mV at ``u_tile1``
   * - VSS drop
     - 4.80%, 33.6 mV at ``u_tile2``
     - 1.53%, 10.7 mV
     - 1.42%, 9.9 mV
     - 1.42%, 9.95 mV at ``u_tile3``
   * - Largest segment current, VDD
     - 11.1 mA, M8 at (311, 141)
     - 4.46 mA, M8
     - 4.17 mA, M8
     - 4.18 mA, M8 at (312, 147)
   * - Largest segment current, VSS
     - 9.71 mA, M8 at (158, 160)
     - 4.92 mA, M8
     - 4.46 mA, M8
     - 4.46 mA, M8 at (162, 30)

The estimate leaves out the top's own 4.8 mW and matched sign-off to 0.1 mV, so their share
is small. With each block's current spread along its pins, as the router's solver takes it,
the same grid reads 0.90% and 0.86%. The grid was sized at today's power, with no credit for
the clock gates that are still to come. The grid check passed on both nets.

The estimate runs in OpenROAD with the environment that the flow gives a top stage, and
``IR_STAGE`` names the stage (``4_power`` here, ``10_final`` by default). It writes
``build/inverse_engine/ir_top_estimate.txt`` with the worst drop of each partition and of
the top's cells, and the largest current on each layer. A run takes about three minutes.

Routing and timing
------------------

The top was routed again with ``make gds-inverse_engine``, with the partitions' views and
GDS held as they were. No partition stage ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - M7 tracks left to global routing
     - 1,433,701
     - 1,111,668
   * - M7 use
     - 0.95%
     - 1.18%
   * - overflow, gcells over the adjusted capacity
     - 0, 1
     - 0, 0
   * - tightest gcell, near (70, 82) um
     - 87%
     - 88%
   * - routing violations
     - 0
     - 0
   * - setup at SS, hold at FF, flow's final report (ps)
     - +107.7, +3.8
     - +113.6, +2.2
   * - cells changed by the ECO's hold repair in scan capture
     - 12
     - 18
   * - setup, hold by sign-off (ps)
     - +110.6, +8.8
     - +116.9, +3.9
   * - DRC, router violations, opens, shorts by sign-off
     - 0, 0, 0, 0
     - 0, 0, 0, 0

The partition grids take a fifth of the M7 tracks, and M7 is still barely used. The slack
moved within what a new placement moves. The worst hold is now in the scan modes at FF,
4.9 ps less than before but still met. A second build from the same files gave the same
DEF and GDS.

Not run
-------

- Sign-off was not run whole. The runs made were ``power,ir,grid`` and, on the committed configuration,
  ``drc,routing,slack,electrical`` (run ``build/so-ir-layout``, all passed). The DRC deck
  ran on 160 of the die's 800 windows. The V6 arrays keep the 0.078 um cut pitch of
  ``settings.tcl`` (46 nm between cuts, against the deck's 45 nm), which the last whole
  run passed with the old straps.
- Sign-off reads a block's power from the block's own sign-off report, which this build
  folder does not hold. Without it the top drew only 4.8 mW (0.34% on VDD). The ``power``
  and ``ir`` runs therefore used a scratch copy of the configuration with
  ``power.macro_mw`` set to 41.5448 mW for ``inverse_tile`` and 32.7573 mW for
  ``seed_engine``, the figures in ``runs/signoff.csv``.
- The ``ir`` check now fails only on its pending row (``inverse_engine:ir`` in
  ``signoff/pending``), which must be removed.
- Sign-off judged the grid only with each block's current at the middle of its pins. The
  spread case was only estimated. A pad covers three straps of its net, but the feed still
  counts one.
- The partitions were not laid out again. Their branch of ``flow/power.tcl`` is unchanged,
  but their ``4_power`` stamps will change with the file.
- The grid paragraph of ``flow/README.rst`` still describes the old straps.
