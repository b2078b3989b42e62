Inverse engine interface
========================

The inverse engine takes a stream of regularized 8x8 complex Gram matrices on its west port and returns one inverse per tone on its east port. Software configures and starts it over APB3 on the north edge. This document gives what is seen at the top ports and at the partition ports, fully enough to verify the engine from the ports alone. Number formats and arithmetic are defined in the specification (section "Number formats"), and the schedule in its section "Slot schedule".

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.2288 GHz (813.8 ps) from release 1.4, 1.10592 GHz (904.2 ps) up to release 1.3. Datapath, partitions, scheduler, collector and MBIST.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a two-stage synchronizer on ``core_clk``.
   * - ``apb_clk``
     - in
     - APB clock, 100 MHz, asynchronous to ``core_clk``.
   * - ``apb_rst_n``
     - in
     - APB reset, active low, asserted asynchronously, released through a two-stage synchronizer on ``apb_clk``.
   * - ``scan_clk``
     - in
     - Scan clock, 100 MHz. Clocks every register while ``test_mode`` is 1.
   * - ``test_mode``
     - in
     - 1 selects ``scan_clk`` for both domains and bypasses the reset synchronizers.

Both clocks must run during a reset. Outside a reset, ``apb_clk`` may stop low between transfers, and ``core_clk`` may stop low while BUSY is 0. A start written while ``core_clk`` is stopped begins its run when that clock runs again, and a run that ends while ``apb_clk`` is stopped sets DONE when that clock runs again. The minimum length of each reset is 40 ns, which is four ``apb_clk`` periods and 49 ``core_clk`` periods at 1.2288 GHz (44 at 1.10592 GHz). This covers the two-stage synchronizer of each reset in the other domain (at most three ``apb_clk`` edges) and the registered reset copies into the partitions (four ``core_clk`` cycles).

.. list-table:: Effect of each reset alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - ``gram_ready`` and ``inv_valid`` fall with the reset pin (see below). The datapath, the scheduler, the collector, the MBIST controller and the core-domain status bits return to their reset state. The APB registers keep their values. The APB domain takes the reset through a register at the first ``apb_clk`` edge after it falls (or at the next, when it falls close to that edge). From that edge STATUS reads BUSY and DONE as 0 and ABORTED as 1 if BUSY was 1, and the run status registers take these values at the next edge. A start write waits (``apb_pready`` low) until the APB domain has seen the core reset released. The ``apb_pready`` of a start write in its access phase falls with the reset pin (see "Writes").
   * - ``apb_rst_n``
     - ``apb_pready`` falls with the reset pin (see below). The APB registers return to their defaults. The APB reset also resets the core domain, exactly as ``core_rst_n`` does, so a carrier or MBIST run in progress is abandoned. Software should apply it only while the engine is idle.

A transfer is never accepted or offered while the logic behind its port is in reset. ``gram_ready`` and ``inv_valid`` fall at their pins within 451.8 ps and 361.8 ps of the fall of ``core_rst_n`` or ``apb_rst_n``, so a neighbour that samples them within its budget (362 ps and 452 ps before the edge) sees no handshake at any ``core_clk`` edge more than one core period (813.8 ps) after the fall. A Gram beat at an edge within that period may be counted by the source and is dropped by the engine, and an inverse word at such an edge may still be taken by the block on the east port. The carrier is abandoned in either case. Likewise ``apb_pready`` falls within 5 ns of the fall of ``apb_rst_n``, and for a start write in its access phase also of ``core_rst_n``, so no such access completes at an ``apb_clk`` edge more than one APB period after the fall. These times are bounded by the constraints and met by the layout at SS. After a reset ends, the first Gram beat can be taken once software has started a carrier.

West port: Gram input
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``gram_valid``
     - in
     - The source offers a beat.
   * - ``gram_ready``
     - out
     - The engine takes the beat at the rising edge where both are 1.
   * - ``gram_data[63:0]``
     - in
     - Two complex entries of one row (format below).
   * - ``gram_last``
     - in
     - 1 on the 32nd beat of a matrix.
   * - ``gram_tone[11:0]``
     - in
     - Tone index of the matrix, 0 to 3,275.
   * - ``gram_exponent[7:0]``
     - in
     - Shared exponent of the matrix, two's complement.
   * - ``gram_seed``
     - in
     - 1 for a look-ahead copy for the seed engine.

A matrix is 32 beats. Beat b (0 to 31) carries row ``i = b / 4`` and columns ``2c`` and ``2c+1`` with ``c = b % 4``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - [15:0]
     - real part of entry (i, 2c)
   * - [31:16]
     - imaginary part of entry (i, 2c)
   * - [47:32]
     - real part of entry (i, 2c+1)
   * - [63:48]
     - imaginary part of entry (i, 2c+1)

Each part is a 16-bit two's-complement mantissa with 15 fraction bits, so an entry is worth ``m * 2^(e-15)`` for the matrix exponent ``e``. ``gram_tone``, ``gram_exponent`` and ``gram_seed`` are sampled on the first beat of each matrix, and ``gram_last`` on every beat. The supported inputs are Hermitian positive-definite matrices whose diagonal mantissas lie between 2^12 and 2^15 - 1 and whose condition number is at most 1.5, 3.0, 6.2, 12, 25, 50, 100, 200, 400 or 800 for SEED_ITERATIONS 6 to 15 (100 at the default of 12). The exponent may take any 8-bit value, including -128 and 127.

In a supported input each matrix is also close to its lower neighbour in the same tile. For a tone outside the anchor rounds with matrix A, let A_p be the matrix of the tone before it in its tile and ``E = I - A A_p^-1``. Every such tone must have ``||E|| < 1`` and ``||E^(2^s)|| <= 2^-14 kappa``, with the spectral norm, s the number of Newton-Schulz steps per tone and kappa the condition number of A. ``E^(2^s)`` is the residual that the tile's steps would leave in exact arithmetic if they started from the exact inverse of A_p. The accuracy that the specification gives (section "Accuracy and supported inputs") holds for the supported inputs. Any other sequence of matrices is inverted bit-exactly as the specification defines, with no promise of accuracy.

``gram_ready`` is 0 while no carrier runs. The source may drop ``gram_valid`` between any two beats and for any length of time. ``gram_ready`` may fall for any number of cycles: it is 1 only when the partition that will receive the beat has room for the whole matrix.

Stream order
~~~~~~~~~~~~

Tile k owns tones ``819k`` to ``819k + 818``, and round r is tone ``819k + r`` in every tile. R(r) is the four matrices of round r in tile order (tones r, 819 + r, 1,638 + r, 2,457 + r), each with ``gram_seed`` 0. S(r) is the same four tones sent as seed copies with ``gram_seed`` 1. Anchor rounds are 0, 64, ..., 768. The stream of a carrier is::

    S(0) S(64) R(0) R(1) ... R(63) S(128) R(64) ... R(127) S(192) ... S(768) R(704) ... R(767) R(768) ... R(818)

which is 52 seed copies and 3,276 matrices, or 106,496 beats. The engine checks the tone index and ``gram_seed`` of every matrix against this order, and ``gram_last`` against the beat count. On a mismatch it sets the sticky ORDER_ERROR status bit and routes the matrix by its position in the order, as if its fields were correct. After the last beat of R(818), ``gram_ready`` stays 0 until the next carrier start.

East port: inverse output
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``inv_valid``
     - out
     - A word of an inverse is on the port. There is no back-pressure.
   * - ``inv_data[63:0]``
     - out
     - Two complex entries, in the Gram beat format.
   * - ``inv_last``
     - out
     - 1 on the 32nd word of an inverse.
   * - ``inv_tone[11:0]``
     - out
     - Tone index, on every word.
   * - ``inv_exponent[7:0]``
     - out
     - Shared exponent of the inverse, on every word.

An inverse leaves as 32 words in column-pair order, the order in which the last product writes it. Word n (0 to 31) holds row ``i = n % 8`` and columns ``2p`` and ``2p+1`` with ``p = 3 - n / 8``. With two lanes per tile the words leave every eighth cycle, so one inverse spans 249 cycles (every fourth cycle and 125 cycles with four lanes). ``inv_valid`` is 0 between the words.

The latency from a tile's slot start to the last word of its inverse is fixed for a given step count, and at most 1,250 cycles (section "Slot schedule" of the specification gives its value). Consecutive inverses leave in slot order: tile 0, 1, 2, 3 of round r, then tile 0 of round r + 1, and so on. Their last words are exactly 275 cycles apart while the input keeps up, and never closer. A longer gap means that the later slot waited for its Gram, which sets INPUT_LATE (see "Status").

The inverse exponent is clamped at the port. An internal exponent E above 127 leaves as 127, with each mantissa shifted left by E - 127 and saturated. An exponent below -128 leaves as -128, with each mantissa shifted right by -128 - E and rounded. Either case sets the sticky EXPONENT_RANGE status bit.

North port: APB3
----------------

``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready`` and ``apb_pslverr`` follow AMBA APB3 on ``apb_clk``. Registers are 32 bits at word addresses. ``apb_paddr[1:0]`` are ignored. An access completes in its first access phase, except in two cases. A start write must wait for a core reset to end (see "Writes"). After ``apb_rst_n`` rises, no access completes before the fourth ``apb_clk`` edge, or the fifth if the rise comes close to the first edge, so an access whose setup phase is at one of the first two edges (three in the later case) waits with ``apb_pready`` 0 until then. An access to an unmapped address completes with ``apb_pslverr`` 1, reads 0 and changes nothing.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4950_0100
     - Fixed identification value.
   * - 0x004
     - CONTROL
     - WO
     - 0
     - [0] CARRIER_START, [1] MBIST_START. Reads 0.
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] BUSY, [1] DONE, [2] ABORTED, [3] KIND (0 carrier, 1 MBIST), [8] ORDER_ERROR, [9] ANCHOR_LATE, [10] EXPONENT_RANGE, [11] MBIST_FAIL, [12] INPUT_LATE (from release 1.2).
   * - 0x00C
     - CONFIG
     - RW
     - 0x0000_0C01
     - [0] STEPS (0 one Newton-Schulz step per tone, 1 two steps), [11:8] SEED_ITERATIONS.
   * - 0x010
     - MBIST_RESULT
     - RO
     - 0
     - [29:0] fail bit of each macro, by MBIST number.

Bits outside the listed fields read 0, and writes ignore them.

Writes
~~~~~~

.. list-table:: Outcome of each write
   :header-rows: 1

   * - Write
     - Condition
     - Outcome
   * - CONTROL with exactly one start bit
     - BUSY 0
     - BUSY is set, DONE and ABORTED are cleared and KIND is set, all at the end of the transfer. The start reaches the core domain as a toggle. ``apb_pslverr`` 0.
   * - CONTROL with exactly one start bit
     - BUSY 1
     - Ignored, ``apb_pslverr`` 1. A start while a carrier runs, or an MBIST start while a carrier runs, is refused in this way.
   * - CONTROL with both or no start bits
     - any
     - Ignored, ``apb_pslverr`` 1 for both bits, 0 for none.
   * - CONTROL with exactly one start bit
     - BUSY 0, and ``core_rst_n`` (or ``apb_rst_n``) falls inside the access phase
     - ``apb_pready`` falls at once. A master that takes it as 0 keeps the access phase, and the write waits as in the next row. A master that took it as 1 before the fall has completed the write with ``apb_pslverr`` 0 and leaves the access phase. With ``core_rst_n`` the registers take the start and abort it: STATUS reads ABORTED with the written KIND, BUSY 0 and DONE 0, and no run starts. With ``apb_rst_n`` the APB registers return to their defaults, so STATUS reads 0 and no run starts.
   * - CONTROL with exactly one start bit
     - core reset asserted, or taken in the APB domain and not yet released there
     - The transfer waits with ``apb_pready`` 0 and BUSY and DONE unchanged, then completes as above.
   * - CONFIG
     - BUSY 0
     - Written. SEED_ITERATIONS below 6 is stored as 6. ``apb_pslverr`` 0.
   * - CONFIG
     - BUSY 1
     - Ignored, ``apb_pslverr`` 1.
   * - ID, STATUS or MBIST_RESULT
     - any
     - Ignored, ``apb_pslverr`` 1.

CONFIG is copied into the core domain when a run starts. A run uses the values that CONFIG held at its start write.

Status
~~~~~~

BUSY and DONE live in the APB domain. A start write sets BUSY and clears DONE at once, so a status read in the next transfer never sees the previous run's DONE. The run's end returns to the APB domain as a toggle. DONE is set, and BUSY cleared, only when the returned toggle matches the one sent and BUSY is 1.

ORDER_ERROR, ANCHOR_LATE, EXPONENT_RANGE, INPUT_LATE, MBIST_FAIL and MBIST_RESULT are sticky in the core domain, cleared at the start of each run and by the core reset. They cross into the APB domain through two-stage synchronizers and read as 0 while DONE is 0. MBIST_FAIL is the OR of the 30 fail bits.

INPUT_LATE is set when a slot other than slot 0 starts more than 275 cycles after the slot before it, because its Gram was not complete in the tile when the slot was due (specification, section "Slot schedule"). The latency from a slot start to the last word is fixed, so after a carrier INPUT_LATE reads 1 exactly when the last words of two consecutive inverses were more than 275 cycles apart. A pause before slot 0 does not set it. It stays 0 in an MBIST run. The bit is added by the release 1.2 ECO to the release 1.1 top and is part of the RTL from release 1.3 on, and releases 1.0 and 1.1 read STATUS[12] as 0. The ID register is the same in all five releases. Releases 1.3 and 1.4 change nothing at a port or register: release 1.4 is the same engine at a faster core clock, with the same counts of core clock cycles.

A carrier ends when the last word of the last inverse has left the east port. The done toggle flips at the 33rd ``core_clk`` edge after that word appears on the port, and DONE is set at the third ``apb_clk`` edge after the flip, or the fourth if the flip comes close to an ``apb_clk`` edge. An MBIST run ends when the March C- sequence has finished and the fail bits of every macro have returned to the top. A core reset or APB reset during a run ends it without DONE, as described under "Clocks and resets".

An MBIST run can't be started while a carrier runs and vice versa. During an MBIST run ``gram_ready`` and ``inv_valid`` stay 0. An MBIST run overwrites every macro, so the next carrier starts from its anchors as usual.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``scan_en``
     - in
     - 1 shifts the scan chains.
   * - ``scan_in[31:0]``
     - in
     - Scan chain inputs.
   * - ``scan_out[31:0]``
     - out
     - Scan chain outputs. Every chain inverts an odd or even number of times, as its description in ``doc/scan`` states.

In functional use ``test_mode`` and ``scan_en`` are 0. The chains are stitched after synthesis, so the RTL ties ``scan_out`` low.

Test-mode sequencing
~~~~~~~~~~~~~~~~~~~~

The two test clock muxes and the three reset bypasses are each an inverter and an AO22 selected by ``test_mode`` (see the specification, section "Clocks, resets and crossings"). While the select changes, an AO22 with both data inputs high can pulse low, and one with a single data input high switches, which at a clock mux is an edge of neither clock. ``test_mode`` therefore changes only while ``core_clk``, ``apb_clk`` and ``scan_clk`` are all stopped low, since the APB domain has a mux of its own. Leaving test mode takes these steps:

1. Stop ``scan_clk`` low after its last edge, with ``scan_en`` at 0. ``core_clk`` and ``apb_clk`` are already low, as in every scan mode.
2. Assert ``core_rst_n`` and ``apb_rst_n``. With the raw resets low and the synchronizers cleared, the reset bypasses hold their outputs low through the change.
3. Set ``test_mode`` to 0.
4. Start ``core_clk`` and ``apb_clk`` and hold both resets for their minimum length (40 ns) with the clocks running, then release them.

The reset is needed because a scan pattern leaves every register in an arbitrary state, the synchronizers and the start and done toggles included. Entering test mode needs no reset, because the scan load overwrites every register: ``core_clk`` and ``apb_clk`` are stopped low, ``test_mode`` is set to 1, and only then does ``scan_clk`` start.

``scan_en`` changes only while ``scan_clk`` is low and at least half a ``scan_clk`` period (5 ns) before the next rising edge, which for the 50% scan clock means at its falling edge. The half period is the budget of the tree from the port to the scan flops' SE pins and the clock gates' test enables. The sign-off modes hold ``scan_en`` constant by case analysis, so that tree is timed by a run of its own against this budget, described in the scan chain notes (section "scan_en timing"). The layout flow leaves ``scan_en`` free, so that its nets are buffered like any other.

``core_rst_n`` and ``apb_rst_n`` follow a like rule in both scan modes. They change only from the falling edge of ``scan_clk`` to 1 ns after it, so at least 4 ns before its next rising edge. Through the reset bypasses they reach the synchronous reset of every register and the clears of the reset synchronizers, and sign-off times them against that falling edge, setup and hold. In test mode they reach no output port.

Partition ports
---------------

Every partition input and output is registered at the partition boundary, with nothing but buffers between the port and its register. Each crossing is therefore a flop-to-flop wire of one cycle. Three inputs also drive a clock gate's enable: the tile's ``gram_in_valid`` and ``anchor_in_valid`` and the seed's ``gram_in_valid`` open the gate of the input registers that they qualify (see the specification, section "Clock gating"). The gate latches its enable while the clock is low, so that path too is a register-to-latch wire of one cycle, timed against the port's budget with the gate's setup in place of a flop's. The only clock port of a partition is ``core_clk``, which the top drives from ``core_clk`` in functional and MBIST modes and from ``scan_clk`` in the scan modes. ``core_rst_n`` of a partition is a synchronous, active-low reset, driven by a register at the top.

inverse_tile
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - Clock and synchronous reset.
   * - ``cfg_steps``
     - in
     - 1 for two Newton-Schulz steps per tone, 0 for one. Static during a carrier.
   * - ``gram_in_valid``
     - in
     - A Gram word is present.
   * - ``gram_in_index[4:0]``
     - in
     - Beat index 0 to 31 within the matrix.
   * - ``gram_in_data[63:0]``
     - in
     - The beat.
   * - ``gram_in_exponent[7:0]``, ``gram_in_tone[11:0]``
     - in
     - Matrix exponent and tone, valid on every word.
   * - ``anchor_in_valid``
     - in
     - An anchor word is present.
   * - ``anchor_in_index[4:0]``
     - in
     - Word index within the anchor, in Gram beat order.
   * - ``anchor_in_data[63:0]``
     - in
     - The word.
   * - ``anchor_in_exponent[9:0]``
     - in
     - Anchor exponent, valid on every word.
   * - ``slot_start``
     - in
     - One-cycle pulse that starts a slot.
   * - ``slot_anchor``
     - in
     - With ``slot_start``: 1 starts the slot from the anchor bank, 0 from the previous inverse.
   * - ``inv_out_valid``, ``inv_out_last``
     - out
     - An inverse word, and the 32nd word.
   * - ``inv_out_data[63:0]``
     - out
     - The word, in the east-port order.
   * - ``inv_out_exponent[9:0]``, ``inv_out_tone[11:0]``
     - out
     - Unclamped exponent and tone of the inverse.
   * - ``bist_enable``, ``bist_clear``, ``bist_write``, ``bist_read``, ``bist_data``
     - in
     - MBIST broadcast (section "MBIST" of the specification).
   * - ``bist_address[7:0]``
     - in
     - MBIST address.
   * - ``bist_fail[5:0]``
     - out
     - Sticky fail bit of each macro: Gram bank 0 and 1, inverse bank 0 and 1, product bank, anchor bank. Cleared by ``bist_clear`` and by the partition's reset.
   * - ``scan_en``, ``scan_in[6:0]``
     - in
     - Scan enable and the seven segment inputs.
   * - ``scan_out[6:0]``
     - out
     - Segment outputs, tied low in the RTL.

Gram and anchor words arrive in index order, 0 to 31, with any number of idle cycles between words. The tile writes Gram words into its fill bank, which alternates after each word with index 31, starting with bank 0 after reset. Each ``slot_start`` takes the other bank from then on, starting with bank 0. The top delivers the Gram of round r only after the tile's slot of round r - 1 has started, and starts a slot only once its Gram is complete. Anchor words go into the anchor bank. The top writes an anchor only while the tile is not reading the anchor bank, which is from the start of the slot after an anchor slot until the next anchor slot.

A ``slot_start`` may come in the cycle in which the last word of its Gram or anchor is on the port. Two ``slot_start`` pulses must be at least the spacing below apart, which is one cycle more than a slot keeps the tile busy. The top starts a tile's slots at least 1,100 cycles apart.

.. list-table:: Least spacing of two ``slot_start`` pulses
   :header-rows: 1

   * - LANES
     - Steps per tone
     - Spacing (cycles)
   * - 4
     - two
     - 557
   * - 4
     - one
     - 285
   * - 2
     - two
     - 1,049
   * - 2
     - one
     - 531

seed_engine
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - Clock and synchronous reset.
   * - ``cfg_iterations[3:0]``
     - in
     - Newton-Schulz iterations per anchor, 6 to 15. Static during a carrier.
   * - ``cfg_run``
     - in
     - 1 while a carrier runs. Its rising edge clears the queue and the inbound bank.
   * - ``gram_in_valid``
     - in
     - A word of a seed copy is present.
   * - ``gram_in_index[6:0]``
     - in
     - Word index in the group of four: matrix ``index[6:5]`` (tile), beat ``index[4:0]``.
   * - ``gram_in_data[63:0]``
     - in
     - The beat.
   * - ``gram_in_exponent[7:0]``
     - in
     - Matrix exponent, valid on every word.
   * - ``gram_in_release``
     - out
     - One-cycle pulse: the inbound bank can take the next group.
   * - ``anchor_out_available[3:0]``
     - out
     - Bit k: the oldest unsent anchor for tile k is complete in the queue.
   * - ``anchor_out_request``
     - in
     - One-cycle pulse that asks for the anchor of tile ``anchor_out_select``.
   * - ``anchor_out_select[1:0]``
     - in
     - Tile of the request.
   * - ``anchor_out_valid``
     - out
     - An anchor word is present.
   * - ``anchor_out_index[4:0]``, ``anchor_out_tile[1:0]``
     - out
     - Word index and tile of the anchor.
   * - ``anchor_out_data[63:0]``
     - out
     - The word, in Gram beat order.
   * - ``anchor_out_exponent[9:0]``
     - out
     - Anchor exponent, on every word.
   * - ``bist_enable``, ``bist_clear``, ``bist_write``, ``bist_read``, ``bist_data``, ``bist_address[7:0]``
     - in
     - MBIST broadcast.
   * - ``bist_fail[5:0]``
     - out
     - Sticky fail bit of work banks 0 to 4 and the anchor queue. Cleared by ``bist_clear`` and by the partition's reset.
   * - ``scan_en``, ``scan_in[3:0]``
     - in
     - Scan enable and the four segment inputs.
   * - ``scan_out[3:0]``
     - out
     - Segment outputs, tied low in the RTL.

The top sends a group of four seed copies (128 words) only when the inbound bank is free. It is free after ``cfg_run`` rises and after each ``gram_in_release`` pulse. The seed answers a request with 32 consecutive words of ``anchor_out_valid``, starting at most four cycles after the request, and then frees the queue entry. The top makes no request while an answer is in flight and none for a tile whose ``anchor_out_available`` bit is 0. Anchors for each tile leave in round order.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Budget
   * - west
     - ``gram_*``
     - input delay 362 ps, output delay of ``gram_ready`` 362 ps, against ``core_clk``
   * - east
     - ``inv_*``
     - output delay 452 ps against ``core_clk``
   * - north
     - APB ports
     - 5 ns against ``apb_clk``
   * - north
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 5 ns against ``scan_clk``
   * - south, north
     - ``core_rst_n``, ``apb_rst_n``
     - asynchronous in functional use, with the bounds to the handshake outputs under "Clocks and resets"; in the scan modes 0 to 1 ns after the falling edge of ``scan_clk``

Minimum delays are 0. Every input is driven by BUFx2_ASAP7_75t_R and every output is loaded with 10 fF. The partition port budgets are derived in the specification, section "Partition budgets".
