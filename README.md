# Inverse engine

The inverse engine is the frequency-recursive precoder inverse of a massive-MIMO downlink radio. For each of the 3,276 tones of a 100 MHz carrier it inverts the regularized 8x8 complex Gram matrix of eight layers, starting from its lower neighbour's inverse and taking one or two Newton-Schulz steps. Four identical tiles each own a quarter of the band, and a seed engine restarts every tile's chain each 64 tones from a scaled identity. The block is built in ASAP7 at 1.10592 GHz, as a top level (`inverse_engine`) with four hardened tiles (`inverse_tile`, four complex MAC lanes each) and a hardened seed engine (`seed_engine`), 30 SRAM macros, memory BIST and 32 scan chains.

![Routed top level: seed south-west, tiles 0 and 1 north and tiles 2 and 3 mirrored south of the spine, collector column east](runs/inverse_engine.png)

The specification is `doc/specification.rst`, and what is seen at the ports and registers is in `doc/interface.rst`. The design review's findings and the tests that cover them are in `doc/design_review.rst`, the testbench in `doc/verification.rst`, and the scan chains in `doc/scan/`.

## Status

The design is not signed off. Both partitions give SIGNOFF PASS. The top passes every check of the sign-off command but the static IR drop (6.65% against its 2% share), which stands in `signoff/pending`. RTL freeze is declared at commit a024469: a later RTL change needs a reason from a report, a review or a failing test, named in its commit.

Open items:

- Static IR drop at the top (`signoff/pending`): the partitions' 199 mW flows through the top's M7 and M8 straps to their M6 pins. Twice the bump density only brought it to 5.59%. The mesh above the partitions must be widened (`runs/signoff-top.rst`).
- Flat timing across the levels (`signoff/pending`, key `flat-timing`): setup and hold are met in the functional and MBIST modes, but the scan modes miss hold by 1.6 ps at FF on `apb_penable`, and the project's script counts 28 unread APB inputs and 32 partition scan inputs as unconstrained endpoints (`runs/final-checks.rst`).
- Assertions in the RTL are armed only after sixteen reset cycles in a row. A unit whose first reset is shorter runs unchecked until its next reset.

## Targets and measured results

Sign-off figures come from whole runs of the sign-off command at commit a024469 (`runs/signoff-partitions.rst`, `runs/signoff-top.rst`, recorded in `runs/signoff.csv`). The other figures name their own script and record.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 904.2 ps, setup at SS with 5% OCV and 27 ps uncertainty | slack +36.6 ps tile, +33.0 ps seed, +110.6 ps top (partitions by their views) | whole sign-off, a024469 |
| Hold at SS and FF, 8 ps uncertainty | slack +6.4 ps tile, +4.6 ps seed, +8.8 ps top | whole sign-off, a024469 |
| Flat timing across both levels, every mode | func and MBIST: setup +32.7 ps at SS, hold +8.1 ps at FF; scan modes: hold -1.6 ps at FF (open) | `make flat-timing VERIFY_STAGE=final`, `runs/final-checks.rst` |
| A carrier in under 0.9 ms (995,328 cycles) | 952,138 cycles (861.0 us), N = 12 | bench `workload`, whole sign-off |
| MBIST result over APB within 4,000 cycles | 2,720 cycles, all 30 macros, a stuck bit named as macro 9 | bench `mbist`, `mbist_fault` |
| East-port latency at most 1,250 cycles | 564 (two steps), 292 (one step), fixed | `make latency`, a024469 |
| Product turnaround at most 14 cycles | 12 cycles, asserted in every bench run | tile assertion `product_loop_length` |
| Static IR drop at most 3% (2% top, 1% each partition) | tile 0.30%, seed 0.27%, top 6.65% (open) | whole sign-off, a024469 |
| SLVT at most 25% of cells | tile 15.5%, seed 7.6%, top 6.2% | `make vt-share VERIFY_STAGE=final` |
| 32 scan chains within 5% of the longest | 659 to 660 flops (99.8%), 33 lockup latches, shift simulation clean through every chain | `make scan SCAN_STAGE=10_final` |
| Top outline about 2:1 | 392.26 x 196.02 um (2.00) | `make check-floorplan-inverse_engine` |
| Partitions start at 54% utilization | 55.3% tile, 55.9% seed of the rows after placement | `make check-floorplan-LEVEL` |
| Plain channels at most 12 um | 8.64 um | `make check-floorplan-inverse_engine` |
| Layers: partitions to M6, top to M7, power M8 and M9 | as specified | sign-off routing check, floorplan check |
| East output registers' clock insertion under about 345 ps at SS | 329.9 ps | `make clock-report-inverse_engine` |
| About 119,000 cells: estimates of 22,000 a tile, 19,000 seed, 12,000 top (ceilings at twice each) | 106,820 synthesized over all levels (22,543 per tile, 10,739 seed, 5,985 top) | whole sign-off, a024469 |
| Coverage of lines and branches at least 90% | top 99.4% and 97.7%, tile 99.0% and 98.3%, seed 98.9% and 97.6% | whole sign-off, a024469 |
| Mutants caught (all, control) | top 90% and 85%, tile 100% and 90%, seed 86.7% and 85% | whole sign-off, a024469 |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: every step that CI runs, ending in a line `N passed, N failed` |
| `make model` | Reference model self-test, test vectors into `tests/cases/`, accuracy check |
| `make bench` | Design and bench checks of the top level |
| `make synth-LEVEL`, `make place-LEVEL`, `make gds-LEVEL` | Synthesis, placement or the whole layout of one level, into `build/LEVEL/` |
| `make gds` | Every level to GDS in one pass, the partitions and their views before the top |
| `make signoff` | Every level to GDS, the whole sign-off of each level in order, then the final-netlist checks and tables (`SIGNOFF_JOBS=N`, `SIGNOFF_RECORD=1` to append to `runs/signoff.csv`, `SIGNOFF_RELEASE=1` for the release bars) |
| `make handoff` | GDS, abstract, SS and FF timing models, netlist, SPEF and the SDC of each mode for every level, into `build/handoff/LEVEL/` |
| `make early` | Early sign-off of the constraints of every level |
| `make scan`, `make verify`, `make latency` | Scan balance and shift, reset simulation, SLVT share, flat timing, netlist MBIST, latency |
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
| `scripts/` | The project's own checks (floorplan targets, scan, reset, SLVT, flat timing, netlist MBIST, latency, clock report, pictures) |
| `mk/` | Make targets of the back end, scan, checks and latency |
| `tools/` | Tool commands, the synthesis script and tool notes |
| `signoff/` | Sign-off configuration and locked limits of each level, and the pending list |
| `doc/` | Specification, interface, design review, verification notes, scan chains |
| `runs/` | Run table, run records, layout pictures and report excerpts |
