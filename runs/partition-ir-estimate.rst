Partition IR estimate
=====================

The specification gives each partition 1% of static IR drop. Sign-off judges it on the
power of its workload, which these runs did not produce, so the drop is estimated in the
flow: ``make ir-estimate-LEVEL`` times the routed partition at TT in the functional mode
with an input activity of 0.1 a cycle, feeds each supply at points every 10 um along its
M6 pins, and solves the grid for the static drop at every cell pin (``flow/ir_estimate.tcl``).
At that activity the tile draws 107 mW, 64.5 mW of it internal power of the cells and
18.7 mW in the six SRAMs.

The first routed tile dropped 18.0 mV on VDD and 18.8 mV on VSS, 2.6% and 2.7% of
0.7 V. The drop was between 12 and 18 mV in every band of rows, not only at the edges,
so it came from the path between the rails and the M6 pins, not from the feed. The
partitions' M5 straps were set to half the pitch, 2.7 um, which joins the M1 and M2 rails to
the straps at twice the places. The top keeps 5.4 um.

.. list-table::
   :header-rows: 1

   * - Level
     - M5 strap pitch (um)
     - Worst drop, VDD (mV)
     - Worst drop, VSS (mV)
     - Of 0.7 V
     - Setup at SS, flow (ps)
     - Routing violations
   * - ``inverse_tile``
     - 5.4
     - 18.0
     - 18.8
     - 2.7%
     - +20.3
     - 0
   * - ``inverse_tile``
     - 2.7
     - 11.4
     - 11.3
     - 1.6%
     - +33.0
     - 0
   * - ``seed_engine``
     - 2.7
     - 6.0
     - 6.0
     - 0.9%
     - +27.7
     - 0

The denser straps took M5 tracks without overflow or routing violations. The setup
difference in the tile is within what a new placement moves, not a gain of the grid.

Open
----

- At this activity the tile stays over its 1% budget. The estimate rests on the assumed
  activity, so the figure that counts is sign-off's, on the workload's power, which was
  not run. A trial with M5 straps at 1.35 um routed clean and gave 8.4 mV (1.2%), so
  halving the pitch again gains less each time. A second trial with the M6 straps at
  0.544 um in place of 0.288 (M5 at 2.7 um) gave 9.8 and 10.7 mV (1.4% and 1.5%). The
  rest of the drop therefore lies in the rails and the via stacks from M2 to M5, which
  the kit's 0.018 um rails set. At about 1.1 W/mm2 the 1% budget looks out of reach for
  this grid, and the specification's split of the 3% between top and partitions may
  need to move once sign-off's power is known.
- The top is not estimated, because the partitions' timing views carry no power.
- The estimate script was seen to stop on the top (the views carry no power) and reads
  nothing but a routed partition.
