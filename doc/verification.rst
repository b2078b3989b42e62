Verification
============

The engine is verified at its top-level ports by a self-checking testbench, ``tb/inverse_engine_tb.sv``, with an APB3 protocol checker in ``tb/apb_checker.sv``. The bench was written from the interface specification and the specification alone. It instantiates the engine once as ``dut``, reaches nothing inside it, overrides no parameter and writes no file. Every expected east-port word comes from the reference model's vectors in ``tests/cases``, whose format is described with them.

Sign-off builds the bench as a binary with timing and runs it once per run below, from the project's root, with ``+period_ns`` appended. A run passes when its last line is ``BENCH PASS``. Every failed check prints a line starting ``BENCH FAIL`` and the run ends with a fatal error. Each run also prints one ``CHECK <name>: pass`` line per named check, so that a failure can be traced to its case.

Stimulus
--------

- ``core_clk`` takes its period from ``+period_ns`` (904.2 ps by default). Its edges are placed from an absolute count, so the period holds on average at the bench's 1 ps resolution.
- ``apb_clk`` and ``scan_clk`` run at 10 ns. The phase of ``apb_clk`` is derived from the run's name (0.37 to 9.28 ns), so it differs between runs, and ``+apb_phase_ns`` overrides it. ``test_mode``, ``scan_en`` and ``scan_in`` are 0.
- Both resets are held low from time 0 for exactly the minimum length of 40 ns. Checks start after the first edge of each clock, because a synchronizer that starts at random may only clear at that edge.
- The west-port source plays ``input.hex`` in order. While ``gram_valid`` is low it drives random data on the other ``gram_`` inputs. Some runs add random gaps between beats or a pause.
- Gaps come from the bench's own generator, seeded by ``+seed``, so a run repeats exactly.
- The APB master changes its outputs 1 ns after an ``apb_clk`` edge and samples 0.5 ns before the next one. Two calls in a row are back to back, so "the next transfer" means the setup phase in the cycle after the previous transfer ends.
- A reset is never asserted within 60 ps of an edge of either clock, so that the bench does not race the design's flops.

Checks in every run
-------------------

- Every east-port word is compared bit-exactly with ``output.hex``, in order: ``inv_last``, ``inv_exponent``, ``inv_tone`` and ``inv_data``.
- ``inv_valid`` is accepted only for an inverse whose 32 Gram beats have all been taken, and never beyond the expected word count. In particular it is never high during MBIST or after a reset until a new carrier has taken its Grams.
- Words of an inverse are exactly 8 or 4 cycles apart (two or four lanes), with the same spacing for the whole run, and none is missing.
- The last words of consecutive inverses are at least 275 cycles apart. In a run whose source never pauses they are exactly 275 apart. In the other runs they must be exactly 275 apart whenever the Gram was taken at least 1,015 cycles before the previous last word (the slot latency is at most 1,250 cycles, and 40 cycles are allowed from the port to the tile's bank), because that slot had nothing to wait for.
- ``gram_ready`` and ``inv_valid`` are low at every ``core_clk`` edge while either reset is asserted, so no beat is taken and no word is offered in the cycle in which a reset falls. ``gram_ready`` is low while no carrier has been started and after the last beat of R(818).
- APB: ``apb_pready`` is low at every edge while ``apb_rst_n`` is asserted. An access completes in its first access phase, except a CONTROL write with a start bit while the APB domain may still see a core reset, and any access in the first six edges after an APB reset. Address, direction and write data are stable from the setup phase to the end of the transfer, and ``apb_pready``, ``apb_pslverr`` and read data are never unknown.
- Outputs are never unknown once checks have started (this matters in the four-state simulator only).
- A watchdog ends each run after a fixed number of core cycles (``+watchdog_cycles`` overrides it). The waits for words, beats, DONE and ``apb_pready`` also have their own limits.

Status bits of prefix cases
---------------------------

ORDER_ERROR, EXPONENT_RANGE and the other sticky bits read as 0 while DONE is 0, and DONE needs a whole carrier. A prefix case therefore cannot show them. The ``exponent`` and ``order_error`` runs extend their case to a whole carrier: every matrix after the case repeats its tile's last Gram of the case, under the tone and seed flag that the stream order asks for. The words of these extra inverses are checked for tone, ``inv_last`` and spacing, but not for data. These two runs take about 930,000 cycles each.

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
     - MBIST_RESULT is exactly bit 9 with MBIST_FAIL. A second start reads neither DONE nor the old result in the next transfer (DR-2) and fails again. A core reset after the failed run reads as not done (DR-9). A core reset during a failing run reads as ABORTED, and the next run fails again.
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
     - exponent
     - Gram exponents -128, -127 and 127 and condition number 2^10 at -116, inverse exponents clamped, EXPONENT_RANGE set at DONE (DR-5).
     - 927,309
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
     - Core reset alone at an east word in mid-carrier. A start write while the core reset is held waits and then takes effect, and the carrier equals the model. Core reset on a Gram beat of R(1) with an access in the first cycle after release. Core reset at each of the 32 beat positions of a matrix (DR-4). Core reset in each core cycle of the start crossing (DR-10). Core reset after one and two CONFIG writes and after one and two MBIST runs, with no replayed start (DR-3). Core reset during MBIST (DR-9). A start write in the first cycle after a core reset, and the carrier equal to the model.
     - 151,928
   * - ``+test=resets_apb``
     - short
     - APB reset alone at an east word and inside an access phase: the transfer does not complete, registers return to their defaults, STATUS is 0, and a new carrier equals the model. Both resets together at the minimum length in mid-carrier, then a carrier equal to the model. Overlapping resets. APB reset during MBIST, then a passing MBIST.
     - 137,829

All twelve runs take about 17 s together on the RTL in Verilator, of which the three whole carriers take about 13 s.

Start crossing sweep
~~~~~~~~~~~~~~~~~~~~

The ``resets`` run first measures the cycles from the end of a start write to the first ``gram_ready`` (5 on the RTL). It then repeats a carrier start with the core reset asserted at every core cycle from 4 cycles before the write's last edge to 3 cycles after that first ``gram_ready``, 137 ps after the cycle boundary. Each reset is exactly 40 ns long. The expected outcome follows from the specification:

- Reset asserted before the write's last edge: the APB domain sees it at once, so the write waits and completes only after the release, BUSY is set and the carrier takes its first beat.
- Reset asserted after that edge: the start is cancelled, STATUS reads ABORTED without BUSY or DONE, and ``gram_ready`` stays low for the next 600 cycles, so no start is replayed.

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
     - "DR-2 MBIST start then STATUS in the next transfer", "DR-2 carrier start then STATUS in the next transfer after an MBIST DONE" and "after DONE", "MBIST names the faulty macro alone".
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

The failed MBIST must run with the fault plusargs, which the SRAM model reads at time 0 for the whole run. That case is therefore in ``mbist_fault`` and not in ``resets``.

Readings of the specification
-----------------------------

Where the specification leaves a detail open, the bench takes the reading below.

- Bits of STATUS and CONFIG outside the listed fields read 0. CONFIG is compared on its fields only after a write of all ones.
- KIND after a reset is not specified, so it is masked in every STATUS check that follows a reset.
- After an APB reset STATUS reads 0, ABORTED included, because every APB register returns to its default.
- A CONTROL write with any start bit may wait during a core reset. Other accesses may wait only in the first six ``apb_clk`` edges after an APB reset.
- An MBIST run cannot return DONE in fewer than the 2,560 cycles of March C-, so an earlier DONE fails.
- The slot start is not visible at the ports, so the fixed latency is not measured. Only its upper bound of 1,250 cycles enters the spacing check.

Not covered
-----------

- ANCHOR_LATE: no case makes an anchor late, so the bit is only checked to stay 0.
- Scan and ``test_mode``: the bench runs in functional mode only.
- A CONTROL write with both start bits during a core reset.
- The data of the inverses that extend the ``exponent`` and ``order_error`` runs to a whole carrier.

Results
-------

On the RTL at commit b474a51 every run passes in Verilator and in the four-state simulator (see ``tools/``). Before commit aff8081 the start crossing sweep failed: a core reset asserted 1 to 4 core cycles before the last edge of a start write did not hold the write, so the start was cancelled and read as ABORTED. That commit holds the write.

The bench was also run from random and all-ones start states of the design with its assertions turned off, and passed. With assertions on, assertions in ``inverse_tile`` (``gram_fill_apart``) and ``seed_queue`` fail at time 0 in those starts, before the reset has acted, in both simulators. The netlist runs of sign-off have no assertions.

With Verilator's line coverage, the twelve runs together reach 853 of the 877 line and branch points of the RTL (97%). Of the 24 points missed, 8 are in the SRAM models, 5 in the collector and 4 in the clock and reset muxes, and 7 are spread over five other modules. They were not examined further.

To see that the checks fail on a bad input, one data bit of word 500 of the ``short`` vectors was inverted in a copy outside the repository. The ``backpressure`` run then failed on that word and on no other. Gate-level runs were not made.
