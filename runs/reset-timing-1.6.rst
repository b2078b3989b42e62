Reset timing at the ports
=========================

Release 1.5 had three faults at the moment a reset pin falls (design review, DR-48 to DR-50). A CONTROL start write whose access phase ended as ``core_rst_n`` fell was lost: the master took ``apb_pready`` 2.2 ns before the edge, the reset fell 1.7 ns before it, and ``apb_pready`` fell in between through the asynchronously cleared core-reset synchronizer. At that edge the run status took the reset with BUSY 0 and the start was dropped, so STATUS read 0 and no run started. The handshake outputs fell at a reset only through the synchronizers' clears, whose arcs the timer does not follow, so no constraint held them. In the scan modes the reset pins reached every register through the bypass with no hold check.

Only the top changed: its RTL, its constraints and its layout. The partitions' final DEF and GDS are release 1.5's, byte for byte. The first two layouts in the table below were of working copies that no commit holds.

Registered core reset
---------------------

The first mend took the core reset into the APB domain through one register (``u_registers.core_reset_taken_n``) and let only that register decide, so that ``apb_pready`` changed only at ``apb_clk`` edges. A directed bench (``make start-reset-bench``) showed the lost start on the release 1.5 RTL (125 errors, the first on STATUS 0x00000000 after the completed MBIST start of the case) and passed on the mended RTL. The locked top bench did not: its ``resets`` run holds a start write whose access phase a core reset enters 1 to 4 core cycles before the last edge, taking ``apb_pready`` 0.5 ns before the edge, and the mended design completed those writes and aborted them::

    BENCH FAIL 77953.315 ns: start write ended while a core reset asserted 4 cycles before its end was held
    BENCH FAIL 77977.383 ns: STATUS after a start write that waited for a core reset: 0x008 reads 0x00000004, expected 0x00000001

Every level runs that bench, so the first whole sign-off of this change stopped on it in the tile already::

    FAIL  bench        14 of 15 items passed, 1029 s
    ERROR mutants      0 of 1 items passed, 1058 s
    ERROR coverage     1 of 2 items passed, 617 s

The run was stopped there. The locked bench and the north budget disagree about this window: the bench wants ``apb_pready`` to fall within 0.7 ns of the edge, and the budget lets a master take it 5 ns before.

Both outcomes
-------------

The design that landed serves both. The registers still decide every access from ``core_reset_taken_n`` alone (``ready_taken``). The ``apb_pready`` port of a waiting start write also falls at once with the raw reset pins (``reset_pins_n``, held at 1 in test mode). A master that took ``apb_pready`` 1 before the fall has completed the write, which the registers took at the same edge and the reset then aborts, so STATUS reads ABORTED with the written KIND. A master that takes it 0 keeps the access phase, which the registers take as a new access that waits for the release, as the locked bench expects. STATUS reads BUSY, DONE and ABORTED through the same register, so a read sees the reset from the edge at which it is taken.

A version between these two marked a start that was not taken at its edge and aborted it when the master left the access phase. Its gate also acted on the transfer logic, and the top's sign-off found the raw reset pins reaching 96 APB registers, none listed as a crossing::

    FAIL  crossings    9 of 11 items passed, 354 s
            fail unlisted/func: 96 crossings with no [[crossing]] entry: apb_rst_n (asynchronous) to u_registers.start_toggle (apb_clk), ...

The raw gate now acts on the port alone.

Constraints
-----------

In ``func`` and ``mbist`` both reset pins are bounded to ``gram_ready`` and ``inv_valid`` by one core period and to ``apb_pready`` by one APB period, with the output delays counted, so the pins fall within 451.8, 361.8 ps and 5 ns. The hold exception on the reset pins now holds in these modes only. In ``scan_shift`` and ``scan_capture`` the pins are inputs against the falling edge of ``scan_clk``, 0 to 1 ns after it, as the tester rule of the interface specification gives, and the sign-off's ``sdc`` check takes that budget from a ``[[timing.port]]`` entry of the top's configuration. A budget of 0 ns both ways failed that check (``[0, 0] ns as written at SS (max above 0)``). ``make reset-paths`` on the synthesized netlist lists 8 synchronizer clears and the 3 handshake outputs in ``func`` and ``mbist`` and 578 bounded endpoints in each scan mode.

Layouts
-------

The first layout of the new top failed the sign-off's slew check at one pin::

    fail slew/func/SS: 1 pins over; worst output1769/A 0.1135 ns (at most 0.113)

The net runs 90 um from ``u_mbist.address[3]`` to the ``scan_out[22]`` buffer on the north edge, and the router's extraction gave it 106.7 ps, under the 5% margin of the ECO's slew repair. The top now repairs slews with a 10% margin, and the partitions keep 5%, so their stages rebuilt the same bytes.

.. list-table::
   :header-rows: 1

   * - Top layout
     - Setup at SS (ps)
     - Hold (ps)
     - Cells
     - Slew check
   * - release 1.5
     - +70.0
     - +6.8
     - 9,115
     - pass
   * - registered core reset, ECO margin 5%
     - +46.3
     - +5.4
     - 9,284
     - 1 pin over
   * - registered core reset, ECO margin 10%
     - +47.2
     - +5.1
     - 9,351
     - pass
   * - release 1.6 (commit 793fb3b)
     - +57.6
     - +6.4
     - 9,419
     - pass

The two layouts before release 1.6 had a version of the RTL without the raw gate on the port, and their figures come from the sign-off's layout checks (``make layout-signoff-inverse_engine``). Release 1.6's figures come from its whole sign-off.

Sign-off of release 1.6
-----------------------

``make signoff-LEVEL SIGNOFF_RECORD=1 SIGNOFF_JOBS=12 THREADS=6`` ran in the project's checkout, one level after another, on the layouts of commit 793fb3b. Every level runs the top bench, so the partitions were signed off again with the new top RTL, though their layouts did not change::

    SIGNOFF PASS inverse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS seed_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An earlier run of the top, before the partitions' runs, failed only its ``levels`` check, because the partitions' reports were older than ``rtl/top/top_registers.v``::

    fail inverse_tile: build/signoff/inverse_tile/report.json says PASS, but changed since: rtl/top/top_registers.v

Run again after them, the top gave::

    SIGNOFF PASS inverse_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with the figures of the first run: setup +57.6 ps and hold +6.4 ps (scan modes at FF), power 106.21 mW against 106.22 mW, IR drop 0.86%, coverage 99.4% of lines and 98.3% of branches, mutants 28 of 30 and 17 of 20, and 0 pins over the slew limit (worst 107.3 ps). The worst setup path is the new bound from ``apb_rst_n`` to ``inv_valid`` (+57.6 ps), then to ``gram_ready`` (+83.7 ps). In ``scan_capture`` at FF the reset pins have +4,984 ps of hold to the synchronizer clears. ``runs/signoff.csv`` holds the figures of the record run.

The project's checks
--------------------

On the same netlists, the floorplan, clock report, scan, reset simulation, SLVT share, flat timing, latency, ``scan_en`` timing, test-mode sequencing, lane reset, anchor margin, idle share, MBIST power and shift power targets passed (top IR drop 0.98% in MBIST at 122.24 mW and 0.49% in scan shift at 60.20 mW, against 122.19 mW, 0.98% and 60.20 mW, 0.49% in release 1.5), and so did the tables. Flat timing gave setup +20.3 ps at SS and hold +8.3 ps at FF in ``func`` and ``mbist``, and setup +3,113.2 ps and hold +6.6 ps at FF in the scan modes, whose worst setup is now on the reset pins. ``make check-floorplan-LEVEL`` passes the partitions at 0.574 and 0.573 of their rows, inside its tolerance of 0.06 around 0.54, which the README lists as a miss.

``make handoff-timing`` failed at the top::

    Error: handoff_timing.tcl, 229 core_rst_n has the path delay bounds {10000.0 813.8} in func, not one
    Error: handoff_timing.tcl, 229 core_rst_n reaches u_clock_reset.u_east_gate_sync.sync_rst_n$_DFF_PN0_/RESETN on a path that no path delay bounds

Its comparison of the reset pins takes one path delay bound per pin in every mode, and the release 1.6 constraints give ``core_rst_n`` two in ``func`` and time both pins against ``scan_clk`` in the scan modes. The partitions' comparisons passed. The script was not changed in this run, so ``make signoff`` ends failing at that target.

Not run
-------

- A run with the release bars from a clean clone. Release 1.5 stays the release signed off with them.
- ``make sync-mtbf`` on the new top, whose west and east gate synchronizers moved.
- A gate-level run of the start write bench. It runs on the RTL only.
