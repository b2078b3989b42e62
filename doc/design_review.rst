Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. Each worked concrete cases through the plan to break it, and reported only faults shown by a failing case. A second round of cases came from reading the plan and the requirements later. Every fault below is fixed in the specification, and each names the test or run that covers it. DR-11 to DR-18 come from the review of the clock-gate change (specification, section "Clock gating"), made after the first closure layouts by a reviewer who had no part in the change and was given the requirements, the change and its layouts. Where a finding was a text fault, the fix names the document that now says it. The bench runs are those of ``tb/inverse_engine_tb.sv`` listed in the verification document. DR-19 to DR-27 are the boundary cases that the release 1.2 change request names for the new status bit INPUT_LATE (STATUS[12], specification section "Slot schedule"). Each row gives the case, what a wrong design would report in it, the rule that the specification now states, and the bench run that tests it. Release 1.2 ran these checks from a patch of the frozen sources. Since release 1.3 the bit is in the RTL and the runs are those of the top bench (verification document, section "INPUT_LATE"). DR-28 to DR-35 come from the review of the release 1.3 change, in which every SRAM macro is clocked through a gate of its own (specification, section "Clock gating"). The change was reviewed apart from its design, from the requirements, the specification and the change alone, and both the release 1.2 sources and the changed ones were built and simulated for it. DR-31 to DR-35 are the risks that the change request names, each with the case that was worked and its check. DR-36 and DR-37 answer that review's two open points. DR-38 to DR-47 come from the review of the release 1.4 plan, which qualifies the engine at 813.8 ps: a reviewer who had no part in it was given the requirements, the specification, the failing paths of release 1.3's layouts at the new period and the planned changes, and timed the first layouts. DR-48 to DR-51 come from a review of release 1.5 at the moment a reset pin falls, and of the partitions' start utilization.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - Four lanes with single-port banks and one column per pass: a column of P needs 32 words of A at one read a cycle, so a tone still takes 1,024 multiply cycles instead of 512.
     - medium
     - With four lanes the sequencer computes two columns per pass, so every word of A and X feeds four MACs. Three lanes are not supported.
     - Four lanes were chosen. The workload run checks that every inverse leaves one word every fourth cycle, which is 128 cycles per product and 2,048 / 4 = 512 multiply cycles per two-step tone.
   * - DR-2
     - MBIST or a carrier is done, software writes a start and reads STATUS in the next transfer. The synchronized status still shows the previous DONE and results, so a failing macro reads as passing.
     - high
     - BUSY and DONE live in the APB domain. A start write sets BUSY and clears DONE at once, and DONE is set only by a returning toggle that matches the one sent.
     - Bench runs ``mbist`` and ``registers``: start, then STATUS in the next transfer, for MBIST and for a carrier. Run ``mbist_fault``: a second MBIST with a stuck data bit must name macro 9.
   * - DR-3
     - A core reset alone after an odd number of start writes: the core's toggle resets to 0 while the APB toggle stays 1, so the core replays a start nobody asked for.
     - medium
     - Both halves of every toggle pair are reset by either reset. Configuration is copied as levels at the start, and start is an event that either reset cancels.
     - Bench run ``resets``: each reset alone in mid-traffic, after an odd and an even number of writes, then an access in the first cycle after release.
   * - DR-4
     - The core reset falls 300 ps before an edge with ``gram_valid`` and ``gram_ready`` high. A registered ``gram_ready`` falls only after the edge, so a beat is accepted and lost in reset. The same holds for ``inv_valid``.
     - medium
     - The port handshakes are gated by the asynchronously cleared reset synchronizer output. The interface states that a beat in the assertion cycle is not taken.
     - Bench run ``resets``: core reset asserted at each beat position of a 32-beat matrix, checking that no beat is taken and no word is offered.
   * - DR-5
     - A Gram with exponent -128, or condition number 2^10 and exponent at or below -116: the inverse needs an exponent above 127, which wraps to -128 with no status.
     - medium
     - Exponents have 10 bits inside the tiles and the seed. The east port clamps the exponent, saturates or rounds the mantissas and sets the sticky EXPONENT_RANGE bit. The interface states the legal input range.
     - Bench run ``exponent`` and the model's ``exponent`` case: exponents -128, -127 and 127 and condition number 2^10, with the status bit checked.
   * - DR-6
     - One seed iteration from alpha = 1/trace leaves a residual of at least (7/8)^2 = 0.77, so about five tones after each of the 52 restarts are wrong.
     - medium
     - SEED_ITERATIONS ranges 6 to 15 and is clamped, default 12. The specification states the supported condition number (100 at 12 iterations, 800 at 15).
     - Model accuracy check: condition number 1 at N = 6 and 100 at N = 12 meet the bound. Bench runs ``seed_n6`` and ``seed_n15``, and run ``registers``: a write of 1 reads back as 6.
   * - DR-7
     - At 380 x 190 um two 90 um partition rows leave a 10 um spine for about 340 wires plus the distribution and collector pipeline, over 90% of the tracks on M4 and M6.
     - high
     - The spine is about 24 um, sized from the wire count, the output buses of tiles 0 and 2 and of tiles 1 and 3 are merged in the spine, and the top is near 416 x 208 um.
     - Floorplan run of the top: global route with no overflow in the spine, its use by layer recorded in the top's sign-off record (a congestion picture was not made), the spine width (31.9 um) derived in the flow notes.
   * - DR-8
     - The source pauses 3,000 cycles after R(9). The fixed grid still starts round 10 while its Gram bank holds round 8, so an old matrix is inverted and leaves as a valid result, with no status.
     - high
     - A slot starts only once its own Gram is complete. Otherwise it waits, and every later slot moves by the same amount, keeping the 275-cycle spacing and the fixed latency. Slot 0 also waits for its Gram.
     - Bench run ``backpressure``: a 3,000-cycle pause in the input, every inverse equal to the model.
   * - DR-9
     - MBIST ends with macro 7 failing, then a core reset alone clears the core's fail bits while DONE stays set, so a bad macro reads as passing. A core reset during MBIST resets both toggles to 0, which match, so an unfinished test reads as passed.
     - high
     - When the APB domain sees a core reset it clears BUSY and DONE and sets ABORTED if BUSY was 1. Matching toggles set DONE only while BUSY is 1.
     - Bench run ``mbist_fault``: a core reset after the failed MBIST run must read as not done. Bench run ``resets``: a core reset during MBIST reads as aborted, never as done.
   * - DR-10
     - A start write while the core reset is held, or in the first APB cycles after its release: the APB half of the toggle is still held by the synchronized core reset, so no event reaches the core, and DONE is later reported for a run that never happened or BUSY stays set.
     - medium
     - A start write waits with ``apb_pready`` low, changing nothing, until the APB domain has seen the core reset released.
     - Bench run ``resets``: start writes during the core reset and just after its release.
   * - DR-11
     - The tree builder hung the SRAM macros' clock pins on leaf buffers behind a collar's clock gate, so a macro saw no edge while its collar was idle: the tile's gate-level simulation and equivalence in the whole sign-off failed on the macros' read data.
     - high
     - Macro clock buffers are fed only from leaves of the free clock (specification, section "Clock gating", last sentence). The layout flow's clock tree stage excludes gated leaves when it hangs the macros.
     - Whole sign-off of each partition (``equiv``, ``gatesim``, ``rtl``); the netlist MBIST simulation on the final netlists, which fails if any macro misses its clock.
   * - DR-12
     - The verification document described the cell models as one module a file in ``rtl/models``, while the clock gate's model stands with the test-mode cells in ``rtl/models/kit_cells.v``.
     - low
     - The verification document names ``rtl/models/kit_cells.v`` and the cells it holds.
     - Text only; the simulators read the file named there.
   * - DR-13
     - Three partition inputs drive a clock gate's enable, which breaks the rule that a partition port meets nothing but buffers before its register, so the port budgets would not cover those paths.
     - medium
     - The interface document (section "Partition ports") and the specification (section "Partition budgets") name the three inputs and count the gate's enable latch in the register's place.
     - Each partition's whole sign-off times the port to the enable under the port budget; flat timing times the top register to the enable with both levels' parasitics.
   * - DR-14
     - The AO22 that forms each clock mux and reset bypass can pulse low while ``test_mode`` changes with both data inputs high, giving a false clock edge or a reset pulse.
     - medium
     - The interface document (section "Test-mode sequencing") has ``test_mode`` change only with ``core_clk``, ``apb_clk`` and ``scan_clk`` stopped low, and both resets asserted before it returns to 0 and held for their minimum length once the clocks run again.
     - ``make test-mode-sim VERIFY_STAGE=final`` runs the sequence from a half-finished MBIST run through two shifts of 700 cycles around a capture, with unknown inputs, on the RTL and on the release 1.0 netlists (commit 21ba60c): ID, STATUS, CONFIG and MBIST_RESULT read their reset values, the control outputs stay known, a new MBIST run passes, and every edge at a clock mux output is one of the selected clock. ``make test-mode-selftest``: without the reset the state is wrong (unknown on the netlist), and with the functional clocks running the muxes pass false edges (run record of the test-mode sequencing). The pulse with both inputs high needs cell delays, which no simulation models.
   * - DR-15
     - The narrowed reset bounds might leave the raw reset to some registers unconstrained in the scan modes, or bound it in the functional modes only to the core synchronizer.
     - medium
     - The functional bound of one core period covers all four synchronizers fed by the resets (the core and APB synchronizers and the west and east gate copies); the scan modes keep the scan_clk period from both reset ports to every endpoint.
     - Whole sign-off of the top (``constrained``, ``exceptions``, ``crossings``); ``make reset-paths`` lists every endpoint of each reset port in each mode.
   * - DR-16
     - Workload power was not measured before and after the gates, so the change had no figure to justify it.
     - low
     - Power of each level at the workload, before and after the gates, is in the run record of the clock gates.
     - The power check of each level's whole sign-off, before (without gates) and after.
   * - DR-17
     - In ``scan_shift`` at FF, a chain passing from a free register to a gated one (or back) sees the gate's delay as extra skew, which can break hold.
     - medium
     - Chains are stitched by location with lockup latches between levels; hold repair in the flow runs with ``scan_en`` free, so shift paths get hold buffers.
     - Flat timing across both levels in ``scan_shift``, hold at FF; each level's whole sign-off in ``scan_shift``.
   * - DR-18
     - ``scan_en`` to the scan flops' SE pins and the gates' test enables is held constant in every sign-off mode, so its tree is never timed.
     - low
     - The interface document (section "Test-mode sequencing") gives the tester's rule: ``scan_en`` changes with ``scan_clk`` low, at least half a period before the next edge. That half period is the budget of the tree, timed in a run of its own with ``scan_en`` freed.
     - ``make scan-enable-timing VERIFY_STAGE=final`` on the release 1.0 build (commit 21ba60c): all 21,176 SE pins of flops and clock gates reached from ``scan_en`` alone, at most 1,071.9 ps from the port at SS, worst setup slack +3,747.3 ps at SS and hold slack +5,082.5 ps at FF (scan chain notes, section "scan_en timing").
   * - DR-19
     - The Gram of a slot is complete in the tile in exactly the cycle in which the slot is due, 275 cycles after the slot before it started. A check made one cycle late, or on the Gram's arrival instead of the due cycle, reports a wait that did not happen.
     - medium
     - The slot starts in its due cycle and INPUT_LATE stays 0. The specification says that a Gram complete in the due cycle leaves the bit at 0.
     - Run ``input_late``, "INPUT_LATE cleared by a carrier start, ...: Gram 21 complete in its slot's due cycle" and its "INPUT_LATE at DONE", which must read 0. The one-step carrier repeats the timing at slot 10 and checks the 275-cycle gap.
   * - DR-20
     - The Gram is complete one cycle after the due cycle. The slot starts one cycle late and every later slot moves by one cycle, a move that software would not see without the bit.
     - medium
     - INPUT_LATE is set in the due cycle, and the east port shows one gap of 276 cycles.
     - Run ``input_late``, "INPUT_LATE two steps, Gram one cycle after the due cycle: Gram 14 complete one cycle after its slot's due cycle", with the gap of 276 cycles before inverse 14 alone, and "INPUT_LATE at DONE", which must read 1.
   * - DR-21
     - The source pauses before slot 0, so slot 0 waits for its Gram after the four anchors are ready. Slot 0 has no slot before it, and counting its wait would report every carrier whose input starts late.
     - low
     - Slot 0 never sets INPUT_LATE.
     - Run ``input_late``: every paced carrier holds the last beat of the slot 0 Gram until well after the anchors ("slot 0 waited for its Gram alone"), and the second one must read INPUT_LATE 0 at DONE.
   * - DR-22
     - The source pauses in the seed copies alone, in S(128) between R(63) and R(64). The stream is then behind, but every Gram can still be complete by its slot's due cycle.
     - low
     - Only a slot that starts late sets the bit. A pause that delays no slot leaves it at 0, and one long enough to delay a Gram sets it as any other pause does.
     - Run ``input_late``, "INPUT_LATE pause in S(128): R(64) still complete before its slots": a 1,000-cycle pause inside S(128) in the carrier that must read INPUT_LATE 0, every gap exactly 275 cycles.
   * - DR-23
     - One and two Newton-Schulz steps give latencies of 292 and 564 cycles. A detector written against the tile's busy window instead of the slot spacing would work in one configuration only.
     - low
     - The bit depends on the slot start alone, whatever STEPS holds.
     - Run ``input_late``: the threshold carriers with two steps ("INPUT_LATE two steps, ...") and with one step ("INPUT_LATE one step, Grams in and one cycle after the due cycle"), each with its own measured Gram-to-word lag.
   * - DR-24
     - A core reset arrives while a slot waits for its Gram and INPUT_LATE is already set in the core domain.
     - low
     - The core reset clears the bit, and the aborted run reads no status bit because DONE is 0.
     - Run ``input_late``, "INPUT_LATE core reset while a slot waits for its Gram": STATUS reads BUSY alone during the wait and ABORTED alone after the reset, and the MBIST run that follows reads INPUT_LATE 0. At the ports the reset's clear can't be told from the next run start's.
   * - DR-25
     - A carrier sets INPUT_LATE and the next carrier has no wait. A bit that is not cleared at the start reports the old carrier's wait.
     - medium
     - INPUT_LATE is cleared at every run start.
     - Run ``input_late``: the carrier after the one that set the bit must read it as 0 at DONE ("INPUT_LATE cleared by a carrier start, ...: INPUT_LATE at DONE"). STATUS reads BUSY alone after each paced inverse, so the bit is never seen while DONE is 0.
   * - DR-26
     - The workload carrier, whose source never pauses. A detector that fires on the slot after the last one, or on slot 0, would set the bit in every carrier.
     - medium
     - Only a slot that waited for its Gram sets the bit, so the workload reads it as 0.
     - Run ``workload``, "workload STATUS DONE without errors or INPUT_LATE, no ready after R(818)". Every other run that reaches DONE checks the bit against its east-port gaps in the same way.
   * - DR-27
     - An MBIST run follows a carrier that set INPUT_LATE. The MBIST run has no slots, and a bit left over from the carrier would read as a fault of the MBIST run.
     - low
     - The MBIST start clears the bit, and it stays 0 through the MBIST run.
     - Run ``input_late``, "INPUT_LATE 0 in an MBIST run after a carrier that set it", followed by the whole ``mbist`` test, each comparing the whole of STATUS at DONE.
   * - DR-28
     - The macro gate was first the x1 gate cell of the register groups. Driving the macro's 25 fF clock pin alone, it clocked the tile's macros 375 to 387 ps after the start of the tree at SS, 180 ps behind their registers, with a slew of about 290 ps at the pin and 380 to 399 ps at the gate's output, over the cell's limit of 320 ps. Hold repair then added about 1,400 buffers at the macro inputs of each tile and 2,100 in the seed.
     - high
     - The macro gate is the x5 SLVT cell in a wrapper of its own (``macro_clock_gate``), and the specification names it. The clock tree stage feeds its clock input beside a register leaf.
     - ``make clock-report-LEVEL``, section ``sram clock arrival``: each macro's clock arrival against its launch and capture registers at SS and FF. The first build with the x1 cell (placed cells 27,395 in the tile and 15,362 in the seed) against the x5 cell (25,412 and 12,986) is in the run record of the power recovery. The sign-off's ``electrical`` check holds the slew limits.
   * - DR-29
     - The specification said that test patterns read no macro output because the collar's read data register takes it only after a read that the pattern issues. ``read_issued`` is a scan flop, so a pattern that loads it with 1 makes the capture edge take the macro's outputs, which hold whatever the last shift edge's access left.
     - low
     - The specification (section "Scan") says that ``read_issued`` is scanned and that test generation must treat the macro outputs as unknown and mask those captures.
     - Text only. A capture simulation of the wrapper in the review took a stale word where the ungated wrapper took an unknown one. The project runs no test generation.
   * - DR-30
     - The enable terms ``bist_enable`` and reset are not needed for any access: a wrapper with the enable cut to ``ce_in`` gave the same read data and BIST results as the ungated wrapper over 378,386 cycles of reads, writes, two March C- runs and resets. A mutant that removes them survives every test.
     - low
     - The terms are kept on purpose, and the specification gives the reasons: MBIST runs at the full clock load of the macros, so its power and IR drop stay the worst case, and the reset term gives the macros a known clock while the banks' enables are unknown after power-up. Such a mutant shows only in power, like the lane gate survivors.
     - The ``mbist-power`` check measures the MBIST run with every macro clocked. The reset simulation catches the loss of the reset term (DR-37). A mutant that removes only ``bist_enable`` passes every bench run, ``bist_compare_known`` included. ``make mbist-clock-watch`` requires every macro clock pin to rise in every MBIST cycle, on the RTL and the netlists. ``make mbist-clock-watch-fault`` (``tb/faults/macro_gate_no_bist_enable.patch``) fails it in every window of the patched RTL, with 0, 1 and 0 of 30 pins clean. ``make mbist-clock-watch-fault-netlist`` synthesizes every level from the patched RTL and from the plain RTL, and the watch fails the same way on the netlists synthesized from the patch, with 0, 1 and 0 of 30 pins clean and the same 89 macro clock reports, while the plain netlists pass 30 of 30 in every window (CI at commit fd13c24, verification notes, "Macro clocks in MBIST"). The mutant was not laid out.
   * - DR-31
     - A macro without an edge that it needs. Back-to-back reads, a read after a write, a read followed by idle cycles, each March C- read and write pair up and down, and a 128-word macro at BIST addresses 128 to 255 were traced, and none was found. A wrong enable would leave the collar with unknown or stale data.
     - high
     - The gate opens for every cycle in which ``ce_in`` is high at the edge, as the macro samples it, and in MBIST and reset.
     - ``make bench-faults``: ``tb/faults/macro_gate_no_read.patch`` (no edge for a functional read) fails the ``backpressure`` run on unknown east words, and ``macro_gate_no_bist.patch`` (no edge in MBIST) fails the ``mbist_fault`` run. The whole ``mbist`` run fails on the second fault through ``bist_compare_known`` (DR-36). The sign-off's ``equiv`` and ``gatesim`` and the netlist MBIST simulation run on the final netlists, after the clock tree stage has rewired the gates.
   * - DR-32
     - The gate's enable joins the tile's 14-cycle product loop, through the bank enable, the collar's pin multiplexer and the gate's latch.
     - medium
     - No stage is added: the gate latches the same ``ce_in`` in the cycle in which the macro samples it. The turnaround assertion stays at 12 measured against 14.
     - The product loop assertion holds in every bench run. The enable path ends on the gate's latch, which the whole sign-off times at every corner.
   * - DR-33
     - MBIST tests all 30 macros at once at the core clock.
     - medium
     - Unchanged: ``bist_enable`` opens every macro gate for the whole run.
     - ``bench_mbist_cycles`` = 2,720 in the sign-off's bench check; the netlist MBIST simulation with faults in five single macros and nine ``bank1`` macros.
   * - DR-34
     - What each macro sees in scan shift and capture, and the shift power and IR drop with the gates.
     - low
     - Shift opens every gate through ``scan_en``; capture clocks a macro only if the loaded state asks for it (specification, section "Scan").
     - ``make shift-power`` measures shift power and IR drop again on the new netlists.
   * - DR-35
     - The ``test_mode`` sequence and the resets with the gated macros. While ``test_mode`` changes the clocks are stopped low, the gate's latch is transparent and follows its enable, and in reset the gate is open from the second edge.
     - low
     - None needed.
     - ``make test-mode-sim`` and the four-state reset simulation on the RTL and the final netlists of the release run.
   * - DR-36
     - A design whose macros are never clocked in MBIST. The macro outputs stay unknown, so the collar's compare ``read_data != expected`` is unknown too. The RTL takes that as no difference, and the fault-free ``mbist`` run passed in the four-state simulator.
     - medium
     - Each collar asserts ``bist_compare_known``, which requires the read word to be known at every compare. The assertion is for simulation only, and the synthesized netlists are unchanged. On a netlist the compare's gates carry the unknown into MBIST_RESULT, and the netlist MBIST simulation reports unknown result bits as a failure.
     - ``make bench-faults``: ``tb/faults/macro_gate_no_bist.patch`` fails the ``mbist`` run on the assertion in all 30 collars. The netlist MBIST simulation failed every run on netlists synthesized from the same patch (verification document, "Macro gates").
   * - DR-37
     - A macro gate without its reset term. Every bench run and reset simulation passed, because the benches read only ports. The macro clocks simply stopped in reset once the banks' enables were known.
     - low
     - The four-state reset simulation watches each macro clock pin. From the eighth core edge of the reset until its release the pin must rise once in every core cycle, and from then on it must never be unknown.
     - ``make reset-sim`` on the RTL and the netlists. ``make reset-sim-fault`` with ``tb/faults/macro_gate_no_reset.patch`` fails every case at every level.
   * - DR-38
     - The east output insertion at 813.8 ps. The architecture leaves 813.8 - 27 - 452 = 334.8 ps for the launch register's insertion, its clock to output and the wire, and takes 80 ps for the last two, so the insertion must stay under about 255 ps. The routed top has 341.9 ps at SS (release 1.3: 328.3 ps against 345 ps), and the clock to output and wire take 166 to 214 ps (release 1.3: 219 to 233 ps), so the plan's sum failed in release 1.3 as well.
     - high
     - The insertion limit is withdrawn. The east budget of 452 ps counts from the mean clock arrival of the engine's registers, as sign-off times it and as the integration notes give the interface, and the east outputs meet it. Read from the clock pin instead, the plan's own sum of insertion, clock to output and wire failed in release 1.3 (328.3 + 233 ps against 425 ps) and in release 1.4 (341.9 ps and 166 to 214 ps against 334.8 ps), so neither the 345 ps nor the 254.8 ps limit protected an interface. The integration notes give the chip the mean arrival and the east registers' insertion at SS and FF, against which it balances its capture registers (section "Clock insertion").
     - Sign-off's port budgets, timed from the mean arrival (east outputs +120.2 ps at SS in release 1.4), and sign-off's port register window of 40.7 ps around that mean (3.2 ps at SS). ``make clock-report-inverse_engine`` gives the east insertion at SS and FF as figures and fails if it finds no east register, or an east or port register without a finite clock arrival, which it names (``make clock-report-fault``, commit d53b5d5).
   * - DR-39
     - Scan chains are stitched again with the new placement. The chain lengths stay, but nearly every position holds another flop (4,180 of 4,196 in the tile), so release 1.3's scan descriptions, the flat timing list of first scan flops and any pattern set made for release 1.3 do not fit release 1.4.
     - medium
     - The tables are regenerated from the release 1.4 layouts, and the integration notes tell the tester to generate patterns again.
     - ``make scan-docs``, then ``make flat-timing VERIFY_STAGE=final`` and ``make scan SCAN_STAGE=10_final`` (shift through every chain) in the release run.
   * - DR-40
     - The synchronizers into ``core_clk`` have less time to resolve at 813.8 ps: 633 to 659 ps of slack from the first to the second stage, against 677 to 743 ps in release 1.3. The reset and gate synchronizers resolve the release of an asynchronous clear, not a data edge.
     - medium
     - The specification gives the MTBF of each crossing into ``core_clk`` at both clocks.
     - ``make sync-mtbf`` (specification, section "Clocks, resets and crossings").
   * - DR-41
     - Power and IR drop at 1.2288 GHz rest on a clock 11% faster and on more SLVT cells, and the ``macro_mw`` estimates of the limits (36.8 mW) do not scale with the clock.
     - medium
     - None needed in the design. The estimates are fixed figures of the locked limits and are taken as they stand.
     - The sign-off's power and IR checks (105.24 mW against 123.0 mW), ``make mbist-power`` and ``make shift-power`` in the release run.
   * - DR-42
     - The hand-off views, the pin and insertion tables and the integration figures were those of the 904.2 ps layouts.
     - medium
     - Every level's hand-off is written again from the release 1.4 layouts, and the integration notes take their figures from the release run.
     - ``make handoff`` and ``make handoff-timing`` in the release run.
   * - DR-43
     - Hold at FF after the new synthesis and its Vt mix, in the scan modes too. Flat hold is +7.7 ps at FF in every mode (release 1.3: +5.8 ps in the scan modes), the top's +8.5 ps, the tile's +7.7 ps and the seed's +8.9 ps, with 821 endpoints within 15 ps in ``func``.
     - low
     - None needed.
     - The whole sign-off of every level and ``make flat-timing VERIFY_STAGE=final`` in the release run.
   * - DR-44
     - The macro gates' enables, MBIST through the budgeted partition ports to all 30 macros, and the SRAM paths at 813.8 ps. At SS the enables keep at least +73.8 ps, the ``bist_*`` inputs +169 ps, the collar to macro pins +64.0 ps and the macro reads +399 ps, on SRAM views that are typical only.
     - low
     - None needed.
     - ``make mbist-netlist-sim VERIFY_STAGE=final`` and the sign-off's gate simulation at 813.8 ps.
   * - DR-45
     - Cycle counts. With the RTL unchanged the carrier takes 952,138 cycles at both clocks. The bench's MBIST figure is 2,726 or 2,727 cycles at 813.8 ps against 2,720 at 904.2 ps, since it counts from the APB start write to the result read, and the APB transfers and synchronizers take more core cycles at the faster clock.
     - low
     - The specification's limit of 4,000 cycles holds. The controller's own sequence is that of release 1.3's RTL.
     - Release 1.3's bench binary at both periods, and the sign-off's bench figures.
   * - DR-46
     - The first top layout at 813.8 ps left four scan output pins up to 31.8 ps over the 113 ps slew limit, because the ECO repaired slews on the routes before its own rerouting.
     - low
     - The ECO repairs slews a second time on the extracted routes of its first round.
     - The sign-off's slew check of the top in every mode.
   * - DR-47
     - Crosstalk exposure inside the tile. 4,422 tile pins are over the top's 113 ps threshold (release 1.3: 4,306), while the tile's setup margin falls from +25.8 to +19.2 ps.
     - low
     - Release 1.5 holds both partitions to the top's limit of 113 ps at SS in every mode, and the flow repairs it from global routing on (``runs/partition-noise-1.5.rst``). Crosstalk itself is still not analysed.
     - The sign-off's slew check of each partition in every mode: no pin over the limit in the release 1.5 run.
   * - DR-48
     - A CONTROL start write whose access phase ends as ``core_rst_n`` falls, 1.7 ns before the edge, while the master takes ``apb_pready`` 2.2 ns before it. The master has completed the write, but ``apb_pready`` falls before the edge, the run status takes the reset with BUSY 0 and the start is dropped: STATUS reads 0, no run starts, and a driver that waits for DONE or ABORTED waits for ever.
     - high
     - BUSY, DONE, ABORTED and the toggle pair take the core reset through one register. A waiting start's ``apb_pready`` falls with the raw reset pins, and a start that the master completed before that fall is taken from the end of its access phase and aborted, with its KIND (specification, section "Clocks, resets and crossings", interface specification, section "Writes").
     - ``make start-reset-bench`` and ``make start-reset-bench-fault`` (CI), and the top bench's ``resets`` run.
   * - DR-49
     - ``gram_ready``, ``inv_valid`` and ``apb_pready`` fall at a reset only through the synchronizers' asynchronous clears, whose arcs the timer does not follow, so no constraint says how long after the fall a neighbour may still count a beat.
     - medium
     - Each gate also takes the raw reset pins. The constraints bound the pins to ``gram_ready`` and ``inv_valid`` by one core period and to ``apb_pready`` by one APB period, output delays counted, and the interface specification gives the window (section "Clocks and resets").
     - Whole sign-off of the top (``slack`` in ``func`` and ``mbist``), ``make reset-paths``.
   * - DR-50
     - In ``scan_capture`` the reset pins reach the synchronous reset of every register through the bypass, but the hold exception on the reset pins held in every mode, so no hold check compared them with ``scan_clk``.
     - medium
     - The hold exception holds in ``func`` and ``mbist`` only. In the scan modes the reset pins change from the falling edge of ``scan_clk`` to 1 ns after it (interface specification, section "Test-mode sequencing") and are timed against that edge, setup and hold.
     - Whole sign-off of the top (``hold`` in ``scan_shift`` and ``scan_capture``).
   * - DR-51
     - The partitions start at 57.4% (tile) and 57.3% (seed) utilization against the 54% of the requirements. The floorplan check passes them within its tolerance of 0.06, and the README gave the figure without calling it a miss.
     - low
     - Listed as a miss in the README. At 54% the tile and seed would need about 450 and 210 um2 more rows, which at their height of 77.76 um makes outlines of about 10,350 and 6,940 um2, over their die area goals of 9,950 and 6,725 um2.
     - ``make check-floorplan-LEVEL``, README targets table.
