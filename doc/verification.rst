Verification
============

The engine is verified at its top-level ports by a self-checking testbench, ``tb/inverse_engine_tb.sv``, with an APB3 protocol checker in ``tb/apb_checker.sv``. The bench was written from the interface specification and the specification alone. It instantiates the engine once as ``dut``, reaches nothing inside it, overrides no parameter and writes no file. Every expected east-port word comes from the reference model's vectors in ``tests/cases``, whose format is described with them.

Sign-off builds the bench as a binary with timing and runs it once per run below, from the project's root, with ``+period_ns`` appended. A run passes when its last line is ``BENCH PASS``. Every failed check prints a line starting ``BENCH FAIL`` and the run ends with a fatal error. Each run also prints one ``CHECK <name>: pass`` line per named check, so that a failure can be traced to its case.

Stimulus
--------

- ``core_clk`` takes its period from ``+period_ns`` (904.2 ps by default). Its edges are placed from an absolute count, so the period holds on average at the bench's 1 ps resolution. See "Clock periods of the benches" for the period of each run.
- ``apb_clk`` and ``scan_clk`` run at 10 ns. The phase of ``apb_clk`` is derived from the run's name (0.37 to 9.28 ns), so it differs between runs, and ``+apb_phase_ns`` overrides it. ``test_mode``, ``scan_en`` and ``scan_in`` are 0.
- Both resets are held low from time 0 for exactly the minimum length of 40 ns. Checks start after the first edge of each clock, because a synchronizer that starts at random may only clear at that edge.
- The west-port source plays ``input.hex`` in order. While ``gram_valid`` is low it drives random data on the other ``gram_`` inputs. Some runs add random gaps between beats or a pause.
- Gaps come from the bench's own generator, seeded by ``+seed``, so a run repeats exactly.
- The APB master changes its outputs 1 ns after an ``apb_clk`` edge and samples 0.5 ns before the next one. Two calls in a row are back to back, so "the next transfer" means the setup phase in the cycle after the previous transfer ends.
- A reset is never asserted within 60 ps of an edge of either clock, so that the bench does not race the design's flops.

Clock periods of the benches
----------------------------

From release 1.4 the design descriptions give ``core_clk`` a period of 813.8 ps, and every run of the main bench takes it from them as ``+period_ns``: the sign-off's bench, gate-level and mutant runs, and the project's netlist MBIST runs, latency probe, bench faults, anchor margin, idle share and the bench runs of the lane reset faults.

The four-state reset benches of the three levels (``tb/reset_*_tb.sv``), the lane reset bench (``tb/lane_reset_tb.sv``) and the test-mode bench (``tb/test_mode_inverse_engine_tb.sv``) keep their own constant of 904.2 ps, as locked. They simulate without delays, so the period sets only the ratio of the core clock to the 10 ns APB and scan clocks, and none of their checks depends on it.

Checks in every run
-------------------

- Every east-port word is compared bit-exactly with ``output.hex``, in order: ``inv_last``, ``inv_exponent``, ``inv_tone`` and ``inv_data``.
- ``inv_valid`` is accepted only for an inverse whose 32 Gram beats have all been taken, and never beyond the expected word count. In particular it is never high during MBIST or after a reset until a new carrier has taken its Grams.
- Words of an inverse are exactly 8 or 4 cycles apart (two or four lanes), with the same spacing for the whole run, and none is missing.
- The last words of consecutive inverses are at least 275 cycles apart. In a run whose source never pauses they are exactly 275 apart. In the other runs they must be exactly 275 apart whenever the Gram was taken at least 1,015 cycles before the previous last word (the slot latency is at most 1,250 cycles, and 40 cycles are allowed from the port to the tile's bank), because that slot had nothing to wait for.
- ``gram_ready`` and ``inv_valid`` are low at every ``core_clk`` edge while either reset is asserted. The runs have no delays, so the handshakes fall with the pin here, and how late they fall at the ports is left to the constraints' bound, which sign-off times (interface specification, section "Clocks and resets"). ``gram_ready`` is low while no carrier has been started and after the last beat of R(818).
- APB: ``apb_pready`` is low at every edge while ``apb_rst_n`` is asserted. An access completes in its first access phase, except a CONTROL write with a start bit while the APB domain may still see a core reset, and any access in the first six edges after an APB reset. Address, direction and write data are stable from the setup phase to the end of the transfer, and ``apb_pready``, ``apb_pslverr`` and read data are never unknown.
- Outputs are never unknown once checks have started (this matters in the four-state simulator only).
- A watchdog ends each run after a fixed number of core cycles (``+watchdog_cycles`` overrides it). The waits for words, beats, DONE and ``apb_pready`` also have their own limits.

Status bits of prefix cases
---------------------------

ORDER_ERROR, EXPONENT_RANGE and the other sticky bits read as 0 while DONE is 0, and DONE needs a whole carrier. A prefix case therefore cannot show them. The ``exponent`` and ``order_error`` runs extend their case to a whole carrier: every matrix after the case repeats its tile's last Gram of the case, under the tone and seed flag that the stream order asks for. The words of these extra inverses are checked for tone, ``inv_last`` and spacing, but not for data. The whole carriers of these two runs take about 930,000 cycles each.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 10 58 16

   * - Plusargs
     - Case
     - Checks
     - Core cycles
   * - ``+test=workload``
     - carrier
     - Whole carrier at N = 12, two steps. STATUS at the end is DONE with no error bits. Prints ``FIGURE carrier_cycles`` (first Gram beat taken to last inverse word). A new carrier start after DONE, then STATUS in the next transfer (DR-2). Product length from the word spacing (DR-1).
     - 952,666
   * - ``+test=mbist``
     - none
     - MBIST start, STATUS in the next transfer shows BUSY and KIND only, poll to DONE, all 30 results pass, ``FIGURE mbist_cycles`` (start write to the read of MBIST_RESULT, 2,560 to 4,000 cycles). A second start then STATUS in the next transfer (DR-2), a core reset during that run reads as ABORTED and never becomes DONE, and a third run passes.
     - 10,934
   * - ``+test=mbist_fault +sram_fault=u_tile1.u_inverse_bank1 +sram_fault_bit=5 +sram_fault_value=1``
     - none
     - MBIST_RESULT holds exactly the bits of the macros that the ``+sram_fault`` text selects (bit 9 here), with MBIST_FAIL. A second start reads neither DONE nor the old result in the next transfer (DR-2) and fails again. A core reset after the failed run reads as not done (DR-9). A core reset during a failing run reads as ABORTED, and the next run fails again.
     - 14,880
   * - ``+test=one_step``
     - one_step
     - STEPS = 0, prefix through R(66), anchor round 64 included.
     - 127,372
   * - ``+test=seed_n6``
     - seed_n6
     - N = 6, condition number near 1 (DR-6).
     - 102,549
   * - ``+test=seed_n15``
     - seed_n15
     - N = 15, condition number up to 800.
     - 140,201
   * - ``+test=exponent``
     - exponent, exponent_step
     - Gram exponents -128, -127 and 127 and condition number 2^10 at -116, inverse exponents clamped, EXPONENT_RANGE set at DONE (DR-5). Then a second carrier plays ``exponent_step`` (STEPS = 0) through R(68). Single tones are scaled so that s1 of the next chain step falls below 0, below -16 and above 40 in every tile, and so that tile 0 ends rounds 1 and 50 with an inverse whose largest magnitude lies between 2^10 and 2^11. The source pauses for 3,000 cycles before R(2) and for 3,001 before R(51), so that one pause delays tile 0's next slot by an odd number of cycles.
     - 1,031,954
   * - ``+test=order_error``
     - short
     - The tone of R(2), tile 1 is corrupted on its first beat. Outputs still equal the model, and ORDER_ERROR is set at DONE.
     - 927,310
   * - ``+test=backpressure``
     - short
     - Random gaps on ``gram_valid`` (30% of beats, 1 to 12 cycles) and a 3,000-cycle pause after the last beat of R(2). Every inverse equals the model, so no tile inverts an old matrix (DR-8), and the pause moves the slot of R(3), tile 0.
     - 39,395
   * - ``+test=registers``
     - short
     - Reset values, ``apb_paddr[1:0]`` ignored, unmapped reads and writes, writes to ID, STATUS and MBIST_RESULT, CONTROL with both or no start bits, SEED_ITERATIONS 0 to 15 (1 reads as 6, DR-6), refused starts and CONFIG writes during MBIST and during a carrier, a carrier start then STATUS in the next transfer after an MBIST DONE (DR-2), the carrier equal to the model after the refused CONFIG write, APB registers kept over a core reset.
     - 40,796
   * - ``+test=resets``
     - short
     - Core reset alone at an east word in mid-carrier. A start write while the core reset is held waits and then takes effect, and the carrier equals the model. CONTROL writes of 0x3 and 0xFFFFFFFF while the core reset is held are refused and start nothing. Core reset on a Gram beat of R(1) with an access in the first cycle after release. Core reset at each of the 32 beat positions of a matrix (DR-4). Core reset in each core cycle of the start crossing (DR-10). Core reset after one and two CONFIG writes and after one and two MBIST runs, with no replayed start (DR-3). Core reset during MBIST (DR-9). A start write in the first cycle after a core reset, and the carrier equal to the model.
     - 153,454
   * - ``+test=resets_apb``
     - short
     - APB reset alone at an east word and inside an access phase: the transfer does not complete, registers return to their defaults, STATUS is 0, and a new carrier equals the model. Both resets together at the minimum length in mid-carrier, then a carrier equal to the model. Overlapping resets. APB reset during MBIST, then a passing MBIST.
     - 137,829

All twelve runs take 17.3 to 18.6 s together on the RTL in Verilator, one after another, of which the three whole carriers take 13.4 to 14.4 s.

Start crossing sweep
~~~~~~~~~~~~~~~~~~~~

The ``resets`` run first measures the cycles from the end of a start write to the first ``gram_ready`` (5 on the RTL). It then repeats a carrier start with the core reset asserted at every core cycle from 4 cycles before the write's last edge to 3 cycles after that first ``gram_ready``, 137 ps after the cycle boundary. Each reset is exactly 40 ns long. The expected outcome follows from the specification:

- Reset asserted before the write's last edge: the APB domain sees it at once, so the write waits and completes only after the release, BUSY is set and the carrier takes its first beat.
- Reset asserted after that edge: the start is cancelled, STATUS reads ABORTED without BUSY or DONE, and ``gram_ready`` stays low for the next 600 cycles, so no start is replayed.

A master that takes ``apb_pready`` earlier than the bench's 0.5 ns can see the other outcome of the same case, which this sweep does not reach. The directed bench below takes it.

Start write at a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A directed bench of its own (``tb/start_reset_tb.sv``, ``make start-reset-bench``, a CI step) takes the case that the sweep can't: an APB master that takes ``apb_pready`` and ``apb_pslverr`` 0.4 to 4.4 ns before each edge of the access phase, as the north budget allows. In 48 trials from an idle engine, a 40 ns core reset falls between that sample and the edge that ends the access phase (just after the sample, halfway, 0.1 ns before the edge), or before the sample, in the same access phase, in the setup phase or three edges ahead, each with MBIST_START and with CARRIER_START. Six ``apb_clk`` edges after the release, STATUS must read:

- ABORTED with the written KIND, and still 600 cycles later, if the master took ``apb_pready`` 1. The registers took the start at that edge, and the reset aborts it. A carrier start must then leave ``gram_ready`` low.
- BUSY, if the master took ``apb_pready`` 0 and the write completed only after the release. An MBIST run must then end with DONE and without ABORTED within 4,000 cycles, and a carrier must raise ``gram_ready`` within 500 cycles before a core reset aborts it.

Through the whole run ``apb_pready``, sampled 0.2 ns after each ``apb_clk`` edge and 0.02 ns before the next, must agree while ``apb_rst_n`` is high, except that it may fall in a cycle in which ``core_rst_n`` fell, and a plain MBIST run closes it. On the present RTL 40 of the 48 starts are completed by the master and 8 wait for the release. ``make start-reset-bench-fault`` runs it on a copy of the RTL with ``tb/faults/start_lost.patch``, which restores release 1.5's APB registers, and passes only if the bench fails there on STATUS after a completed start.

Design review coverage
----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Case
     - Runs
     - Named checks
   * - DR-1
     - workload
     - "DR-1 product length from the east word spacing". The ports show only the word spacing, which gives 128 cycles per product and 512 multiply cycles per two-step tone with four lanes.
   * - DR-2
     - mbist, mbist_fault, registers, workload
     - "DR-2 MBIST start then STATUS in the next transfer", "DR-2 carrier start then STATUS in the next transfer after an MBIST DONE" and "after DONE", "MBIST names exactly the faulty macros".
   * - DR-3
     - resets
     - "DR-3 core reset after an odd and an even number of CONFIG writes and of starts", each followed by an access in the first cycle after release.
   * - DR-4
     - resets, resets_apb
     - "DR-4 core reset at each beat position of a matrix", and resets at an east word for each reset alone and for both together.
   * - DR-5
     - exponent
     - "DR-5 case holds the exponent extremes", "DR-5 exponents ... equal to the model", "DR-5 EXPONENT_RANGE set at DONE".
   * - DR-6
     - registers, seed_n6, seed_n15, workload
     - "DR-6 CONFIG SEED_ITERATIONS clamp, N = 1 reads as 6", and the N = 6, 12 and 15 cases equal to the model.
   * - DR-8
     - backpressure
     - "back-pressure and a 3,000-cycle pause after R(2)", "pause after R(2) moves the later slots".
   * - DR-9
     - mbist, mbist_fault, resets
     - "core reset after a failed MBIST does not read as done and passed", "core reset during a failing MBIST", "DR-9 core reset during MBIST reads as aborted".
   * - DR-10
     - resets
     - "start write while the core reset is held waits and takes effect", "core reset in each core cycle of the start crossing", "start write in the first cycle after a core reset".
   * - DR-19 to DR-27
     - input_late, workload
     - The checks named in each row of the design review (see "INPUT_LATE"). Release 1.2 ran them from the ECO's design description.

The failed MBIST must run with the fault plusargs, which the SRAM model reads at time 0 for the whole run. That case is therefore in ``mbist_fault`` and not in ``resets``.

Late anchors
------------

By the argument below, no input sequence that the specification allows makes an anchor late, so ANCHOR_LATE is only checked to stay 0 at every DONE. The argument holds for any timing of the source, and uses the seed's time of about 1,100 N + 100 cycles an anchor from the specification's section "Seed engine".

- Slot 0 waits for the four anchors of round 0, so these are never late.
- The seed computes the group S(r + 64) once it holds the group and has finished S(r). The stream places S(r + 64) before R(r), and the slot of R(r) in tile 0 cannot start before that Gram is complete, so the group is held before that slot starts, however the source pauses. If the anchors of round r were in time, S(r) was finished before the slot of R(r) in tile 3. The seed therefore starts S(r + 64) no later than that slot.
- Anchor k of the group is complete at most (k + 1)(1,100 N + 100) cycles later, which is 16,600 (k + 1) at N = 15. The slot of R(r + 64) in tile k is 253 + k slots after the slot of R(r) in tile 3, and slots are at least 275 cycles apart, so it starts at least 69,575 + 275 k cycles later. The margin is at least 4,000 cycles (tile 3), against about 50 cycles to request an anchor and write its 32 words into the tile.
- The queue entries that the group needs held the anchors of round r - 64. Those were sent by the slots of that round, so the seed never waits for an entry.

A pause of the source moves every later slot by the same amount and can only delay the seed's input as well. By induction over the anchor rounds, no anchor is late at any N from 6 to 15.

The margin is measured by ``make anchor-margin`` (``scripts/anchor_margin.py``). Its probe module instances the bench, runs ``+test=workload`` over a whole carrier with the source never pausing, and takes each anchor's margin from the cycle in which the scheduler marks it complete (its last word landed) to the start of its tile's slot in the anchor round. N = 12 runs the committed ``carrier`` case, and N = 15 the same carrier written by the model with 15 seed iterations into the build folder. The target fails on a late or missing anchor, on a bench run that does not pass, and on a margin after round 0 below 3,950 cycles, which is the bound above less about 50 cycles for the transfer. Slot 0 waits for all four anchors of round 0, so their margins only show the seed's order.

.. list-table:: Anchor margins, ``make anchor-margin`` at commit 6333757
   :header-rows: 1

   * - N
     - Closest after round 0
     - Round 0, tiles 0 to 3
     - Carrier
   * - 12
     - 20,449 cycles, tile 3, round 64
     - 38,082, 25,663, 13,244, 825
     - 952,138 cycles
   * - 15
     - 7,897 cycles, tile 3, round 64
     - 47,496, 31,939, 16,382, 825
     - 964,690 cycles

All 52 anchors of each carrier were complete before their slots, and both runs passed with STATUS DONE and no error bits, so ANCHOR_LATE stayed 0. An earlier measurement, made with a copy of the bench that was not kept, gave 7,898 cycles at N = 15 and 13,245 cycles at N = 12. It can't be repeated as it was made. Its N = 12 figure lies one cycle from tile 2's anchor of round 0 in this run, not near any anchor after round 0.

``make anchor-margin-fault`` sets the scheduler's ``BANK_OPEN_ROUNDS`` to 0 in a copy of the RTL (``tb/faults/anchor_request_late.patch``), so that each anchor is requested only once its tile has started the slot of the round before. The probe then fails at N = 15 with tile 0's anchor of round 64 complete only 1,060 cycles before its slot.

INPUT_LATE
----------

Release 1.2 added the sticky status bit INPUT_LATE, STATUS[12] (specification, section "Slot schedule"), as a metal-only ECO of the frozen 1.1 top (``runs/eco-input-late.rst``). There the RTL and bench change was a patch that make applied to a copy of the sources, run from a design description of the ECO's own. That machinery is kept at commit 5f06009 alone, from which release 1.2 is rebuilt. Since release 1.3 the bit is in the RTL (``rtl/top/``) and its checks are in the top bench ``tb/inverse_engine_tb.sv``, run ``input_late`` among them, so the top's own sign-off (``signoff/inverse_engine.toml``) checks it with the rest of the top: bench, gate-level simulation and mutants. The model and the vectors are unchanged.

The bench adds two things for it:

- Every run expects STATUS[12] from the east port. The latency from a slot start to the last word is fixed, so a gap of more than 275 cycles between the last words of two consecutive inverses shows a slot that started late, and only a slot whose Gram was not complete starts late. A carrier's DONE must therefore read INPUT_LATE exactly when the bench saw such a gap, and an MBIST run's DONE never. Every other STATUS read compares bit 12 with 0 as before, and a poll for DONE fails on bit 12 while DONE is 0.
- The run ``+test=input_late`` holds the boundary cases DR-19 to DR-25 and DR-27 of the design review. DR-26 is the ``workload`` run. The sign-off takes at most twelve runs from a description, so ``input_late`` takes the place of ``+test=mbist`` in the top's description ``design.json``, as it did in release 1.2's ECO description. It runs the whole MBIST test after its own MBIST check, and ``bench_mbist_cycles`` comes from that test. The netlist MBIST simulation adds ``+test=mbist`` back (``MBIST_RUNS``).

Pacing a Gram to its due cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench can't see a slot start, so it paces a Gram from what the ports show. A slot that waits for its Gram starts a fixed number of cycles after the Gram's last beat is taken, and its last word leaves at the fixed latency after that. Its last word therefore follows the Gram's last beat by a fixed lag. The bench measures the lag on slot 0: it holds the last beat of R(0), tile 0 until 1.5 times the seed's time for four anchors (6 (1,100 N + 100) cycles) after the first beat, so that slot 0 waits for its Gram alone, and fails unless the lag exceeds the specification's latency by 1 to 40 cycles. Slot n is due 275 cycles after slot n - 1 started, so its last word is due 275 cycles after that of inverse n - 1, which the bench predicts from the latest inverse seen while every slot is on time. The last beat of a paced Gram is then taken in exactly the cycle that makes the Gram complete in its slot's due cycle, or one cycle later. The run checks each paced Gram twice: the inverse must end exactly one lag after the Gram's last beat, and 275 cycles (or 276) after the inverse before it. A lag taken from a slot 0 that had still waited for its anchors would place the Gram early and fail the first check.

.. list-table:: Parts of the ``input_late`` run
   :header-rows: 1
   :widths: 14 22 44 20

   * - Part
     - Case
     - Stimulus
     - Expected
   * - 1
     - ``short``, two steps, N = 6, whole carrier
     - Slot 0 held. Gram of slot 14 (round 3, tile 2) complete one cycle after its due cycle.
     - One gap of 276 cycles, before inverse 14. INPUT_LATE 1 at DONE.
   * - 2
     - ``short``, whole carrier
     - Slot 0 held. A 1,000-cycle pause after beat 16 of the second seed copy of S(128). Gram of slot 21 (round 5, tile 1) complete in its due cycle.
     - Every gap 275 cycles. INPUT_LATE 0 at DONE, after part 1 had left it at 1.
   * - 3
     - ``exponent_step``, one step, N = 6, whole carrier
     - Slot 0 held. Gram of slot 10 complete in its due cycle, Gram of slot 27 one cycle after.
     - Gaps of 275 and 276 cycles. INPUT_LATE 1 at DONE.
   * - 4
     - none
     - An MBIST run, then the whole ``mbist`` test.
     - DONE and KIND alone at each DONE.
   * - 5
     - ``short``, prefix
     - The carrier waits for R(8) after its prefix, and the core reset falls during the wait. An MBIST run follows.
     - BUSY alone during the wait, ABORTED alone after the reset, INPUT_LATE 0 at the MBIST run's DONE.

STATUS is also read after each paced inverse and must show BUSY alone. The words of the whole carriers beyond each case are checked for tone, ``inv_last`` and spacing, as in the ``exponent`` and ``order_error`` runs.

In release 1.2's sign-off run below (commit 35b4af2) the run printed a lag of 568 cycles with two steps and 296 with one, four cycles above the latencies of 564 and 292. After the pause in S(128) the Gram of R(64), tile 0 was still complete 168 cycles before its slot was due. The run takes 2,878,345 core cycles and 20.7 s in the sign-off's Verilator build. All twelve runs of the ECO's description took 48 s together there (55 s in an earlier run on a busier machine), against 31 s for the frozen description, and the sign-off notes that more than 40 s slows its gate-level and mutant checks. The three whole carriers of ``input_late`` make the difference.

Coverage and mutants of the new lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the record of release 1.2. The sign-off's function checks ran on the patched top with the ECO's configuration (``signoff/inverse_engine_eco.toml --only lock,design,bench,mutants,coverage -j 3`` at commit 35b4af2), and every check passed. Coverage reached 99.4% of lines (1,381 of 1,389) and 98.3% of branches (643 of 654), the same places missed as on the frozen top. Every arm of the new block in ``top_schedule.v`` was reached. The set arm was taken in 2,824 cycles of the ``input_late`` run (two single cycles of the paced Grams and the wait of part 5), and also in the runs whose source pauses or stops (``backpressure``, ``exponent``, ``one_step``, ``seed_n6``, ``seed_n15``, ``registers``, ``resets``, ``resets_apb``). It was never taken in ``workload``, ``order_error`` or ``mbist_fault``. These counts come from the run's coverage files, read with Verilator's coverage tool. The new lines of ``top_registers.v`` are continuous assignments without a branch, which this measure does not count. Their mutants below show that the runs read them.

The sign-off's draw of 30 and 20 mutants is taken from each expression's text, so it drew the same mutants as on the frozen RTL and none in the new lines. It caught 28 of 30 and 17 of 20, and its survivors are top 3, 20, 95, 97 and 105 of the release 1.1 run, for the reasons given in "Mutants" and "Lane gate mutants after release 1.0". Since release 1.3 the top's mutant check runs on the RTL that holds the new lines; whether its draw falls in them is known only from its run.

Release 1.2's ``make eco-mutants`` (``scripts/eco_mutants.py``, both kept at commit 5f06009 alone) therefore planted every mutant of the new lines itself: each condition term stuck at 0 and at 1, the reset and the start clear lost or held, each assigned value inverted, each of the nine bits of the 275 in the due compare inverted, both bits of the tile index, the status bit stuck, its synchronizer left out, the DONE gate removed and the field moved to bit 13. That made 35 mutants. Each was planted in a copy of the patched sources and run in the simulator under the runs of the ECO's description, ``input_late`` and ``workload`` first, until one failed. The unmutated copy had to pass all twelve runs. The target failed on an unlisted survivor and on a listed survivor that a run caught. In a clone of commit 4775500 with an empty build folder (``make eco-mutants``, 92 s with three jobs) the unmutated runs passed, and 32 mutants were caught, all by ``input_late``. The three survivors were listed in the script with their reasons; the line numbers are those of ``rtl/top/top_schedule.v`` with the change:

.. list-table:: Survivors of ``make eco-mutants`` in release 1.2 (clone of commit 4775500)
   :header-rows: 1
   :widths: 18 30 52

   * - Mutant
     - Change
     - Why no run catches it
   * - ``reset_lost``
     - ``top_schedule.v:139``: the core reset no longer clears INPUT_LATE.
     - Not observable. The bit is read only while DONE is 1, which needs a run start, and every run start clears it.
   * - ``reset_value``
     - ``top_schedule.v:140``: the core reset sets INPUT_LATE.
     - Not observable, as ``reset_lost``. After a core reset DONE is 0 until the next run has started and ended.
   * - ``carrier_run_1``
     - ``top_schedule.v:143``: the ``carrier_run`` term is left out.
     - Equivalent. ``slot_round`` is 819 whenever ``carrier_run`` is 0, because the reset sets it and the last slot of a carrier reaches it before the carrier ends.

``make eco-mutants-fault`` ran the same mutants with the bench fault that is now ``tb/faults/input_late_unchecked.patch`` applied to the bench, which leaves STATUS[12] out of the comparison at DONE. The unmutated runs still passed, but only 7 of the 35 mutants were caught (by the MBIST run's whole STATUS, the STATUS reads while DONE is 0, the synchronizer's unknown read data and the position of the field), so 28 survived unlisted and the target had to fail with ``set_value`` among them. It did in the same clone (``make eco-mutants-fault``, 211 s).

In release 1.2 CI ran ``make eco-function`` (the sign-off's design and bench checks of the patched top) and ``make eco-mutants`` after the function checks of the top, in the same lane of steps. Since release 1.3 the top's function step checks STATUS[12] with the rest of the top, and CI runs ``make bench-faults`` after it in their place. On a clean clone of commit 0ff90dc with an empty HOME, the whole CI passed 13 steps in 1,042 s, while the release run used the same machine. Release 1.4 adds the step ``reset-fault`` (``make reset-sim-fault``) and a fifth case to ``bench-faults``; on a clean clone of commit f09c31f with an empty HOME and no environment but PATH, the whole CI passed 14 steps in 944 s beside a release run. Commit a76ddba adds the step ``mbist-watch`` (``make mbist-clock-watch-rtl mbist-clock-watch-fault``), and on a clean clone of that commit the whole CI passed 15 steps in 727 s beside the release run. That clone stood where no locked copy is found, so its ``lock`` step compared nothing and passed; ``signoff lock`` in the project's checkout passes. Commit e64eba0 adds ``make mbist-clock-watch-fault-netlist`` to that step, which took 16.3 s at three threads run alone. On a clean clone of commit fd13c24 (release 1.5) the whole CI passed 15 steps in 1,027 s beside the release run. In the CI run on a clean clone of commit b9bf75f the two ECO steps took 99 s and 116 s, and the whole CI 1,196 s with its three lanes side by side (``make ci``, 14 passed). The same steps one after another took 2,890 s on the same host (commit 5f06009), where the sign-off ran about twice as slowly as in the release 1.1 runs. The coverage and mutant checks of the sign-off on the patched top took 132 s and 862 s with three jobs at commit 35b4af2, and CI left them out to stay near its 20 minutes; the release run makes them (``runs/release-1.2.rst``).

Clock gates
-----------

The clock gates of the specification's "Clock gating" section change no port, so the bench was not extended for them, and all twelve runs pass on the gated RTL without a change. The latency check and the RTL reset simulations need models of the kit cells that the RTL places (the ICG cell, and the inverter and AO22 cells of the test-mode muxes). They read ``rtl/models/kit_cells.v``, written from the cells' Liberty functions. The sign-off command makes its own models of kit cells, so that file is not listed in the design descriptions, and the netlist simulations read the kit's models.

The idle shares in the specification come from ``make idle-share`` (``scripts/idle_share.py``). Its probe module instances the bench, runs ``+test=workload`` in the simulator and counts, at every core clock edge after the core reset, the cycles in which the enable of each of the 51 clock gates is high. It reads each gate's own enable, where the specification's input gates were counted on the registered strobe one cycle later, which changes no share at the precision shown. It fails on a bench run that does not pass, a gate that was not counted over the whole run, and an unknown enable. At commit 6333757 it counted 952,620 cycles:

.. list-table:: Idle shares, ``make idle-share`` at commit 6333757
   :header-rows: 1

   * - Gate
     - Idle share
   * - tile lanes, operands and results
     - 52.20%, all four tiles
   * - tile write register
     - 89.00%
   * - tile collars: Gram banks, inverse banks, product bank, anchor bank
     - 88.98 to 89.01%, 86.24 to 86.46%, 94.50%, 99.78%
   * - tile Gram input, anchor input
     - 97.25%, 99.96%
   * - seed lane and results
     - 31.61%
   * - seed reciprocal
     - 99.60%
   * - seed collars: work bank 0 and anchor queue, work banks 1 to 4
     - 99.83%, 66.46%
   * - seed Gram input
     - 99.83%
   * - MBIST controller
     - 100.00% (enabled for 2 cycles)

``make idle-share-fault`` runs the probe on a copy of the RTL whose lane gate enable is ``running | reset_n`` (``tb/faults/lane_enable_inverted_reset.patch``). The lanes then show no idle share, and the probe fails on the lane gate assertions below.

Macro gates
~~~~~~~~~~~

Release 1.3 clocks every macro through a gate of its own (specification, section "Clock gating"). No port changes, so the bench was not extended, and its twelve runs pass on the gated RTL. The probe of ``make idle-share`` counts the macro gates too. In the same workload run as above (952,620 core cycles, commit 87e5a8d) their idle shares were:

.. list-table:: Idle shares of the macro gates, ``make idle-share`` at commit 87e5a8d
   :header-rows: 1

   * - Macros
     - Idle share
   * - tile Gram banks, inverse banks, product bank, anchor bank
     - 87.60 to 87.63%, 83.49 to 83.71%, 88.99 to 89.00%, 99.74%, all four tiles
   * - seed work bank 0 and anchor queue, work banks 1 to 4
     - 99.65%, 64.37 to 66.29%

A macro that misses an edge it needs leaves the collar with unknown or stale read data. ``make bench-faults`` plants two such faults:

- ``tb/faults/macro_gate_no_read.patch`` opens the 128-word macros' gates for writes but not for reads. The ``backpressure`` run must fail on an east word with unknown bits, and it does from word 0.
- ``tb/faults/macro_gate_no_bist.patch`` leaves ``bist_enable`` and the BIST side of ``ce_in`` out of both wrappers' enables, so MBIST never clocks a macro. The ``mbist_fault`` run must fail because the stuck bit of ``u_tile1.u_inverse_bank1`` is not reported (``MBIST_RESULT 0x00000000, expected 0x00000200``). The fault-free ``mbist`` run must fail on the assertion ``bist_compare_known`` in all 30 collars. Both do.

When the read data is unknown, the collar's compare ``read_data != expected`` is unknown too, and the RTL then leaves the fail bit clear. In the four-state simulator an unknown word therefore passes as a match. Each collar asserts ``bist_compare_known``, which requires the read word to be known at every compare. The assertion is held off while the collar's reset is unknown or asserted. It is not armed by ``check_arm``, because only an unknown word can fail it and no two-state start gives one. With the fault above, the ``mbist`` run still ends in ``BENCH PASS``, and the simulator reports 47,597 failed assertions in the 30 collars, which fails the run.

Synthesis ignores the assertion. ``make synth-LEVEL`` of all three levels, with and without it, wrote netlists, register records and timing and cell reports that are equal byte for byte, and equal to the netlists in ``build/``.

In Verilator, which the sign-off's bench check uses, the macro outputs start as random words and not as unknown ones. The fault-free ``mbist`` run, built with the sign-off's options from the same patch, failed there without the assertion (``MBIST_RESULT 0x3fffffff``).

A netlist holds no assertion. Its compare is built of gates, however, and the gates pass an unknown read bit on to the fail bit. Tile and seed netlists were synthesized from ``macro_gate_no_bist.patch`` and simulated with the top's netlist. The netlist MBIST simulation then failed all three of its runs on unknown bits in STATUS and MBIST_RESULT (``0xXxxxxxxx``), and ``scripts/mbist_netlist_sim.py`` reports such a result as having unknown bits. On the unpatched synthesized and final netlists its six runs pass.

A mutant that removes only ``bist_enable`` from the enable is caught by no bench run (design review, DR-30). Every MBIST read and write raises ``ce_in``, which opens the gate, so each compared word is read at an edge of its own. The edges that the mutant drops fall in cycles whose read data the collar does not take. The mutant was run with ``bist_compare_known`` in place, in both wrappers, and nothing failed. All twelve bench runs and the ``mbist`` run passed in the four-state simulator. The netlist MBIST simulation passed its six runs on netlists synthesized from the mutant. The reset simulations passed at every level. The term is kept for the MBIST clock load, which ``make mbist-power`` measures, and since release 1.4 the MBIST clock watch below catches the mutant at the macro clock pins.

Macro clocks in reset
~~~~~~~~~~~~~~~~~~~~~

The reset term of the macro gate's enable changes no port either, so the four-state reset simulation watches the macro clocks. ``scripts/reset_sim.py`` binds a watch into every instance of the two macro models, which serves the RTL and the netlists alike. The locked reset benches are not changed. From the eighth core clock edge of the reset until the reset is released, each macro's clock pin must rise exactly once in every core cycle and must never be unknown. After the release it must stay known until the end of the run. The first seven edges are left out. At the top, the core reset reaches a tile's wrappers through the synchronizer, its registered copy, one or two spine stages and the tile's register, and until it arrives the macro clocks are unknown in the RTL too (for up to four edges).

Each run prints how many macro clock pins stayed clean. A run fails unless every macro of its level is clean, six in each partition and 30 at the top. ``make reset-sim-fault`` runs the reset simulation of every level on a copy of the RTL patched with ``tb/faults/macro_gate_no_reset.patch``, which leaves ``~rst_n`` out of both wrappers' enables. The macro clocks then stop as soon as the banks' enables are known. Every reset case must fail on the watch alone, with no macro clean.

.. list-table:: Macro clock watch, commit 5197051
   :header-rows: 1

   * - Run
     - Design
     - Result
   * - ``make reset-sim-rtl-LEVEL``
     - RTL
     - pass at every level and case: 6, 6 and 30 of 30 pins, 37 core cycles each
   * - ``make reset-sim-netlist-LEVEL VERIFY_STAGE=synth``
     - ``build/LEVEL/synth.v``
     - pass, as on the RTL
   * - ``make reset-sim-netlist-LEVEL VERIFY_STAGE=final``
     - final netlists in ``build/signoff/LEVEL/layout``
     - pass, as on the RTL
   * - ``make reset-sim-fault``
     - RTL with ``macro_gate_no_reset.patch``
     - fail in all five cases, no pin clean, each pin without a rise in 37 of 37 cycles
   * - ``scripts/reset_sim.py``
     - tile and seed netlists synthesized from the patch, under the top's netlist
     - fail in all five cases, as on the RTL

The watch's two checks on unknown values were each seen to fail once, on seed RTL copies made by hand. In one copy the 128-word gates' enable was unknown in reset, which left 5 pins unknown in all 37 cycles. In the other it was unknown after the reset, and the same 5 pins were reported as unknown after the reset.

Macro clocks in MBIST
~~~~~~~~~~~~~~~~~~~~~

The ``bist_enable`` term of the macro gate's enable changes no port, so ``scripts/mbist_clock_watch.py`` watches the macro clocks in the main bench's ``mbist`` run, which holds a whole MBIST run, one aborted by a core reset after 1,200 cycles and a whole one. The bench runs unchanged inside a probe that binds a watch into every instance of the two macro models, which serves the RTL and the netlists alike. A core cycle is judged once the ``bist_enable`` port of every partition has been 1 at four core edges in a row: the port reaches the wrappers through the partition's own register, and the gate's latch takes the enable one cycle before the edge it passes. In each judged cycle every macro's clock pin must rise exactly once and must not be unknown. The bench must still end in ``BENCH PASS``, and the run must hold three such windows.

``make mbist-clock-watch`` runs it on the top's RTL and on the netlists at ``VERIFY_STAGE`` (the release run takes the final netlists, through ``make verify``). Two targets run it on the DR-30 mutant, ``tb/faults/macro_gate_no_bist_enable.patch``. ``make mbist-clock-watch-fault`` runs it on a patched copy of the RTL. ``make mbist-clock-watch-fault-netlist`` synthesizes every level from a patched copy and from a plain copy, each into a folder of its own under ``build/evidence/``, and runs it on the three netlists of each copy. The top is synthesized with its partitions as black boxes but without their views, which only time it. It holds no SRAM wrapper, so both copies give the same top netlist. On the mutant the bench's ``mbist`` run must still pass and the watch must fail in every window on the macro clock pins alone, and the plain netlists must pass.

.. list-table:: MBIST clock watch, windows of 2,588, 1,241 and 2,588 judged cycles
   :header-rows: 1

   * - Run
     - Design
     - Clean pins of 30 in each window
     - Result
   * - ``make mbist-clock-watch-rtl``
     - RTL
     - 30, 30, 30
     - pass
   * - ``make mbist-clock-watch-netlist VERIFY_STAGE=final``, release run (``runs/release-1.5.rst``)
     - final netlists of the release 1.5 layouts
     - 30, 30, 30
     - pass
   * - ``make mbist-clock-watch-fault``
     - RTL with the patch
     - 0, 1, 0
     - fail, 89 macro clock reports
   * - ``make mbist-clock-watch-fault-netlist``, plain copy
     - netlists synthesized from the RTL (23,096 cells in the tile, 10,907 in the seed, 5,895 at the top)
     - 30, 30, 30
     - pass
   * - ``make mbist-clock-watch-fault-netlist``, patched copy
     - netlists synthesized from the patched RTL (22,878, 10,851 and 5,895 cells)
     - 0, 1, 0
     - fail, 89 macro clock reports

The second row is from the release 1.5 run, and the others from CI at commit fd13c24 (step ``mbist-watch``). Both mutant runs ended in ``BENCH PASS`` with MBIST done in 2,726 and 2,727 cycles, so only the watch saw the change. Their 89 reports name the same macros with the same counts. In the first window every macro had cycles without a rise, and ``u_tile0.u_gram_bank0.u_macro`` had none in 1,310 of 2,588 cycles, about the cycles at the BIST addresses 128 to 255 that a 128-word macro ignores. The one clean pin of the second, aborted window is the seed's anchor queue (``u_seed.u_anchor_queue.u_macro``). The netlist target took 15.2 s with four threads, six syntheses and two watches included.

The netlist target was seen to fail on two bad inputs at the same commit. With ``MBIST_WATCH_FAULT=tb/faults/macro_gate_no_reset.patch`` in place of the DR-30 patch, the watch passed 30 of 30 in every window on both sets of netlists, and the target failed. With a copy of the DR-30 patch that also drops the semicolon after the enable (made by hand, not kept), synthesis of the tile stopped on the syntax error, and so did the target. The mutant was not laid out, so the watch has not run on a placed or routed netlist of it. The main build's ``make mbist-clock-watch-netlist VERIFY_STAGE=synth`` was not run either, because the top's synthesis there needs the partitions' views and so their layouts. The plain copy stands in for it.

The sign-off's mutant check runs only the locked bench, and would count such a mutant as surviving if its draw took one. In the release 1.4 run none of its survivors at any level lies in a macro gate's enable (``runs/release-1.4.rst``).

Lane gates and reset
~~~~~~~~~~~~~~~~~~~~

An enable that leaves out the reset lets a gated register skip its reset. The four-state reset simulation can't show this: the enable starts unknown, and the gate passes unknown edges in the first cycles, which load the reset values. Two checks cover the tile's lane gates.

- The assertions ``lane_gate_reset`` and ``lane_gate_window`` stand next to the enable in ``rtl/tile/inverse_tile.v``. The enable must be high in every reset cycle, high for the busy window of the specification's "Clock gating" section from each slot start (556 cycles with two steps and 284 with one, four lanes), and low in every other cycle. The window count is read by the assertions alone: ``make synth-inverse_tile`` at commit 36ab41f wrote a netlist equal to the release build's, 22,300 cells. The reset assertion is not armed by ``check_arm``, because the armed signal is low in every reset cycle.
- ``make lane-reset`` (``tb/lane_reset_tb.sv``, ``scripts/lane_reset.py``) starts the tile from eight random two-state states, with its assertions, and holds the reset for 44 core cycles with no slot running. It then reads every lane's ``first_stage``, ``last_stage`` and ``sum_valid``, which must be 0 after that reset, after a reset 300 cycles into a two-step slot, after a whole slot, and after a reset that follows it.

``make lane-reset-faults`` patches each of the two surviving lane gate mutants into a copy of the RTL (``tb/faults/lane_enable_running.patch`` and ``lane_enable_inverted_reset.patch``). At commit 6333757 every random start and all twelve runs of the top-level bench stopped on the lane gate assertions for both. With the assertions dropped, the lane registers alone caught both at starts 1, 3, 5, 6 and 7. Starts 2, 4 and 8 begin with ``running`` high (read from a waveform of those starts, made by hand), so the lanes take the reset at the first edge in any case. The target also runs the twelve bench runs from random starts 1 to 3 of the tiles with the assertions dropped, and all 36 must pass, because no port shows either change (see "Lane gate mutants after release 1.0").

A probe that is not kept also found no unknown in the reset registers of the lanes, collars, reciprocal unit, writer and MBIST controller after each level's four-state reset bench. It can't be repeated as it was made, and only the lanes are covered by a committed test.

Mutants
-------

Sign-off draws 30 mutants over all modules of a level and 20 more in its control logic, and the bench must catch 26 and 14 of them. At the partition levels only the partition's own instance (``u_tile0`` or ``u_seed``) is mutated. The check mutates the RTL as it reads it without assertions, so the RTL's assertions catch no mutant there. ``signoff run signoff/LEVEL.toml --only mutants -j 4`` ran at each level before the ``exponent_step`` carrier (RTL of commit 5e3b564) and after it (RTL of commit 06f2bec, which adds only simulation checks and the SRAM model's name rule). The draw was the same both times. Mutants are numbered as in each run's ``mutants.csv``.

.. list-table:: Caught mutants
   :header-rows: 1

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - ``inverse_engine``
     - 26 of 30
     - 27 of 30
     - 17 of 20
     - 17 of 20
   * - ``inverse_tile``
     - 28 of 30
     - 29 of 30
     - 18 of 20
     - 18 of 20
   * - ``seed_engine``
     - 25 of 30
     - 25 of 30
     - 16 of 20
     - 16 of 20

The ``exponent_step`` carrier of the ``exponent`` run caught the two mutants that changed the arithmetic. The other survivors are listed below. "Not observable" means that no input sequence the specification allows changes a port, for the reason given.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Outcome
   * - top 3
     - ``magnitude_track.v:12`` in ``u_seed.u_magnitude``: a negative real part of an even column counts as its magnitude less one.
     - Not observable. The leading one of M changes only where the largest magnitude of an X comes from such a part alone and is a power of two. Every X in the seed is close to a polynomial in a positive-definite A, so its largest magnitude lies on the positive real diagonal. Over the seed iterations of every case, none of 1,188 matrices changes its leading one.
   * - top 15
     - ``top_mbist.v:79``: ``drain_count`` also counts during the march.
     - Equivalent. The march lasts 2,560 cycles, a multiple of 32, so the 5-bit count enters the drain at 0 as before.
   * - top 16
     - ``product_exponent.v:18`` in ``u_tile1``: bit 5 of s1 inverted in the clamp at -16.
     - Caught by ``exponent_step``. Only s1 from -15 to -1 is affected, which needs a Gram exponent step of 15 or more between neighbouring tones.
   * - top 19
     - ``top_spine_stage.v:16`` in ``u_spine_column0``: ``control_out`` loses its reset.
     - Not observable. In the first cycle of a reset the stage passes one more cycle of its inputs to tiles 0 and 2, whose own reset follows two cycles later. A word written into a bank in that cycle is rewritten before it is read.
   * - top 95
     - ``top_schedule.v:261``: the request holdoff is not reloaded after an answer or a carrier start.
     - Not observable. Without the holdoff a tile's next anchor could be requested while the seed still shows its last one as available. That anchor is eligible at once only if the last one was late, and no anchor is late (see "Late anchors"). At a carrier start the queue holds no anchor.
   * - top 104
     - ``seed_queue.v:93``: ``read_group[0]`` changes after the answers of tiles 1 to 3 instead of tile 0.
     - Not observable. In every anchor round tile 0's anchor is sent first, because the seed completes it first and the scheduler favours tile 0, and the other tiles' anchors of the same round follow before tile 0 requests again. ``read_group[0]`` therefore holds the same group at every request of tile 0.
   * - top 109
     - ``inverse_tile.v:215`` in ``u_tile0``: ``inverse_last`` toggles in every running cycle but the two intended ones.
     - Equivalent. A slot runs for 556 cycles with two steps and 284 with one (four lanes), both even, so ``inverse_last`` has its intended value at the next slot start.
   * - tile 6
     - ``magnitude_track.v:22`` in ``u_result_magnitude``: bit 10 of the next value inverted, so that it toggles in every cycle.
     - Caught by ``exponent_step``. The bit is sampled at the next product 2, at a fixed distance within a slot, so it differs from the true bit only across an odd slot spacing after an inverse whose largest magnitude is below 2^11.
   * - tile 29
     - ``bist_collar.v:76`` in ``u_anchor_bank``: the collar never compares.
     - Observable only with a stuck bit in tile 0's anchor bank. The ``mbist_fault`` run takes its fault from the plusargs of the level's design description, which name ``u_tile1.u_inverse_bank1``, outside the mutated tile. With ``+sram_fault=u_tile0.u_anchor_bank`` the run caught it.
   * - tile 92
     - ``bist_collar.v:39`` in ``u_inverse_bank0``: a 128-word macro is tested at addresses 128 to 255 instead of 0 to 127.
     - Not observable. The upper addresses reach the same words in the same order with the same data, and the last read still returns within the drain.
   * - tile 106
     - ``inverse_tile.v:502``: ``right_select`` follows the right bank in cycles without right read data.
     - Not observable. The select differs only in the fourth cycle of each product, whose right read data no lane takes.
   * - seed 0, 21
     - ``seed_engine.v:238`` and ``239``: work bank 1 is read while idle and during product 2.
     - Not observable. The lane takes bank 1's read data only during product 1, so the extra reads are never used.
   * - seed 2
     - ``magnitude_track.v:17``: bit 11 of every word magnitude stuck at 1.
     - Not observable. The leading one of M in the seed is 13 or 14 (y is at least 16,644, and X' keeps its largest mantissa from 2^13), so bit 11 never leads. Over the seed iterations of every case it never fell below 13.
   * - seed 20
     - ``seed_sequencer.v:251``: the final product's start pulse fires while the seed waits for a queue entry.
     - Not observable. The seed never waits for an entry (see "Late anchors").
   * - seed 30
     - ``bist_collar.v:94`` in ``u_anchor_queue``: the fail bit is never set.
     - Observable only with a stuck bit in the seed's anchor queue, which the ``mbist_fault`` plusargs of the level do not select. With ``+sram_fault=u_seed.u_anchor_queue`` the run caught it.
   * - seed 95
     - ``seed_engine.v:254``: work bank 4 is read in every cycle from the end of product 1 to the end of product 2.
     - Not observable. The lane takes only the reads issued in product 2, and bank 4 is not written in that time.
   * - seed 99
     - ``seed_engine.v:452``: the magnitude tracker is not cleared by the first word of X0.
     - Not observable once the tracker has been written. The previous anchor's final product clears it, and after a reset in mid-anchor it holds an earlier M whose leading one is at most 14, that of y. From power-up the tracker is unknown, and the ``seed_n6`` run of this mutant in the four-state simulator failed on unknown east words. Sign-off runs the mutants from a start of zeros, where it survives.
   * - seed 106
     - ``seed_engine.v:55``: the seed is cleared when ``cfg_run`` falls instead of when it rises.
     - Not observable. Between the end of a carrier and the next start the seed is idle with every anchor sent, so a clear at either edge leaves the same state. After a reset both versions are already cleared.
   * - seed 108
     - ``seed_engine.v:81``: the seed's macros are never read during MBIST.
     - Observable only with a stuck bit in a seed macro, as seed 30. With ``+sram_fault=u_seed.u_anchor_queue`` the run caught it.

The ``seed_engine`` level stays below its bar of 26. Three survivors at the partition levels need a fault in the mutated partition, and the runs' plusargs sit in the design descriptions of the levels. With ``+sram_fault=u_tile0.u_anchor_bank`` for ``inverse_tile`` and ``+sram_fault=u_seed.u_anchor_queue`` for ``seed_engine`` in the ``mbist_fault`` entry, each level still names one macro alone, and ``seed_engine`` would reach 26 of 30 and 17 of 20. This was first seen in runs of those mutants made by hand with the changed plusargs, which can't be repeated as they were made. The changed plusargs then went into the design descriptions, where the sign-off's own check repeats them (next paragraph).

With the clock gates in the RTL, ``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 4`` ran at each level. The ``mbist_fault`` entries of the partitions now name ``u_tile0.u_anchor_bank`` and ``u_seed.u_anchor_queue``. Every check passed.

.. list-table:: Caught mutants with the clock gates
   :header-rows: 1

   * - Level
     - All
     - Control
   * - ``inverse_engine``
     - 28 of 30
     - 17 of 20
   * - ``inverse_tile``
     - 30 of 30
     - 18 of 20
   * - ``seed_engine``
     - 26 of 30
     - 17 of 20

Each survivor of these runs is one of those above. Some were drawn under a new number: top 20 is top 19 above, tile 105 is tile 106, and seed 100 and 107 are seed 99 and 106. The draw also took mutants in the cell model, and the bench caught every one of them. Seed 30, the collar of the anchor queue, was caught by the ``mbist_fault`` run with the new fault name. The other numbers that these runs share with the table above name other mutants, because the draw moved with the RTL.

The cell models then moved out of the design descriptions into ``rtl/models/kit_cells.v``, which the simulators read as a model, so the draw no longer takes mutants in them. The closure runs at commit 83d0b6b (``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants,coverage`` at the tile and the top, and the whole sign-off of the seed) caught these:

.. list-table:: Caught mutants at commit 83d0b6b
   :header-rows: 1

   * - Level
     - All
     - Control
   * - ``inverse_engine``
     - 28 of 30
     - 17 of 20
   * - ``inverse_tile``
     - 30 of 30
     - 17 of 20
   * - ``seed_engine``
     - 26 of 30
     - 17 of 20

Most survivors are those of the first table under new numbers: top 20 is top 19, top 105 is top 104, tile 109 is tile 106, seed 96 is seed 95, seed 102 is seed 99 and seed 110 is seed 106; top 3 and 95, tile 92 and seed 0, 2, 20 and 21 kept theirs. Two are new, and both change a lane gate's enable. Neither had a better test at release 1.0:

.. list-table:: New survivors at commit 83d0b6b
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Outcome
   * - top 97
     - ``inverse_tile.v:260`` in ``u_tile3``: the lane gate's enable is ``running | reset_n``, so the lanes are clocked in every cycle once the reset is released, and not during a reset outside a slot.
     - Survived every bench run. From a start of zeros the lanes' registers hold their reset values, and the gates then only stop saving power. The tile's four-state reset simulation passed with this change in a copy of the RTL made by hand, since it read no lane and the RTL had no lane gate assertion yet.
   * - tile 98
     - ``inverse_tile.v:260``: the lane gate's enable is ``running`` alone, so a reset outside a slot does not reach the lanes.
     - Survived every bench run, the ``resets`` run with its core resets during and between carriers among them. Whether a lane register that a reset missed can reach a port had not been analysed.

Lane gate mutants after release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane gate assertions and the lane reset test (see "Lane gates and reset") are the better tests of top 97 and tile 98. The runs ``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants -j 2`` on the RTL of commit 36ab41f, which adds the assertions, drew the same mutants as at commit 83d0b6b and caught the same counts: top 28 of 30 and 17 of 20 (survivors 3, 20, 95, 97 and 105), tile 30 of 30 and 17 of 20 (survivors 92, 98 and 109). At the tile, the ``mbist_fault`` run with ``u_tile0.u_anchor_bank`` caught mutant 30 in the anchor bank's collar, so the sign-off's own check now repeats what the runs made by hand had shown for such mutants.

Both lane gate mutants still survive the sign-off's check. They stand as listed misses of that check:

.. list-table:: Lane gate survivors after release 1.0
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why the sign-off's check misses it, and what catches it
   * - top 97
     - ``inverse_tile.v:268`` in ``u_tile3``: the enable is ``running | reset_n``.
     - The check mutates the RTL without its assertions, and no port shows the change. The lanes are clocked in every idle cycle after a reset, which costs power only. A reset with no slot running misses the lanes' control registers, which then hold a value other than 0 only from a power-up state. ``first_stage`` and ``last_stage`` shift it out in the first three cycles of the next slot, before its first term reaches them, and the lanes' ``sum_valid`` drives nothing. ``make lane-reset-faults`` catches the change: the lane gate assertions stop every random start of the lane test and all twelve bench runs, and the lane registers alone show it at five of the eight starts. With the assertions dropped, all twelve bench runs pass from random starts 1 to 3 of the tiles.
   * - tile 98
     - ``inverse_tile.v:268``: the enable is ``running`` alone.
     - As top 97, without the idle clocking. A reset that starts while a slot runs still reaches the lanes in its first cycle, and after a slot their control registers are already 0, so only a power-up state with no slot running leaves them uncleared. ``make lane-reset-faults`` catches it in the same way as top 97.

The tile's four-state reset simulation now also stops on both changes, on ``lane_gate_reset``. This was seen by running ``scripts/reset_sim.py`` by hand on the patched copies that ``make lane-reset-faults`` leaves in the build folder, and no target repeats it.

Readings of the specification
-----------------------------

Where the specification leaves a detail open, the bench takes the reading below.

- Bits of STATUS and CONFIG outside the listed fields read 0. CONFIG is compared on its fields only after a write of all ones.
- KIND after a reset is not specified, so it is masked in every STATUS check that follows a reset.
- After an APB reset STATUS reads 0, ABORTED included, because every APB register returns to its default.
- A CONTROL write with any start bit may wait during a core reset. Other accesses may wait only in the first six ``apb_clk`` edges after an APB reset.
- An MBIST run cannot return DONE in fewer than the 2,560 cycles of March C-, so an earlier DONE fails.
- The slot start is not visible at the ports, so the fixed latency is not measured. Only its upper bound of 1,250 cycles enters the spacing check.
- The interface gives ``inv_data``, ``inv_last``, ``inv_tone`` and ``inv_exponent`` no value while ``inv_valid`` is low, so they are not checked there.
- A CONTROL write with both start bits during a core reset may wait like a start write. It must then complete with ``apb_pslverr`` 1 and start nothing.
- The ``+sram_fault`` text selects macros by the SRAM model's rule: each dotted part must end one of consecutive elements of the macro's path. The bench knows each path down to the names of the specification's MBIST table (``inverse_engine_tb.dut.u_tile1.u_inverse_bank1``) but not the names inside the SRAM wrappers, so text that names those selects nothing here. Text that selects no macro fails the ``mbist_fault`` run.
- The exponents of neighbouring tones may differ by any amount, since the interface limits each matrix and not the step between them. The inverses after such a step are far from accurate, but the model still defines every bit of them.
- The bench takes the delay from a Gram's last beat at the west port to the Gram being complete in the tile to be fixed, as the specification gives it (three cycles, section "Slot schedule"), and measures it on slot 0 together with the latency (see "Pacing a Gram to its due cycle").
- INPUT_LATE is expected after a carrier exactly when two consecutive inverses end more than 275 cycles apart. The gap before inverse 0 is not counted, because slot 0 has no slot before it.

Not covered
-----------

- ANCHOR_LATE set: no allowed input reaches it (see "Late anchors"), so the bit is only checked to stay 0.
- Scan and ``test_mode``: the bench runs in functional mode only.
- The data of the inverses that extend the ``exponent`` and ``order_error`` runs to a whole carrier, and of those that extend the ``input_late`` carriers.
- INPUT_LATE after a pause in the seed copies that is long enough to delay a Gram. The run covers only a pause that delays none, and a long pause sets the bit by the same rule as any other.
- The clear of INPUT_LATE by the core reset: at the ports it can't be told apart from the clear at the next run start (survivors of release 1.2's ``make eco-mutants``).

Results
-------

On the RTL at commit 06f2bec every run passes in Verilator. In the four-state simulator every run prints ``BENCH PASS``, but the simulator exits with 1: the concurrent assertions of ``inverse_tile`` fail at the first three core clock edges (452, 1,356 and 2,260 ps). ``checks_armed`` is unknown there, because the tile's reset register and the word of ``check_arm`` start unknown, and an unknown ``disable iff`` condition does not hold the assertions off. With the RTL of commit 5e3b564, before ``check_arm``, and the same bench, all twelve runs pass in the four-state simulator with exit status 0. This is left to the RTL, which the bench does not change.

On the RTL of commit 3789748 all thirteen runs of the top bench, the twelve of the sign-off and ``mbist``, pass in the four-state simulator with exit status 0, and so does the start write bench. A reset 1 to 4 core cycles before a start write's last edge still holds the write in the start crossing sweep, because the bench takes ``apb_pready`` after it has fallen at the port.

Before commit aff8081 the start crossing sweep failed: a core reset asserted 1 to 4 core cycles before the last edge of a start write did not hold the write, so the start was cancelled and read as ABORTED. That commit holds the write.

The bench was also run from random and all-ones start states of the design with its assertions turned off, and passed, at commit b474a51. It was not repeated after the changes above.

With Verilator's line coverage at commit b474a51, the twelve runs together reach 853 of the 877 line and branch points of the RTL (97%). Of the 24 points missed, 8 are in the SRAM models, 5 in the collector and 4 in the clock and reset muxes, and 7 are spread over five other modules. They were not examined further, and coverage was not measured again with the ``exponent_step`` carrier.

With the clock gates, every bench run passes in Verilator, unchanged, and the bench's carrier figure is the same (952,138 cycles). The RTL reset simulations of the three levels pass, and the latency check reads 292 cycles for one step and 564 for two. The results of the netlist reset simulations and netlist MBIST runs on the final netlists are in the record of the project's checks (``runs/final-checks.rst``).

At commit 6333757 all twelve runs also pass in the four-state simulator with exit status 0, the lane gate assertions included. These runs were made by hand from a clean export of that commit, with the plusargs of the design description, and no target repeats them.

Every check that the repository adds outside the bench has a target that must fail on a deliberate fault, and ``make evidence`` runs those that need only the sources. ``make evidence`` passed at commit 6333757 in a clean export of that commit with an empty build folder, and the two layout faults passed there on the netlists and the placed tile of the release 1.0 build.

.. list-table:: Tests and probes outside the bench
   :header-rows: 1
   :widths: 26 46 28

   * - Target
     - What it runs
     - Deliberate fault
   * - ``make lane-reset``
     - the tile from eight random two-state starts through resets outside, inside and after a slot, lane registers read
     - ``make lane-reset-faults``
   * - ``make anchor-margin``
     - whole carriers at N = 12 and 15, each anchor's margin to its slot
     - ``make anchor-margin-fault``
   * - ``make idle-share``
     - the idle share of every clock gate over the workload run
     - ``make idle-share-fault``
   * - ``make bench-faults``
     - the ``backpressure``, ``resets``, ``mbist_fault`` and ``mbist`` runs on a patched copy of the vectors, the register block or the SRAM wrappers
     - the patches themselves
   * - ``make reset-sim``
     - each level's four-state reset bench on the RTL and the netlists, with every macro clock watched through the reset
     - ``make reset-sim-fault``
   * - ``make mbist-clock-watch``
     - the bench's ``mbist`` run with every macro clock pin watched, on the RTL and the netlists
     - ``make mbist-clock-watch-fault`` on the patched RTL and ``make mbist-clock-watch-fault-netlist`` on every level synthesized from it
   * - ``make flat-timing-faults``
     - flat timing with one entry taken out of the allowed list or of the top's constraints (needs the netlists of ``make flat-timing``)
     - the copies themselves
   * - ``make floorplan-chain-fault``
     - the floorplan check on a placed tile with one scan input cut (needs ``BUILD_DIR/inverse_tile/6_place.def``)
     - the copy itself
   * - ``make clock-report-fault``
     - the clock report of every level with port registers' clock pins taken off their nets in its session (needs the final databases)
     - the pins themselves

Each new check was seen to fail on a bad input. The ``exponent_step`` carrier failed on top mutant 16 (tone 884) and tile mutant 6 (tone 51). The CONTROL write with both start bits failed on a copy of the register block that treated such a write during a core reset as a start, and the ``backpressure`` run failed on word 500 of the ``short`` vectors, and on no other, with one data bit of that word inverted. Both were first made in copies outside the repository. ``make bench-faults`` repeats them from ``tb/faults/control_both_starts.patch`` and ``short_word500.patch`` in the simulator, with the ``resets`` and ``backpressure`` runs, and fails unless each run fails on the named check. The ``mbist_fault`` run fails on fault text that selects no macro. Gate-level runs were not made.

``make clock-report-fault`` takes these clock pins off their nets: ``u_collect.inv_data[28]`` (an east output register) and the first stage of ``u_core_reset_sync`` (on a port path in the netlist only) at the top, ``bist_write_q`` and ``gram_tone0[11]`` (timed only from ``scan_in``) in the tile, and ``fail_out[2]`` in the seed. On the release 1.5 layouts, rebuilt in a clean clone of commit d53b5d5, the report failed at SS and FF at every level with a line naming each register, and at the top also the east insertion line. Its verdict script was seen to fail twice on the tile at the same commit: with the clock pin of ``g_four_lanes.pair_sum1_imag[15]``, a register on no port path, the report passed and the script named the miss in both corners, and with no pin given it stopped. A register on no port path that loses its clock still drops out of the skew figures without failing the report.
