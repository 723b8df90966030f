#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_stages import PIPELINES, PORT_STAGES  # noqa: E402

# Endpoints outside the pipelines' stages, grouped by unit.
OTHER_GROUPS = [
    ("receive", r"^u_receive\."),
    ("core control and crossings", r"^u_(core_control|event_crossing|core_reset|apb_reset)\."),
    ("APB registers", r"^u_apb_regs\."),
    ("dispatch, other", r"^u_dispatch\."),
    ("combine, other", r"^u_combine\."),
    ("output ports", r"^[a-z]+_"),
]

# Output pins of the cells in the paths; every other pin in a path is a cell input, reached by a wire.
OUTPUT_PINS = re.compile(r"/(Y|QN|Q|CON|SN|GCLK|rd_out\[\d+\])$")
LINE = re.compile(r"^\s*(?:(\d+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
ANY_VALUE = re.compile(r"^\s*(?:(\d+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(.*)$")


def fail(message):
    print(f"deficit: {message}", file=sys.stderr)
    sys.exit(1)


def group_of(name):
    for pipeline, stages in PIPELINES.items():
        for stage, pattern in stages:
            if re.search(pattern, name):
                return f"{pipeline}: {stage}"
    for pipeline, (stage, pattern) in PORT_STAGES.items():
        if re.search(pattern, name):
            return f"{pipeline}: {stage} (port)"
    for group, pattern in OTHER_GROUPS:
        if re.search(pattern, name):
            return group
    return "other"


def read_endpoints(path):
    endpoints = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            fail(f"cannot read endpoint line '{line}'")
        if fields[1] == "INF":
            continue
        try:
            endpoints.append((fields[0], float(fields[1])))
        except ValueError:
            fail(f"cannot read slack in '{line}'")
    if not endpoints:
        fail(f"no timed endpoint in {path}")
    return endpoints


def parse_path(block):
    """Splits one full_clock_expanded path into its launch clock, data and capture clock parts."""
    path = {"cells": defaultdict(float), "wire": 0.0, "hold_buffers": 0.0, "tree_buffers": 0.0, "sram": 0.0,
            "fanout": 0, "levels": 0, "external": 0.0, "launch": None, "capture": None, "setup": 0.0,
            "slack": None}
    start = re.search(r"^Startpoint: (\S+)\s+\((.*?)\)\s*$", block, re.M | re.S)
    end = re.search(r"^Endpoint: (\S+)", block, re.M)
    if not start or not end:
        fail("a path without start or end point")
    path["start"], path["start_kind"] = start.group(1), " ".join(start.group(2).split())
    path["end"] = end.group(1)
    part = "launch"
    last_clock_pin_time = None
    for line in block.splitlines():
        if "data arrival time" in line:
            part = "capture"
            continue
        if "clock uncertainty" in line:
            continue
        if "clock reconvergence pessimism" in line:
            path["credit"] = float(line.split()[0])
            continue
        if "library setup time" in line:
            path["setup"] = -float(line.split()[0])
            continue
        if "slack (" in line:
            path["slack"] = float(line.split()[0])
            continue
        if "input external delay" in line or "output external delay" in line:
            path["external"] = float(ANY_VALUE.match(line).group(2))
            if part == "launch":
                path["launch"] = last_clock_pin_time
                part = "data"
            continue
        match = LINE.match(line)
        if not match:
            continue
        fanout, increment, time, _, pin, cell = match.groups()
        increment, time = float(increment), float(time)
        if part in ("launch", "capture"):
            if pin.endswith("/CLK") or pin.endswith("/clk") or pin.endswith("/clk_in"):
                path[part] = time
                last_clock_pin_time = time
                if part == "launch":
                    part = "data"
            elif part == "capture" and re.match(r"^[a-z]+_", pin) and "/" not in pin:
                pass
            continue
        # data part
        path["end_pin"] = pin
        if "/" not in pin:
            continue
        if OUTPUT_PINS.search(pin):
            if cell.startswith("fakeram"):
                path["sram"] += increment
            elif pin.split("/")[0].startswith("hold"):
                path["hold_buffers"] += increment
            elif pin.split("/")[0].startswith(("rebuffer", "split", "buffer", "wire", "max_", "input", "output")):
                path["tree_buffers"] += increment
            else:
                vt = cell.rsplit("_", 1)[-1]
                path["cells"][vt] += increment
                path["levels"] += 1
            if fanout:
                path["fanout"] = max(path["fanout"], int(fanout))
        else:
            path["wire"] += increment
    if path["slack"] is None:
        fail(f"path to {path['end']} has no slack")
    return path


def cause_of(path, period):
    """The part of the path that takes the most of the period beyond a share that would meet it."""
    # Skew is the derated capture arrival less the launch arrival, with the reconvergence credit given back.
    skew = (path["capture"] - period - path["launch"] + path.get("credit", 0.0)) \
        if path["capture"] is not None and path["launch"] is not None else 0.0
    if path["start_kind"].startswith("input port") or path["end"].startswith(("dsp_", "cmb_", "exp_", "rcv_", "tok_")) \
            and "/" not in path["end"]:
        return "port budget", skew
    if path["sram"] > 0:
        return "SRAM access", skew
    if skew < -40:
        return "clock skew", skew
    if path["tree_buffers"] > 0.25 * (sum(path["cells"].values()) + path["tree_buffers"]):
        return "fanout (buffer tree)", skew
    if path["wire"] > 60:
        return "wire", skew
    if path["cells"].get("L", 0.0) + path["cells"].get("R", 0.0) > path["cells"].get("SL", 0.0):
        return "cell delay, mostly LVT", skew
    return "cell delay, mostly SLVT", skew


def main():
    parser = argparse.ArgumentParser(description="Deficit table of a routed layout timed at another clock period: "
                                     "worst slack, failing endpoints and total negative slack by stage, and the "
                                     "failing paths by cause.")
    parser.add_argument("--work", required=True, help="folder with endpoints.txt and paths.rpt")
    parser.add_argument("--period", type=float, required=True, help="clock period in ps")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    for name in ("endpoints.txt", "paths.rpt"):
        if not (work / name).is_file():
            fail(f"missing {work / name}")

    endpoints = read_endpoints(work / "endpoints.txt")
    groups = defaultdict(lambda: {"count": 0, "failing": 0, "tns": 0.0, "worst": None, "worst_name": ""})
    for name, slack in endpoints:
        group = groups[group_of(name)]
        group["count"] += 1
        if group["worst"] is None or slack < group["worst"]:
            group["worst"], group["worst_name"] = slack, name
        if slack < 0:
            group["failing"] += 1
            group["tns"] += slack
    failing = sum(group["failing"] for group in groups.values())

    text = (work / "paths.rpt").read_text()
    blocks = [block for block in re.split(r"(?=^Startpoint: )", text, flags=re.M) if block.startswith("Startpoint")]
    if failing and not blocks:
        fail("endpoints fail but paths.rpt holds no path")
    paths = [parse_path(block) for block in blocks]
    if len(paths) != failing:
        fail(f"{failing} failing endpoints but {len(paths)} paths in paths.rpt")

    print(f"DEFICIT {arguments.title} at {arguments.period:.0f} ps: {len(endpoints)} endpoints, {failing} failing, "
          f"worst {min(s for _, s in endpoints):.1f} ps, total {sum(s for _, s in endpoints if s < 0):.1f} ps")
    print()
    print(f"{'group':42s} {'endpoints':>9s} {'failing':>7s} {'worst ps':>9s} {'TNS ps':>9s}  worst endpoint")
    order = [f"{pipeline}: {stage}" for pipeline, stages in PIPELINES.items() for stage, _ in stages] + \
        [f"{pipeline}: {stage} (port)" for pipeline, (stage, _) in PORT_STAGES.items()] + \
        [group for group, _ in OTHER_GROUPS] + ["other"]
    for name in order:
        if name not in groups:
            continue
        group = groups[name]
        print(f"{name:42s} {group['count']:9d} {group['failing']:7d} {group['worst']:9.1f} {group['tns']:9.1f}  "
              f"{group['worst_name']}")

    print()
    causes = defaultdict(list)
    for path in paths:
        cause, skew = cause_of(path, arguments.period)
        causes[cause].append((path, skew))
    print(f"{'cause':28s} {'paths':>5s} {'worst ps':>9s} {'TNS ps':>9s} {'levels':>6s} {'LVT ps':>7s} {'SLVT ps':>7s} "
          f"{'wire ps':>7s} {'buf ps':>7s} {'hold ps':>7s} {'sram ps':>7s} {'skew ps':>7s}")
    for cause, members in sorted(causes.items(), key=lambda item: sum(p["slack"] for p, _ in item[1])):
        count = len(members)

        def mean(key):
            return sum(key(p, s) for p, s in members) / count
        print(f"{cause:28s} {count:5d} {min(p['slack'] for p, _ in members):9.1f} "
              f"{sum(p['slack'] for p, _ in members):9.1f} {mean(lambda p, s: p['levels']):6.1f} "
              f"{mean(lambda p, s: p['cells'].get('L', 0.0)):7.1f} {mean(lambda p, s: p['cells'].get('SL', 0.0)):7.1f} "
              f"{mean(lambda p, s: p['wire']):7.1f} {mean(lambda p, s: p['tree_buffers']):7.1f} "
              f"{mean(lambda p, s: p['hold_buffers']):7.1f} {mean(lambda p, s: p['sram']):7.1f} "
              f"{mean(lambda p, s: s):7.1f}")
    print()
    print("failing paths by cause and group:")
    table = defaultdict(lambda: defaultdict(int))
    for cause, members in causes.items():
        for path, _ in members:
            table[group_of(path.get("end_pin", path["end"]))][cause] += 1
    for group in order:
        if group in table:
            print(f"  {group:42s} " + ", ".join(f"{cause} {n}" for cause, n in sorted(table[group].items())))
    print()
    print("worst path of each cause:")
    for cause, members in causes.items():
        path, skew = min(members, key=lambda m: m[0]["slack"])
        print(f"  {cause}: {path['slack']:.1f} ps, {path['start']} -> {path['end']}, {path['levels']} levels, "
              f"fanout up to {path['fanout']}, skew {skew:.1f} ps")


if __name__ == "__main__":
    main()
