Top power mesh spacing
======================

The first detailed route of the top ended with 28 violations, and the route stage
failed on them. Every one was a spacing violation between the VDD and VSS straps of the
M8 and M9 mesh, which ran the full width or height of the core::

    violation type: Metal Spacing
        srcs: net:VDD net:VSS
        bbox = (6.6880, 9.1200) - (397.9200, 9.6000) on Layer M8
    violation type: Metal Spacing
        srcs: net:VDD net:VSS
        bbox = (9.1200, 4.3110) - (9.6000, 191.7090) on Layer M9

The straps were 1.6 um wide and 0.48 um apart. The spacing table of the technology LEF
asks 1.0 um on M8 and M9 between wires 1.0 um wide or more that run side by side for
1.8 um or more, so the pair under every strap pitch broke it. The spacing of both
layers is set to 1.04 um, the next step on their 0.08 um pitch, and kept the width and the
21.6 um pitch. Signal routing did not change, since the top routes signals to M7 only.

.. list-table::
   :header-rows: 1

   * - Run
     - M8 and M9 spacing (um)
     - Routing violations
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - first top route
     - 0.48
     - 28
     - +56.8
     - +5.6
   * - after the fix
     - 1.04
     - 0
     - +135.9
     - +5.1

The slacks are the route stage's, on the flow's extraction with the partitions' views,
and the two runs also differ in the partitions and the clock tree that were current
then. The fix was made in commit 47b5237, and the first run used that commit's stage
scripts with the spacing of c088b58.

Not checked: the cut spacing of the V8 arrays was not looked at by the router's checker
beyond its own rules, and KLayout's DRC of the top was not run.
