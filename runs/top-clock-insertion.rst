Top clock insertion
===================

The east output registers of the top must be clocked within about 345 ps at SS, the
specification's 904.2 - 27 - 452 = 425 ps less their clock to output and wire. The first
routed top had them at 379.5 ps, late arrival at SS, with the core clock mux where the
placer left it. The clock report first gave 426 ps there, because in the flow mode the
test clock reaches every register through the same mux and the pin's latest arrival was
that of ``scan_clk``. The report now reads the constraints in the functional mode.

Cause
-----

The path to ``u_collect.inv_last`` showed where the time went (late, SS)::

     34.6   34.6 ^ core_clk (in)
     43.4   78.0 ^ clkbuf_0_core_clk/Y (BUFx8_ASAP7_75t_SL)
     22.6  100.6 ^ clkbuf_leaf_0_core_clk/Y (BUFx8_ASAP7_75t_SL)
     43.9  144.5 ^ _06433_/Y (OA222x2_ASAP7_75t_SL)
    ...    six levels of the register tree
      3.9  379.5 ^ u_collect.inv_last$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

- The tree builder put three buffers between the ``core_clk`` pin and the test clock
  mux, its one sink about 95 um away, which took 100 ps.
- The tiles' clock pins came four levels below the mux, at 262 ps, and the tiles add
  about 150 ps inside. The top's registers were balanced against that, so their own tree
  was padded with buffers of fanout one and two.

Fix
---

- The core clock mux is moved to the spine between the tile columns before
  legalization, and ``core_clk`` enters below it through the channel between tiles 2
  and 3 (commit f8ffea9).
- Each partition's clock pin gets a buffer of its own on the root net before the tree
  is built. The tree builder moved each buffer next to its partition and fed it from the
  first level below the mux, which brought the tile pins to about 175 ps.
- The buffers between the pin and the mux are replaced by one ``BUFx16f`` at the pin.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile clock pins (ps)
     - Seed clock pin (ps)
     - Top registers, mean (ps)
     - East outputs, latest (ps)
   * - first routed top
     - 214 to 216
     - 253
     - 375
     - 379.3
   * - mux on the spine and partition buffers (clock tree stage)
     - 187 to 199
     - 246
     - 348
     - 350.5
   * - and one input buffer (clock tree stage)
     - 172 to 174
     - 202
     - 332
     - 337.0
   * - routed, clock report
     - 
     - 
     - 300 to 308 (midway)
     - 334.0
   * - routed at 2 to 1, clock report
     - 
     - 
     - 293 to 301 (midway)
     - 322.6

All figures are late arrivals at SS in the functional mode, except the report's midway
range. The clock tree stage rows are on placement estimates. Moving the mux
alone gained about 6 ps and was not measured in the functional mode. The routed top passed the
clock checks of sign-off (26 of 26 items: slew, skew of the port registers and the
tree). Its registers now come about 20 ps before the tiles' registers, which costs the
paths from the partitions that much setup, and the top kept 164 ps of setup slack.

Not checked: flat timing with the new tree, and the insertion at SS of the registers of
``apb_clk``, which has no budget of this kind.
