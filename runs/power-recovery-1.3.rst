Power recovery of release 1.3
=============================

Release 1.2 drew 175.92 mW per engine in the workload run of the sign-off's power check, and about half of it was the SRAM clock pins. Every macro hung on the free clock, and the macros' Liberty charges 1.345 pJ on each edge of that pin, which at 904.2 ps is 2.98 mW a macro and 89.3 mW for the 30 macros. Release 1.3 clocks each macro through a gate of its own in its wrapper (specification, section "Clock gating"). The engine now draws 98.19 mW in the same run, 44% less, against the goal of at most 123.0 mW (``[[goal]]`` in ``signoff/inverse_engine.toml``).

The figures "before" come from the sign-off's power check on a rebuild of release 1.2 from a clone of commit 5f06009 (``signoff run signoff/LEVEL.toml --only power`` in that clone, which gave the release run's 35.006 mW and 31.352 mW exactly). The figures "after" come from the whole sign-off of every level at commit b8e78ec (development run 3, ``make -j2 signoff THREADS=6 SIGNOFF_JOBS=12 SIGNOFF_RECORD=1`` in a clone), whose layouts the release run at commit 0ff90dc rebuilt bit-equal, with the same figures (``runs/release-1.3.rst``).

Where the power went
--------------------

The power check splits each level into groups. The macro group holds the macros' clock pins, their other pins and their leakage, and the ``macro_mw`` estimates of the limits, 1.2 mW for each 128x64 macro and 2.0 mW for the 256x64. At the top, the macro group is the partitions' own sign-off figures.

.. list-table:: Workload power at TT by group (mW)
   :header-rows: 1

   * - Level
     - Total
     - Macros
     - Clock
     - Sequential
     - Combinational
     - Leakage (in the groups)
   * - ``inverse_tile``, release 1.2
     - 35.006
     - 25.918
     - 1.556
     - 4.106
     - 3.425
     - 0.818
   * - ``inverse_tile``, release 1.3
     - 19.011
     - 10.085
     - 1.425
     - 4.114
     - 3.387
     - 0.810
   * - ``seed_engine``, release 1.2
     - 31.352
     - 26.643
     - 1.088
     - 2.288
     - 1.333
     - 0.789
   * - ``seed_engine``, release 1.3
     - 17.592
     - 12.933
     - 1.035
     - 2.289
     - 1.336
     - 0.786
   * - top's own cells, release 1.2
     - 4.545
     - 
     - 1.614
     - 2.658
     - 0.273
     - 0.005
   * - top's own cells, release 1.3
     - 4.552
     - 
     - 1.598
     - 2.657
     - 0.296
     - 0.006
   * - engine, release 1.2
     - 175.918
     - 
     - 
     - 
     - 
     - 
   * - engine, release 1.3
     - 98.188
     - 
     - 
     - 
     - 
     - 

The macro groups fell by 15.83 mW in each tile and 13.71 mW in the seed, 77.0 mW over the engine, which is what the idle shares of the macro gates predict (about 25.9 idle macros a cycle at 2.69 pJ for both edges). The other groups moved by less than 0.15 mW in any level. ``workload_energy_nj`` of the top, over the 861.4 us of the workload run, is 84,578.9 nJ, against 151,534 nJ for release 1.2 (175.918 mW over the same run).

What gating can't recover is the ``macro_mw`` estimates, 36.8 mW an engine (7.2 mW in each tile and 8.0 mW in the seed), and the leakage, 4.0 mW an engine. Both are in the macro and cell groups above. Of the macro groups, 2.89 mW in each tile and 4.93 mW in the seed remain above the estimates: the macro clock edges that the accesses need, the macros' other pins and their leakage. The next shares are the tile's sequential (4.1 mW) and combinational (3.4 mW) groups, already behind the lane and operand gates.

The gates
---------

One gate of the kit's x5 SLVT cell ICGx5_ASAP7_75t_SL sits in each SRAM wrapper (``rtl/common/macro_clock_gate.v``, instance ``u_BANK.u_macro_gate``) and drives the macro's clock pin alone. Its enable is ``macro_ce | bist_enable | ~rst_n`` and its test enable ``scan_en``. There are 30 gates, six in each tile and six in the seed. The idle shares over the 952,620 core cycles of the workload run are from ``make idle-share`` at commit 87e5a8d:

.. list-table::
   :header-rows: 1

   * - Macros
     - Idle share
   * - tile ``u_gram_bank0``, ``u_gram_bank1``
     - 87.60 to 87.63%
   * - tile ``u_inverse_bank0``, ``u_inverse_bank1``
     - 83.49 to 83.71%
   * - tile ``u_product_bank``
     - 88.99 to 89.00%
   * - tile ``u_anchor_bank``
     - 99.74%
   * - seed ``u_work_bank0``, ``u_anchor_queue``
     - 99.65%
   * - seed ``u_work_bank1`` to ``u_work_bank4``
     - 64.37 to 66.29%

The clock tree stage feeds each gate's clock input from the net that feeds the register leaf nearest to the macro, and places the gate beside the macro's clock pin. ``make clock-report-LEVEL`` gives the macros' clock arrival at SS against the registers that launch into them and capture from them: in the seed the macro pins are 7 to 17 ps after the mean arrival of these registers, and in the tile 24 to 40 ps after it (release run at commit 0ff90dc).

Timing, IR drop, MBIST and scan shift
-------------------------------------

.. list-table:: Whole sign-off, release 1.2 against release 1.3
   :header-rows: 1

   * - Figure
     - ``inverse_tile``
     - ``seed_engine``
     - ``inverse_engine``
   * - setup slack at SS (ps)
     - +33.0, +25.8
     - +32.3, +37.2
     - +168.7, +166.4
   * - hold slack (ps)
     - +6.0, +8.7
     - +9.4, +10.6
     - +7.8 (ECO'd top +4.1), +5.8
   * - IR drop, VDD and VSS, workload
     - 0.26% and 0.25%, 0.14% and 0.13%
     - 0.28% and 0.25%, 0.29% and 0.14%
     - 1.45% and 1.26%, 0.79% and 0.71%
   * - MBIST run: power, VDD and VSS drop
     - 28.56 mW, 0.26%, 0.26%; 21.25 mW, 0.19%, 0.19%
     - 29.87 mW, 0.30%, 0.25%; 22.66 mW, 0.30%, 0.18%
     - 149.71 mW, 1.18%, 1.20%; 113.29 mW, 0.88%, 0.91%
   * - scan shift: power, VDD and VSS drop
     - 11.84 mW, 0.12%, 0.12%; 11.81 mW, 0.12%, 0.12%
     - 11.49 mW, 0.12%, 0.11%; 11.47 mW, 0.12%, 0.11%
     - 59.83 mW, 0.49%, 0.46%; 59.71 mW, 0.49%, 0.46%
   * - placed cells
     - 25,465, 25,412
     - 13,113, 13,207
     - 8,841, 9,246

The only margin that fell by more than 5 ps is the tile's setup slack, by 7.2 ps. Its worst path is the same kind as before, from the operand ring (``g_four_lanes.ring[0][82]``) through a lane's multiplier and adder tree to ``g_lane[2].u_mac.imag_imag_low[22]``, with no macro and no macro gate on it. The lanes were placed again around the new netlist, and the path's cells and wires differ by a few picoseconds. The MBIST run keeps every macro clocked while ``bist_enable`` is 1, and its power fell because the bench's MBIST run also holds the idle cycles before and after the test, in which the macros are now stopped. Shift opens every gate, so its power is that of release 1.2.

Tried and judged
----------------

- The first build used the x1 gate cell of the register groups (``clock_gate``), from the working tree on commit dfcb135 before the gate was committed (the flow's final reports). After the clock tree stage the tile's macros were clocked 135 to 183 ps after their registers at SS, with about 300 ps of slew at the pin, and hold repair added about 1,400 buffers in front of each tile's macros and 2,100 in the seed: 27,395 placed cells in the tile and 15,362 in the seed, against 25,465 and 13,113 in release 1.2. The review of the change found the same (design review, DR-28). The x5 SLVT cell brought the macros to within 7 to 40 ps of their registers' mean arrival and the cell counts back to 25,412 and 12,986 (development run 1, commit 87e5a8d). This was judged after the clock tree stage, before routing was looked at.
- With the x5 cell, the seed's synthesis came out 71 cells and 7 um2 larger, and its width from the target utilization went one grid step over the die area goal (6,752.1 um2 against 6,725). The wider seed also put a VDD strap's M4-M5 vias 27 nm from the M4 pins of ``u_work_bank4``, which the top's DRC deck found (M4.S.2, 8 markers) and the seed's own DRC windows did not sample. The floorplan now holds the seed to its goal (6,718.5 um2, rows starting at 0.542 against 0.54), which gives it the outline of release 1.2.
- In the top's first whole sign-off with the seed at its old outline, 7 pins were up to 3.4 ps over the 113 ps slew limit, which the router's extraction had seen under it, and the capture mode's hold repair had left 11 pins over in the router's own count. The ECO stage now repairs slews with a 5% margin and again after that hold repair. In run 3 the top had 0 pins over, the worst at 108.0 ps, and 9,246 placed cells.

Not done
--------

- Macro inputs still toggle while a bank is idle, because the six banks of a tile share write data and follow the read address. The review put that at under 0.4% of the clock energy saved, and it was not changed.
- The power comes from a zero-delay simulation with the macros' typical Liberty only.
