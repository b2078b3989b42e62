Spare cells
===========

Release 1.0 had no spare cells, so a functional fix after tape-out would have needed every mask again. Release 1.1 places groups of spare cells at every level for a change in the metal layers only.

Design
------

- A group holds sixteen cells of the functions that synthesis uses most in these levels, one scan flop (SDFHx1, the levels' own flop) and one flop with asynchronous set and reset (DFFASRHQNx1), with a TIELO and a TIEHI cell of its own. In the tile's final netlist the most used functions are INV (5,410), FA (2,479), BUF (2,125), AO32 (1,843), AO21 (1,020), OR2 (868), OA332 and AO332, AND2, XOR2, OA21 and NAND2. Every input is tied to the group's tie cells, and SETN and RESETN of the set-reset flop to TIEHI. Outputs stay open.
- ``flow/spares.tcl`` runs in the placement stage after global placement and repair, before legalization. It places groups at the registers of the control logic first: two each at the tile's sequencer and renormalize control and the seed's sequencer and reciprocal unit, one each at the top's schedule, collector, APB registers and MBIST controller. The other groups go one at a time to the logic cell that stands farthest from every group so far, until the groups hold about 1% of the level's cells and no logic cell is further than nine tenths of the stated reach (35 um in a partition, 110 um at the top).
- The combinational spares, the tie cells and the tie nets are ``dont_touch``. The flops are left free, because a kept flop stops the clock tree builder, and no repair removes a flop. Their clock pins hang on tie nets, so the tree's leaf search now takes only registers of a clock.
- ``scripts/spare_map.py`` writes ``doc/spare_map.rst`` from the final DEFs. It fails on a group whose cells differ from the settings, an input that is not on its group's tie net, an output on any net, a tie net that reaches another cell, or a logic cell beyond the stated reach.

Result
------

Committed flow at commit ee520fa, ``make gds`` and ``make spare-map``:

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Share of logic cells
     - Farthest logic cell from a group (um)
   * - ``inverse_tile``
     - 13
     - 234
     - 0.99%
     - 22.1 (limit 35)
   * - ``seed_engine``
     - 8
     - 144
     - 1.25%
     - 28.1 (limit 35)
   * - ``inverse_engine``
     - 6
     - 108
     - 1.41%
     - 95.5 (limit 110)

The seed and the top took more groups than 1% asks for, to meet the reach. With the reach aimed at in full, the top's four groups at placement left a logic cell 112.1 um from a group after legalization, which the map refused; the flow now aims at nine tenths of it.

.. list-table:: Flow figures at SS, release 1.0 against the layout with spares
   :header-rows: 1

   * - Level
     - Cells at ``10_final``
     - Setup (ps)
     - Hold (ps)
   * - ``inverse_tile``
     - 25,026 / 25,465
     - +20.7 / +26.0
     - +7.2 / +8.0
   * - ``seed_engine``
     - 12,959 / 13,113
     - +26.7 / +26.3
     - +10.4 / +9.9

A sign-off run on the tile with the first spare placement (``--only structure,equiv,rtl,crossings,placement,constrained,slack,electrical,clocks``) passed every check it ran: the structure check takes the tied inputs and open outputs without a listed entry, and equivalence proves the final netlist with the spare flops in it.

Checks that needed a change
---------------------------

- The clock tree stage searched every register's clock net for SRAM leaf drivers and found a tie cell; it now takes only registers of a clock.
- The scan chain trace counted the spare scan flops as scan cells on no chain. It now lists them apart, and fails if one is on a chain or on the ``scan_en`` tree.

Not checked
-----------

- No metal-only change was made on the spares in this release, so routing to them from the nets around them has not been tried.
- The spare flops hold an unknown value, since their clock is tied. No check reads them, and the four-state simulations do not look at them.
