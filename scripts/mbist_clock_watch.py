#!/usr/bin/env -S python3 -u
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# MBIST CLOCK WATCH
# Each macro's gate is open in every cycle while its wrapper's bist_enable is 1
# (specification, "Clock gating"), so that MBIST runs at the full clock load. No port
# shows a missing edge: every MBIST read and write opens the gate through the access
# itself, and the edges that only bist_enable gives fall in cycles whose read data the
# collar does not take. The watch therefore looks at the macro clock pins. The main
# bench's MBIST run goes inside a probe that binds a watch into every macro model, which
# the RTL and the netlists share. A core cycle is judged once every partition's
# bist_enable port has been 1 at SETTLE_EDGES core edges in a row; its macro clock pin
# must then rise exactly once in that cycle and never be unknown.
MACROS = 30
PARTITIONS = ["u_tile0", "u_tile1", "u_tile2", "u_tile3", "u_seed"]

# The port reaches a wrapper through the partition's own register, and the gate's latch
# takes the enable one cycle before the edge it passes, so the first edge due to
# bist_enable follows the port's rise by two core edges. The watch starts at the fourth.
SETTLE_EDGES = 4

SUMMARY = re.compile(r"MBIST window (\d+): macro clocks: (\d+) of (\d+) pins rose once in each of (\d+) core cycles")

BENCH_LINES = [
    r"test \S+, core_clk [\d.]+ ns, apb_clk phase [\d.]+ ns",
    r"MBIST done in \d+ core cycles, result 0x[0-9a-fxzXZ]{8}",
    r"FIGURE \w+ \d+",
    r"CHECK .+: (pass|FAIL)",
    r"\d+ core cycles",
    r"BENCH PASS",
    r"BENCH FAIL.*",
    SUMMARY.pattern,
    r"MBIST FAIL .*",
]

PROBE = """`timescale 1ns/1ps

module mbist_macro_clock_watch (
    input pin
);
    integer cycles = 0;
    integer missed = 0;
    integer unknown = 0;
    integer rises = 0;
    logic last = 1'bx;
    string name;
    string prefix = "mbist_clock_probe.bench.dut.";
    string suffix = ".u_mbist_clock_watch";

    initial begin
        name = $sformatf("%m");
        name = name.substr(prefix.len(), name.len() - suffix.len() - 1);
    end

    always @(pin) begin
        if (last === 1'b0 && pin === 1'b1)
            rises++;
        last = pin;
    end

    // The pin rises shortly after the core edge, so each cycle is judged at the falling
    // edge, and a window's figures are handed to the probe when it closes.
    always @(negedge mbist_clock_probe.core_clk) begin
        if (mbist_clock_probe.due) begin
            cycles++;
            if (rises != 1)
                missed++;
            if ($isunknown(pin))
                unknown++;
        end else if (cycles > 0) begin
            mbist_clock_probe.pins++;
            if (missed == 0 && unknown == 0)
                mbist_clock_probe.clean++;
            else
                $display("MBIST FAIL macro clock %s: %0d of %0d core cycles of MBIST window %0d without a single rise, unknown %0d times",
                         name, missed, cycles, mbist_clock_probe.windows + 1, unknown);
            if (cycles > mbist_clock_probe.cycles)
                mbist_clock_probe.cycles = cycles;
            cycles = 0;
            missed = 0;
            unknown = 0;
        end
        rises = 0;
    end
endmodule

module mbist_clock_probe;
    @BENCH@ bench ();

    wire core_clk = bench.core_clk;
    wire in_bist = @ENABLES@;

    integer run = 0;
    bit due = 1'b0;
    bit was_due = 1'b0;
    integer pins = 0;
    integer clean = 0;
    integer cycles = 0;
    integer windows = 0;

    always @(posedge core_clk) begin
        run = in_bist ? run + 1 : 0;
        due = run >= @SETTLE@;
    end

    // Every watch reports at the first falling edge after the window, and the probe sums
    // them at the next one.
    always @(negedge core_clk) begin
        if (was_due && !due) begin
            @(negedge core_clk);
            windows++;
            $display("MBIST window %0d: macro clocks: %0d of %0d pins rose once in each of %0d core cycles",
                     windows, clean, pins, cycles);
            pins = 0;
            clean = 0;
            cycles = 0;
        end
        was_due = due;
    end

    bind fakeram7_128x64 mbist_macro_clock_watch u_mbist_clock_watch (.pin(clk));
    bind fakeram_256x64 mbist_macro_clock_watch u_mbist_clock_watch (.pin(clk));
endmodule
"""


def judge(transcript, status, label, minimum_windows):
    lines = [line for line in transcript.read_text().splitlines() if line.strip()]
    problems = []
    summaries = [SUMMARY.fullmatch(line) for line in lines if SUMMARY.fullmatch(line)]
    if len(summaries) < minimum_windows:
        problems.append(f"{len(summaries)} MBIST windows watched, at least {minimum_windows} expected")
    for summary in summaries:
        window, clean, pins, cycles = (int(value) for value in summary.groups())
        if pins != MACROS or clean != MACROS or cycles == 0:
            problems.append(f"window {window}: {clean} of {pins} pins clean over {cycles} cycles, {MACROS} macros expected")
    unparsed = [line for line in lines if not any(re.fullmatch(pattern, line) for pattern in BENCH_LINES)]
    failures = [line for line in lines if line.startswith("BENCH FAIL") or line.endswith(": FAIL")]
    watch_failures = [line for line in lines if line.startswith("MBIST FAIL")]
    if status != 0:
        problems.append(f"simulator exit {status}")
    if failures:
        problems.extend(failures[:5])
    if watch_failures:
        problems.append(f"{len(watch_failures)} macro clock reports, the first: {watch_failures[0]}")
    if unparsed:
        problems.append(f"{len(unparsed)} unparsed lines, the first: {unparsed[0]}")
    if lines[-1:] != ["BENCH PASS"]:
        problems.append("no BENCH PASS as the last line")
    verdict = "pass" if not problems else "FAIL"
    print(f"{label:<40} {verdict}")
    for summary in summaries:
        print(f"    {summary.group(0)}")
    for problem in problems:
        print(f"    {problem}")
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the top's design description, whose bench runs")
    parser.add_argument("--label", required=True, help="rtl, synth, place or final")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="+test=mbist", help="the bench's MBIST run")
    parser.add_argument("--windows", type=int, default=3,
                        help="MBIST windows the run must hold (the mbist run: a whole run, an aborted one, a whole one)")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    simulate = os.environ.get("SIMULATE")
    if not simulate:
        sys.exit("SIMULATE is not set")
    if not re.fullmatch(r"\+test=mbist(_\w+)?(\s.*)?", arguments.run):
        sys.exit(f"--run {arguments.run} is no MBIST run")
    design = json.loads(Path(arguments.design).read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    files = [Path(name) for name in arguments.files] + [Path(name) for name in bench["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit(f"missing files: {', '.join(missing)}")

    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    enables = " && ".join(f"bench.dut.{partition}.bist_enable === 1'b1" for partition in PARTITIONS)
    probe = folder / f"{arguments.label}_mbist_clock_probe.sv"
    probe.write_text(PROBE.replace("@BENCH@", bench["top"]).replace("@ENABLES@", enables)
                     .replace("@SETTLE@", str(SETTLE_EDGES)))
    file_list = folder / f"{arguments.label}.f"
    file_list.write_text("".join(f"{path}\n" for path in files + [probe]))

    name = f"{arguments.label}_mbist"
    log = folder / f"{name}.log"
    transcript = folder / f"{name}.txt"
    plusargs = shlex.split(arguments.run) + [f"+period_ns={period}"]
    command = shlex.split(simulate) + [str(file_list), "mbist_clock_probe", str(log), str(transcript)] + plusargs
    status = subprocess.run(command).returncode
    if not transcript.is_file():
        print(f"{name:<40} FAIL\n    no transcript written ({log})")
        sys.exit(1)
    passed = judge(transcript, status, f"{arguments.label} {' '.join(plusargs)}", arguments.windows)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
