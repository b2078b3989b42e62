Flat timing across the levels
=============================

``make flat-timing`` reads the top's netlist and each partition's netlist, so that the four tile copies and the seed become levels of one hierarchy, and times it with the top's constraints in each of the four modes. Setup is reported at SS, and hold at SS and FF, each mode and corner in a session of its own. With ``FLAT_PARASITICS=yes`` each level's SPEF is read, a partition's under each of its instance paths. The SRAM macros get the 10% derates of the partitions' constraints, which the top's file does not set. The check fails on negative slack, on an unconstrained endpoint, on a cell without a library view and on any warning of the session.

The runs were made at commit 47b5237. Until the levels are routed they use ideal clocks and pin loads alone.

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

The slacks are those of ``func``, which ``mbist`` matches at this stage. In the scan modes setup has 4,455 ps or more.

The synthesized netlists miss hold from the west port (``gram_data[0]`` into ``u_distribute.beat_data[0]``), since neither port buffers nor hold repair exist before placement. After placement the worst hold path is inside a tile at FF, from ``u_tile0/bank_address[3][4]`` to the address pins of ``u_inverse_bank1``, whose 50 ps hold time is not yet repaired at the fast corner. Both are expected before the clock tree, and the check will be judged on the routed levels.

The trial used the partitions' ``final.v`` and ``final.spef`` from the flow and the top's ``8_route.def`` and ``8_route.spef`` while that run was in progress, so it only shows that the parasitics are read under each instance path. It found 28 unconstrained endpoints in every mode, all of them unused APB inputs (``apb_paddr[1:0]``, most of ``apb_pwdata``) behind port buffers, and a hold miss in the scan modes from ``apb_pwdata[8]`` into ``u_registers.config_iterations[0]``. The input delay there counts from the mean clock arrival over all registers, which in flat timing includes the tiles' registers and lies 220 ps into the tree.

Failures seen
-------------

- A synthesized top older than its partitions (6 against 7 scan segments per tile) stopped every session on the port width warnings.
- Negative slack and unconstrained endpoints, as in the table.

Not checked
-----------

- No whole sign-off run existed, so ``build/signoff/LEVEL/parasitics`` were never read. Its SPEF can carry a ``|`` divider where names hold ``/``, and the script does not set the divider.
- The flow writes one SPEF for a level, so the trial read the same file at SS and FF.
