# Inverse engine

The inverse engine is the frequency-recursive precoder inverse of a massive-MIMO downlink radio. For each of the 3,276 tones of a 100 MHz carrier it inverts the regularized 8x8 complex Gram matrix of eight layers, starting from its lower neighbour's inverse and taking one or two Newton-Schulz steps. Four identical tiles each own a quarter of the band, and a seed engine restarts every tile's chain each 64 tones from a scaled identity. The block is built in ASAP7 at 1.10592 GHz, as a top level (`inverse_engine`) with four hardened tiles (`inverse_tile`, four complex MAC lanes each) and a hardened seed engine (`seed_engine`), 30 SRAM macros, memory BIST and 32 scan chains.

![Routed top level: seed south-west, tiles 0 and 1 north and tiles 2 and 3 mirrored south of the spine, collector column east](runs/inverse_engine.png)

The specification is `doc/specification.rst`, and what is seen at the ports and registers is in `doc/interface.rst`. The design review's findings and the tests that cover them are in `doc/design_review.rst`, the testbench in `doc/verification.rst`, the scan chains in `doc/scan/`, and what a chip integrator needs in `doc/integration.rst`, with the pin tables in `doc/pins/` and the MBIST map in `doc/mbist_map.rst`.

## Status

Release 1.0 is tag `v1.0`, commit 21ba60c. Its figures come from one run: from a clean checkout of commit 21ba60c with an empty build folder, `make -j2 signoff THREADS=6 SIGNOFF_JOBS=12 SIGNOFF_RELEASE=1` built every level to GDS, ran the whole sign-off of each level with the release bars and then the project's own checks on the final netlists (`runs/release-1.0.rst`). The commits after 21ba60c change documents and records, and give the kit's folder a default for an environment that names no `FLOW_HOME` (commits 5116e85 and 8c8a7bf); on this machine every input of the build stays as it was.

Signed off: SIGNOFF PASS at `inverse_tile`, `seed_engine` and `inverse_engine` in that run, with nothing in `signoff/pending`. The project's own checks passed on the same netlists: flat timing across the levels in all four modes, the four-state reset simulation, the netlist MBIST runs, the scan shift through every chain, the SLVT share, the floorplan targets, the clock reports and the latency. RTL freeze stands at commit a024469; the RTL changes after it (clock gates, test-mode cells) name their reason in their commits.

Known weaknesses, none of them a failing check:

- Two mutants of the tiles' lane gate enable (top 97, tile 98) survive every bench run and have no better test yet (`doc/verification.rst`). Only power would show the first; whether the second can reach a port has not been analysed.
- The sequencing of `test_mode` (clocks stopped while it changes) and the budget of the `scan_en` tree are rules for the tester, not checked by any run (design review DR-14 and DR-18).
- The SRAM macros have a typical Liberty only, so every SS and FF figure through a macro is an estimate; power comes from a zero-delay simulation. Noise and crosstalk are not analysed: the router warns at 540 partition input pins over its noise threshold, which no check judges.
- Hold margins are thin: +9.2 ps at the top in its own sign-off and +7.0 ps at FF in flat timing.
- Assertions in the RTL are armed only after sixteen reset cycles in a row. A unit whose first reset is shorter runs unchecked until its next reset.
- The allowed list of flat timing names the first scan flops of one stitching, and the top's pin table in `doc/integration.rst` is copied from the DEF, not generated; both must be renewed with a new layout. Only orientation R0 was signed off.

## Targets and measured results

Every figure below is from the release run at commit 21ba60c (`runs/release-1.0.rst`; sign-off figures also in `runs/signoff.csv`), unless its source names another run.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 904.2 ps, setup at SS with 5% OCV and 27 ps uncertainty | slack +27.3 ps tile, +33.6 ps seed, +155.4 ps top (partitions by their views) | whole sign-off |
| Hold at SS and FF, 8 ps uncertainty | slack +6.9 ps tile, +10.4 ps seed, +9.2 ps top | whole sign-off |
| Flat timing across both levels, every mode | func and MBIST: setup +26.9 ps at SS, hold +23.1 ps at SS and +7.0 ps at FF; scan modes: setup +4,318.3 ps, hold +7.0 ps at FF | `make flat-timing VERIFY_STAGE=final` (`runs/flat-timing.rst`) |
| A carrier in under 0.9 ms (995,328 cycles) | 952,138 cycles (860.9 us at 904.2 ps), N = 12 | bench `workload`, whole sign-off |
| MBIST result over APB within 4,000 cycles | 2,720 cycles, all 30 macros; on the final netlists stuck bits in five fault runs named exactly their macros | bench `mbist`, `make mbist-netlist-sim VERIFY_STAGE=final` |
| East-port latency at most 1,250 cycles | 564 (two steps), 292 (one step), fixed | `make latency` |
| Product turnaround at most 14 cycles | 12 cycles, asserted in every bench run | tile assertion `product_loop_length` |
| Static IR drop at most 3% (2% top, 1% each partition) | tile 0.26% and 0.25%, seed 0.31% and 0.25%, top 1.45% and 1.26% (VDD and VSS) | whole sign-off |
| Workload power with clock gates (no target) | 175.85 mW per engine (tile 35.0, seed 31.3, top's own cells 4.5), 13.7% below the ungated a024469 | whole sign-off (`runs/clock-gates.rst`) |
| SLVT at most 25% of cells | tile 13.46%, seed 5.80%, top 1.71% | `make vt-share VERIFY_STAGE=final` |
| 32 scan chains within 5% of the longest | 659 to 660 flops (99.8%), 33 lockup latches, shift simulation clean through every chain | `make scan SCAN_STAGE=10_final` |
| Top outline about 2:1 | 392.26 x 196.02 um (2.00) | `make check-floorplan-inverse_engine` |
| Partitions start at 54% utilization | 55.7% tile, 56.3% seed of the rows at the final layout | `make check-floorplan-LEVEL` |
| Plain channels at most 12 um | 8.64 um | `make check-floorplan-inverse_engine` |
| Layers: partitions to M6, top to M7, power M8 and M9 | as specified | sign-off routing check, floorplan check |
| East output registers' clock insertion under about 345 ps at SS | 325.3 ps; skew at SS 18.4 ps tile, 14.7 ps seed, 17.0 ps top | `make clock-report-LEVEL` |
| About 119,000 cells: estimates of 22,000 a tile, 19,000 seed, 12,000 top (ceilings at twice each) | 105,670 synthesized over all levels (22,294 per tile, 10,720 seed, 5,850 top); 121,372 placed (25,026 per tile, 12,959 seed, 8,309 top) | whole sign-off, flow's final reports |
| Coverage of lines and branches at least 90% | top 99.4% and 98.3%, tile 99.0% and 98.8%, seed 98.9% and 98.0% | whole sign-off |
| Mutants caught (all, control) | top 93.3% and 85%, tile 100% and 85%, seed 86.7% and 85% | whole sign-off |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: every step that CI runs, ending in a line `N passed, N failed` (12 passed in 1,078 s, `.ci/run` on a clean clone of commit 8c8a7bf with an empty HOME) |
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
