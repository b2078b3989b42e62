# Inverse engine

The inverse engine is the frequency-recursive precoder inverse of a massive-MIMO downlink radio. For each of the 3,276 tones of a 100 MHz carrier it inverts the regularized 8x8 complex Gram matrix of eight layers, starting from its lower neighbour's inverse and taking one or two Newton-Schulz steps. Four identical tiles each own a quarter of the band, and a seed engine restarts every tile's chain each 64 tones from a scaled identity. The block is built in ASAP7 at a core clock of 1.2288 GHz (813.8 ps), ten times the 122.88 MS/s sample rate, as a top level (`inverse_engine`) with four hardened tiles (`inverse_tile`, four complex MAC lanes each) and a hardened seed engine (`seed_engine`), 30 SRAM macros, memory BIST and 32 scan chains. Up to release 1.3 it was signed off at 1.10592 GHz (904.2 ps).

![Routed top level of release 1.6: seed south-west, tiles 0 and 1 north and tiles 2 and 3 mirrored south of the spine, collector column east](runs/inverse_engine.png)

*The top of release 1.6, drawn by `make pictures` from `build/inverse_engine/final.def` of the release run at commit 6ff07b6. The partitions' pictures and the top's congestion map (`runs/inverse_engine-congestion.png`) come from the same build.*

The design is defined in the specification and the interface specification, and what a chip needs to place it in the integration notes, all in `doc/` with the design review and the verification notes. Run records are in `runs/`.

## Status

Release 1.6 is commit 6ff07b6 (clones carry no tags, so releases are named by commit): the design of commit 793fb3b, the hand-off comparison that reads its reset bounds (commit c98a379), and documents. It mends what happens at the moment a reset pin falls (design review, DR-48 to DR-50), and changes only the top: its RTL, constraints and layout. The partitions' final DEF and GDS are release 1.5's, byte for byte.

- A start write that the master completes as a core reset arrives is aborted, and STATUS reads ABORTED with its KIND. Release 1.5 lost it and read STATUS 0. The APB registers take the core reset through one register, and a waiting start's `apb_pready` falls at once with the raw reset pins, so a master that samples after the fall holds the write, as the locked top bench expects (interface specification, section "Writes"). A directed bench, `make start-reset-bench`, fails on release 1.5's register block and passes here.
- `gram_ready`, `inv_valid` and `apb_pready` fall with the raw reset pins on paths that the constraints bound: the pins fall within 451.8 ps, 361.8 ps and 5 ns, and sign-off meets the first two with +83.7 and +57.6 ps at SS.
- In the scan modes the reset pins are timed against the falling edge of `scan_clk`, setup and hold, by a tester rule in "Test-mode sequencing" (hold +4,984 ps at FF).

Release 1.6 is signed off with the release bars. In a clean clone of commit 6ff07b6 with an empty build folder, `make -j2 signoff THREADS=6 SIGNOFF_JOBS=12 SIGNOFF_RELEASE=1` gave SIGNOFF PASS at every level (29, 29 and 30 checks), and every check of the project's own passed, the hand-off timing comparison included (run record "Release 1.6", 7,674 s). `signoff/pending` is empty. Its final DEF and GDS are the same bytes as those of the record runs of commit 793fb3b (run record "Reset timing at the ports"), and every sign-off figure is the same. CI passed 17 steps on a clean clone of commit 2aa3f16 with an empty HOME (1,443 s), and the commit after it adds only this sentence and its line in the release record. The figures below come from the release 1.6 sign-off runs and the project's checks on their netlists, with release 1.5's figure in parentheses where it differs. Release 1.3 (commit 0ff90dc) stays the part signed off at 1.10592 GHz.

Misses and weaknesses, listed plainly:

- The partitions start at 57.4% (tile) and 57.3% (seed) utilization against the 54% of the requirements. They keep release 1.3's outlines, and at 54% they would need about 10,350 and 6,940 um2, over their die area goals of 9,950 and 6,725 um2 (and a wider top). The floorplan check passes them only because it allows 0.06 either side of 0.54 (DR-51).
- A waiting start's `apb_pready` can still fall inside the last 5 ns of its access phase when a core reset falls, which the north budget does not provide for. Whichever value the master takes, the engine ends in the state that the master saw, but a master that samples `apb_pready` just as it falls must resolve it.
- The synchronizer MTBF figures of the specification were taken on release 1.5's layouts and were not taken again on the new top.

Open, and listed with the rest of what no check covers in the integration notes (section "Not checked"): thin hold margins, crosstalk (the noise threshold stands in for it), the synchronizers' MTBF at 813.8 ps, and SRAM views that are typical only.

## Targets and measured results

Release 1.5's figure stands in parentheses where it differs. The partitions' layouts are release 1.5's, so their figures are too.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 813.8 ps, setup at SS with 5% OCV and 27 ps uncertainty | slack +20.4 ps tile, +22.2 ps seed, +57.6 ps top (+70.0), whose worst path is now the bound from `apb_rst_n` to `inv_valid` | whole sign-off |
| Hold at SS and FF, 8 ps uncertainty | slack +8.3 ps tile, +8.7 ps seed, +6.4 ps top (+6.8) | whole sign-off |
| Flat timing across both levels, every mode | func and MBIST: setup +20.3 ps at SS, hold +21.8 ps at SS and +8.3 ps at FF; scan modes: setup +3,113.2 ps (+4,370.2), now on the reset pins, hold +6.6 ps at FF (+6.9) | `make flat-timing VERIFY_STAGE=final` |
| Port budgets from the mean register arrival (east outputs 452 ps), port registers within 40.7 ps of it | east outputs +57.6 ps at SS on `inv_valid`'s reset bound (+70.0); port registers (282, 194 and 181, sign-off's set) within 16.2 ps tile, 6.8 ps seed, 2.1 ps top (5.2); skew at SS 20.8, 13.6 and 14.0 ps (22.7); east registers' latest late arrival 338.7 ps at SS (335.9), a figure without a limit | whole sign-off, `make clock-report-LEVEL` |
| Macros clocked near their registers (DR-28) | macro clock pins 29.0 to 42.9 ps after their registers' mean arrival in the tile (28.4 to 41.6), 7.8 to 17.9 ps in the seed (7.4 to 17.5), at SS | `make clock-report-LEVEL` |
| Workload power at most 123.0 mW per engine | 106.21 mW (106.22): tile 20.61, seed 18.68 | whole sign-off |
| A carrier in under 0.9 ms | 952,138 cycles, 774.8 us at N = 12 | bench `workload`, whole sign-off |
| MBIST result over APB within 4,000 cycles | 2,726 to 2,727 cycles, all 30 macros; stuck bits in five netlist runs named exactly their macros | bench, `make mbist-netlist-sim VERIFY_STAGE=final` |
| East-port latency at most 1,250 cycles, product turnaround at most 14 | 564 (two steps), 292 (one step); 12 cycles, asserted in every bench run | `make latency`, tile assertion `product_loop_length` |
| Static IR drop at most 2% top and 1% each partition | workload: tile 0.19%, seed 0.18%, top 0.86%; MBIST: top 0.98% (122.24 mW); scan shift: top 0.49% (worse rail of each) | whole sign-off, `make mbist-power`, `make shift-power` |
| SLVT at most 25% of cells | tile 11.11%, seed 6.67%, top 2.17% (1.87%) | `make vt-share VERIFY_STAGE=final` |
| 32 scan chains within 5% of the longest | 659 to 660 flops, 33 lockup latches, shift clean through every chain | `make scan SCAN_STAGE=10_final` |
| `scan_en` settles within half a `scan_clk` period | latest SE pin 942.6 ps after the port at SS (1,250.4), slack +3,913.3 ps (+3,599.9) | `make scan-enable-timing VERIFY_STAGE=final` |
| Outline about 2:1, partitions start at 54% utilization, channels at most 12 um | 392.26 x 196.02 um, pin tables equal to release 1.4's; 8.64 um; the partitions start at 57.4% (tile) and 57.3% (seed), a miss (see Status) | `make check-floorplan-LEVEL`, `make pin-tables` |
| About 119,000 cells (ceilings at twice each estimate) | 109,145 synthesized (109,157), 134,608 placed (134,304): 27,779 per tile, 14,073 seed, 9,419 top (9,115) | whole sign-off |
| Spare cells, about 1% of each level, near every logic cell | 0.92% tile, 0.90% seed, 1.16% top (1.20%); farthest 22.5, 30.2 and 93.5 um (95.2) (limits 35, 35, 110) | `make spare-map` |
| Every net under the noise threshold of 113 ps at SS | 0 pins over at every level in every mode; worst 111.0 ps tile, 109.2 ps seed, 107.3 ps top (108.0) | whole sign-off, slew check |
| Coverage of lines and branches at least 90% | top 99.4% and 98.3%, tile 99.0% and 98.9%, seed 98.9% and 98.0% | whole sign-off |
| Mutants caught (all, control), at least release 1.3's | top 93.3% and 85%, tile 100% and 85%, seed 86.7% and 85% | whole sign-off |
| Hand-off models at most 5 ps more optimistic than flat timing at any port check | tile +0.9 ps, seed +1.8 ps, top +2.9 ps (+1.9), every path-delay bound of the reset pins compared (commit c98a379, run record "Hand-off timing of release 1.6") | `make handoff-timing` |
| Release 1.4 still builds from its commit | every level's final DEF and GDS rebuilt from a76ddba equal `runs/release-1.4.sha256` (release 1.5 run; not repeated for release 1.6) | `make gds THREADS=2` in a clone of a76ddba (run record "Release 1.5") |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: every CI step, ending in `N passed, N failed` (17 steps since release 1.6) |
| `make model`, `make bench` | Reference model self-test and vectors; design and bench checks of the top |
| `make gds`, `make gds-LEVEL` | Every level, or one, to GDS in `build/LEVEL/` |
| `make signoff` | Every level to GDS, the whole sign-off of each, then the final-netlist checks and tables (`SIGNOFF_RELEASE=1` for the release bars) |
| `make handoff`, `make handoff-timing` | The integrator's views into `build/handoff/LEVEL/`, and their timing against flat timing |
| `make scan`, `make verify`, `make latency` | Scan balance and shift, reset simulation, SLVT share, flat timing, netlist MBIST, MBIST clock watch, latency |
| `make clock-report-LEVEL` | Clock skew, port registers and, at the top, the east insertion at SS and FF; every port and east register must have a clock arrival (`make clock-report-fault` shows it failing) |
| `make start-reset-bench` | The directed bench of a start write that a core reset meets at the end of its access phase (`make start-reset-bench-fault` sees it fail on release 1.5's register block) |
| `make evidence` | Lane reset test, anchor margin, idle shares and the deliberate faults that each check must catch |
| `signoff run signoff/LEVEL.toml` | The whole sign-off of one level |

The project needs the `signoff` command (only its verdict SIGNOFF PASS counts as signed off), the synthesis, layout, simulation and equivalence tools named with their versions in `tools/README.rst`, OpenROAD and KLayout, Verilator, GNU make, Tcl and Python 3 with NumPy. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`. `build/` holds every generated file and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/`, `tests/cases/` | RTL, testbench, bit-exact reference model and its vectors |
| `constraints/`, `flow/` | SDC of each level by mode; layout scripts and their settings |
| `scripts/`, `mk/` | The project's own checks and their make targets |
| `tools/` | Tool commands, the synthesis script and tool notes |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/`, `runs/` | Specification, interface, design review, verification and integration notes; run records and pictures |
