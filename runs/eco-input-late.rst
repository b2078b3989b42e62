INPUT_LATE as a metal-only ECO of the 1.1 top
=============================================

Release 1.2 adds the sticky status bit STATUS[12] INPUT_LATE (specification, "Slot schedule"; interface, "Status") to the frozen release 1.1 top, commit 0c8a893, without a change to the base layers. The partitions do not change. The frozen RTL and layout scripts stay as they are, so ``make`` still rebuilds the 1.1 database of every level bit-equal (``make frozen-check`` against ``runs/frozen-1.1.sha256``).

How it is built
---------------

- ``eco/input_late.patch`` holds the RTL, bench and test change. ``make eco-src`` applies it to a copy of ``rtl/``, ``tb/`` and ``model/`` in ``build/eco/src``. The RTL part adds the bit in ``top_schedule`` (set in the first cycle in which a slot other than slot 0 is due and its Gram is not complete in the tile, cleared by each run start and the core reset), a 34th status synchronizer and the read term in ``top_registers``.
- ``make eco-synth`` synthesizes the patched top with the partitions as black boxes, as the frozen flow does, into ``build/eco/synth.v`` (5,898 cells against 5,848), which is the ECO's ``files.synth``.
- ``scripts/eco_nets.py`` finds the frozen nets that the new logic taps by their function. It simulates the frozen final netlist on 4,096 random register states, biased so that the slot counter, the slot round and the APB address often take the values that matter, and lists every gate output that carries each role. A role that no net carries stops the run.
- ``flow/eco/input_late.tcl`` reads the frozen top database (``build/inverse_engine/final.odb``), takes the spare group nearest the scheduler's slot counter and the one nearest ``apb_prdata[12]``, rewires their free cells, destroys the wires of every net whose pins changed and routes those nets again with the global router in incremental mode and the detailed router. It saves ``build/eco/final.odb``, ``final.def`` and ``final.v``; ``make eco`` then streams the GDS.
- ``signoff/inverse_engine_eco.toml`` signs it off with the top's locked limits, ``constraints/inverse_engine_eco.sdc`` after the top's constraints (the crossing into the new synchronizer, which the status synchronizers' name pattern doesn't match), and a ``[frozen]`` table that starts from the frozen top's DEF.

Attempts
--------

Each attempt was judged by the sign-off's ``electrical``, ``slack`` and ``frozen`` checks (``--only``) before a whole run.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - 12 spares, the first net of each role taken
     - whole run: every check passed but ``electrical``; 20 pins over the top's 113 ps limit at SS, worst 191.3 ps on the APB reset tap (an INVx1 38 um from the group), 124.8 ps on the read term's tap, 120.9 ps on the crossing driven by the flop's QN
   * - 2
     - of the nets that carry a role, the one whose driver stands nearest the group; the group's buffer on the crossing; nets with pins over 20 um apart at double width and spacing
     - read term and crossing under the limit; the chosen reset tap (a BUFx3 10.7 um away, 16 loads) at 120.8 ps on its 20 pins, with its whole existing net at double width
   * - 3
     - the APB group's buffer takes the reset from the tap and drives the three inputs; double width and spacing only for nets that gain an input more than 20 um from their driver
     - ``electrical`` passes in every mode and corner; whole run SIGNOFF PASS

Spares used
-----------

Fourteen spares of two groups, none added, moved or resized (``build/eco/eco_changes.txt``; ``doc/spare_map.rst`` shows used and free cells of every group).

.. list-table::
   :header-rows: 1

   * - Group
     - Cell
     - Type
     - Function here
     - Net it drives
   * - ``spare_3`` (MBIST group, 5.0 um from ``since_start[0]``)
     - ``spare_3_4``
     - NOR2x1
     - slot due (counter at 275) while a carrier is active
     - ``eco_slot_due_active``
   * -
     - ``spare_3_11``
     - AO32x1
     - late condition (not slot 0, Gram not complete) or the bit itself
     - ``eco_input_late_set``
   * -
     - ``spare_3_5``
     - AND2x2
     - cleared by the core reset and each run start
     - ``eco_input_late_d``
   * -
     - ``spare_3_14``
     - SDFHx1
     - INPUT_LATE register on ``core_clk``
     - ``eco_input_late_qn``
   * -
     - ``spare_3_0``
     - INVx1
     - the register's true value, into the AO32
     - ``eco_input_late``
   * -
     - ``spare_3_2``
     - BUFx2
     - drives the crossing to the APB group
     - ``eco_input_late_cross``
   * - ``spare_2`` (registers group, 38.1 um from ``apb_prdata[12]``)
     - ``spare_2_2``
     - BUFx2
     - APB domain reset for the three inputs below
     - ``eco_apb_reset``
   * -
     - ``spare_2_4``
     - NOR2x1
     - first synchronizer stage's input with the synchronous reset
     - ``eco_late_stage1_d``
   * -
     - ``spare_2_15``
     - DFFASRHQNx1
     - first synchronizer stage on ``apb_clk`` (set and clear tied high)
     - ``eco_late_stage1_qn``
   * -
     - ``spare_2_12``
     - AOI22x1
     - second stage's input with the synchronous reset
     - ``eco_late_sync_d``
   * -
     - ``spare_2_14``
     - SDFHx1
     - second synchronizer stage on ``apb_clk``
     - ``eco_late_sync_qn``
   * -
     - ``spare_2_1``
     - INVx1
     - the synchronized bit
     - ``eco_late_sync``
   * -
     - ``spare_2_0``
     - INVx1
     - a STATUS read with DONE set, out of reset
     - ``eco_status_read_done``
   * -
     - ``spare_2_8``
     - AO21x1
     - the old data input of ``apb_prdata[12]`` or the new read term
     - ``eco_prdata12_d``

The frozen nets tapped, by role: ``net2026`` (no carrier, or every slot started), ``_05650_`` (counter not at 275), ``_03436_`` (not slot 0), ``_03449_`` (Gram not complete in the slot's tile), ``_03209_`` (reset released, no run start), ``net899`` (APB reset), ``_04187_`` (no STATUS read with DONE set) and ``_04221_`` (the old data input of ``apb_prdata[12]``, whose D pin now takes ``eco_prdata12_d``). The clock pins join the leaf nets of ``u_schedule.since_start[0]`` (``clknet_leaf_15__02714_``) and of the status synchronizers (``clknet_leaf_5__02716_``).

The three new flops stand on no scan chain: their SE and SI pins, or set and clear, stay on their groups' tie cells (``runs/eco-checks.rst``). The 32 chains keep 659 to 660 flops and the shift simulation stays clean.

Nets and layers
---------------

``make eco-layers`` compares the routing of the two DEFs: every component is equal (794,055, fillers included), and the routing of 26 nets changed, the 14 new ones and the 12 whose pins changed (the eight taps, two clock leaves and the two groups' tie-low nets). No other net's wiring moved, and nothing above M7 changed.

::

    layer         removed    added   nets
    M1                 70       86     26
    M2                206      256     26
    M3                111      203     24
    M4                 17       80     16
    M5                  0       34      7
    M6                  0       26      2
    M7                  0        9      2

Four nets are routed at double width and spacing: ``_04187_``, ``_04221_``, ``eco_input_late_cross`` and ``eco_prdata12_d``.

Frozen figures and sign-off
---------------------------

Whole run ``signoff run signoff/inverse_engine_eco.toml -j 12 --record`` on the third attempt: SIGNOFF PASS, 30 checks passed, antenna, rebuilt, faults and record not applicable (the last wrote the figures to ``runs/signoff.csv``). ``frozen`` passed 7 of 7 items: ports, base layers, pins, pin order, outline, the clock tree with its three excepted new sinks, and the logic. ``equiv`` passed against ``build/eco/synth.v`` and ``rtl`` against the patched RTL, both with scan_en at 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0
     - 0, 0, 0, 0
   * - nets_rerouted
     -
     - 26
   * - placed cells
     -
     - 8,841 (as 1.1)

.. list-table:: Before (1.1 top, release run at 0c8a893) and after (ECO, third attempt)
   :header-rows: 1

   * - Figure
     - 1.1
     - ECO
   * - Setup slack, func and mbist at SS
     - +168.7 ps
     - +168.7 ps
   * - Setup slack, scan modes at SS
     - +4,407.2 ps
     - +4,362.0 ps
   * - Hold slack, func and mbist at FF
     - +13.6 ps
     - +13.6 ps
   * - Hold slack, scan modes at FF (worst of the run)
     - +7.8 ps
     - +4.1 ps
   * - Static IR drop, VDD
     - 1.45%
     - 1.45%
   * - Workload power
     - 175.918 mW
     - 175.920 mW
   * - Wire length
     - 144,276 um
     - 144,520 um
   * - Vias
     - 89,006
     - 89,145
   * - Registers, crossings, exceptions
     - 2,212, 706, 26
     - 2,215, 710, 28

The scan-mode hold fell because ``spare_2_15`` and ``spare_2_14`` joined the APB leaf that also clocks ``g_status_sync[8]``: the worst path of 1.1 (``u_mbist.result[5]`` into that synchronizer's first stage) now captures later. It still passes, and is the thinnest hold margin of the top.

Not checked
-----------

- The ``input_late`` bench run ran on the netlist only in the sign-off's zero-delay gate simulation; the own netlist MBIST and reset runs use the other benches (``runs/eco-checks.rst``).
- The ECO was not tried with other spare groups or with a tap chosen by slack rather than distance.
- Crosstalk on the four double-width nets is not analysed, as for every net of the top.
