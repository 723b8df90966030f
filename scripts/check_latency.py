#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

COMBINE_LATENCY_LIMIT = 12     # cycles, return-in accept to the accumulator write
DISPATCH_LATENCY_LIMIT = 9     # cycles, token-in accept to dispatch-out
BUILD_SECONDS = 900
RUN_SECONDS = 300

VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-j", "4"]
FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+(?:\.\d+)?)\s*$", re.M)

root = Path(__file__).resolve().parent.parent
misses = []


def fail(message):
    print(f"check_latency: {message}", file=sys.stderr)
    sys.exit(1)


def build_and_run(name, top, sources, work, plusargs):
    folder = work / name
    command = VERILATOR + ["--Mdir", str(folder), "--top-module", top, "-o", "bench"] + [str(path) for path in sources]
    log = work / f"{name}.build.log"
    try:
        built = subprocess.run(command, cwd=root, stdout=log.open("w"), stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"{name} build stopped after {BUILD_SECONDS} s, see {log}")
    if built.returncode != 0:
        fail(f"{name} did not build, see {log}")

    log = work / f"{name}.log"
    try:
        ran = subprocess.run([str(folder / "bench")] + plusargs, cwd=root, capture_output=True, text=True,
                             timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"{name} run stopped after {RUN_SECONDS} s")
    log.write_text(ran.stdout + ran.stderr)
    if ran.returncode != 0:
        fail(f"{name} run exited with {ran.returncode}, see {log}")
    return ran.stdout, log


def figures_of(text):
    return {name: float(value) for name, value in FIGURE.findall(text)}


def judge(name, value, limit, detail=""):
    passed = value <= limit
    print(f"{name:34s} {value:6g}  limit {limit:g}  {'pass' if passed else 'MISS'}{detail}")
    if not passed:
        misses.append(name)


def judge_exact(name, value, wanted):
    passed = value == wanted
    print(f"{name:34s} {value:6g}  exactly {wanted:g}  {'pass' if passed else 'MISS'}")
    if not passed:
        misses.append(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(root / "rtl"), help="folder of the RTL files that design.json names")
    parser.add_argument("--period", type=float, default=909.0, help="core clock period in ps")
    parser.add_argument("--work", default=str(root / "build" / "checks-latency"))
    parser.add_argument("--combine-cycles", type=float, help="combine latency that a replacement part must keep")
    parser.add_argument("--dispatch-cycles", type=float, help="dispatch latency that a replacement part must keep")
    arguments = parser.parse_args()
    if not arguments.period > 0.0:
        fail(f"core clock period of {arguments.period:g} ps is not positive")
    period_argument = f"+period_ns={arguments.period / 1000.0:g}"

    design = json.loads((root / "design.json").read_text())
    rtl = [Path(arguments.rtl) / Path(path).name for path in design["files"]]
    missing = [str(path) for path in rtl if not path.is_file()]
    if missing:
        fail(f"missing RTL files {missing}")
    models = sorted((root / "tb" / "models").glob("*.sv"))
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # COMBINE
    bench = root / "tests" / "latency" / "combine_latency_tb.sv"
    output, log = build_and_run("combine", "combine_latency_tb", models + rtl + [bench], work, [period_argument])
    figures = figures_of(output)
    if "LATENCY MEASURED" not in output.splitlines() or "combine_latency_cycles" not in figures:
        for line in output.splitlines():
            if line.startswith("LATENCY"):
                print(line)
        fail(f"combine latency bench did not pass, see {log}")
    for line in output.splitlines():
        if line.startswith("LATENCY "):
            print(line)
    judge("combine latency (cycles)", figures["combine_latency_cycles"], COMBINE_LATENCY_LIMIT)
    judge("combine latency spread (cycles)", figures["combine_latency_spread_cycles"], 0)
    if arguments.combine_cycles is not None:
        judge_exact("combine latency of the part replaced", figures["combine_latency_cycles"], arguments.combine_cycles)

    # DISPATCH
    bench_files = [root / path for path in design["bench"]["files"]]
    output, log = build_and_run("dispatch", design["bench"]["top"], models + rtl + bench_files, work,
                                ["+test=workload", period_argument])
    figures = figures_of(output)
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH PASS" or "dispatch_latency_cycles" not in figures:
        fail(f"workload run did not pass or printed no latency, see {log}")
    judge("dispatch latency (cycles)", figures["dispatch_latency_cycles"], DISPATCH_LATENCY_LIMIT)
    if arguments.dispatch_cycles is not None:
        judge_exact("dispatch latency of the part replaced", figures["dispatch_latency_cycles"], arguments.dispatch_cycles)

    if misses:
        print(f"check_latency: {len(misses)} missed: {', '.join(misses)}")
        sys.exit(1)
    print("check_latency: pass")


if __name__ == "__main__":
    main()
