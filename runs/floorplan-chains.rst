Chain count of the floorplan check
==================================

The tile's floorplan check reported "7 chains of 13 to 600 cells", while the scan balance of the same netlist reported 599 to 600 flops. The scan balance was right: it reads the chains from the netlist with the cells' Liberty functions, and the scan shift simulation through every chain agreed with it.

Diagnosis
---------

The check walked each chain from ``scan_in[i]`` net by net. On each net it looked at every input pin: a scan cell's ``SI`` set the next net to that cell's ``QN``, and any other cell with six pins or fewer set it to that cell's output. A scan cell's ``QN`` also feeds functional logic, so the last pin seen on the net decided the walk. Where a functional gate came after the next ``SI``, the walk left the chain into the logic and ended there, after 13 cells in the shortest case.

Fix
---

``scripts/check_floorplan.tcl`` (commit f023183) now searches from each net through repeaters alone, that is cells with one input and one output that are neither flops, latches, clock gates nor blocks, for the chain elements it reaches: a scan cell's ``SI``, a lockup latch's ``D``, a partition's ``scan_in`` pin or the scan output port. Exactly one element must be found on each step; a fork, a loop, or a chain that ends anywhere but its own ``scan_out`` fails the check.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After (release run, commit 21ba60c)
   * - ``inverse_tile``
     - 7 chains of 13 to 600 cells
     - 7 chains of 599 to 600 cells
   * - ``seed_engine``
     - not recorded
     - 4 chains of 529 to 530 cells
   * - ``inverse_engine``
     - not recorded
     - 32 chains through 32 partition segments, top segments of 60 to 130 cells

Failure on a bad input
----------------------

A copy of the tile's ``6_place.def`` with the ``SI`` pin of one scan cell taken off its net (``g_four_lanes.g_lane[1].u_mac.imag_real_low[22]``, the 300th flop of chain 0), checked with ``make -o /tmp/fpbad/inverse_tile/6_place.odb check-floorplan-inverse_tile BUILD_DIR=/tmp/fpbad`` outside the repository, failed::

    FAIL  chains                 no single path to the scan output from scan_in[0]
    12 passed, 1 failed

That copy was made by hand. ``make floorplan-chain-fault`` now repeats it: it takes the same ``SI`` pin off its net in a copy of ``BUILD_DIR/inverse_tile/6_place.def`` and fails unless the check fails on ``chains`` with the message above. At commit 6333757, on a copy of the release 1.0 build's ``6_place.def``, it did, and the unchanged copy passed all 13 checks.

Not checked
-----------

- The check counts the chains of the placed database (``6_place.def``); later stages add only buffers on the chain nets, which the scan balance and shift of the final netlists cover.
