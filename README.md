# Inverse engine

The inverse engine is the frequency-recursive precoder inverse of a massive-MIMO downlink radio. For each of the 3,276 tones of a 100 MHz carrier it inverts the regularized 8x8 complex Gram matrix of eight layers, starting from its lower neighbour's inverse and taking one or two Newton-Schulz steps. Four identical tiles each own a quarter of the band, and a seed engine restarts every tile's chain each 64 tones from a scaled identity. The block is built in ASAP7 at a core clock of 1.2288 GHz (813.8 ps), ten times the 122.88 MS/s sample rate, as a top level (`inverse_engine`) with four hardened tiles (`inverse_tile`, four complex MAC lanes each) and a hardened seed engine (`seed_engine`), 30 SRAM macros, memory BIST and 32 scan chains. Up to release 1.3 it was signed off at 1.10592 GHz (904.2 ps).

![Routed top level of release 1.5: seed south-west, tiles 0 and 1 north and tiles 2 and 3 mirrored south of the spine, collector column east](runs/inverse_engine.png)

*The top of release 1.5, drawn by `make pictures` from `build/inverse_engine/final.def` of the release run at commit fd13c24. The partitions' pictures and the top's congestion map (`runs/inverse_engine-congestion.png`) come from the same build.*

The design is defined in the specification and the interface specification, and what a chip needs to place it in the integration notes, all in `doc/` with the design review and the verification notes. Run records are in `runs/`.

## Status

Release 1.5 is commit fd13c24 (clones carry no tags, so releases are named by commit). It has the RTL, ports, registers, cycle counts, outline, die areas and pin tables of release 1.4 (commit a76ddba), and is signed off at 813.8 ps: SIGNOFF PASS at every level with the release bars, nothing in `signoff/pending`, every check of the project passing on the same netlists, and exit 0 from one `make signoff` in a clean clone of fd13c24 (run record "Release 1.5"). Every figure below comes from that run unless its source names another. Release 1.3 (commit 0ff90dc) stays the part signed off at 1.10592 GHz, and release 1.4 still builds from its commit.

Release 1.5 holds the partitions' nets under the router's noise threshold of 113 ps at SS, as the top's were, which took 4,422 tile and 2,623 seed pins under the limit for 1,388 more cells a tile and 877 in the seed (run record "Noise threshold inside the partitions"). The MBIST clock watch now also fails on netlists synthesized from the `bist_enable` mutant of the macro gates.

The east output insertion limit is withdrawn. It read the east budget of 452 ps from the clock pin and kept 80 ps for clock to output and wire, which left about 255 ps of insertion for the east registers. Release 1.4 had 341.9 ps at SS and release 1.5 has 335.9 ps, and the clock to output and wire of that register add another 166 ps. The budget counts from the mean clock arrival of the engine's registers, as sign-off times it, and the east outputs meet it with +70.0 ps at SS (+120.2 in release 1.4). Read from the pin, the same sum failed in release 1.3 as well, so the limit protected no interface (design review, DR-38). The clock report gives the insertion as a figure, and the chip balances its capture registers against it (integration notes, section "Clock insertion").

After the release (commit d53b5d5) the clock report changed, and no layout did. A register on a port path or behind the east outputs without a finite clock arrival now fails the report by name, where before it dropped out of the figures, and the port register figure counts the registers that sign-off's port register window counts: 282 in the tile (280 before), 194 in the seed and 181 at the top (185 before), with the same farthest registers and figures. In a clean clone of that commit, `make gds` rebuilt every level's final DEF and GDS equal to the release hashes, the reports passed at every level, and `make clock-report-fault` saw them fail on clock pins taken off their nets (run record "Clock report after release 1.5").

Open, and listed with the rest of what no check covers in the integration notes (section "Not checked"): thin hold margins, crosstalk (the noise threshold stands in for it), the synchronizers' MTBF at 813.8 ps, and SRAM views that are typical only.

## Targets and measured results

Release 1.4's figure stands in parentheses where it differs.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 813.8 ps, setup at SS with 5% OCV and 27 ps uncertainty | slack +20.4 ps tile (+19.2), +22.2 ps seed (+31.5), +70.0 ps top (+84.0) | whole sign-off |
| Hold at SS and FF, 8 ps uncertainty | slack +8.3 ps tile (+7.7), +8.7 ps seed (+8.9), +6.8 ps top (+8.5) | whole sign-off |
| Flat timing across both levels, every mode | func and MBIST: setup +20.3 ps at SS (+19.2), hold +21.8 ps at SS (+20.7) and +8.3 ps at FF (+7.7); scan modes: setup +4,370.2 ps (+4,295.2), hold +6.9 ps at FF (+7.7) | `make flat-timing VERIFY_STAGE=final` |
| Port budgets from the mean register arrival (east outputs 452 ps), port registers within 40.7 ps of it | east outputs +70.0 ps at SS (+120.2); port registers (282, 194 and 181, sign-off's set, counted by the report at d53b5d5) within 16.2 ps tile (15.4), 6.8 ps seed (6.6), 5.2 ps top (2.9); skew at SS 20.8 (19.6), 13.6 (13.3) and 22.7 ps (6.1); east registers' insertion 335.9 ps at SS (341.9), a figure without a limit | whole sign-off, `make clock-report-LEVEL` |
| Macros clocked near their registers (DR-28) | macro clock pins 29.0 to 42.9 ps after their registers' mean arrival in the tile (28.4 to 41.6), 7.8 to 17.9 ps in the seed (7.4 to 17.5), at SS | `make clock-report-LEVEL` |
| Workload power at most 123.0 mW per engine | 106.22 mW (105.24): tile 20.61 (20.39), seed 18.68 (18.61) | whole sign-off |
| A carrier in under 0.9 ms | 952,138 cycles, 774.8 us at N = 12 | bench `workload`, whole sign-off |
| MBIST result over APB within 4,000 cycles | 2,726 to 2,727 cycles, all 30 macros; stuck bits in five netlist runs named exactly their macros | bench, `make mbist-netlist-sim VERIFY_STAGE=final` |
| East-port latency at most 1,250 cycles, product turnaround at most 14 | 564 (two steps), 292 (one step); 12 cycles, asserted in every bench run | `make latency`, tile assertion `product_loop_length` |
| Static IR drop at most 2% top and 1% each partition | workload: tile 0.19% (0.20%), seed 0.18%, top 0.86% (0.85%); MBIST: top 0.98% (0.97%); scan shift: top 0.49% (worse rail of each) | whole sign-off, `make mbist-power`, `make shift-power` |
| SLVT at most 25% of cells | tile 11.11% (11.10%), seed 6.67% (4.70%), top 1.87% (1.65%) | `make vt-share VERIFY_STAGE=final` |
| 32 scan chains within 5% of the longest | 659 to 660 flops, 33 lockup latches, shift clean through every chain | `make scan SCAN_STAGE=10_final` |
| `scan_en` settles within half a `scan_clk` period | latest SE pin 1,250.4 ps after the port at SS (1,175.3), slack +3,599.9 ps (+3,676.0) | `make scan-enable-timing VERIFY_STAGE=final` |
| Outline about 2:1, partitions start at 54% utilization, channels at most 12 um | 392.26 x 196.02 um, pin tables equal to release 1.4's; 57.4% tile, 57.3% seed; 8.64 um | `make check-floorplan-LEVEL`, `make pin-tables` |
| About 119,000 cells (ceilings at twice each estimate) | 109,157 synthesized (109,169), 134,304 placed (128,233): 27,779 per tile (26,391), 14,073 seed (13,196), 9,115 top (9,473) | whole sign-off |
| Spare cells, about 1% of each level, near every logic cell | 0.92% tile (0.96%), 0.90% seed (0.96%), 1.20% (1.15%) top; farthest 22.5 (22.1), 30.2 and 95.2 um (95.3) (limits 35, 35, 110) | `make spare-map` |
| Every net under the noise threshold of 113 ps at SS | 0 pins over at every level in every mode (tile 4,422 and seed 2,623 in release 1.4, whose partitions had no such limit); worst 111.0 ps tile, 109.2 ps seed, 108.0 ps top | whole sign-off, slew check |
| Coverage of lines and branches at least 90% | top 99.4% and 98.3%, tile 99.0% and 98.9%, seed 98.9% and 98.0% | whole sign-off |
| Mutants caught (all, control), at least release 1.3's | top 93.3% and 85%, tile 100% and 85%, seed 86.7% and 85% | whole sign-off |
| Hand-off models at most 5 ps more optimistic than flat timing at any port check | top +1.9 ps (+1.3), tile +0.9 ps (+0.8), seed +1.8 ps (+1.5) | `make handoff-timing` |
| Release 1.4 still builds from its commit | every level's final DEF and GDS rebuilt from a76ddba equal `runs/release-1.4.sha256` | `make gds THREADS=2` in a clone of a76ddba (run record "Release 1.5") |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: every CI step, ending in `N passed, N failed` (15 passed in 1,027 s on a clean clone of fd13c24, beside the release run) |
| `make model`, `make bench` | Reference model self-test and vectors; design and bench checks of the top |
| `make gds`, `make gds-LEVEL` | Every level, or one, to GDS in `build/LEVEL/` |
| `make signoff` | Every level to GDS, the whole sign-off of each, then the final-netlist checks and tables (`SIGNOFF_RELEASE=1` for the release bars) |
| `make handoff`, `make handoff-timing` | The integrator's views into `build/handoff/LEVEL/`, and their timing against flat timing |
| `make scan`, `make verify`, `make latency` | Scan balance and shift, reset simulation, SLVT share, flat timing, netlist MBIST, MBIST clock watch, latency |
| `make clock-report-LEVEL` | Clock skew, port registers and, at the top, the east insertion at SS and FF; every port and east register must have a clock arrival (`make clock-report-fault` shows it failing) |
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
