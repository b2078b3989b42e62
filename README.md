# Inverse engine

The inverse engine is the frequency-recursive precoder inverse of a massive-MIMO downlink radio. For each of the 3,276 tones of a 100 MHz carrier it inverts the regularized 8x8 complex Gram matrix of eight layers, starting from its lower neighbour's inverse and taking one or two Newton-Schulz steps. Four identical tiles each own a quarter of the band, and a seed engine restarts every tile's chain each 64 tones from a scaled identity. The block is built in ASAP7 at a core clock of 1.2288 GHz (813.8 ps), ten times the 122.88 MS/s sample rate, as a top level (`inverse_engine`) with four hardened tiles (`inverse_tile`, four complex MAC lanes each) and a hardened seed engine (`seed_engine`), 30 SRAM macros, memory BIST and 32 scan chains. Up to release 1.3 it was signed off at 1.10592 GHz (904.2 ps).

![Routed top level of release 1.4: seed south-west, tiles 0 and 1 north and tiles 2 and 3 mirrored south of the spine, collector column east](runs/inverse_engine.png)

*The top of release 1.4, drawn by `make pictures` from `build/inverse_engine/final.def` of the release run at commit a76ddba. The partitions' pictures and the top's congestion map (`runs/inverse_engine-congestion.png`) come from the same build.*

The design is defined in the specification and the interface specification, and what a chip needs to place it in the integration notes, all in `doc/` with the design review and the verification notes. Run records are in `runs/`.

## Status

Release 1.4 is commit a76ddba (clones carry no tags, so releases are named by commit). It is signed off at 813.8 ps: SIGNOFF PASS at every level with the release bars, nothing in `signoff/pending`, and every check of the project passing on the same netlists except the clock report, which failed on the east output insertion limit. Every figure below comes from its release run, one `make signoff` from a clean clone of a76ddba (run record "Release 1.4"), unless its source names another run. Release 1.3 (commit 0ff90dc) stays the part signed off at 1.10592 GHz and still builds from its commit, and the release 1.4 layouts meet that clock too in the project's own flat timing, run on the release netlists after the release run (+109.6 ps of setup at SS, not a sign-off).

The east output insertion limit is withdrawn. The limit read the east budget of 452 ps from the clock pin and kept 80 ps for clock to output and wire, which left about 255 ps of insertion for the east registers. The release 1.4 top has 341.9 ps at SS, and its clock to output and wire take 166 to 214 ps. The budget counts from the mean clock arrival of the engine's registers, as sign-off times it, and the east outputs meet it with +120.2 ps at SS. Read from the pin, the same sum failed in release 1.3 as well, so the limit protected no interface (design review, DR-38). The clock report now gives the insertion as a figure, and passes on the release 1.4 layouts. The chip balances its capture registers against the insertion that the integration notes give (section "Clock insertion").

Open, and listed with the rest of what no check covers in the integration notes (section "Not checked"): thin hold margins, crosstalk inside the partitions, the `bist_enable` mutant of the macro gates watched on the RTL only, the synchronizers' MTBF at 813.8 ps, and SRAM views that are typical only.

## Targets and measured results

Release 1.3's figure, at 904.2 ps, stands in parentheses where it differs.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 813.8 ps, setup at SS with 5% OCV and 27 ps uncertainty | slack +19.2 ps tile (+25.8), +31.5 ps seed (+37.2), +84.0 ps top (+166.4) | whole sign-off |
| Hold at SS and FF, 8 ps uncertainty | slack +7.7 ps tile (+8.7), +8.9 ps seed (+10.6), +8.5 ps top (+5.8) | whole sign-off |
| Flat timing across both levels, every mode | func and MBIST: setup +19.2 ps at SS (+25.6), hold +20.7 ps at SS and +7.7 ps at FF; scan modes: setup +4,295.2 ps, hold +7.7 ps at FF (+5.8) | `make flat-timing VERIFY_STAGE=final` |
| Port budgets from the mean register arrival (east outputs 452 ps), port registers within 40.7 ps of it | east outputs +120.2 ps at SS; port registers within 15.4 ps tile, 6.6 ps seed, 2.9 ps top; skew at SS 19.6, 13.3 and 6.1 ps; east registers' insertion 341.9 ps at SS, a figure without a limit | whole sign-off, `make clock-report-LEVEL` |
| Macros clocked near their registers (DR-28) | macro clock pins 28.4 to 41.6 ps after their registers' mean arrival in the tile, 7.4 to 17.5 ps in the seed, at SS | `make clock-report-LEVEL` |
| Workload power at most 123.0 mW per engine | 105.24 mW (98.19 at 1.10592 GHz): tile 20.39, seed 18.61, top's own cells 5.06 | whole sign-off |
| A carrier in under 0.9 ms | 952,138 cycles, 774.8 us at N = 12 (860.9 us at 904.2 ps) | bench `workload`, whole sign-off |
| MBIST result over APB within 4,000 cycles | 2,726 to 2,727 cycles (2,720), all 30 macros; stuck bits in five netlist runs named exactly their macros | bench, `make mbist-netlist-sim VERIFY_STAGE=final` |
| East-port latency at most 1,250 cycles, product turnaround at most 14 | 564 (two steps), 292 (one step); 12 cycles, asserted in every bench run | `make latency`, tile assertion `product_loop_length` |
| Static IR drop at most 2% top and 1% each partition | workload: tile 0.20%, seed 0.18%, top 0.85% (0.79%); MBIST: top 0.97%; scan shift: top 0.49% (worse rail of each) | whole sign-off, `make mbist-power`, `make shift-power` |
| SLVT at most 25% of cells | tile 11.10% (9.48%), seed 4.70% (5.96%), top 1.65% (1.94%) | `make vt-share VERIFY_STAGE=final` |
| 32 scan chains within 5% of the longest | 659 to 660 flops, 33 lockup latches, shift clean through every chain | `make scan SCAN_STAGE=10_final` |
| `scan_en` settles within half a `scan_clk` period | latest SE pin 1,175.3 ps after the port at SS, slack +3,676.0 ps | `make scan-enable-timing VERIFY_STAGE=final` |
| Outline about 2:1, partitions start at 54% utilization, channels at most 12 um | 392.26 x 196.02 um, pin tables equal to release 1.3's; 57.4% tile, 57.3% seed; 8.64 um | `make check-floorplan-LEVEL`, `make pin-tables` |
| About 119,000 cells (ceilings at twice each estimate) | 109,169 synthesized, 128,233 placed (26,391 per tile, 13,196 seed, 9,473 top) | whole sign-off |
| Spare cells, about 1% of each level, near every logic cell | 0.96% tile, 0.96% seed, 1.15% top; farthest 22.1, 30.2 and 95.3 um (limits 35, 35, 110) | `make spare-map` |
| Top nets under the noise threshold of 113 ps at SS | 0 pins over | whole sign-off, slew check |
| Coverage of lines and branches at least 90% | top 99.4% and 98.3%, tile 99.0% and 98.9%, seed 98.9% and 98.0% | whole sign-off |
| Mutants caught (all, control), at least release 1.3's | top 93.3% and 85%, tile 100% and 85%, seed 86.7% and 85% | whole sign-off |
| Hand-off models at most 5 ps more optimistic than flat timing at any port check | top +1.3 ps, tile +0.8 ps, seed +1.5 ps | `make handoff-timing` |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: every CI step, ending in `N passed, N failed` (15 passed in 727 s on a clean clone of a76ddba) |
| `make model`, `make bench` | Reference model self-test and vectors; design and bench checks of the top |
| `make gds`, `make gds-LEVEL` | Every level, or one, to GDS in `build/LEVEL/` |
| `make signoff` | Every level to GDS, the whole sign-off of each, then the final-netlist checks and tables (`SIGNOFF_RELEASE=1` for the release bars) |
| `make handoff`, `make handoff-timing` | The integrator's views into `build/handoff/LEVEL/`, and their timing against flat timing |
| `make scan`, `make verify`, `make latency` | Scan balance and shift, reset simulation, SLVT share, flat timing, netlist MBIST, MBIST clock watch, latency |
| `make clock-report-LEVEL` | Clock skew, port registers and, at the top, the east insertion at SS and FF |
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
