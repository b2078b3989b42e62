Flat timing across the levels
=============================

``make flat-timing`` reads the top's netlist and each partition's netlist, so that the four tile copies and the seed become levels of one hierarchy, and times it with the top's constraints in each of the four modes. Setup is reported at SS, and hold at SS and FF, each mode and corner in a session of its own. With ``FLAT_PARASITICS=yes`` each level's SPEF is read, a partition's under each of its instance paths. The SRAM macros get the 10% derates of the partitions' constraints, which the top's file does not set.

The port delays count from the same register as in the top's own sign-off. The constraints take the register nearest the mean clock arrival of every register they find, and in a flat session that would take in the partitions' registers too. While the constraints are read, the script therefore hands them only the registers outside the partition instances, and it records the chosen register and its mean arrival for each clock. A session in which the constraints never asked for the registers fails.

An endpoint may stay unconstrained only if ``constraints/flat_unconstrained.txt`` lists it for that mode, with its reason. Each unconstrained input port must have no load, and each unconstrained pin must be fed from ``scan_in`` alone. On the final netlists a listed endpoint that is not unconstrained fails as well. The check also fails on negative slack, on a cell without a library view and on any warning of the session.

The runs of the synthesized and placed netlists were made at commit 47b5237. Until the levels are routed they use ideal clocks and pin loads alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlists
     - Parasitics
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Unconstrained
     - Verdict
   * - synthesized
     - none
     - +66.7
     - -20.6
     - -16.0
     - 0
     - FAIL
   * - placed
     - none
     - +71.4
     - +15.5
     - -12.4
     - 0
     - FAIL
   * - trial: routed partitions, top from its routed DEF
     - flow's extraction
     - +26.2
     - +36.4 (scan modes -1.7)
     - +10.9 (scan modes -14.1)
     - 28
     - FAIL
   * - final, a024469 layout, port delays from the flat mean
     - sign-off's extraction
     - +32.7
     - +25.0
     - +8.1 (scan modes -1.6)
     - 60 (scan modes 28)
     - FAIL
   * - final, a024469 layout, port delays from the top's registers
     - sign-off's extraction
     - +32.7
     - +25.0
     - +8.1 (scan modes +6.9)
     - 60 (scan modes 28), all listed
     - PASS
   * - final, closure layout of commit fb206ab
     - sign-off's extraction
     - +26.9
     - +23.1
     - +7.0
     - 32 and 28 unread inputs (scan modes 28), all listed
     - PASS

The slacks are those of ``func``, which ``mbist`` matches at this stage. In the scan modes setup has 4,455 ps or more.

The synthesized netlists miss hold from the west port (``gram_data[0]`` into ``u_distribute.beat_data[0]``), since neither port buffers nor hold repair exist before placement. After placement the worst hold path is inside a tile at FF, from ``u_tile0/bank_address[3][4]`` to the address pins of ``u_inverse_bank1``, whose 50 ps hold time is not yet repaired at the fast corner. Both are expected before the clock tree, and the check will be judged on the routed levels.

The trial used the partitions' ``final.v`` and ``final.spef`` from the flow and the top's ``8_route.def`` and ``8_route.spef`` while that run was in progress, so it only shows that the parasitics are read under each instance path. It found 28 unconstrained endpoints in every mode, all of them unused APB inputs (``apb_paddr[1:0]``, most of ``apb_pwdata``) behind port buffers, and a hold miss in the scan modes from ``apb_pwdata[8]`` into ``u_registers.config_iterations[0]``. The input delay there counts from the mean clock arrival over all registers, which in flat timing includes the tiles' registers and lies 220 ps into the tree.

Final netlists of the a024469 layout
------------------------------------

These runs read ``build/signoff/LEVEL/layout/final.v`` and ``build/signoff/LEVEL/parasitics/{SS,FF}.spef`` of the whole sign-off runs at commit a024469, with ``make flat-timing VERIFY_STAGE=final FLAT_PARASITICS=yes THREADS=2``. The eight sessions took 48 s.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Unconstrained, all listed
   * - func
     - +32.7
     - +25.0
     - +8.1
     - 60
   * - mbist
     - +32.7
     - +25.0
     - +8.1
     - 60
   * - scan_shift
     - +4,220.6
     - +25.0
     - +6.9
     - 28
   * - scan_capture
     - +4,220.6
     - +25.0
     - +6.9
     - 28

The worst setup path at SS and the worst hold path at SS and FF in the functional modes lie inside the seed engine (``u_lane.sum_imag[0]`` to ``u_lane.sum_imag[35]``, and ``right_entry[27]`` to ``right_entry[30]`` at FF). In the scan modes the worst hold path at FF is the APB input ``apb_penable`` into ``u_registers.response_ready``.

Before the fix the scan modes missed hold at FF by 1.6 ps on that path (TNS -1.8 ps). The reference register was ``u_tile1/g_four_lanes.g_lane[1].u_mac.real_carry[17]``, picked from the mean over the whole flat design. At FF in scan_shift that mean is 260.9 ps, while the top's own registers average 269.3 ps, and the register nearest them is ``u_distribute.beat_data[56]``. The input delay now starts 8.6 ps later, at 249.2 ps on the early clock path, and the path has +6.9 ps. The top's own sign-off gave +8.8 ps with the partitions timed by their views. The miss was therefore made by the reference alone, and neither the constraints nor the layout need to change for it. In the functional modes the core_clk reference moved from a tile register (mean 196.4 ps at FF) to ``u_mbist.result[13]`` (mean 204.3 ps), and the apb_clk one did not move, since no partition register is on that clock.

.. code-block:: text

   Startpoint: apb_penable (input port clocked by scan_clk)
   Endpoint: u_registers.response_ready$_SDFF_PP0_
            13.8    0.6  249.2 ^ u_distribute.beat_data[56]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                    0.0  249.2 ^ input external delay
                          6.9   slack (MET)

The response register's clock comes through the APB test mux and arrives at 299.7 ps, about 30 ps after the mean of the top's registers. That leaves 6.9 ps at FF, 1.9 ps less than the top's own run, since the flat session sees the partitions' real clock pin loads and not their views.

The allowed list holds 60 endpoints:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Modes
     - Reason
   * - ``apb_paddr[1:0]``
     - all
     - no load, the registers decode word addresses from ``apb_paddr[11:2]``
   * - ``apb_pwdata[7:2]``, ``apb_pwdata[31:12]``
     - all
     - no load, no register field uses these bits
   * - ``SI`` of the first flop of each tile chain (7 a tile, 28 in all)
     - func, mbist
     - fed only by ``scan_in[0]`` to ``scan_in[27]``, a false path in these modes
   * - ``SI`` of the first flop of each seed chain (4)
     - func, mbist
     - fed only by ``scan_in[28]`` to ``scan_in[31]``

Every session confirmed the reasons: the 28 ports had no load pin, and each of the 32 pins was fed from the ``scan_in`` bit that its line names.

Final netlists of the closure layout
------------------------------------

The closure layout (clock gates, the new top grid, the test-mode cells and the chain order of ``doc/scan``) was timed flat from the whole sign-off runs of its levels at commit fb206ab, with ``make flat-timing VERIFY_STAGE=final THREADS=4``. Every mode and corner passes:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Unconstrained, all listed
   * - func, mbist
     - +26.9
     - +23.1
     - +7.0
     - 32 first scan flops, and the 28 unread APB inputs
   * - scan_shift, scan_capture
     - +4,318.3
     - +23.1
     - +7.0
     - 28 unread APB inputs

Three things changed in the check and its inputs on the way:

- The chains were stitched again, so the first scan flop of each partition chain has another name. The allowed list now names the new ones, each with the ``scan_in`` bit that feeds it, which every session confirmed.
- With the AO22 reset bypass, ``u_clock_reset.partition_reset_n`` takes only the raw ``core_rst_n`` in the scan modes, since case analysis now cuts the synchronized path. No clock reaches that D pin, so ``check_setup`` counted it as unconstrained, although the 10 ns ``set_max_delay`` from the reset ports bounds it. The script now asks the timer for the constrained paths of every endpoint that ``check_setup`` names: one bounded by a path delay is written with its slack and fails if that slack is negative. Here it has +9,361.1 ps at SS and +9,683.9 ps at FF. This answers review finding DR-15 in the flat design: the pin is bounded in both scan modes.
- In func and mbist ``check_setup`` no longer names the 28 unread APB inputs, while the scan modes still do. An input without a load is no endpoint, so the script now lists every input port without a load in each session, whether ``check_setup`` names it or not, and each one must be in the allowed list. A listed port that gains a load fails as before.

Failures seen
-------------

- The closure layout with the old allowed list failed func and mbist on the 32 new first scan flops (``unlisted unconstrained endpoint u_tile0/gram_data_q[32]$_DFF_P_/SI (from scan_in[0])`` and so on) and on the 32 old names, and the scan modes on ``u_clock_reset.partition_reset_n$_DFF_P_/D (from core_rst_n)``.
- A copy of the allowed list without ``apb_pwdata[31]`` (``FLAT_ALLOWED`` pointing at it, outside the repository) failed all eight sessions with ``unlisted input without a load apb_pwdata[31]``.
- A copy of the top's constraints with the reset ports' scan-mode bound cut from 10,000 ps to 100 ps failed the four scan sessions with ``u_clock_reset.partition_reset_n$_DFF_P_/D misses its path delay bound by 216.1 ps`` (538.9 ps at SS), and with setup -5,581.7 ps at SS on the other reset endpoints.

- A synthesized top older than its partitions (6 against 7 scan segments per tile) stopped every session on the port width warnings.
- Negative slack and unconstrained endpoints, as in the table.
- A copy of the top's constraints without the two output delays of ``gram_ready`` (``FLAT_SDC`` pointing at it, outside the repository) failed every mode and corner with ``unlisted unconstrained endpoint gram_ready (output)``.
- A copy without the false path from ``scan_in`` failed func and mbist with ``listed endpoint u_tile0/gram_data_q[56]$_DFF_P_/SI is not unconstrained in func`` for each of the 32 scan inputs, and on the now timed scan paths (setup -4,692.6 ps at SS).
- With ``SIGNOFF_DIR``, ``FLAT_SPEF`` or ``FLAT_ALLOWED`` pointing at missing files, the target stopped before any session with ``missing files`` or ``missing parasitics`` and make's exit 2.

The allowed list without ``apb_pwdata[31]`` and the constraints without the output delays of ``gram_ready`` were first made by hand in copies outside the repository. ``make flat-timing-faults`` now writes both copies into the build folder and fails unless every session of each names the missing entry. On the final netlists of the release 1.0 build, without parasitics (``make flat-timing-faults VERIFY_STAGE=final FLAT_PARASITICS=no`` at commit 6333757, ``SIGNOFF_DIR`` naming that build's sign-off folder), both failed all eight sessions with the messages above, and ``make flat-timing`` with the committed inputs passed on the same netlists. The other bad inputs of the list were made by hand in scratch copies, and no target repeats them.

Not checked
-----------

- The allowed list names the first scan flops of one stitching. A layout that stitches the chains again must be timed again, and the list then fails until it is renewed.
- The reference register was checked to be one of the top's own, and its slack against the top's own run, but the top's sign-off does not write its reference register, so the two were not compared by name.
- At the synthesized and placed stages the listed endpoints that are not unconstrained are only reported, since those netlists have other port buffers and scan chains.
- The flow writes one SPEF for a level, so the trial read the same file at SS and FF. The final runs read the sign-off SPEF of each corner.
