Edges into the partitions
=========================

After its route-stage repair was limited to real limit misses (``runs/top-buffering.rst``), the router warned at 474 to 540 pins among the hardened partitions whose transition exceeded its noise threshold of 113.2 ps at SS, the worst at 151 ps. A slow edge on a long spine wire is the easiest victim of a switching neighbour, and no sign-off check judges crosstalk. The partition views allow 320 ps at their inputs, so nothing held these nets.

Release 1.0
-----------

On the release 1.0 layout (commit 21ba60c), with the extracted parasitics of its final stage at SS, 282 input pins of the top were slower than 113 ps, 63 of them partition input pins (worst ``u_tile0/gram_in_exponent[0]``, 143.0 ps). The router's own count in the ECO stage was 248 pins::

    [WARNING RSZ-9976] Among hardened blocks, switching neighbours may throw wires with edges over 113.201. 248 pin(s) ...

Fix
---

- The top's constraints set ``set_max_transition 113`` on the design, in every sign-off mode. The sign-off's electrical check therefore judges every net of the top against the threshold, partition input pins included.
- The flow sets the limit only in the ECO and final stages (``sdc_edge_limit``), where the parasitics are extracted. The ECO's ``repair_design`` then buffers the nets that miss it, and the router's own edge cures, which buffered every long net at the top, are turned off for that repair (``tools/layout_hooks.tcl``).

Three earlier placements of the limit were tried on the same netlist, each as a whole top layout with the edge cures off in every stage and with working copies of the constraints that were not committed (``none`` in ``runs/runs.csv``). Each cost far more cells, and only the first was seen to leave no pin over the threshold in the router's count; the others were not counted:

.. list-table:: Placement of the limit, top layout with the spare cells, flow figures at SS
   :header-rows: 1

   * - Limit set from
     - Pins over 113 ps before the repair
     - Cells at ``10_final``
     - Setup (ps)
   * - placement
     - not counted
     - 10,540
     - +149.6
   * - clock tree
     - not counted
     - 9,279
     - +44.0
   * - global route
     - 4,315 on global routes
     - 9,413
     - +127.8
   * - ECO on extracted routes, edge cures kept before it (committed)
     - 193 on extracted routes
     - 8,841
     - +153.3

With the edge cures off from placement on, 4,205 pins were over the threshold on the extracted routes before the ECO: the cures had kept most edges sharp at placement and clock tree, and only the blanket repair of long nets on global routes is unwanted. In the committed flow the estimates of placement and global routing overstate the spine nets, so a repair there buffered several times as many nets as the extracted routes need.

Result
------

Committed flow (commit ee520fa), ``make gds``, top level, figures of the flow at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route stage, before the ECO
     - Final
   * - pins over 113 ps (flow mode, extracted)
     - 193
     - 0
   * - router's count of pins over its threshold
     - 285 (route stage)
     - none reported in the ECO
   * - worst partition input pin (ps)
     - not measured
     - 111.9
   * - cells
     - 8,724
     - 8,841
   * - setup, hold (ps)
     - +153.3, +8.3
     - +153.3, +8.3

The ECO repaired 193 pins with 33 buffers in 33 nets and 27 resized cells; the rest of the 117 cells it added are hold buffers of the scan capture mode. The release 1.0 top had 8,309 cells; of the 532 more here, 108 are spare cells (``runs/spare-cells.rst``) and most of the rest hold buffers at the route stage of the new placement.

The whole sign-off of the top on this layout (``signoff run signoff/inverse_engine.toml``, the same layout as the release 1.1 run) judges the limit in every mode, and nothing is over it::

    slew/func/SS 0 pins over; worst u_spine_column0.data_out[21]$_DFF_P_/D 0.1129 ns (at most 0.113)
    slew/scan_shift/SS 0 pins over; worst u_spine_column0.data_out[21]$_DFF_P_/D 0.1129 ns (at most 0.113)

.. list-table:: Sign-off of the top, release 1.0 against the layout with the limit and spares
   :header-rows: 1

   * - Figure
     - Release 1.0 (21ba60c)
     - Limit and spares
   * - placed cells
     - 8,309
     - 8,841
   * - cell area (um2)
     - 1,350.0
     - 1,404.3
   * - setup, hold (ps)
     - +155.4, +9.2
     - +168.7, +7.8
   * - power of the top's own cells (mW)
     - 4.50
     - 4.54
   * - partition input pins over 113 ps at SS
     - 63
     - 0

Not checked
-----------

- Crosstalk itself is still not analysed: the threshold stands in for it. Inside the partitions no such limit is set: on the release 1.0 tile, 6,098 input pins were slower than 113 ps at SS. The router's count takes only pins among hardened blocks, so it says nothing about them.
- The worst top net stands at 112.9 ps, 0.1 ps under the limit, so a small change to the top can break it.
