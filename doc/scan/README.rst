Scan chains
===========

Every plain flop of the three levels is an ``SDFH`` scan cell after the floorplan, and
the chains are stitched by location after the first global placement
(``flow/stitch.tcl``). The files ``inverse_tile.txt``, ``seed_engine.txt`` and
``inverse_engine.txt`` beside this note are generated descriptions of the placed
levels. They give each chain's length, inversion count, lockup latches and flop order.

Partitions
----------

A partition's flops are cut into stripes across its port edge, one stripe for each
segment, in the order of the segment pins along that edge. A segment runs away from
the port edge through the first half of its stripe and back through the second, from
``scan_in[j]`` to ``scan_out[j]``. The last flop of the segment drives ``scan_out[j]``
through the port buffer, which replaces the constant that the RTL ties it to.

Top
---

Top chain 7k + j starts with segment j of tile k, and chain 28 + j with segment j of the
seed. A ``DLLx1`` lockup latch (``scan_lockup_N``) is placed outside each partition's
``scan_out`` pin. It is clocked from the net that drives the partition's ``core_clk``
pin, so it is transparent while that clock is low. Data launched by the partition's
last flop therefore reaches the top only at the falling edge, which gives half a period
of hold margin across the level boundary whatever the skew between the two trees.

The top flops are then shared out so that every chain comes to the same length within
one flop, each chain taking in turn the free flop nearest to its end. Three rules apply:

- The APB domain's flops fill the end of the chain whose lockup point lies nearest to
  them, so that only one chain changes clock domain. A second latch on the core clock
  sits at that change, ``scan_lockup_31_domain`` in the placed top.
- The two stages of a synchronizer stay adjacent, first stage then second, so that no
  chain ends on a first stage.
- The reset synchronizers' asynchronous flops are not scan cells and stay off the chains.

``scan_en`` is one net when the chains are stitched. The repair that follows in the
placement stage builds its buffer tree from the slew and capacitance limits. The
descriptions count that tree and check that it reaches every scan cell in phase.

Chains of the placed levels
---------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
     - Lockup latches
     - ``scan_en`` tree
   * - ``inverse_tile``
     - 7
     - 599 to 600
     - 0
     - 296 buffers and inverters, 9 deep
   * - ``seed_engine``
     - 4
     - 529 to 530
     - 0
     - 135 buffers and inverters, 7 deep
   * - ``inverse_engine``
     - 32
     - 659 to 660
     - 33
     - 170 buffers and inverters, 13 deep

Every ``SDFH`` cell inverts and no inverter stands in a chain, so a chain with an odd
number of flops delivers ``scan_in`` inverted at ``scan_out``. The shortest top chain
holds 99.8% of the longest, against the specification's 95%.

Checks
------

The targets below read the database of ``SCAN_STAGE`` (``6_place`` by default), so the
final layout is checked by the same commands with ``SCAN_STAGE=10_final``.

.. list-table::
   :header-rows: 1

   * - Target
     - Work
   * - ``make scan-describe-LEVEL``
     - Traces every chain in the level's netlist, through the partitions by their own
       descriptions, and writes ``build/LEVEL/scan_STAGE/chains.txt``. It fails on a
       chain that breaks, forks or ends on the wrong port, on a scan cell off the chains
       and on a scan cell that ``scan_en`` does not reach in phase.
   * - ``make scan-balance-LEVEL``
     - Fails when a chain is more than 5% shorter than the longest.
   * - ``make scan-sim-LEVEL``
     - Zero-delay simulation of the netlist with cell models written from the kit's
       Liberty and the project's SRAM models. ``scan_en`` is held at 1 (and
       ``test_mode`` at 1 at the top, with ``scan_clk`` running), and a pseudo-random
       bit enters every chain each cycle. Every ``scan_out`` bit is compared with the
       bit that entered the chain's flop count earlier, inverted where the description
       says so, for the 64 cycles after the longest chain has filled.
   * - ``make scan-selftest-LEVEL``
     - Passes only if the balance check fails on a copy of the description with chain 1
       short by 40 flops and the simulation fails on a copy of the netlist with chain 1
       cut before its last flop.
   * - ``make scan-doc``
     - Copies the descriptions into this folder.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Balance
     - Shift simulation
     - Self-test
   * - ``inverse_tile``, ``6_place``
     - pass
     - 459 bits, 0 mismatches
     - both checks failed on the bad copies
   * - ``seed_engine``, ``6_place``
     - pass
     - 261 bits, 0 mismatches
     - both checks failed on the bad copies
   * - ``inverse_engine``, ``6_place``
     - pass
     - 2,095 bits, 0 mismatches
     - both checks failed on the bad copies
   * - ``inverse_tile``, ``10_final``
     - pass
     - 459 bits, 0 mismatches
     - not run
   * - ``seed_engine``, ``10_final``
     - pass
     - 261 bits, 0 mismatches
     - not run

The simulation has no delays, so it proves the connections, the inversions, the clock
and enable muxing and the latch phases, but not shift timing. Shift timing rests on the
constraints' ``scan_shift`` mode. The final top has not been built or simulated yet.
