# Inverse engine

The inverse engine is the frequency-recursive precoder inverse of a massive-MIMO downlink radio. For each of the 3,276 tones of a 100 MHz carrier it inverts the regularized 8x8 complex Gram matrix of eight layers, starting from its lower neighbour's inverse and taking one or two Newton-Schulz steps. Four identical tiles each own a quarter of the band, and a seed engine restarts every tile's chain each 64 tones from a scaled identity. The block is built in ASAP7 at 1.10592 GHz, as a top level (`inverse_engine`) with four hardened tiles (`inverse_tile`, four complex MAC lanes each) and a hardened seed engine (`seed_engine`), 30 SRAM macros, memory BIST and 32 scan chains.

![Routed top level after the release 1.2 ECO: seed south-west, tiles 0 and 1 north and tiles 2 and 3 mirrored south of the spine, collector column east, the used spare cells ringed in yellow](runs/inverse_engine.png)

*The top as released in 1.2, the ECO on 0c8a893, drawn by `make pictures` from `build/eco/final.def` (`PICTURE_SOURCE_inverse_engine`). The spare cells that the ECO uses are ringed in yellow. The partitions' pictures are in `runs/layout-pictures-1.2.rst`.*

The specification is `doc/specification.rst`, and what is seen at the ports and registers is in `doc/interface.rst`. The design review's findings and the tests that cover them are in `doc/design_review.rst`, the testbench in `doc/verification.rst`, the scan chains in `doc/scan/`, and what a chip integrator needs in `doc/integration.rst`, with the pin tables in `doc/pins/` and the MBIST map in `doc/mbist_map.rst`.

## Status

Release 1.2 is commit 5f06009 (clones carry no tags, so releases are named by commit). Its figures come from one run: from a clean clone of commit 5f06009 with an empty build folder, `make -j2 signoff THREADS=6 SIGNOFF_JOBS=12 SIGNOFF_RELEASE=1` built every level of release 1.1 to GDS, made the ECO of release 1.2 on the frozen top, ran the whole sign-off of each level and of the ECO with the release bars, checked the frozen layouts against the release 1.1 hashes, then ran the project's own checks on the final netlists and on the ECO'd top, and ended with exit 0 (`runs/release-1.2.rst`). The commits after 5f06009 add the release records and documents and run CI's steps in lanes side by side; none changes an input of the build. Release 1.1 is commit 0c8a893 (`runs/release-1.1.rst`), and its layouts rebuild bit-equal at every level. Release 1.0, commit 21ba60c (`runs/release-1.0.rst`), still builds from its commit; no hashes of its release run were committed, so the rebuild's own are now in `runs/rebuild-1.0.sha256`.

Release 1.2 adds, on the frozen release 1.1 design:

- STATUS[12] INPUT_LATE, a sticky bit set when a slot after slot 0 starts more than 275 cycles after the slot before it because its Gram was late (specification, "Slot schedule"; interface, "Status"). The RTL, bench and model change is the patch `eco/input_late.patch`, applied by make to a copy of the sources; its bench run covers every boundary case of the review table, and 32 of its 35 mutants are caught (`doc/verification.rst`).
- A metal-only ECO of the top on 14 spare cells: no cell added, removed, resized or moved, 26 nets routed again on M1 to M7, the partitions unchanged (`runs/eco-input-late.rst`, `doc/spare_map.rst`). Its three flops stand on no scan chain.
- Hand-off timing models that are at most 2.1 ps more optimistic than flat timing at any port check of the top, and at most 1.4 ps in a partition (`runs/handoff-timing-1.2.rst`).
- Layout pictures drawn from the released layouts (`runs/layout-pictures-1.2.rst`).

Signed off: SIGNOFF PASS at `inverse_tile`, `seed_engine`, `inverse_engine` and at the ECO's configuration `signoff/inverse_engine_eco.toml` with `--release` in that run, the ECO's with its `frozen` check applied and passing. Every own check passed on the same netlists: flat timing in all four modes, the four-state reset simulation, the netlist MBIST runs, the scan shift through every chain, the `scan_en` tree timing, the test-mode sequencing, the lane reset test, the anchor margin, the idle shares, the test-mode power and IR drop, the SLVT share, the floorplan targets, the clock reports, the latency, the hand-off views and their timing, the ECO's layers, spare ties, scan, flat timing, reset and netlist MBIST, and the spare map. `signoff/pending` is empty. RTL freeze stands at commit a024469; the RTL changes after it name their reason in their commits, and release 1.2 changes the frozen RTL only through its patch.

Known weaknesses, none of them a failing check:

- Hold margins are thin: +6.0 ps in the tile's own sign-off, +4.1 ps at the ECO'd top (scan modes at FF, on an APB synchronizer whose clock leaf gained two of the ECO's flops) and +4.2 ps at FF in the scan modes of flat timing (+7.9 ps in func and MBIST).
- The INPUT_LATE bench runs on the RTL and, in the sign-off's gate simulation, on the ECO'd netlist without delays. A pause only in the seed's copies, long enough to delay a Gram, is not tested. The ID register is unchanged, so software can't tell from it whether STATUS[12] exists. The ECO's own mutant run of the INPUT_LATE lines (`make eco-mutants`, release 1.2) left the project with the ECO; its three survivors (`reset_lost`, `reset_value`, `carrier_run_1`) are reasoned in `doc/verification.rst`. The top's mutant check now runs on the RTL that holds these lines, but its draw is taken from each expression's text, and on the patched RTL of release 1.2 it drew none of them.
- Hand-off timing compares only the `func`, `mbist` (partitions) and `scan_shift` modes, not setup at FF, and at the top neither the reset ports nor `scan_en` and `test_mode`. The derates of single cells (SRAMs 10%) are not in the hand-off models.
- Two mutants of the tiles' lane gate enable (top 97, tile 98) survive the sign-off's mutant check, because no port shows them. The lane gate assertions and `make lane-reset-faults` catch both (`doc/verification.rst`).
- The SRAM macros have a typical Liberty only, so every SS and FF figure through a macro is an estimate; power comes from a zero-delay simulation, and the MBIST power is averaged over the whole MBIST bench run.
- Crosstalk is not analysed. The top's slew limit of 113 ps stands in for it, and its worst net is 0.1 ps under that limit. Inside the partitions no such limit is set.
- Assertions in the RTL are armed only after sixteen reset cycles in a row. A unit whose first reset is shorter runs unchecked until its next reset.
- The allowed list of flat timing names the first scan flops of one stitching, and must be renewed with a new layout. Only orientation R0 was signed off. The congestion picture in `runs/` is of the release 1.1 closure layout and was not redrawn, and `make picture-LEVEL` (the older per-level target) draws the frozen top over `runs/inverse_engine.png`; `make pictures` draws the released one.

## Targets and measured results

Every figure below is from the release run at commit 5f06009 (`runs/release-1.2.rst`; sign-off figures also in `runs/signoff.csv`), unless its source names another run. "Top" is the frozen release 1.1 top; "ECO'd top" is the released top after the release 1.2 ECO.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 904.2 ps, setup at SS with 5% OCV and 27 ps uncertainty | slack +33.0 ps tile, +32.3 ps seed, +168.7 ps top and ECO'd top (partitions by their views) | whole sign-off |
| Hold at SS and FF, 8 ps uncertainty | slack +6.0 ps tile, +9.4 ps seed, +7.8 ps top, +4.1 ps ECO'd top (scan modes at FF) | whole sign-off |
| Flat timing across both levels, every mode | func and MBIST: setup +32.2 ps at SS, hold +20.5 ps at SS and +7.9 ps at FF; scan modes: setup +4,407.8 ps, hold +7.9 ps at FF; ECO'd top: the same in func and MBIST, scan modes setup +4,362.9 ps, hold +4.2 ps at FF, its crossing into INPUT_LATE's first synchronizer stage +708.8 ps against 904.2 ps | `make flat-timing VERIFY_STAGE=final`, `make eco-flat-timing` |
| A carrier in under 0.9 ms (995,328 cycles) | 952,138 cycles (860.9 us at 904.2 ps), N = 12 | bench `workload`, whole sign-off |
| MBIST result over APB within 4,000 cycles | 2,720 cycles, all 30 macros; on the final netlists stuck bits in five fault runs named exactly their macros | bench `mbist`, `make mbist-netlist-sim VERIFY_STAGE=final` |
| East-port latency at most 1,250 cycles | 564 (two steps), 292 (one step), fixed | `make latency` |
| Product turnaround at most 14 cycles | 12 cycles, asserted in every bench run | tile assertion `product_loop_length` |
| Static IR drop at most 3% (2% top, 1% each partition), functional workload | tile 0.26% and 0.25%, seed 0.28% and 0.25%, top 1.45% and 1.26% (VDD and VSS) | whole sign-off |
| The same limits in the MBIST run | tile 0.26% and 0.26% (28.6 mW), seed 0.30% and 0.25% (29.9 mW), top 1.18% and 1.20% | `make mbist-power` (`runs/test-mode-power.rst`) |
| The same limits in scan shift at 100 MHz | tile 0.12% and 0.12% (11.8 mW), seed 0.12% and 0.11% (11.5 mW), top 0.49% and 0.46% | `make shift-power` (`runs/test-mode-power.rst`) |
| Workload power with clock gates (no target) | 175.92 mW per engine, top and ECO'd top (tile 35.0, seed 31.4, top's own cells 4.5); MBIST 149.7 mW, scan shift 59.8 mW | whole sign-off, `make mbist-power`, `make shift-power` |
| SLVT at most 25% of cells | tile 11.62%, seed 7.82%, top 1.59% | `make vt-share VERIFY_STAGE=final` |
| 32 scan chains within 5% of the longest | 659 to 660 flops (99.8%), 33 lockup latches, shift simulation clean through every chain | `make scan SCAN_STAGE=10_final` |
| `scan_en` settles within half a `scan_clk` period (5,000 ps) | 21,176 SE pins of scan flops and clock gates reached from the port alone, the latest 1,355.7 ps after it at SS, worst setup slack +3,500.8 ps; the 66 spare flops' SE pins stay tied | `make scan-enable-timing VERIFY_STAGE=final` |
| Top outline about 2:1 | 392.26 x 196.02 um (2.00) | `make check-floorplan-inverse_engine` |
| Partitions start at 54% utilization | 56.1% tile, 56.9% seed of the rows at placement | `make check-floorplan-LEVEL` |
| Plain channels at most 12 um | 8.64 um | `make check-floorplan-inverse_engine` |
| Layers: partitions to M6, top to M7, power M8 and M9 | as specified | sign-off routing check, floorplan check |
| East output registers' clock insertion under about 345 ps at SS | 336.3 ps; skew at SS 17.4 ps tile, 15.1 ps seed, 9.7 ps top; `apb_clk` at the top 124.5 to 126.5 ps (skew 2.1 ps) | `make clock-report-LEVEL` |
| About 119,000 cells: estimates of 22,000 a tile, 19,000 seed, 12,000 top (ceilings at twice each) | 105,668 synthesized over all levels (22,294 per tile, 10,720 seed, 5,848 top; the patched top 5,898); 123,814 placed (25,465 per tile, 13,113 seed, 8,841 top and ECO'd top) | whole sign-off, flow's final reports |
| Spare cells, about 1% of each level, no logic cell far from a group | tile 13 groups (234 cells, 22.1 um at most, limit 35), seed 8 (144, 28.1 um, limit 35), top 6 (108, 95.5 um, limit 110); 14 of the top's used by the ECO | `make spare-map` (`doc/spare_map.rst`) |
| Top nets under the noise threshold of 113 ps at SS (release 1.1 review) | 0 pins over, worst 112.9 ps | whole sign-off, slew check |
| Coverage of lines and branches at least 90% | top and ECO'd top 99.4% and 98.3%, tile 99.0% and 98.9%, seed 98.9% and 98.0% | whole sign-off |
| Mutants caught (all, control) | top and ECO'd top 93.3% and 85%, tile 100% and 85%, seed 86.7% and 85% | whole sign-off |
| STATUS[12] INPUT_LATE (release 1.2 change request): set by a late Gram, each boundary case of the review tested | bench run `input_late` passes every case on the patched RTL and in the ECO's gate simulation; 32 of the 35 mutants of the ECO's lines caught, 3 listed | ECO's whole sign-off (bench, gatesim), `make eco-mutants` (CI run of b9bf75f) |
| ECO in metal only: no cell added, removed, resized or moved | 0, 0, 0, 0; 14 spares used, 26 nets routed again on M1 to M7, ports, base layers, pins, outline and clock tree unchanged but the 3 listed sinks | ECO's whole sign-off (`frozen`, goals), `make eco-layers` |
| Frozen levels rebuild bit-equal | final DEF and GDS of every level equal to the release 1.1 hashes | `make frozen-check` |
| Hand-off models no more than 5 ps more optimistic than flat timing at any port check | top +2.1 ps (`scan_in[21]`, hold at SS), tile +0.3 ps, seed +1.4 ps | `make handoff-timing` |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: every step that CI runs, ending in a line `N passed, N failed` (14 passed in 1,196 s, `.ci/run` on a clean clone of commit b9bf75f with an empty HOME and no other environment; its steps run in three lanes side by side) |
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
