Top outline at 2 to 1
=====================

The placed top of commit 5a7bc6d was 387.50 x 216.00 um, 1.79 to 1 against the
floorplan's target of about 2 to 1 along the data flow. The seed set the south row's
height: its two macro columns held the 256x64 anchor queue (42.0 um) above two 128x64
banks in the east column, 96.0 um with halos, so the seed was 67.82 x 98.28 um against
the tiles' 77.76 um.

The seed has three columns, and both partitions the core height of the tile's macro
columns (75.6 um). Work banks 0 and 1 stand in the west column, banks 2 and 3 in a
middle column and the queue with bank 4 in the east column, which at 70.08 um is the
tallest. The middle column faces west, like the east one, and stands where it splits
the logic four to two by the macros that face each part. The seed's port edge stays on
the north side, facing the spine, with its pins between the side columns. The seed
grew wider, which the top takes in its length, and the rows of the partitions line up.

.. list-table::
   :header-rows: 1

   * - Level
     - Before (um)
     - After (um)
   * - ``seed_engine``
     - 67.82 x 98.28, two columns
     - 86.40 x 77.76, three columns
   * - ``inverse_tile``
     - 127.44 x 77.76
     - 127.87 x 77.76
   * - ``inverse_engine``
     - 387.50 x 216.00, 1.79 to 1
     - 392.26 x 196.02, 2.00 to 1
   * - spine
     - 31.32 (453 nets at the west cut)
     - 31.86 (461 nets)

The tile's width and the spine moved with the netlists of the later commits, not with
the outline. With the seed at the tiles' height the top came to 406.94 x 196.02 um, 2.08
to 1, with the collector column at 38.88 um, which the routed top showed mostly empty.
The collector column now takes the width that brings the outline to 2 to 1 (24.19 um,
commit f3c6d7d). The floorplan check of the placed top reads::

    PASS  partition_orientation  5 partitions face the spine
    PASS  channels               widths 8.64, 8.64, 8.64 um, limit 12.0
    PASS  aspect                 392.3 x 196.0 um, 2.00 to 1, target 2.0 within 0.2
    PASS  spine                  31.86 um between the rows, at least 10.80

and the seed's::

    PASS  height                 core 75.60 um tall, partitions 75.60
    PASS  macro_orientation      every macro's pins face the logic

The new ``height`` item failed as it should on the seed with a partition height of 70 um
set in a copy of the settings (``core 75.60 um tall, partitions 70.00``).

The seed routed without overflow and without violations, and passed the layout checks of
sign-off. Its narrow logic part, 8.5 um between the middle and east columns, was not
congested at global routing (the tightest gcell at 97% of what detailed routing can
fill, none above 100%). The top at 2 to 1 routed clean too, and passed the layout checks
of sign-off with 128 ps of setup slack, against 165 ps at 2.08 to 1. Its worst path is
now inside the collector (``u_collect.shift_data[17]`` to ``u_collect.inv_data[29]``),
where it was the output ``inv_valid`` before.
