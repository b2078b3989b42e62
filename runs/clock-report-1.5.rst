Clock report after release 1.5
==============================

Release 1.5 (commit fd13c24) stays the release. Commit d53b5d5 changes the project's clock report only (``scripts/clock_report.tcl``, ``make clock-report-LEVEL``), and adds ``make clock-report-fault`` with its verdict script. No RTL, constraint, flow setting or layout changed.

What was wrong
--------------

The report kept only the registers that had an arrival of the level's first clock. A register on a port path, or behind the east outputs, without a clock arrival dropped out of its figures, and the report passed.

Its port register count also differed from that of sign-off's port register window on the release 1.5 layouts, at SS in the functional mode:

.. list-table:: Port registers of ``core_clk``, release 1.5 layouts
   :header-rows: 1

   * - Level
     - Report at the release
     - Sign-off's window
     - Registers in one set only
   * - ``inverse_tile``
     - 280
     - 282
     - ``gram_tone0[11]`` and ``gram_tone0[7]``, in sign-off's only
   * - ``seed_engine``
     - 194
     - 194
     - none
   * - ``inverse_engine``
     - 185
     - 181
     - ``u_core_reset_sync.stage1``, ``u_core_reset_sync.sync_rst_n``, ``u_east_gate_sync.stage1``, ``u_west_gate_sync.stage1`` (all in ``u_clock_reset``), in the report's only

The sets were compared by name: the report's from a copy of the report that wrote its registers to a file, sign-off's from the port registers that its timing audit of the functional mode at SS lists in the release run's build folder (``build/signoff/LEVEL/timing/func/SS``), kept to the level's ``core_clk`` registers. Clock gates in that list belong to no register domain, and sign-off's window leaves them out too.

- The tile's two are the first and the last register of a scan chain. The tile's constraints time ``scan_in[2]`` to ``gram_tone0[11]/SI`` and ``gram_tone0[7]`` to ``scan_out[1]`` in the functional mode (slack +177.1 and +155.4 ps at SS), and the report left every path through ``scan_in`` and ``scan_out`` out as a test port.
- The top's four have no port path but the clear from ``core_rst_n``. The top's constraints bound that path with ``set_max_delay -ignore_clock_latency`` (section "South edge, resets"), which sign-off takes as a path delay exception, so these registers' insertion enters no port budget. The report followed the netlist from the port to their clear pins.

Change
------

The report now takes two sets (flow notes, section "Checks and pictures"):

- Timed: the registers with a setup or recovery check on a path from an input port without a path delay exception, and the registers that start paths into output ports with an output delay. Compared by name, it equals sign-off's list at every level. The port register figure counts its ``core_clk`` registers.
- Netlist: every register that the netlist leads from or to a port other than a clock port.

Every register of either set must have a finite arrival of a reported clock, and every register behind ``inv_*`` one of ``core_clk``. A register without one fails the report, one line each.

Run
---

A clean clone of commit d53b5d5 with an empty build folder: ``make -j2 gds THREADS=6`` (133 s), then ``sha256sum -c`` against ``runs/release-1.5.sha256``, then ``make clock-report-LEVEL`` at each level and ``make clock-report-fault``. The six final DEF and GDS files were equal to the release's. Apart from the port lines, each report is equal to the release run's, line by line. The new port lines, at SS::

    PASS  SS  port registers   282 registers of core_clk, farthest 16.2 ps from the mean (bist_write_q$_DFF_P_), limit 40.7
    INFO  SS  port paths       282 registers timed from or to a port, 0 of them of other clocks; 0 more on port paths
                               in the netlist with no such timed path; 0 more reached only from test ports; 0 without a clock arrival
    PASS  SS  port registers   194 registers of core_clk, farthest 6.8 ps from the mean (fail_out[2]$_SDFF_PP0_), limit 40.7
    PASS  SS  port registers   181 registers of core_clk, farthest 5.2 ps from the mean (u_collect.inv_data[28]$_DFF_P_), limit 40.7
    INFO  SS  port paths       230 registers timed from or to a port, 49 of them of other clocks; 5 more on port paths
                               in the netlist with no such timed path (u_clock_reset.u_apb_reset_sync.stage1$_DFF_PN0_,
                               u_clock_reset.u_core_reset_sync.stage1$_DFF_PN0_, u_clock_reset.u_core_reset_sync.sync_rst_n$_DFF_PN0_,
                               u_clock_reset.u_east_gate_sync.stage1$_DFF_PN0_, u_clock_reset.u_west_gate_sync.stage1$_DFF_PN0_);
                               32 more reached only from test ports; 0 without a clock arrival

(lines wrapped here). At FF the counts are the same, and the farthest registers stand 17.1, 8.8 and 8.8 ps from the mean. The farthest register and its figure are those of the release run's report at every level and corner.

Bad inputs
----------

``make clock-report-fault`` in the same clone takes clock pins off their nets in the report's session: ``u_collect.inv_data[28]`` and ``u_clock_reset.u_core_reset_sync.stage1`` at the top, ``bist_write_q`` and ``gram_tone0[11]`` in the tile, ``fail_out[2]`` in the seed. At the top, at SS::

    DEBUG SS u_collect.inv_data[28]$_DFF_P_/CLK taken off its net
    DEBUG SS u_clock_reset.u_core_reset_sync.stage1$_DFF_PN0_/CLK taken off its net
    FAIL  SS  port registers   no finite arrival of core_clk or apb_clk at the clock pin of u_clock_reset.u_core_reset_sync.stage1$_DFF_PN0_
    FAIL  SS  port registers   no finite arrival of core_clk or apb_clk at the clock pin of u_collect.inv_data[28]$_DFF_P_
    FAIL  SS  east insertion   no finite arrival of core_clk at the clock pin of u_collect.inv_data[28]$_DFF_P_
    3 passed, 3 failed

The tile failed with two lines and the seed with one in each corner, each naming its register, and the target passed. ``u_collect.inv_data[28]`` is also dropped from the timed set when its clock is lost, so only the netlist set finds it. The reset synchronizer's first stage is in the netlist set alone.

The target's verdict script failed on two bad inputs in the same clone. With the clock pin of ``g_four_lanes.pair_sum1_imag[15]``, a tile register on no port path, the report passed at SS and FF and the script gave four misses (``the report failed nothing`` and ``no FAIL line names`` the register, in each corner). With no pin given it stopped with ``no pin given``.

Not covered
-----------

A register on no port path that loses its clock still drops out of the skew figures without failing the report. So do the spare flops, whose clock pins are open by design (28 in the tile, 14 in the seed, 12 at the top). The APB port registers need an arrival of ``apb_clk`` but are held to no window by the report. Sign-off's window of 0.5 ns holds them.

The timed set reads one path to each endpoint, the worst. A register whose worst path from an input port is bounded by a path delay exception, while another path from a port is not, would be left out of it. The netlist set still holds such a register for the arrival check. No register of the release 1.5 layouts is one, since the timed set equals sign-off's list by name at every level.

The report and sign-off take the mean and a register's arrival a little differently. At the top at SS sign-off puts ``u_collect.inv_data[28]`` at 314.1 ps against a mean of 307.1 ps (7.1 ps), and the report, midway between early and late, puts it at 312.7 against 307.5 ps (5.2 ps). The farthest figures of the two therefore differ by up to 1.9 ps. This was not examined further.
