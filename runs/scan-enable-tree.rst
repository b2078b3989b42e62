Timing of the scan_en tree
==========================

``scan_en`` reaches 21,105 scan flops and the test enables of 71 clock gates through the top's buffers and each partition's own tree. Every sign-off mode holds the port by case analysis (0 in ``func``, ``mbist`` and ``scan_capture``, 1 in ``scan_shift``), so no sign-off run and no flat timing run had timed that tree (design review DR-18). The scan chain notes claimed that its delay was timed in the ``scan_shift`` mode of sign-off, which is where case analysis holds it.

Check
-----

``make scan-enable-timing VERIFY_STAGE=final`` reads the three final netlists and their parasitics as flat timing does, with each partition's SPEF under its instance path. It takes the ``scan_shift`` mode of the top's constraints, removes the case analysis from ``scan_en`` and gives the port an input delay of 5,000 ps on ``scan_clk`` from the mean clock arrival at the top's registers, for both setup and hold. That is the tester's change at the falling edge, half a period before the next rising edge (interface specification, section "Test-mode sequencing"). The session writes one line for every SE pin of an ``SDFH*`` or ``ICGx*`` cell, and the script then judges:

- every pin has an arrival, a setup slack and a hold slack, and the fan-in of all pins starts at ``scan_en`` alone;
- the pins at the top and under each partition instance number exactly the cells of those names that the script counts in each level's netlist text;
- setup slack at SS and hold slack at SS and FF are not negative.

A missing input, an unread line of the session's result or a warning of the timer (other than the two that flat timing also accepts) fails it. ``SCAN_ENABLE_BUDGET`` sets the budget in ps.

Run
---

From a clean export of commit db43603, on the netlists and parasitics of the release 1.0 build (commit 21ba60c)::

    make scan-enable-timing VERIFY_STAGE=final SIGNOFF_DIR=<release build>/signoff THREADS=2

It passed in about 12 s. Both corners read the same pins::

    SS   instance           pins expected  latest ps  earliest ps  slew ps  setup ps  hold ps
         inverse_engine     2203     2203     1071.9        244.4    112.1    3788.7   5180.3
         u_tile0            4211     4211     1046.6        711.0    140.0    3797.9   5654.8
         u_tile1            4211     4211      875.5        587.2    140.0    3957.9   5544.5
         u_tile2            4211     4211     1048.0        711.6    140.0    3796.4   5655.6
         u_tile3            4211     4211      961.6        648.8    140.0    3871.6   5606.3
         u_seed             2129     2129     1062.6        724.6    140.0    3747.3   5669.6
         all               21176    21176
    FF   inverse_engine     2203     2203      522.7        123.6     53.8    4387.1   5082.5
         u_tile0            4211     4211      542.4        369.0    141.3    4358.3   5333.5
         u_tile1            4211     4211      461.9        304.7    141.3    4427.8   5283.0
         u_tile2            4211     4211      543.4        369.6    141.3    4357.2   5334.3
         u_tile3            4211     4211      501.7        337.4    141.3    4387.7   5315.3
         u_seed             2129     2129      530.1        379.6    123.4    4359.4   5337.7
         all               21176    21176
    SCAN-ENABLE-TIMING PASS

The latest and earliest columns count from the port's change. The tightest setup path ends on the seed's anchor-queue collar gate. The port first passes eleven BUFx2 and BUFx3 cells at the top (``rebuffer1063`` to ``rebuffer1145``), which take 800.8 ps, and the gate's clock arrives 127.5 ps earlier than that of the reference register (excerpt of the SS setup report, fanout, capacitance, slew, delay and time)::

                    25.5    0.7  440.6 ^ u_collect.merged_data[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         5000.0 5440.6 ^ input external delay
         1    3.2   29.7   35.1 5479.1 ^ rebuffer1063/Y (BUFx2_ASAP7_75t_R)
        17   19.0  101.7   92.2 6241.4 ^ rebuffer1145/Y (BUFx3_ASAP7_75t_R)
         3    5.8   15.6   19.5 6328.1 ^ u_seed/input868/Y (BUFx6f_ASAP7_75t_SL)
         8    9.5  117.5   63.1 6453.2 ^ u_seed/rebuffer475/Y (INVx1_ASAP7_75t_L)
                   117.5    0.7 6453.9 ^ u_seed/u_anchor_queue.u_collar.u_collar_gate.u_cell/SE (ICGx1_ASAP7_75t_R)
                    28.1    5.9 10313.1 ^ u_seed/u_anchor_queue.u_collar.u_collar_gate.u_cell/CLK (ICGx1_ASAP7_75t_R)
                          -27.0 10286.1   clock uncertainty
                          -84.9 10201.2   library setup time
                                3747.3   slack (MET)

.. list-table::
   :header-rows: 1

   * - ``scan_en`` tree
     - Before
     - After
   * - Timed by
     - no run
     - ``make scan-enable-timing VERIFY_STAGE=final``
   * - SE pins reached from the port
     - not checked (the descriptions check the scan cells of each level)
     - 21,176 of 21,176, flops and clock gates of all six instances
   * - Latest arrival from the port, SS and FF
     - not known
     - 1,071.9 ps and 543.4 ps
   * - Worst setup slack at SS against the half period
     - not known
     - +3,747.3 ps
   * - Worst hold slack, FF
     - not known
     - +5,082.5 ps

Failure on bad inputs
---------------------

Each bad input was made in a scratch folder and the target run on it with ``SIGNOFF_DIR`` or the budget changed:

- A budget of 1,000 ps (``SCAN_ENABLE_BUDGET=1000``) failed at SS, with 15,430 pins over it and FF passing, as it should, since setup is judged at SS::

      u_seed/u_anchor_queue.u_collar.u_collar_gate.u_cell/SE misses the budget by 252.7 ps (setup)
      u_seed: 2129 pins over the budget, 0 missing hold
      SCAN-ENABLE-TIMING FAIL: SS

- A copy of the seed's netlist with the SE pin of ``u_lane.first_stage[1]$_SDFF_PP0_`` tied to ``1'b1``, and copies of its SPEF without that pin's node, failed at both corners on the check's own test::

      the pins are reached from scan_en, u_seed/u_lane.first_stage[1]$_SDFF_PP0_/SE and not from scan_en alone
      u_seed/u_lane.first_stage[1]$_SDFF_PP0_/SE (SDFHx1_ASAP7_75t_R) is not reached from scan_en
      SCAN-ENABLE-TIMING FAIL: SS, FF

- The same pin left open (``.SE()``) failed earlier, in the session wrapper, on the timer's warning::

      [WARNING STA-9701] 1 instance(s) have an input on no net, first u_seed/u_lane.first_stage\[1\]$_SDFF_PP0_/SE.
      SS: session failed (exit 1)

- A sign-off folder without netlists stopped it at once with ``missing files``, and a stage other than ``final`` with a request for ``VERIFY_STAGE=final``.

Not checked
-----------

- The transition at the SE pins (at most 140.0 ps at SS) is reported and not judged, because the specification gives ``scan_en`` no slew limit. Each level's sign-off judges the Liberty limits, but whether it does so on a net that case analysis holds constant was not seen.
- Phase is not checked here. The scan descriptions check that ``scan_en`` reaches every scan cell in phase, and the shift simulation shows the gates open, but no check looks at the phase at the gates' SE pins alone.
- The input delay counts from the reference register's clock, 440.6 ps after the ``scan_clk`` port at SS, as for every test port. A tester that changes ``scan_en`` at the falling edge at the port leaves that much more slack.
- Crosstalk is not analysed, as elsewhere in the project. The run ends on the release 1.0 build; the 1.1 layout needs its own run.
