#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

STAGE_SPREAD = 0.20            # of the period that the slowest stage needs
STA_SECONDS = 1800

# Stages of each pipeline in order, by the endpoints that they load. A stage's period is the clock
# period less the worst setup slack at its endpoints, so skew, setup and uncertainty count as in sign-off.
PIPELINES = {
    "dispatch": [
        ("token-in skid", r"^u_dispatch\.(gen_slice\[\d+\]\.u_data_skid|u_tag_skid|u_route_skid|u_sequencer)\."),
        ("block scale and header", r"^u_dispatch\.(gen_stage_group\[\d+\]\.group_|stage_|u_header\.(held_|round_))"),
        ("converters", r"^u_dispatch\.u_output\."),
    ],
    "combine": [
        ("return-in skid", r"^u_combine\.(g_return_buffer\[\d+\]\.)?u_return_buffer\."),
        ("gate product", r"^u_combine\.(g_product\[\d+\]\.u_product\.held_|capture_)"),
        ("decode and bank read", r"^u_combine\.(g_lane\[\d+\]\.u_lane\.(read_|step)|read_|step|line_valid|beats_done|leaving"
                                 r"|row_count|u_acc_bank_\d\.u_ram/(addr_in|ce_in|we_in))"),
        ("align", r"^u_combine\.g_lane\[\d+\]\.u_lane\.u_add\.align_"),
        ("sum", r"^u_combine\.g_lane\[\d+\]\.u_lane\.u_add\.sum_"),
        ("normalize and write", r"^u_combine\.(u_acc_bank_\d\.u_ram/wd_in|write_|add_)"),
        ("readout", r"^u_combine\.u_readout\."),
    ],
}

# Port stages are set by the port budgets, which sign-off checks, so they are shown and not judged.
PORT_STAGES = {
    "dispatch": ("dispatch-out", r"^dsp_"),
    "combine": ("combine-out", r"^cmb_"),
}

# Endpoints of the pipelines' units that belong to no stage
NOT_STAGES = [
    (r"^u_(dispatch|combine)\.idle", "idle status, read through a synchronizer"),
]

ENDPOINT = re.compile(r"^(\S+)\s+(\S+)$")

root = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"check_stages: {message}", file=sys.stderr)
    sys.exit(1)


def run_timing(arguments, work):
    environment = dict(os.environ)
    environment.update({
        "PLATFORM_DIR": str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"),
        "OUTPUT_DIR": str(work),
        "DEF_FILE": str(Path(arguments.def_file).resolve()),
        "SPEF_FILE": str(Path(arguments.spef).resolve()) if arguments.spef else "",
        "SDC_FILE": str(Path(arguments.sdc).resolve()),
        "CLOCK_TREE_BUILT": "1" if arguments.spef else "0",
    })
    for name in ("endpoints.txt", "periods.txt", "clock_latency.rpt", "clock_skew.rpt"):
        (work / name).unlink(missing_ok=True)
    log = work / "stage_timing.log"
    command = [arguments.openroad, "-exit", "-no_init", "-threads", "4", str(root / "scripts" / "stage_timing.tcl")]
    try:
        result = subprocess.run(command, env=environment, stdout=log.open("w"), stderr=subprocess.STDOUT,
                                timeout=STA_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"timing stopped after {STA_SECONDS} s, see {log}")
    if result.returncode != 0 or "STAGE TIMING DONE" not in log.read_text():
        fail(f"timing did not finish (exit {result.returncode}), see {log}")


def read_endpoints(path):
    endpoints = []
    for line in path.read_text().splitlines():
        match = ENDPOINT.match(line.strip())
        if not match:
            fail(f"cannot read endpoint line '{line}' in {path}")
        name, slack = match.groups()
        if slack == "INF":
            continue
        try:
            endpoints.append((name, float(slack)))
        except ValueError:
            fail(f"cannot read slack '{slack}' of {name}")
    if not endpoints:
        fail(f"no timed endpoint in {path}")
    return endpoints


def worst(endpoints, pattern):
    expression = re.compile(pattern)
    matched = [(slack, name) for name, slack in endpoints if expression.search(name)]
    return (min(matched), len(matched)) if matched else (None, 0)


def read_clock_latency(path):
    figures = {}
    clock = None
    edge = None
    for line in path.read_text().splitlines():
        if line.startswith("Clock "):
            clock = line.split()[1]
        elif "->" in line:
            edge = line.strip()
        elif clock and edge == "rise -> rise":
            latency = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$", line)
            skew = re.match(r"^\s*(-?[\d.]+)\s+skew\s*$", line)
            if latency:
                figures.setdefault(clock, {})["insertion"] = (float(latency.group(1)), float(latency.group(2)))
            elif skew:
                figures.setdefault(clock, {})["skew"] = float(skew.group(1))
    return figures


def read_setup_skew(path):
    skews = {}
    clock = None
    for line in path.read_text().splitlines():
        if line.startswith("Clock "):
            clock = line.split()[1]
        match = re.match(r"^\s*(-?[\d.]+)\s+setup skew\s*$", line)
        if clock and match:
            skews[clock] = float(match.group(1))
    return skews


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--spef", help="parasitics of the routed DEF; without it, placement estimates and ideal clocks")
    parser.add_argument("--sdc", default=str(root / "constraints" / "dce_func.sdc"))
    parser.add_argument("--work", default=str(root / "build" / "checks-stages"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--reuse", action="store_true", help="judge the reports of an earlier run in the work folder")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    if not arguments.reuse:
        for path in (arguments.def_file, arguments.sdc) + ((arguments.spef,) if arguments.spef else ()):
            if not Path(path).is_file():
                fail(f"missing {path}")
        run_timing(arguments, work)
    for name in ("endpoints.txt", "periods.txt"):
        if not (work / name).is_file():
            fail(f"no {name} in {work}")
    endpoints = read_endpoints(work / "endpoints.txt")
    periods = {}
    for line in (work / "periods.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            fail(f"cannot read period line '{line}'")
        periods[fields[0]] = float(fields[1])
    if "clk" not in periods:
        fail("no clock clk in the constraints")
    period = periods["clk"]

    # UNASSIGNED ENDPOINTS
    patterns = [pattern for stages in PIPELINES.values() for _, pattern in stages] + [pattern for pattern, _ in NOT_STAGES]
    expressions = [re.compile(pattern) for pattern in patterns]
    unassigned = sorted(name for name, _ in endpoints
                        if name.startswith(("u_dispatch.", "u_combine.")) and not any(e.search(name) for e in expressions))
    if unassigned:
        fail(f"{len(unassigned)} pipeline endpoints in no stage, such as {unassigned[:3]}")

    # STAGE SPREAD
    misses = []
    print(f"clk period {period:.0f} ps, {'routed with parasitics' if arguments.spef else 'placement estimate, ideal clocks'}")
    for pipeline, stages in PIPELINES.items():
        needed = []
        for stage, pattern in stages:
            found, count = worst(endpoints, pattern)
            if found is None:
                fail(f"{pipeline} stage '{stage}' matches no timed endpoint")
            needed.append((stage, period - found[0], count, found[1]))
        slowest = max(value for _, value, _, _ in needed)
        floor = (1.0 - STAGE_SPREAD) * slowest
        print(f"{pipeline}: slowest stage needs {slowest:.0f} ps, every stage must need at least {floor:.0f} ps")
        for stage, value, count, name in needed:
            passed = value >= floor
            if not passed:
                misses.append(f"{pipeline} {stage}")
            print(f"  {stage:24s} {value:6.0f} ps  {100 * value / slowest:5.1f}%  {'pass' if passed else 'MISS'}  "
                  f"{count} endpoints, worst {name}")
        stage, pattern = PORT_STAGES[pipeline]
        found, count = worst(endpoints, pattern)
        if found is None:
            fail(f"{pipeline} port stage '{stage}' matches no timed endpoint")
        print(f"  {stage:24s} {period - found[0]:6.0f} ps  {100 * (period - found[0]) / slowest:5.1f}%  "
              f"port budget, not judged  worst {found[1]}")
    worst_overall = min(slack for _, slack in endpoints)
    print(f"worst setup slack of all endpoints {worst_overall:.1f} ps")

    # CLOCKS
    if arguments.spef:
        latency = read_clock_latency(work / "clock_latency.rpt")
        setup_skew = read_setup_skew(work / "clock_skew.rpt")
        for clock in sorted(periods):
            figures = latency.get(clock)
            if not figures or "insertion" not in figures or "skew" not in figures or clock not in setup_skew:
                fail(f"no clock latency or skew for {clock} in {work}")
            low, high = figures["insertion"]
            if high <= 0.0:
                fail(f"{clock} has no propagated insertion delay, so no clock tree was timed")
            print(f"{clock}: insertion delay {low:.1f} to {high:.1f} ps, skew {figures['skew']:.1f} ps at the sinks, "
                  f"{setup_skew[clock]:.1f} ps on the worst setup path")

    if misses:
        print(f"check_stages: {len(misses)} stages outside {100 * STAGE_SPREAD:.0f}% of the slowest: {', '.join(misses)}")
        sys.exit(1)
    print("check_stages: pass")


if __name__ == "__main__":
    main()
