#!/usr/bin/env -S python3 -u
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# The top is reset by each of its resets alone and by both at once. A
# partition has one synchronous reset.
CASES = {
    "inverse_engine": ["both", "apb", "core"],
    "inverse_tile": [None],
    "seed_engine": [None],
}

# The reset is seen at the ports of each level's bench. The core domain of the top is in
# reset while either of its resets is asserted.
BENCH_RESETS = {
    "inverse_engine": "bench.core_rst_n === 1'b0 || bench.apb_rst_n === 1'b0",
    "inverse_tile": "bench.core_rst_n === 1'b0",
    "seed_engine": "bench.core_rst_n === 1'b0",
}
MACROS = {"inverse_engine": 30, "inverse_tile": 6, "seed_engine": 6}

# At the top the core reset reaches a tile's wrappers through the reset synchronizer, its
# registered copy, one or two spine stages and the tile's own register, and in the RTL the
# macro clocks were unknown at up to four core edges of the reset. The watch starts at the
# eighth.
SETTLE_EDGES = 8

BENCH_LINES = [
    r"reset case (both|apb|core), minimum length [\d.]+ ns",
    r"(tile|seed) reset, minimum length \d+ core cycles",
    r"macro clocks: \d+ of \d+ pins rose once in each of \d+ core cycles of the reset",
    r"RESET PASS \S+",
    r"RESET FAIL .*",
]
SUMMARY = re.compile(r"macro clocks: (\d+) of (\d+) pins rose once in each of (\d+) core cycles of the reset")

# MACRO CLOCK WATCH
# Each macro's gate is open in every cycle of reset (specification, "Clock gating"), so its
# clock pin must rise once in each core cycle of the reset and never be unknown from then on.
# A watch is bound into every macro model, which the RTL and the netlists share.
PROBE = """`timescale 1ns/1ps

module macro_clock_watch (
    input pin
);
    integer reset_edges = 0;
    integer cycles = 0;
    integer missed = 0;
    integer unknown = 0;
    integer rises = 0;
    bit due = 1'b0;
    bit reported = 1'b0;
    logic last = 1'bx;
    string name;
    string prefix = "reset_clock_probe.bench.dut.";
    string suffix = ".u_clock_watch";

    initial begin
        name = $sformatf("%m");
        name = name.substr(prefix.len(), name.len() - suffix.len() - 1);
    end

    always @(pin) begin
        if (last === 1'b0 && pin === 1'b1)
            rises++;
        if ($isunknown(pin) && (due || reported)) begin
            unknown++;
            if (reported && unknown == 1)
                $display("RESET FAIL %0.3f ns macro clock %s is unknown after the reset", $realtime, name);
        end
        last = pin;
    end

    always @(posedge reset_clock_probe.core_clk) begin
        if (reset_clock_probe.in_reset) begin
            reset_edges++;
            due = reset_edges >= @SETTLE@;
        end else begin
            due = 1'b0;
        end
    end

    // The pin rises shortly after the core edge, so each cycle is judged at the falling edge.
    always @(negedge reset_clock_probe.core_clk) begin
        if (due) begin
            cycles++;
            if (rises != 1)
                missed++;
            if ($isunknown(pin))
                unknown++;
        end else if (cycles > 0 && !reported) begin
            reported = 1'b1;
            reset_clock_probe.pins++;
            if (missed == 0 && unknown == 0)
                reset_clock_probe.clean++;
            else
                $display("RESET FAIL macro clock %s: %0d of %0d core cycles of the reset without a single rise, unknown %0d times",
                         name, missed, cycles, unknown);
        end
        rises = 0;
    end
endmodule

module reset_clock_probe;
    @BENCH@ bench ();

    wire core_clk = bench.core_clk;
    wire in_reset = @RESET@;

    integer pins = 0;
    integer clean = 0;
    integer reset_edges = 0;
    integer cycles = 0;

    always @(posedge core_clk) begin
        if (in_reset) begin
            reset_edges++;
            if (reset_edges >= @SETTLE@)
                cycles++;
        end
    end

    initial begin
        wait (in_reset);
        wait (!in_reset);
        repeat (3) @(negedge core_clk);
        $display("macro clocks: %0d of %0d pins rose once in each of %0d core cycles of the reset", clean, pins, cycles);
    end

    bind fakeram7_128x64 macro_clock_watch u_clock_watch (.pin(clk));
    bind fakeram_256x64 macro_clock_watch u_clock_watch (.pin(clk));
endmodule
"""


def judge(transcript, status, label, macros):
    lines = [line for line in transcript.read_text().splitlines() if line.strip()]
    problems = []
    summaries = [SUMMARY.fullmatch(line) for line in lines if SUMMARY.fullmatch(line)]
    if len(summaries) != 1:
        problems.append(f"{len(summaries)} macro clock summaries, 1 expected")
    else:
        clean, pins, cycles = (int(value) for value in summaries[0].groups())
        if pins != macros or clean != macros or cycles == 0:
            problems.append(f"macro clock watch: {clean} of {pins} pins clean over {cycles} cycles, {macros} macros expected")
    unparsed = [line for line in lines if not any(re.fullmatch(pattern, line) for pattern in BENCH_LINES)]
    failures = [line for line in lines if line.startswith("RESET FAIL")]
    passes = [line for line in lines if line.startswith("RESET PASS")]
    if status != 0:
        problems.append(f"simulator exit {status}")
    if failures:
        problems.extend(failures[:5])
    if unparsed:
        problems.append(f"{len(unparsed)} unparsed lines, the first: {unparsed[0]}")
    if len(passes) != 1 or lines[-1:] != passes:
        problems.append("no RESET PASS as the last line")
    verdict = "pass" if not problems else "FAIL"
    print(f"{label:<40} {verdict}")
    for summary in summaries:
        print(f"    {summary.group(0)}")
    for problem in problems:
        print(f"    {problem}")
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CASES))
    parser.add_argument("--label", required=True, help="rtl, synth, place or final")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    simulate = os.environ.get("SIMULATE")
    if not simulate:
        sys.exit("SIMULATE is not set")
    bench = Path(f"tb/reset_{arguments.level}_tb.sv")
    files = [Path(name) for name in arguments.files] + [bench]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit(f"missing files: {', '.join(missing)}")

    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    probe = folder / f"{arguments.level}_{arguments.label}_clock_probe.sv"
    probe.write_text(PROBE.replace("@BENCH@", f"reset_{arguments.level}_tb")
                     .replace("@RESET@", BENCH_RESETS[arguments.level]).replace("@SETTLE@", str(SETTLE_EDGES)))
    file_list = folder / f"{arguments.level}_{arguments.label}.f"
    file_list.write_text("".join(f"{path}\n" for path in files + [probe]))

    passed = True
    for case in CASES[arguments.level]:
        name = f"{arguments.level}_{arguments.label}" + (f"_{case}" if case else "")
        log = folder / f"{name}.log"
        transcript = folder / f"{name}.txt"
        plusargs = [f"+reset={case}"] if case else []
        command = shlex.split(simulate) + [str(file_list), "reset_clock_probe", str(log), str(transcript)] + plusargs
        status = subprocess.run(command).returncode
        if not transcript.is_file():
            print(f"{name:<40} FAIL\n    no transcript written ({log})")
            passed = False
            continue
        label = f"{arguments.level} {arguments.label}" + (f" reset={case}" if case else "")
        passed = judge(transcript, status, label, MACROS[arguments.level]) and passed

    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
