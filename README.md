# Inverse engine

The inverse engine is the frequency-recursive precoder inverse of a massive-MIMO downlink radio. For each of the 3,276 tones of a 100 MHz carrier it inverts the regularized 8x8 complex Gram matrix of eight layers, starting from its lower neighbour's inverse and taking one or two Newton-Schulz steps. Four identical tiles each own a quarter of the band, and a seed engine restarts every tile's chain each 64 tones from a scaled identity. The block is built in ASAP7 at 1.10592 GHz, as a top level (`inverse_engine`) with four hardened tiles (`inverse_tile`, four complex MAC lanes each) and a hardened seed engine (`seed_engine`), 30 SRAM macros, memory BIST and 32 scan chains.

![Routed top level of release 1.4: seed south-west, tiles 0 and 1 north and tiles 2 and 3 mirrored south of the spine, collector column east](runs/inverse_engine.png)

*The top as released in 1.4, drawn by `make pictures` from `build/inverse_engine/final.def` of the release run at commit a76ddba. The partitions' pictures and the top's congestion map (`runs/inverse_engine-congestion.png`) come from the same build.*

The specification is `doc/specification.rst`, and what is seen at the ports and registers is in `doc/interface.rst`. The design review's findings and the tests that cover them are in `doc/design_review.rst`, the testbench in `doc/verification.rst`, the scan chains in `doc/scan/`, and what a chip integrator needs in `doc/integration.rst`, with the pin tables in `doc/pins/` and the MBIST map in `doc/mbist_map.rst`. The tools that run each step are named in `tools/README.rst`.

## Status

Release 1.4 is commit a76ddba (clones carry no tags, so releases are named by commit). It is the speed grade of release 1.3 at a core clock of 1.2288 GHz (813.8 ps), ten times the 122.88 MS/s sample rate, for a chip whose clock plan moves from nine to ten times that rate. It has the RTL, ports, registers, cycle counts, outline, die areas and pin orders of release 1.3 (commit 0ff90dc). The locked limits give `core_clk` 813.8 ps, every constraint and table that derives from the period moved with it, and the partitions were synthesized again for the shorter period, which closed every class of failing path (`runs/speed-grade-1.4.rst`).

Its figures come from one run: from a clean clone of commit a76ddba with an empty build folder, `make -j2 signoff THREADS=6 SIGNOFF_JOBS=12 SIGNOFF_RELEASE=1` built every level to GDS, ran the whole sign-off of each level with the release bars, then the project's own checks on the final netlists and the tables (`runs/release-1.4.rst`). Later commits add the release records, the pictures and documents.

Signed off: SIGNOFF PASS at `inverse_tile`, `seed_engine` and `inverse_engine` with `--release` at 813.8 ps, the power goal met (105.24 mW against 123.0 mW). `signoff/pending` is empty. Every own check passed on the same netlists except one, listed below: flat timing in all four modes, the four-state reset simulation with the macro clock watch, the netlist MBIST runs, the MBIST clock watch, the scan shift through every chain, the `scan_en` tree timing, the test-mode sequencing, the lane reset test, the anchor margin, the idle shares, the test-mode power and IR drop, the SLVT share, the floorplan targets, the latency, the hand-off views and their timing, and the spare map passed, and the clock report failed on the east output insertion.

Release 1.3 (commit 0ff90dc, `runs/release-1.3.rst`) stays the part signed off at 1.10592 GHz, and still builds from its commit: a clean clone of 0ff90dc rebuilt every level's final DEF and GDS equal to `runs/release-1.3.sha256`. The release 1.4 layouts also serve that clock: the project's own flat timing of them at 904.2 ps (`make flat-timing-present VERIFY_STAGE=final`, not a sign-off) gives +109.6 ps of setup at SS, against +25.6 ps for release 1.3's layouts. Release 1.2 is commit 5f06009, release 1.1 commit 0c8a893 and release 1.0 commit 21ba60c.

Missed, and listed:

- East output insertion. The architecture leaves 813.8 - 27 - 452 = 334.8 ps for the east launch register's insertion, its clock to output and the wire, and takes 80 ps for the last two, so the insertion should stay under about 255 ps. The routed top has 341.9 ps at SS, and `make clock-report-inverse_engine` fails. The clock to output and wire take 166 to 214 ps, not 80 ps, and release 1.3 also exceeded the budget's sum (328.3 + 233 ps against 425 ps), though not its insertion limit of 345 ps. Sign-off counts the port budgets from the registers' mean clock arrival and holds port registers within 40.7 ps of it; the east outputs meet their budget that way by +120.7 ps. Trials of the clock trees (`runs/speed-grade-1.4.rst`, section "East output insertion") found the tree builder's options no help and larger register-group gates worth 14.9 ps (327.0 ps); the port, input buffer and test clock mux take 68.5 ps before the first tree buffer, and with east registers clocked the full 40.7 ps ahead of the mean that sign-off allows, about 285 ps would remain. The limit needs another clock plan, and the larger gates were not taken in. The chip must balance its east capture registers against the engine's insertion (`doc/integration.rst`, design review DR-38).

Known weaknesses, none of them a failing check:

- Hold margins are thin: +8.5 ps at the top, +7.7 ps in the tile, +8.9 ps in the seed, and +7.7 ps at FF in every mode of flat timing.
- A mutant that removes only `bist_enable` from a macro gate's enable changes no port and no compared word, so it passes every bench run (design review, DR-30); the MBIST clock watch (`make mbist-clock-watch`) catches it at the macro clock pins, on the RTL only, since no netlist was synthesized from it for that check. A gate that never clocks its macro in MBIST fails the fault-free `mbist` run on the collars' `bist_compare_known` assertion, in the four-state simulator (in Verilator such macros give random words and fail anyway), and a gate without its reset term fails the four-state reset simulation (DR-36, DR-37). The reset watch leaves out the first seven edges of a reset, and the MBIST watch the first three edges of a run.
- Two mutants of the tiles' lane gate enable survive the sign-off's mutant check (top 97, tile 98); the lane gate assertions and `make lane-reset-faults` catch them.
- The INPUT_LATE checks run in the bench and the sign-off's gate simulation without delays. A pause only in the seed's copies, long enough to delay a Gram, is not tested, and the ID register is unchanged, so software can't tell from it whether STATUS[12] exists.
- The synchronizers into `core_clk` have about 90 ps less to resolve at 813.8 ps. At SS and at the design's bounds on their data rates, their MTBF falls about 70 times: 30 years for the start synchronizer (2.2e3 at 904.2 ps) and 0.25 to 0.43 years for the reset synchronizers if the resets were released every 40 ns; a reset released now and then fails once in at least 2e14 releases (`make sync-mtbf`, specification, section "Synchronizer MTBF"). The characterization of the first-stage cells takes the routed wire as a lumped load and is given at SS only.
- Macro inputs still toggle while a bank is idle; the release 1.3 review put that under 0.4% of the saved clock energy, and it was not changed.
- The sign-off's DRC deck samples windows, so other layouts may hide markers in windows not drawn.
- The hand-off models are written in one mode with `test_mode` and `scan_en` free. In `func` they read the top's resets 237 to 434 ps more pessimistic than flat timing, and a chip that bounds a reset pin of the model with `-ignore_clock_latency` reads it too optimistic by the clock insertion. `test_mode` has no check in any mode. The SRAMs' 10% derate is in no delay arc of the models, which changes no port, because no port's path passes a macro.
- The SRAM macros have a typical Liberty only, so every SS and FF figure through a macro is an estimate; power comes from a zero-delay simulation, the MBIST power is averaged over the whole MBIST bench run, and the `macro_mw` estimates of the limits (36.8 mW) do not scale with the clock.
- Crosstalk is not analysed. The top's slew limit of 113 ps stands in for it. Inside the partitions no such limit is set, and 4,422 tile pins are over it while the tile's setup margin fell from +25.8 to +19.2 ps.
- Release 1.4's scan chains are stitched anew, so release 1.3's scan descriptions and any patterns made for it do not apply.
- Assertions in the RTL are armed only after sixteen reset cycles in a row. A unit whose first reset is shorter runs unchecked until its next reset.
- Only orientation R0 was signed off.

## Targets and measured results

Every figure below is from the release run at commit a76ddba (`runs/release-1.4.rst`; sign-off figures also in `runs/signoff.csv`), unless its source names another run. Release 1.3's figure, at 904.2 ps, stands in parentheses where it differs.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 813.8 ps (1.2288 GHz), setup at SS with 5% OCV and 27 ps uncertainty | slack +19.2 ps tile (+25.8 at 904.2), +31.5 ps seed (+37.2), +84.0 ps top (+166.4) (partitions by their views) | whole sign-off |
| Hold at SS and FF, 8 ps uncertainty | slack +7.7 ps tile (+8.7), +8.9 ps seed (+10.6), +8.5 ps top (+5.8) | whole sign-off |
| Flat timing across both levels, every mode | func and MBIST: setup +19.2 ps at SS (+25.6 at 904.2), hold +20.7 ps at SS and +7.7 ps at FF (+25.2, +9.2); scan modes: setup +4,295.2 ps (+4,320.7), hold +7.7 ps at FF (+5.8) | `make flat-timing VERIFY_STAGE=final` |
| The same layouts at the present 904.2 ps (the project's own check, not a sign-off) | func and MBIST setup +109.6 ps at SS; hold as above | `make flat-timing-present VERIFY_STAGE=final`, on the release run's netlists after the run |
| Workload power at most 123.0 mW per engine | 105.24 mW at 1.2288 GHz (98.19 at 1.10592 GHz): tile 20.39 (19.01), seed 18.61 (17.59), top's own cells 5.06 (4.55); workload energy 81,592 nJ (84,579) over 775.3 us (861.4) | whole sign-off |
| A carrier in under 0.9 ms (995,328 cycles at 904.2 ps) | 952,138 cycles, 774.8 us at 813.8 ps (860.9 us at 904.2 ps), N = 12 | bench `workload`, whole sign-off |
| MBIST result over APB within 4,000 cycles | 2,726 to 2,727 cycles (2,720 at 904.2 ps, the same sequence; the APB transfers take more core cycles), all 30 macros; on the final netlists stuck bits in five fault runs named exactly their macros | bench, `make mbist-netlist-sim VERIFY_STAGE=final` |
| East-port latency at most 1,250 cycles | 564 (two steps), 292 (one step), fixed | `make latency` |
| Product turnaround at most 14 cycles | 12 cycles, asserted in every bench run | tile assertion `product_loop_length` |
| Static IR drop at most 3% (2% top, 1% each partition), functional workload | tile 0.20% and 0.19%, seed 0.15% and 0.18%, top 0.85% and 0.75% (VDD and VSS; release 1.3 top 0.79% and 0.71%) | whole sign-off |
| The same limits in the MBIST run | tile 0.20% and 0.20% (22.8 mW), seed 0.19% and 0.19% (24.2 mW), top 0.94% and 0.97% (121.4 mW, 113.3) | `make mbist-power` |
| The same limits in scan shift at 100 MHz | tile 0.12% and 0.12% (11.9 mW), seed 0.12% and 0.11% (11.5 mW), top 0.49% and 0.46% (59.9 mW) | `make shift-power` |
| SLVT at most 25% of cells | tile 11.10% (9.48%), seed 4.70% (5.96%), top 1.65% (1.94%) | `make vt-share VERIFY_STAGE=final` |
| 32 scan chains within 5% of the longest | 659 to 660 flops (99.8%), 33 lockup latches, shift simulation clean through every chain | `make scan SCAN_STAGE=10_final` |
| `scan_en` settles within half a `scan_clk` period (5,000 ps) | 21,278 SE pins of scan flops and clock gates reached from the port alone, the latest 1,175.3 ps after it at SS, worst setup slack +3,676.0 ps (+3,619.9) | `make scan-enable-timing VERIFY_STAGE=final` |
| Top outline about 2:1, unchanged from release 1.3 | 392.26 x 196.02 um (2.00), every pin table equal to release 1.3's | `make check-floorplan-inverse_engine`, `make pin-tables` |
| Partitions start at 54% utilization | 57.4% tile (56.0), 57.3% seed (57.0) of the rows at placement, in release 1.3's outlines | `make check-floorplan-LEVEL` |
| Plain channels at most 12 um | 8.64 um | `make check-floorplan-inverse_engine` |
| Layers: partitions to M6, top to M7, power M8 and M9 | as specified | sign-off routing check, floorplan check |
| East output registers' clock insertion under about 255 ps at SS (813.8 - 27 - 452 ps, less 80 ps) | **missed**: 341.9 ps (328.3 against 345); skew at SS 19.6 ps tile, 17.6 ps seed, 6.1 ps top; `apb_clk` at the top 140.2 to 142.8 ps | `make clock-report-LEVEL` |
| Macros clocked near their registers (release 1.3 review, DR-28) | macro clock pins 28.4 to 41.6 ps after the mean arrival of their launch or capture registers in the tile, 7.4 to 17.5 ps in the seed, at SS | `make clock-report-LEVEL`, section `sram clock arrival` |
| About 119,000 cells: estimates of 22,000 a tile, 19,000 seed, 12,000 top (ceilings at twice each) | 109,169 synthesized over all levels (23,090 per tile, 10,901 seed, 5,908 top); 128,233 placed (26,391 per tile, 13,196 seed, 9,473 top) | whole sign-off |
| Spare cells, about 1% of each level, no logic cell far from a group | tile 14 groups (252 cells, 0.96%, 22.1 um at most, limit 35), seed 7 (126, 0.96%, 30.2 um, limit 35), top 6 (108, 1.15%, 95.3 um, limit 110) | `make spare-map` (`doc/spare_map.rst`) |
| Top nets under the noise threshold of 113 ps at SS (release 1.1 review) | 0 pins over | whole sign-off, slew check |
| Coverage of lines and branches at least 90% | top 99.4% and 98.3%, tile 99.0% and 98.9%, seed 98.9% and 98.0% | whole sign-off |
| Mutants caught (all, control), at least release 1.3's | top 93.3% and 85%, tile 100% and 85%, seed 86.7% and 85% | whole sign-off |
| STATUS[12] INPUT_LATE (release 1.2): each boundary case of the review tested | bench run `input_late` passes in the top's bench and gate-level checks | whole sign-off (bench, gatesim) |
| Hand-off models no more than 5 ps more optimistic than flat timing at any port check (setup and hold at SS and FF, `scan_en` freed in scan shift, the resets' bounds) | top +1.3 ps (`scan_in[14]`, hold at SS), tile +0.8 ps, seed +1.5 ps (`scan_en`, setup at SS); views written at 813.8 ps | `make handoff-timing` |
| Release 1.3 still builds from its commit | every level's final DEF and GDS rebuilt from 0ff90dc equal `runs/release-1.3.sha256` | `make gds THREADS=6` in a clone of 0ff90dc (`runs/release-1.4.rst`) |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: every step that CI runs, ending in a line `N passed, N failed` (15 passed in 727 s, `.ci/run` on a clean clone of commit a76ddba with an empty HOME and no other environment but PATH, beside the release run; its steps run in three lanes side by side) |
| `make model` | Reference model self-test, test vectors into `tests/cases/`, accuracy check |
| `make bench` | Design and bench checks of the top level |
| `make synth-LEVEL`, `make place-LEVEL`, `make gds-LEVEL` | Synthesis, placement or the whole layout of one level, into `build/LEVEL/` |
| `make gds` | Every level to GDS in one pass, the partitions and their views before the top |
| `make signoff` | Every level to GDS, the whole sign-off of each level in order, then the final-netlist checks and tables (`SIGNOFF_JOBS=N`, `SIGNOFF_RECORD=1` to append to `runs/signoff.csv`, `SIGNOFF_RELEASE=1` for the release bars) |
| `make handoff` | GDS, abstract, SS and FF timing models, netlist, SPEF and the SDC of each mode for every level, into `build/handoff/LEVEL/` |
| `make early` | Early sign-off of the constraints of every level |
| `make scan`, `make verify`, `make latency` | Scan balance and shift, reset simulation, SLVT share, flat timing, netlist MBIST, MBIST clock watch, latency |
| `make scan-enable-timing`, `make test-mode-sim` | `scan_en` timed flat from its port to every SE pin; the `test_mode` sequence simulated on the RTL and the top's netlist |
| `make mbist-power`, `make shift-power` | Power and static IR drop of every level in the MBIST run (through the sign-off's checks) and in scan shift |
| `make handoff-timing` | Every level's hand-off abstract and timing models timed with its port budgets and compared with flat timing (`make handoff-timing-LEVEL` for one) |
| `make spare-map` | The spare cell map `doc/spare_map.rst`, with its checks |
| `make endpoint-classes VERIFY_STAGE=final` | Flat timing with every failing setup endpoint written out and counted by class (operand ring, multipliers, SRAM reads and writes, ports and the rest) |
| `make flat-timing-present VERIFY_STAGE=final` | Flat timing of the same netlists with the period-derived bounds at the present 904.2 ps, the project's own check and not a sign-off |
| `make sync-mtbf` | Metastability of the synchronizers' first-stage cells at transistor level, and the MTBF of each crossing into `core_clk` at both periods |
| `make pictures` | The layout pictures in `runs/`, each level drawn from its own `build/LEVEL/final.def`, a used spare cell ringed |
| `make mbist-clock-watch` | The bench's MBIST run with every macro clock pin watched, on the RTL and the netlists at `VERIFY_STAGE`: each pin must rise in every cycle of the run (part of `make verify`) |
| `make evidence` | Lane reset test from random starts, anchor margin, idle shares and the deliberate faults that each must catch, the macro gates' reset and `bist_enable` terms among them (`make reset-sim-fault`, `make mbist-clock-watch-fault`) |
| `signoff run signoff/LEVEL.toml` | The whole sign-off of one level (partitions first, then the top) |

The project needs these installed tools: the `signoff` command (the project's sign-off; only its verdict SIGNOFF PASS counts as signed off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst` with their versions, OpenROAD and KLayout for pictures and the GDS stream, Verilator, GNU make, Tcl and Python 3 with NumPy. The ASAP7 kit is read from the installed flow's platform folder (`$FLOW_HOME/platforms/asap7`). `build/` holds every generated file and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `top/`, `tile/`, `seed/`, `common/` (SRAM wrappers with BIST collars, synchronizers), `models/` (macro simulation models) |
| `tb/` | Self-checking top-level testbench, reset benches |
| `model/` | Bit-exact reference model, vector generator and accuracy check |
| `tests/cases/` | Test vectors written by the model |
| `constraints/` | SDC of each level, by mode |
| `flow/` | Layout scripts, one per stage, and their settings |
| `scripts/` | The project's own checks (floorplan targets, scan, reset, SLVT, flat timing, `scan_en` timing, test-mode power, hand-off timing, spare map, netlist MBIST, latency, clock report, pictures) and probes |
| `mk/` | Make targets of the back end, scan, checks and latency |
| `tools/` | Tool commands, the synthesis script and tool notes |
| `signoff/` | Sign-off configuration and locked limits of each level, and the pending list |
| `doc/` | Specification, interface, design review, verification notes, scan chains |
| `runs/` | Run table, run records, layout pictures and report excerpts |
