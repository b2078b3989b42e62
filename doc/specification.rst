Inverse engine specification
============================

The inverse engine serves one 100 MHz carrier of a massive-MIMO downlink precoder. For each of the 3,276 tones it inverts the regularized 8x8 complex Gram matrix A of the eight downlink layers. Each tone starts from the inverse of its lower neighbour and applies one or two Newton-Schulz steps::

    X' = X (2I - A X)

Neighbouring tones have nearly equal Gram matrices, so the neighbour's inverse is already close and one or two steps restore full accuracy. Four identical tiles each own a quarter of the band (819 tones) and chain through their tones strictly in order. A seed engine restarts each tile's chain every 64 tones from a scaled identity, so that rounding errors can't build up along the chain. The engine is built in ASAP7 at a core clock of 1.2288 GHz (813.8 ps), ten times the 122.88 MS/s sample rate, from release 1.4 on. Releases up to 1.3 were signed off at 1.10592 GHz (904.2 ps), nine times the sample rate, and the release 1.4 layouts serve that clock too.

What is seen at the ports and registers is given in the interface specification. This document defines the arithmetic bit-exactly, the schedule, the partitions and their budgets, the test structures and the floorplan. The reference model in ``model/`` implements the arithmetic and the stream and output order, and is the reference for every bit of every inverse.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``inverse_engine``
     - 1
     - ``u_distribute``, ``u_collect``, ``u_schedule``, ``u_mbist``, ``u_registers``, ``u_clock_reset``
   * - tile partition
     - ``inverse_tile``
     - ``u_tile0`` to ``u_tile3``
     - LANES complex MAC lanes, renormalize stage, sequencer, six 128x64 banks
   * - seed partition
     - ``seed_engine``
     - ``u_seed``
     - one lane, reciprocal unit, five 128x64 working banks, 256x64 anchor queue

The sizing parameter ``LANES`` of ``inverse_tile`` is the number of complex MAC lanes per tile. Two and four are supported. The value was chosen after the first synthesis as the one whose tile size comes nearest the planned 22,000 cells, which is four (22,327 cells against 14,362 with two, recorded in ``runs/``).

The planned sizes are estimates of 22,000 cells for a tile, 19,000 for the seed and 12,000 for the top, about 119,000 in all. Each level's cell count also has a ceiling at twice its estimate (44,000, 38,000 and 24,000), because synthesis settings alone move the count by about half. The sign-off limits hold the ceilings, and the measured counts are compared with the estimates.

Number formats
--------------

A matrix is held as 64 complex entries with 16-bit two's-complement real and imaginary mantissas and one shared exponent. ``m`` stands for a mantissa read as a signed integer. Three formats are used:

.. list-table::
   :header-rows: 1

   * - Format
     - Value of a mantissa m
     - Exponent
     - Used for
   * - Gram
     - ``m * 2^(Ea - 15)``
     - Ea, 8 bits
     - A, at the port and in the Gram banks
   * - inverse
     - ``m * 2^(Ex - 15)``
     - Ex, 10 bits inside, 8 at the port
     - X, anchors, inverses
   * - residual
     - ``m * 2^-14``
     - none (fixed)
     - R = 2I - AX, in the product bank

Exponents are two's complement. Inside the tiles and the seed an exponent has 10 bits, because an inverse's exponent can leave the 8-bit range of its Gram's. Every exponent sum below saturates to the range -512 to 511.

Two functions are used throughout. For an integer v and a shift s (positive to the right)::

    rnd(v, s)  = floor(v * 2^-s + 1/2)          round to nearest, ties toward +infinity
    sat16(v)   = min(max(v, -32768), 32767)

``rnd`` is exact for any s. An implementation can clamp s to -16 .. 40, because a left shift of 16 saturates any nonzero value and a right shift of 37 or more rounds any 36-bit value to 0.

Complex products are exact. For entries (ar, ai) and (br, bi) the product is ``(ar*br - ai*bi, ar*bi + ai*br)``, and a sum of eight such products fits a 36-bit signed accumulator with no loss.

Newton-Schulz step
~~~~~~~~~~~~~~~~~~

One step takes A (exponent Ea) and X (exponent Ex) and gives X' (exponent Ex'). It is two products.

Product 1 forms the residual R = 2I - AX. For each entry (i, j), with real and imaginary parts taken separately::

    acc     = sum over k of A[i][k] * X[k][j]         (exact)
    s1      = 16 - (Ea + Ex)
    R[i][j] = sat16( 32768 * [i == j, real part] - rnd(acc, s1) )

so ``rnd(acc, s1)`` is the entry of AX in steps of 2^-14, and R is held with 14 fraction bits. R is close to I.

Product 2 forms X' = X R. The output exponent is fixed before the product starts, from the largest mantissa magnitude M of X (over all 128 real and imaginary parts of the 64 entries)::

    h       = floor(log2 M) - 13     if M > 0, else 0
    Ex'     = sat10(Ex + h)
    s2      = 14 + Ex' - Ex
    acc     = sum over k of X[i][k] * R[k][j]         (exact)
    X'[i][j] = sat16( rnd(acc, s2) )

This keeps one bit of headroom: when X' is close to X, its largest mantissa lies between 2^13 and 2^14. M = 32768 (a mantissa of -32768) gives h = 2. The tile and the seed track M of every matrix they write as an X, and of every anchor they receive, so h is known at the start of product 2.

With STEPS = 1 in CONFIG a tile runs two steps per tone, the second starting from the X' of the first with the same A. With STEPS = 0 it runs one.

Seed: reciprocal and start value
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The seed starts each anchor from X0 = alpha I with alpha = 1 / trace(A). Because A is Hermitian positive-definite, every eigenvalue of alpha A lies in (0, 1], so the Newton-Schulz iteration converges from X0.

The trace is the sum of the eight real diagonal mantissas, a 19-bit signed integer t. A t of 0 or less, which no supported input gives, is taken as 1. With L = floor(log2 t) (0 to 17) the trace is normalized to f in [2^14, 2^15)::

    f   = t * 2^(14 - L)          if L <= 14
    f   = floor(t * 2^(14 - L))   if L > 14

The reciprocal y of f / 2^15 is formed with 14 fraction bits by the scalar Newton iteration ``y <- y (2 - f y)``, which doubles the number of correct bits at each step (reference document "Složitější aritmetické operace", J. Šťastný, ČVUT FEL, 2014, section "Krátké opakování Newtonovy metody", and its error analysis of the iterative method). The start value comes from a 16-entry table indexed by the four bits of f below its leading one, ``idx = f[13:10]``, and two iterations follow::

    y   = floor(2^20 / (33 + 2 idx) + 1/2)            table, 31,775 down to 16,644
    e   = f * y                                        (exact, 2^-29 steps)
    d   = rnd(2^30 - e, 15)                            (2^-14 steps)
    y   = min(rnd(y * d, 14), 32767)                   twice in all

The table's worst relative error is 1/33, at f = 16,384. After two iterations y is within 1.4 steps of 2^-14 of the exact reciprocal, at worst over every f (for example f = 16,470 gives y = 32,598 against 32,596.9). Then::

    X0[i][i] = (y, 0),   X0[i][j] = (0, 0) for i != j,   Ex0 = sat10(15 - L - Ea),   M = y

The seed then runs N Newton-Schulz steps from X0 with its own A, N = SEED_ITERATIONS (6 to 15, default 12), and the result is the anchor.

Accuracy and supported inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From alpha I the residual norm starts at most at ``1 - 1/(1 + 7 kappa)`` for a condition number kappa, and squares at each step. After N steps it is at most ``(1 - 1/(1 + 7 kappa))^(2^N)``. In exact arithmetic N = 12 brings it below 0.003 for kappa = 100, and N = 15 brings it below 0.003 for kappa = 800 as well. With 16-bit mantissas the rounding floor dominates there: the model's anchors reach a residual of about 0.011 (Frobenius) at kappa = 100 and N = 12, and 0.068 at kappa = 800 and N = 15, which the tiles' steps then hold. Below N = 6 an anchor would be worse than the chain it replaces, so SEED_ITERATIONS is stored as 6 when a smaller value is written. The supported condition number of each N is the largest kappa for which the bound stays below 0.003, rounded down to two significant digits.

.. list-table:: Supported condition number for each seed iteration count
   :header-rows: 1

   * - N (SEED_ITERATIONS)
     - kappa at a bound of 0.003
     - Supported kappa
   * - 6
     - 1.50
     - 1.5
   * - 7
     - 3.08
     - 3.0
   * - 8
     - 6.22
     - 6.2
   * - 9
     - 12.5
     - 12
   * - 10
     - 25.1
     - 25
   * - 11
     - 50.3
     - 50
   * - 12 (default)
     - 100.7
     - 100
   * - 13
     - 201.4
     - 200
   * - 14
     - 402.8
     - 400
   * - 15
     - 805.8
     - 800

The 16-bit mantissas limit each entry of an inverse to a relative error of about 2^-13 of the largest entry, multiplied by the condition number. Along a tile's chain this holds only while each matrix is close to its lower neighbour, as the interface specification requires of the supported inputs (section "West port"). The model's accuracy check (``make model``) measures the residual ``|| A X - I ||`` (Frobenius norm, floating point) of every tone of a carrier of regularized Gram matrices and reports its distribution.

Exponent clamp at the east port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An inverse with internal exponent E leaves with exponent ``Eo = min(max(E, -128), 127)`` and each mantissa m replaced by ``sat16(rnd(m, Eo - E))``. When Eo differs from E the sticky EXPONENT_RANGE bit is set. The legal input range is the full 8-bit exponent: a Gram with Ea = -128 has an inverse exponent near 128 and is clamped in this way. A Gram with Ea = 127 has an inverse exponent near -124, so with supported inputs (interface specification, section "West port") only the upper clamp is reached.

Tile sequencer
--------------

A product multiplies a left operand, streamed from its bank one word per cycle in row order, by a right operand held in registers one column pair at a time. A word holds two entries of one row, so a column pair p is the eight words (row k, pair p), k = 0 to 7.

.. list-table:: Operands of the products in one step
   :header-rows: 1

   * - Product
     - Left operand (streamed)
     - Right operand (held)
     - Result written to
     - Column pair order
   * - 1: R = 2I - AX
     - A, from the Gram bank of the slot
     - X
     - product bank
     - 0, 1, 2, 3
   * - 2: X' = XR
     - X
     - R, from the product bank
     - the other inverse bank
     - 3, 2, 1, 0

X is the anchor bank in the first step of an anchor slot, and otherwise the inverse bank that holds the last X written. Each product takes the column pairs in the reverse order of the product before it, so it starts on the pair that was written last. The result of a product is thus read at most 14 cycles after the product's last operand read, which is the tone recursion's loop.

With two lanes, lane 0 forms entry (i, 2p) and lane 1 entry (i, 2p+1), each taking one entry A[i][k] per cycle for k = 0 to 7. A result word (row i, pair p) is complete every eight cycles, and a product takes 4 x 64 = 256 cycles. With four lanes, lanes 2 and 3 take the odd k of each word, their sums are added to those of lanes 0 and 1, a word is complete every four cycles and a product takes 128 cycles. The right operand of the next column pair is loaded while the current one is in use.

.. list-table:: The product loop, read to read of the result
   :header-rows: 1

   * - Stage
     - Cycles
   * - SRAM read (address register to macro output)
     - 1
   * - read data register and operand broadcast to the lanes
     - 2
   * - complex multiply (partial products, compression, final add)
     - 3
   * - accumulate
     - 1
   * - renormalize, round and saturate
     - 2
   * - write register and SRAM write
     - 2
   * - read of the result
     - 1
   * - spare
     - 2

A tile's RTL asserts that every product's result is first read at most 14 cycles after that product's last operand read.

Slot budget. Two steps are four products of 256 cycles and four turnarounds of at most 14 cycles, 1,080 cycles with two lanes, within the 1,100-cycle slot. With four lanes the products take 128 cycles and a two-step tone keeps the tile busy for 556 cycles of its slot. The last product writes the inverse, and its words go to the tile's output as they are written, in the east-port order. With one step the tile is idle after the second product.

Slot schedule
-------------

The scheduler at the top numbers slots n = 4r + k for tile k and round r. Slot n starts in the first cycle that is at least 275 cycles after slot n - 1 started and in which the Gram of tile k, round r is complete in the tile. Slot 0 also waits until the four anchors of round 0 are in the tiles' anchor banks. While the input keeps up, tile k therefore starts round r at ``T0 + 275k + 1,100r``. When the input pauses, the slot waits for its own Gram, and every later slot moves by the same amount. A tile never inverts an old matrix.

Such a wait sets the sticky status bit INPUT_LATE (STATUS[12]). It is set when a slot other than slot 0 is due, 275 cycles after slot n - 1 started, and its Gram is not complete in the tile in that cycle, so that the slot starts later. A Gram counts as complete in the tile from the third cycle after the cycle in which its last beat is taken at the west port, in every tile. A Gram that is complete in exactly the due cycle leaves the bit at 0, and one that is complete a cycle later sets it. Slot 0 has no slot before it and also waits for its anchors, so a pause before slot 0 never sets the bit. Neither does a pause in the seed copies alone, as long as every Gram is still complete by its slot's due cycle. The bit is set in the core domain, cleared at the start of every carrier or MBIST run and by the core reset, and read over APB as the interface specification describes (section "Status"). INPUT_LATE comes with release 1.2, which adds it to the signed-off release 1.1 top by an ECO in the metal layers on the top's spare cells, and is in the RTL from release 1.3 on. Releases 1.0 and 1.1 read STATUS[12] as 0.

A slot of an anchor round (0, 64, ..., 768) starts from the anchor bank if the anchor of that round is complete there at the slot start. Otherwise it starts from the chain and sets ANCHOR_LATE. A late anchor is taken from the seed and discarded. The anchor of round r + 64 may enter tile k's anchor bank from the start of tile k's slot of round r + 1.

The latency from a slot start to the last word of its inverse on the east port is fixed. It counts from the scheduler's slot start register to the cycle in which ``inv_last`` is on the port. Of it, eight cycles are the top's spine and collector registers, and the rest is the tile's.

.. list-table:: Fixed latency from slot start to the last word on the east port
   :header-rows: 1

   * - Configuration
     - Latency (cycles)
   * - LANES = 4, two steps
     - 564
   * - LANES = 4, one step
     - 292
   * - LANES = 2, two steps
     - 1,054
   * - LANES = 2, one step
     - 536

Carrier budget. At N = 15 four anchors take 4 x 16,600 = 66,400 cycles before T0. Then 818 slot rounds of 1,100 cycles, the 825-cycle stagger and the 1,250-cycle latency give 968,275 cycles, or 875.5 us against the 900 us target (995,328 cycles). At N = 12 it is 955,075 cycles. Within a carrier the seed must produce four anchors every 64 rounds (70,400 cycles), and needs 66,400 at N = 15.

Seed engine
-----------

The seed takes each group S(r) of four seed copies into its inbound bank (work bank 0). For each matrix in tile order it copies the Gram into work bank 1 and sums its trace on the way, forms X0 in work bank 2, and runs N steps with its one lane, using work banks 2 and 3 for X and work bank 4 for R. The last product of the last step writes the anchor into the anchor queue. After the fourth copy the inbound bank is released for the next group. With one lane a product takes 512 cycles, a step about 1,050, and an anchor about 1,100 N + 100 cycles.

The queue holds eight anchors in two groups of four, one group for the anchor round that is waiting to be sent and one for the round being computed. An anchor leaves the queue when the top requests it for its tile, and its entry is then free.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 0.8138 ns
     - datapath, partitions, scheduler, collector, MBIST
   * - ``apb_clk``
     - ``apb_clk``
     - 10 ns
     - APB registers, asynchronous to ``core_clk``
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - every register while ``test_mode`` is 1

Uncertainty is 27 ps for setup and 8 ps for hold on every clock, with 5% OCV derates. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF. The SRAM macros have a typical view only and are derated by 10%.

At 813.8 ps less the setup uncertainty, the 5% derate and about 65 ps of register overhead, a stage holds about 685 ps of logic at SS (770 ps at 904.2 ps). A macro read takes 240 ps of it after derate. The stages that come nearest the period, in the sign-off of release 1.4, are these:

.. list-table:: Stage budgets at 813.8 ps, SS
   :header-rows: 1

   * - Stage
     - Level
     - Setup slack
   * - operand ring to the 16 x 9 partial products of a lane
     - ``inverse_tile``
     - +24.9 ps
   * - carry-save terms to the 33-bit product (final add)
     - ``inverse_tile``
     - +19.2 ps
   * - the seed's lane, partial products and final add
     - ``seed_engine``
     - +31.5 ps
   * - collar read data to the seed sequencer
     - ``seed_engine``
     - +39.0 ps

Every other stage keeps more than 40 ps, and the top's own stages at least 84 ps.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, MBIST idle
     - ``core_clk``, ``apb_clk``
   * - ``mbist``
     - ``test_mode`` 0, ``scan_en`` 0, BIST muxes select the controller
     - ``core_clk``, ``apb_clk``
   * - ``scan_shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``scan_clk``
   * - ``scan_capture``
     - ``test_mode`` 1, ``scan_en`` 0
     - ``scan_clk``

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain. The core-domain synchronizer is cleared by either reset, so an APB reset also resets the core domain. The handshake outputs ``gram_ready``, ``inv_valid`` and ``apb_pready`` are gated by the raw reset pins (``apb_pready`` by ``apb_rst_n``, and for a waiting start write by both pins) and by the asynchronously cleared synchronizer output of their domain. They fall on a combinational path from the pins, which the constraints bound (interface specification, section "Clocks and resets"), and stay low until the synchronizer releases. In test mode the raw term is held off, so no reset pin reaches an output port. All other registers have synchronous resets, because no ASAP7 scan flop has an asynchronous reset. In test mode a bypass replaces each synchronizer output by the raw reset port, so that reset is controllable. Each reset bypass and each of the two test clock muxes is an inverter and an AO22 that the RTL places and that synthesis and layout keep, because case analysis on ``test_mode`` cuts the unselected input of that structure but not of the OA222 that synthesis builds for a plain select. With ``test_mode`` at 0 the reset ports reach only the asynchronous clears of the reset synchronizers and the three handshake gates. Partitions receive a registered copy of the synchronized core reset.

Every crossing between ``apb_clk`` and ``core_clk`` is listed below.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - start toggle
     - APB to core
     - two-stage synchronizer
   * - run kind, STEPS, SEED_ITERATIONS
     - APB to core
     - held while BUSY, sampled when the synchronized start toggle changes
   * - done toggle
     - core to APB
     - two-stage synchronizer
   * - core reset
     - core to APB
     - two-stage synchronizer, asynchronous assertion, then one register that every APB-domain use of the core reset takes
   * - APB reset
     - APB to core
     - clears the core reset synchronizer asynchronously
   * - status and MBIST result bits
     - core to APB
     - two-stage synchronizer each, stable while DONE is read

Both halves of the start and done toggle pair are reset by either reset, the other domain's reset entering through its own synchronizer. A reset of one domain alone therefore cancels a pending start and leaves the pair in step. The APB domain takes the core reset from its synchronizer through one register, and only that register's output clears BUSY and DONE, sets ABORTED if BUSY was 1 and resets the APB half of the toggle pair, so all of these change at the same ``apb_clk`` edge. STATUS reads them through the same register from that edge on. A start write waits while the core reset is asserted or that register holds it, so it can't be lost. Its ``apb_pready`` falls at once with the raw reset pins, so a master that samples after the fall holds the write. A master that took ``apb_pready`` 1 before the fall has completed the write. The registers take the start at that edge, and the core reset aborts it at the next edge (or the one after), with its KIND. A master that takes ``apb_pready`` 0 keeps the access phase, which the registers take as a new access that waits. The register samples an asynchronous assertion. Its output has about half an ``apb_clk`` period (5 ns, the north budget) to resolve before a master may sample ``apb_pready``, far more than the synchronizers into ``core_clk`` below. A matching toggle sets DONE only while BUSY is 1.

Synchronizer MTBF
~~~~~~~~~~~~~~~~~

Four two-stage synchronizers release into ``core_clk``. The start toggle enters through ``u_registers.u_start_sync``, whose stages are scan flops with the scan input off in functional use. The core reset and its west and east gate copies enter through ``u_clock_reset.u_core_reset_sync``, ``u_west_gate_sync`` and ``u_east_gate_sync``. Their first stage has D tied high and goes metastable when ``RESETN`` is released close to a clock edge. The second stage of a reset synchronizer is released together with the first while its D is still 0, so it can't go metastable. In every synchronizer the cell of the first stage therefore sets tau and the window T0, and the setup check of the second stage sets the resolution time t_r::

    MTBF = exp(t_r / tau) / (T0 * f_clk * f_data)

t_r is the setup slack from the clock pin of the first stage to D of the second at SS, in flat timing of the release 1.5 routed netlists with their extracted parasitics. It includes the 27 ps setup uncertainty and the 5% derates. Both periods time the same layout, so each t_r at 813.8 ps is 90.4 ps shorter than at 904.2 ps.

.. list-table:: Synchronizers into ``core_clk`` and their resolution time
   :header-rows: 1

   * - Crossing
     - First stage
     - Second stage
     - t_r at 813.8 ps
     - t_r at 904.2 ps
   * - ``u_registers.u_start_sync``
     - SDFHx1_ASAP7_75t_R
     - SDFHx1_ASAP7_75t_R
     - 631.7 ps
     - 722.1 ps
   * - ``u_clock_reset.u_core_reset_sync``
     - DFFASRHQNx1_ASAP7_75t_R
     - DFFASRHQNx1_ASAP7_75t_SL
     - 659.4 ps
     - 749.8 ps
   * - ``u_clock_reset.u_west_gate_sync``
     - DFFASRHQNx1_ASAP7_75t_R
     - DFFASRHQNx1_ASAP7_75t_R
     - 646.8 ps
     - 737.2 ps
   * - ``u_clock_reset.u_east_gate_sync``
     - DFFASRHQNx1_ASAP7_75t_R
     - DFFASRHQNx1_ASAP7_75t_SL
     - 650.7 ps
     - 741.1 ps

The two first-stage cells were simulated with ngspice on the kit's BSIM-CMG models, with the capacitance of each cell's own extraction and its internal wire resistance (at most 104 ohm) shorted. The swept edge was moved toward the point at which the flop stops taking it, and the resolution delay was fitted against the log of the distance from that point, between 1e-15 s and 1e-13 s. The flop counts as resolved once QN is within 10% of the supply of its final level. T0 counts both sides of the point, the side that misses being taken as the mirror of the side that captures, and is referred to the delay of an edge 150 ps ahead of the point. Each cell was driven with the slowest clock and input slews and the largest QN load of its instances at SS: 26.9 ps, 14.6 ps (D) and 1.78 fF for SDFHx1, and 28.5 ps, 64.3 ps (RESETN) and 0.72 fF for DFFASRHQNx1. SS is 0.63 V and 100 C, TT 0.7 V and 25 C.

.. list-table:: Metastability of the first-stage cells
   :header-rows: 1

   * - Cell
     - Swept input
     - Corner
     - Metastable point
     - tau
     - T0
   * - SDFHx1_ASAP7_75t_R
     - D rising
     - SS
     - -23.3 ps
     - 21.6 ps
     - 7.3 ps
   * - SDFHx1_ASAP7_75t_R
     - D falling
     - SS
     - -4.7 ps
     - 20.5 ps
     - 5.2 ps
   * - DFFASRHQNx1_ASAP7_75t_R
     - RESETN rising
     - SS
     - +39.9 ps
     - 21.8 ps
     - 29 ps
   * - SDFHx1_ASAP7_75t_R
     - D rising
     - TT
     - -14.5 ps
     - 13.1 ps
     - 3.5 ps
   * - SDFHx1_ASAP7_75t_R
     - D falling
     - TT
     - -1.4 ps
     - 12.4 ps
     - 3.5 ps
   * - DFFASRHQNx1_ASAP7_75t_R
     - RESETN rising
     - TT
     - +31.8 ps
     - 14.0 ps
     - 22 ps

The metastable point is the 50% time of the input edge against that of the clock edge. A release of ``RESETN`` up to 40 ps after the clock edge is still taken at that edge at SS.

f_data is bounded from the design. The start toggle flips once a run. A start is refused until the done toggle of the previous run has returned, and the shortest run, an MBIST run, takes about 2,600 core cycles, so the toggle flips at most once in 2.1 us. 1 MHz is taken. A reset synchronizer sees one release for each reset, and a reset lasts at least 40 ns (interface specification, section "Clocks and resets"), which bounds the releases at 25 MHz. Rising and falling toggles are taken as equally frequent.

.. list-table:: MTBF at SS
   :header-rows: 1

   * - Crossing
     - f_data
     - Failures per transition at 813.8 ps
     - MTBF at 813.8 ps
     - MTBF at 904.2 ps
   * - ``u_registers.u_start_sync``
     - 1 MHz
     - 9.7e-16
     - 33 years
     - 2.5e3 years
   * - ``u_clock_reset.u_core_reset_sync``
     - 25 MHz
     - 2.7e-15
     - 0.48 years
     - 33 years
   * - ``u_clock_reset.u_west_gate_sync``
     - 25 MHz
     - 4.7e-15
     - 0.27 years
     - 19 years
   * - ``u_clock_reset.u_east_gate_sync``
     - 25 MHz
     - 4.0e-15
     - 0.32 years
     - 22 years

The faster clock divides every MTBF by about 70. The reset figures hold only while the reset pins toggle at their fastest allowed rate. A reset that is released once in a while fails once in at least 2e14 releases at 813.8 ps. A carrier at N = 15 lasts 968,275 cycles, so in carrier use the start toggle flips about 1,270 times a second, and the start synchronizer's MTBF is about 2.6e4 years.

All figures come from ``make sync-mtbf`` on the release 1.5 layouts, run in the release run's clone after the run. The routed wire enters the simulation only as a lumped load on the first stage's output, the edges are ramps, the side that misses the edge is taken as the mirror of the side that captures it, and only SS is given.

Clock gating
------------

Register groups that are idle for long stretches are clocked through ``clock_gate`` (``rtl/common/clock_gate.v``), which instances the kit's integrated clock gate ICGx1_ASAP7_75t_R. The cell latches its enable while the clock is low, so a gated register takes a new value at an edge only if the enable was high in the cycle before that edge, as with a register enable. Every gate has its test enable on the level's ``scan_en``, so gated registers shift with their chain. The gates are instanced by hand in the RTL, and synthesis adds none of its own. The RTL simulations read a model of the cell from ``rtl/models``, written from the cell's Liberty function. Each SRAM macro has a gate of its own in its wrapper, ``u_BANK.u_macro_gate``, which drives the macro's clock pin and nothing else. It opens for a functional read or write (``ce_in`` high at the edge), in every cycle while ``bist_enable`` is 1, and in every cycle of reset. The macro's read data stays on its outputs until its next edge, so the cycle in which the collar takes that data needs no edge of the macro, and the gate is closed in it unless another access follows. Only the access needs the edge. The other two terms are kept on purpose: MBIST clocks every macro in every cycle as before the gates, so the March test runs at the full clock load and its power and IR drop stay the worst case, and the reset term gives the macros a known clock while the banks' enables are still unknown after power-up. The gate is the x5 SLVT cell (``macro_clock_gate``), because the 25 fF clock pin would hold the x1 cell of the register groups about 170 ps behind the registers at SS. The layout's clock tree feeds each macro gate from the free clock beside a register leaf, so the macro is clocked a few tens of picoseconds after the registers that launch into it and capture from it (``make clock-report-LEVEL``, section ``sram clock arrival``).

Where a group holds registers with a synchronous reset, its enable includes the reset (the tile's and seed's registered ``core_rst_n``, and the seed's clear at a rising ``cfg_run``), so the reset reaches them while the group is idle. No register's value at a port or at a consumer changes: a gated register is either not read while its group is idle, or holds a value that the ungated design would also hold.

.. list-table:: Clock gates of one tile
   :header-rows: 1
   :widths: 28 34 26 12

   * - Instance
     - Registers
     - Enable
     - Flops
   * - ``g_four_lanes.g_lane[k].u_lane_gate``, k = 0 to 3
     - ``complex_mac`` of lane k
     - ``running`` or reset
     - 465 each
   * - ``u_operand_gate``
     - left operand, right operand delay line and ring, term and right bank pipelines
     - ``running`` or reset
     - 1,016
   * - ``u_result_gate``
     - pair sums, both ``renormalize`` stages, result row and order pipeline
     - ``running`` or reset
     - 335
   * - ``u_write_gate``
     - write register (``write_data``)
     - result write valid
     - 64
   * - ``u_gram_input_gate``
     - Gram index, data, exponent and tone input registers
     - ``gram_in_valid``
     - 89
   * - ``u_anchor_input_gate``
     - anchor index, data and exponent input registers
     - ``anchor_in_valid``
     - 79
   * - ``u_BANK.u_collar.u_collar_gate``, one per macro
     - collar read data and compare registers
     - functional read issued, ``bist_enable``, ``bist_clear``, a compare in flight, or reset
     - 69 each
   * - ``u_BANK.u_macro_gate``, one per macro
     - the macro's clock pin
     - macro access (``ce_in``), ``bist_enable``, or reset
     - the macro

``running`` holds from the slot start until the last result word of the slot has been written, so the lanes and their operand and result stages run for 556 cycles of a two-step slot and 284 of a one-step slot (four lanes). With two lanes, ``g_two_lanes.u_lane0_gate`` and ``u_lane1_gate`` take the place of the four lane gates.

.. list-table:: Clock gates of the seed and the top
   :header-rows: 1
   :widths: 28 34 26 12

   * - Instance
     - Registers
     - Enable
     - Flops
   * - ``u_seed.u_lane_gate``
     - ``complex_mac`` of the seed's lane
     - a product issued or draining (``lane_busy``), or clear
     - 469
   * - ``u_seed.u_result_gate``
     - operand registers, ``renormalize`` and ``seed_writer``
     - as the lane
     - 252
   * - ``u_seed.u_reciprocal.u_reciprocal_gate``
     - reciprocal unit
     - start, a state other than idle, ``done``, or clear
     - 120
   * - ``u_seed.u_gram_input_gate``
     - Gram index, data and exponent input registers
     - ``gram_in_valid``
     - 79
   * - ``u_seed.u_BANK.u_collar.u_collar_gate``, one per macro
     - collar read data and compare registers
     - as in the tile
     - 69 each
   * - ``u_seed.u_BANK.u_macro_gate``, one per macro
     - the macro's clock pin
     - as in the tile
     - the macro
   * - ``u_mbist.u_controller_gate``
     - MBIST controller
     - ``start``, result clear, a state other than idle, ``bist_enable``, ``done``, or reset
     - 123

The top holds no macros, so its only gate is the MBIST controller's. The flop counts are those of synthesis. A tile has 3,857 of its 4,196 flops behind gates, the seed 1,334 of 2,119 and the top 123 of 2,212.

The idle shares below were measured over the core cycles of the ``workload`` run after the core reset (952,620 cycles), as the share of cycles in which a gate's enable was low. The input gates were counted on the registered strobe, one cycle later than their enable.

.. list-table:: Idle share of the gates in the workload run
   :header-rows: 1

   * - Gate
     - Idle share
   * - tile lanes, operands and results
     - 52.2%
   * - tile write register
     - 89.0%
   * - tile collars: Gram banks, inverse banks, product bank, anchor bank
     - 89.0%, 86.2 to 86.5%, 94.5%, 99.8%
   * - tile macros: Gram banks, inverse banks, product bank, anchor bank
     - 87.6%, 83.5 to 83.7%, 89.0%, 99.7%
   * - tile Gram input, anchor input
     - 97.2%, 99.96%
   * - seed lane and results
     - 31.6%
   * - seed reciprocal
     - 99.6%
   * - seed collars: work bank 0 and anchor queue, work banks 1 to 4
     - 99.8%, 66.5%
   * - seed macros: work bank 0 and anchor queue, work banks 1 to 4
     - 99.7%, 64.4 to 66.3%
   * - seed Gram input
     - 99.8%
   * - MBIST controller
     - 100% (enabled for 2 cycles)

Weighted by flops, the gates stop the clock of 54% of a tile's flops, 35% of the seed's and 6% of the top's in an average workload cycle, or 47% of the engine's 21,105 flops. The macro gates stop a tile's six macros in 88.5% of their cycles on average and the seed's six in 76.8%, so together a tile's macros see 0.69 clock edges a cycle instead of 6, and the seed's 1.39.

MBIST
-----

One March C- controller at the top tests all 30 macros at once at the core clock. It broadcasts the operation, an 8-bit address and the data background to the partitions through registered ``bist_`` ports, with pipeline registers in the spine where a wire needs them. The sequence is::

    up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)

over addresses 0 to 255, one operation a cycle, 10 x 256 = 2,560 cycles. A 128-word macro ignores addresses 128 to 255.

.. list-table:: Broadcast to each partition
   :header-rows: 1

   * - Port
     - Meaning
   * - ``bist_enable``
     - 1 for the whole run: every collar selects the controller
   * - ``bist_clear``
     - one-cycle pulse at the run's start: clears the fail bits
   * - ``bist_write``
     - write ``{64{bist_data}}`` at ``bist_address``
   * - ``bist_read``
     - read ``bist_address`` and expect ``{64{bist_data}}``
   * - ``bist_address[7:0]``
     - address
   * - ``bist_data``
     - data background bit

Each SRAM wrapper holds the macro's BIST collar. The collar muxes the macro's pins between function and BIST, registers the read data (the same register that the function uses), compares it with the expected word and sets a sticky fail bit on any difference. The fail bits leave each partition on ``bist_fail``, registered, and the top collects them after the last read has had time to return. A run takes about 2,600 core cycles, and the result is readable over APB within 4,000 core cycles of the start write.

.. list-table:: MBIST numbering
   :header-rows: 1

   * - Number
     - Macro
   * - 6k + 0, 6k + 1
     - tile k, ``u_gram_bank0``, ``u_gram_bank1``
   * - 6k + 2, 6k + 3
     - tile k, ``u_inverse_bank0``, ``u_inverse_bank1``
   * - 6k + 4
     - tile k, ``u_product_bank``
   * - 6k + 5
     - tile k, ``u_anchor_bank``
   * - 24 to 28
     - seed, ``u_work_bank0`` to ``u_work_bank4``
   * - 29
     - seed, ``u_anchor_queue``

Memories
--------

All macros are ASAP7 fakeram views with a typical Liberty only (218 ps clock to output, 50 ps setup and hold). Every macro sits behind a wrapper (``sram_128x64``, ``sram_256x64``) that holds its collar. The kit ships no simulation model of fakeram7_128x64, so the project has its own in ``rtl/models``. It can hold one data bit stuck at 0 or 1 on reads, selected by the plusargs ``+sram_fault=NAME``, ``+sram_fault_bit=N`` and ``+sram_fault_value=V``. NAME is a dotted instance path such as ``u_tile1.u_inverse_bank1``, whose parts must end consecutive elements of the macro's hierarchical name, so that it also finds the macro in a flattened netlist (where ``u_inverse_bank1`` may become ``u_u_inverse_bank1``).

Scan
----

32 top-level chains run from ``scan_in[31:0]`` to ``scan_out[31:0]``, each within 5% of the longest. Each top chain is one partition segment followed by a top segment chosen to balance the lengths. Chain 7k + j holds segment j of tile k (j = 0 to 6), and chain 28 + j segment j of the seed (j = 0 to 3).

The segment counts follow from the first synthesis. With four lanes a tile has 4,196 flops and the seed 2,119, and the top 2,202. The plan's six tile segments and five seed segments would make tile segments of 699 flops, and the five seed chains and three top-only chains would then need 3,470 top flops to come within 5% of that. Seven tile segments (about 600 flops) and four seed segments (about 530) balance with the top flops that exist: 21,105 flops over 32 chains is 660 a chain, made of a tile segment and about 60 top flops, or a seed segment and about 130. Scan flops are ASAP7 SDFH cells, which have only a QN output, so chains invert. Lockup latches sit where a chain passes between levels. Every clock gate opens while ``scan_en`` is 1 (see "Clock gating"), so gated registers shift at every scan clock. The gate cells themselves are not scanned. No chain ends on the first stage of a synchronizer.

The macros are on no chain. In shift the macro gates are open, so each macro sees every scan clock edge with whatever its collar's pin mux presents while the chains shift, as it did before the macros were gated. In capture (``scan_en`` at 0) a macro sees the capture edge only if the shifted-in state asks for an access, ``bist_enable`` or reset, as in functional operation. ``read_issued`` of each collar is a scan flop, so a pattern that loads it with 1 makes the capture edge load the collar's read data register from the macro's outputs, whose value comes from whatever access the last shift edge made. Test generation must therefore treat the macro outputs as unknown and mask those captures.

Floorplan
---------

The data flows west to east, so the top outline is about 2:1 along x. A horizontal spine runs between two rows of partitions, with the input distribution at its west end and the collector at its east end::

     north: APB, test
     +-----------+-----------+-----------+-----+
     | control   |  tile 0   |  tile 1   |     |
     | (APB,MBIST|           |           | col-|
     | scheduler)|           |           | lec-|
     west ==distribute== spine ========== tor == east
     |  seed     |  tile 2   |  tile 3   |     |
     |           |  (MX)     |  (MX)     |     |
     +-----------+-----------+-----------+-----+
     south: core_clk, core_rst_n

Tiles 2 and 3 are mirrored about x so that every tile's port edge faces the spine, and the seed's port edge faces it too. At 54% utilization and about 0.14 um2 a cell, a tile holds about 3,100 um2 of cells and 2,170 um2 of macros, near 110 x 90 um. In a tile the six macros stand in two columns of three along its west and east sides, pins facing the lanes between them. Plain channels between partitions are at most 12 um. Partitions route on M1 to M6 with power pins on M6. The top routes signals to M7 and carries its mesh on M8 and M9. Static IR drop is at most 3% per rail, shared as 2% at the top and 1% in each partition, taking 1.2 mW per 128x64 macro and 2.0 mW for the 256x64.

Partition budgets
-----------------

Every partition port is registered, with nothing but buffers between the port and its register, so each crossing between a partition and the top is a register at one level, a wire in the spine and a register at the other. The three valid inputs that open an input clock gate (see "Clock gating") end on that gate's enable latch, which takes the register's place in the budget. The crossing has the period less the setup uncertainty, 813.8 - 27 = 786.8 ps at SS with 5% derates. It is split at the partition pin, and each side gets half of the period.

.. list-table:: Port budgets of ``inverse_tile`` and ``seed_engine``
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside (max)
     - Delay outside (min)
     - Left inside the partition
   * - inputs but ``core_clk``
     - ``core_clk``
     - 406.9 ps
     - 0
     - 379.9 ps
   * - outputs
     - ``core_clk``
     - 406.9 ps
     - 0
     - 379.9 ps
   * - inputs but ``core_clk``, outputs
     - ``scan_clk`` (scan modes)
     - 5,000 ps
     - 0
     - 4,973 ps

Delays count from the mean clock arrival at the partition's registers. Inputs are driven by BUFx2_ASAP7_75t_R and outputs are loaded with 10 fF, as at the top.

The split rests on these estimates at SS with RVT cells:

- A DFFHQNx1 takes about 120 ps from clock to output into a buffered wire, and about 30 ps of setup.
- A wire buffered every 100 um with BUFx8 to BUFx12f takes 0.6 to 0.9 ps per um with the kit's wire values, from M5 to the average layer. The plan uses 0.95 ps per um, derate included.
- The longest wire between a partition pin and a top register is about 250 um: from the input distribution at the west end of the spine to the far end of tile 1's port edge, or from tile 0's port edge to the collector at the east end.
- Inside a partition a port register can stand up to 100 um from its pin, behind one port buffer of about 30 ps.

The top's side of an input crossing is then 120 + 250 x 0.95 = 358 ps against 406.9 ps, and of an output crossing 238 + 30 = 268 ps. The partition's side of an input is 30 + 95 + 30 = 155 ps against 379.9 ps, and of an output 120 + 95 + 30 = 245 ps. Every side keeps at least 48 ps. A top wire longer than about 270 um, (406.9 - 120 - 30) / 0.95, does not fit its half and needs a pipeline register in the spine. The MBIST broadcast to tiles 1 and 3 is the likeliest case.
