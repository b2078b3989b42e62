# Inverse engine

The inverse engine is the frequency-recursive precoder inverse of a massive-MIMO downlink radio. For each of the 3,276 tones of a 100 MHz carrier it inverts the regularized 8x8 complex Gram matrix of eight layers, starting from its lower neighbour's inverse and taking one or two Newton-Schulz steps. Four identical tiles each own a quarter of the band, and a seed engine restarts every tile's chain each 64 tones from a scaled identity. The block is built in ASAP7 at 1.10592 GHz, as a top level (`inverse_engine`) with four hardened tiles (`inverse_tile`, four complex MAC lanes each) and a hardened seed engine (`seed_engine`), 30 SRAM macros, memory BIST and 32 scan chains.

![Routed top level of release 1.3: seed south-west, tiles 0 and 1 north and tiles 2 and 3 mirrored south of the spine, collector column east](runs/inverse_engine.png)

*The top as released in 1.3, drawn by `make pictures` from `build/inverse_engine/final.def` of the release run at commit 0ff90dc. The partitions' pictures are in `runs/release-1.3.rst`.*

The specification is `doc/specification.rst`, and what is seen at the ports and registers is in `doc/interface.rst`. The design review's findings and the tests that cover them are in `doc/design_review.rst`, the testbench in `doc/verification.rst`, the scan chains in `doc/scan/`, and what a chip integrator needs in `doc/integration.rst`, with the pin tables in `doc/pins/` and the MBIST map in `doc/mbist_map.rst`. The tools that run each step are named in `tools/README.rst`.

## Status

Release 1.3 is commit 0ff90dc (clones carry no tags, so releases are named by commit). Its figures come from one run: from a clean clone of commit 0ff90dc with an empty build folder, `make -j2 signoff THREADS=6 SIGNOFF_JOBS=12 SIGNOFF_RELEASE=1` built every level to GDS, ran the whole sign-off of each level with the release bars, then the project's own checks on the final netlists and the tables (`runs/release-1.3.rst`). Later commits add the release records, the pictures and documents. None changes an input of the layout, and the specification's later change is one sentence of its section "Slot schedule", outside the tables that the checks read.

Release 1.3 has the function of release 1.2 at 44% less workload power, on every level:

- Every SRAM macro is clocked through a gate of its own in its wrapper, open for an access, through MBIST and in reset (specification, "Clock gating"). The engine draws 98.19 mW in the sign-off's workload run, against 175.92 mW in release 1.2 and the goal of at most 123.0 mW (`runs/power-recovery-1.3.rst`).
- STATUS[12] INPUT_LATE, which release 1.2 added as a metal-only ECO of the frozen 1.1 top, is now in the RTL and in the top testbench, which equals the locked bench. The ECO's patch, scripts and configuration have left the project; release 1.2 builds from commit 5f06009, and its ECO'd top's DEF and GDS rebuild equal to `runs/release-1.2.sha256` (`runs/release-1.3.rst`).
- The review of the change added DR-28 to DR-35 to the design review, each with its check.

Signed off: SIGNOFF PASS at `inverse_tile`, `seed_engine` and `inverse_engine` with `--release` in that run, the power goal met. Every own check passed on the same netlists: flat timing in all four modes, the four-state reset simulation, the netlist MBIST runs, the scan shift through every chain, the `scan_en` tree timing, the test-mode sequencing, the lane reset test, the anchor margin, the idle shares, the test-mode power and IR drop, the SLVT share, the floorplan targets, the clock reports with the macros' clock arrival, the latency, the hand-off views and their timing, and the spare map. `signoff/pending` is empty. Release 1.2 is commit 5f06009 (`runs/release-1.2.rst`), release 1.1 commit 0c8a893 (`runs/release-1.1.rst`) and release 1.0 commit 21ba60c (`runs/release-1.0.rst`).

Known weaknesses, none of them a failing check:

- Hold margins are thin: +5.8 ps at the top (+4.1 ps at release 1.2's ECO'd top), +8.7 ps in the tile, and +5.8 ps at FF in the scan modes of flat timing (+9.2 ps in func and MBIST).
- With the macros never clocked in MBIST, the fault-free `mbist` run still passes, because the collar's compare takes the macros' unknown read data as a match. Only a run with a planted fault catches such a design (`make bench-faults`, `doc/verification.rst`).
- Removing `bist_enable` or the reset term from a macro gate's enable changes no port, so such a mutant survives every bench run and shows only in power (design review, DR-30). The same holds for two mutants of the tiles' lane gate enable (top 97, tile 98), which the lane gate assertions and `make lane-reset-faults` catch.
- The INPUT_LATE checks run in the bench and the sign-off's gate simulation without delays. A pause only in the seed's copies, long enough to delay a Gram, is not tested, and the ID register is unchanged, so software can't tell from it whether STATUS[12] exists. Release 1.2's own mutant run of the INPUT_LATE lines left with the ECO; the sign-off's mutant draw of the top is taken from each expression's text.
- Macro inputs still toggle while a bank is idle; the review put that under 0.4% of the saved clock energy, and it was not changed.
- The sign-off's DRC deck samples 160 of 800 windows. A first layout of release 1.3 put a seed strap's vias 27 nm from macro pins, which only the top's windows found (`runs/power-recovery-1.3.rst`); other layouts may hide such markers in windows not drawn.
- Hand-off timing compares only the `func`, `mbist` (partitions) and `scan_shift` modes, not setup at FF, and at the top neither the reset ports nor `scan_en` and `test_mode`. The derates of single cells (SRAMs 10%) are not in the hand-off models.
- The SRAM macros have a typical Liberty only, so every SS and FF figure through a macro is an estimate; power comes from a zero-delay simulation, and the MBIST power is averaged over the whole MBIST bench run.
- Crosstalk is not analysed. The top's slew limit of 113 ps stands in for it. Inside the partitions no such limit is set.
- Assertions in the RTL are armed only after sixteen reset cycles in a row. A unit whose first reset is shorter runs unchecked until its next reset.
- Only orientation R0 was signed off. The congestion picture in `runs/` is of the release 1.1 closure layout and was not redrawn.

## Targets and measured results

Every figure below is from the release run at commit 0ff90dc (`runs/release-1.3.rst`; sign-off figures also in `runs/signoff.csv`), unless its source names another run. Release 1.2's figure stands in parentheses where the change moved it.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 904.2 ps, setup at SS with 5% OCV and 27 ps uncertainty | slack +25.8 ps tile (+33.0), +37.2 ps seed (+32.3), +166.4 ps top (+168.7) (partitions by their views) | whole sign-off |
| Hold at SS and FF, 8 ps uncertainty | slack +8.7 ps tile (+6.0), +10.6 ps seed (+9.4), +5.8 ps top (+7.8, ECO'd top +4.1) | whole sign-off |
| Flat timing across both levels, every mode | func and MBIST: setup +25.6 ps at SS, hold +25.2 ps at SS and +9.2 ps at FF; scan modes: setup +4,320.7 ps, hold +5.8 ps at FF | `make flat-timing VERIFY_STAGE=final` |
| Workload power at most 123.0 mW per engine (release 1.3 goal) | 98.19 mW (175.92): tile 19.01 (35.01), seed 17.59 (31.35), top's own cells 4.55 (4.55); workload energy 84,579 nJ; the `macro_mw` estimates (36.8 mW) and leakage (4.0 mW) are beyond the gates' reach | whole sign-off, `runs/power-recovery-1.3.rst` |
| A carrier in under 0.9 ms (995,328 cycles) | 952,138 cycles (860.9 us at 904.2 ps), N = 12 | bench `workload`, whole sign-off |
| MBIST result over APB within 4,000 cycles | 2,720 cycles, all 30 macros; on the final netlists stuck bits in five fault runs named exactly their macros | bench, `make mbist-netlist-sim VERIFY_STAGE=final` |
| East-port latency at most 1,250 cycles | 564 (two steps), 292 (one step), fixed | `make latency` |
| Product turnaround at most 14 cycles | 12 cycles, asserted in every bench run | tile assertion `product_loop_length` |
| Static IR drop at most 3% (2% top, 1% each partition), functional workload | tile 0.14% and 0.13%, seed 0.29% and 0.14%, top 0.79% and 0.71% (VDD and VSS; release 1.2 top 1.45% and 1.26%) | whole sign-off |
| The same limits in the MBIST run | tile 0.19% and 0.19% (21.3 mW), seed 0.30% and 0.18% (22.7 mW), top 0.88% and 0.91% (113.3 mW, 149.7) | `make mbist-power` |
| The same limits in scan shift at 100 MHz | tile 0.12% and 0.12% (11.8 mW), seed 0.12% and 0.11% (11.5 mW), top 0.49% and 0.46% (59.7 mW) | `make shift-power` |
| SLVT at most 25% of cells | tile 9.48%, seed 5.96%, top 1.94% | `make vt-share VERIFY_STAGE=final` |
| 32 scan chains within 5% of the longest | 659 to 660 flops (99.8%), 33 lockup latches, shift simulation clean through every chain | `make scan SCAN_STAGE=10_final` |
| `scan_en` settles within half a `scan_clk` period (5,000 ps) | 21,274 SE pins of scan flops and clock gates, the macro gates among them, reached from the port alone, the latest 1,231.2 ps after it at SS, worst setup slack +3,619.9 ps | `make scan-enable-timing VERIFY_STAGE=final` |
| Top outline about 2:1 | 392.26 x 196.02 um (2.00) | `make check-floorplan-inverse_engine` |
| Partitions start at 54% utilization | 56.0% tile, 57.0% seed of the rows at placement | `make check-floorplan-LEVEL` |
| Plain channels at most 12 um | 8.64 um | `make check-floorplan-inverse_engine` |
| Layers: partitions to M6, top to M7, power M8 and M9 | as specified | sign-off routing check, floorplan check |
| East output registers' clock insertion under about 345 ps at SS | 328.3 ps; skew at SS 18.9 ps tile, 11.5 ps seed, 14.9 ps top; `apb_clk` at the top 124.8 to 126.5 ps (skew 1.7 ps) | `make clock-report-LEVEL` |
| Macros clocked near their registers (release 1.3 review, DR-28) | macro clock pins 7 to 17 ps after the mean arrival of their launch and capture registers in the seed, 24 to 40 ps in the tile, at SS | `make clock-report-LEVEL`, section `sram clock arrival` |
| About 119,000 cells: estimates of 22,000 a tile, 19,000 seed, 12,000 top (ceilings at twice each) | 105,537 synthesized over all levels (22,211 per tile, 10,791 seed, 5,902 top); 124,101 placed (25,412 per tile, 13,207 seed, 9,246 top) | whole sign-off, flow's final reports |
| Spare cells, about 1% of each level, no logic cell far from a group | tile 13 groups (234 cells, 21.7 um at most, limit 35), seed 8 (144, 28.1 um, limit 35), top 5 (90, 107.3 um, limit 110) | `make spare-map` (`doc/spare_map.rst`) |
| Top nets under the noise threshold of 113 ps at SS (release 1.1 review) | 0 pins over, worst 108.0 ps | whole sign-off, slew check |
| Coverage of lines and branches at least 90% | top 99.4% and 98.3%, tile 99.0% and 98.9%, seed 98.9% and 98.0% | whole sign-off |
| Mutants caught (all, control), at least release 1.2's | top 93.3% and 85%, tile 100% and 85%, seed 86.7% and 85% | whole sign-off |
| STATUS[12] INPUT_LATE (release 1.2): each boundary case of the review tested | bench run `input_late` passes in the top's bench and gate-level checks | whole sign-off (bench, gatesim) |
| Hand-off models no more than 5 ps more optimistic than flat timing at any port check | top +2.2 ps (`scan_in[20]`, hold at SS), tile +0.4 ps, seed +0.9 ps | `make handoff-timing` |
| Release 1.2 still builds from its commit | the ECO'd top's DEF and GDS rebuilt from 5f06009 equal `runs/release-1.2.sha256` | `make eco` in a clone of 5f06009 (`runs/release-1.3.rst`) |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: every step that CI runs, ending in a line `N passed, N failed` (13 passed in 859 s, `.ci/run` on a clean clone of commit 1fc0e38 with an empty HOME and no other environment, and in 1,042 s at 0ff90dc beside the release run; its steps run in three lanes side by side) |
| `make model` | Reference model self-test, test vectors into `tests/cases/`, accuracy check |
| `make bench` | Design and bench checks of the top level |
| `make synth-LEVEL`, `make place-LEVEL`, `make gds-LEVEL` | Synthesis, placement or the whole layout of one level, into `build/LEVEL/` |
| `make gds` | Every level to GDS in one pass, the partitions and their views before the top |
| `make signoff` | Every level to GDS, the whole sign-off of each level in order, then the final-netlist checks and tables (`SIGNOFF_JOBS=N`, `SIGNOFF_RECORD=1` to append to `runs/signoff.csv`, `SIGNOFF_RELEASE=1` for the release bars) |
| `make handoff` | GDS, abstract, SS and FF timing models, netlist, SPEF and the SDC of each mode for every level, into `build/handoff/LEVEL/` |
| `make early` | Early sign-off of the constraints of every level |
| `make scan`, `make verify`, `make latency` | Scan balance and shift, reset simulation, SLVT share, flat timing, netlist MBIST, latency |
| `make scan-enable-timing`, `make test-mode-sim` | `scan_en` timed flat from its port to every SE pin; the `test_mode` sequence simulated on the RTL and the top's netlist |
| `make mbist-power`, `make shift-power` | Power and static IR drop of every level in the MBIST run (through the sign-off's checks) and in scan shift |
| `make handoff-timing` | Every level's hand-off abstract and timing models timed with its port budgets and compared with flat timing (`make handoff-timing-LEVEL` for one) |
| `make spare-map` | The spare cell map `doc/spare_map.rst`, with its checks |
| `make pictures` | The layout pictures in `runs/`, each level drawn from its own `build/LEVEL/final.def`, a used spare cell ringed |
| `make evidence` | Lane reset test from random starts, anchor margin, idle shares and the deliberate faults that each must catch |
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
