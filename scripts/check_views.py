#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import floorplan  # noqa: E402

CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
MODES = ("func", "shift")
SIGNOFF_TOLERANCE = 3.0        # ps, between the hand-off constraints and sign-off
VIEW_TOLERANCE = 5.0           # ps, between a Liberty view and the block it stands for
PLACE_TOLERANCE = 0.05         # um, between a pin and its planned place along the edge
SESSION_LIMIT = 1800           # s
SAMPLED_INTERFACES = [
    ("token-in", "tok_"), ("dispatch-out", "dsp_"), ("receive-in", "rcv_"), ("expert-out", "exp_"),
    ("return-in", "ret_"), ("combine-out", "cmb_"), ("APB and interrupt", "apb_|irq$"),
]
SUPPLY_USES = {"POWER", "GROUND"}

results = []


def record(name, passed, detail):
    results.append((name, passed, detail))


class Unreadable(Exception):
    pass


def read_text(path):
    if not Path(path).is_file():
        raise Unreadable(f"missing file {path}")
    return Path(path).read_text()


# INPUTS
def read_rtl_ports(path, top):
    header = re.search(r"\bmodule\s+%s\b.*?\)\s*;" % re.escape(top), read_text(path), re.S)
    if not header:
        raise Unreadable(f"{path}: no module {top}")
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)", header.group(0)):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports += [(f"{name}[{bit}]", direction) for bit in range(low, high + 1)]
        else:
            ports.append((name, direction))
    if not ports:
        raise Unreadable(f"{path}: no port in module {top}")
    return ports


def read_lef_pins(path, top):
    text = read_text(path)
    macro = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (top, top), text, re.S | re.M)
    if not macro:
        raise Unreadable(f"{path}: no MACRO {top}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    if not size:
        raise Unreadable(f"{path}: no SIZE")
    pins = {}
    declared = len(re.findall(r"^\s*PIN\s", macro.group(1), re.M))
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        use = re.search(r"\bUSE\s+(\w+)", body)
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        shapes = []
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", body, re.S):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", rects):
                shapes.append((layer, tuple(float(value) for value in rect)))
        if not shapes:
            raise Unreadable(f"{path}: pin {name} has no shape")
        pins[name.replace("\\", "")] = {"use": use.group(1) if use else "SIGNAL",
                                        "direction": direction.group(1).lower() if direction else "",
                                        "shapes": shapes}
    if len(pins) != declared:
        raise Unreadable(f"{path}: read {len(pins)} of {declared} pins")
    return (float(size.group(1)), float(size.group(2))), pins


def read_settings(path):
    values = {}
    for line in read_text(path).splitlines():
        match = re.match(r"^\s*export\s+([A-Z_]+)\s*=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    for name in ("DIE_AREA", "CORE_AREA"):
        if len(values.get(name, "").split()) != 4:
            raise Unreadable(f"{path}: no {name}")
    return values


# LEF AGAINST THE RTL AND THE PLAN
def planned_pins(ports, settings):
    die = tuple(float(value) for value in settings["DIE_AREA"].split())
    core = tuple(float(value) for value in settings["CORE_AREA"].split())
    layout = {"die": die, "core": core, "width": core[2] - core[0]}
    names = [name for name, _ in ports]
    planned = {}
    for port, layer, x, y in floorplan.west_pins(names, layout):
        planned[port] = ("west", layer, y)
    for port, layer, x, y in floorplan.north_pins(names, layout):
        planned[port] = ("north", layer, x)
    return planned


def edge_of(box, size):
    edges = [("west", abs(box[0])), ("east", abs(box[2] - size[0])), ("south", abs(box[1])),
             ("north", abs(box[3] - size[1]))]
    name, distance = min(edges, key=lambda edge: edge[1])
    return name if distance < 0.001 else "inside"


def check_lef(arguments):
    ports = read_rtl_ports(arguments.rtl, arguments.top)
    size, pins = read_lef_pins(Path(arguments.handoff) / "dce.lef", arguments.top)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in SUPPLY_USES}
    expected = dict(ports)
    missing = [name for name in expected if name not in signals]
    extra = [name for name in signals if name not in expected]
    turned = [name for name in expected if name in signals and signals[name]["direction"] != expected[name]]
    record("LEF pins", not (missing or extra or turned),
           f"{len(signals)} signal pins in the LEF, {len(expected)} ports in the RTL; "
           f"missing {missing[:4]}, extra {extra[:4]}, other direction {turned[:4]}"
           if missing or extra or turned else f"{len(signals)} signal pins, equal to the RTL's ports with their directions")

    planned = planned_pins(ports, read_settings(arguments.floorplan))
    unplanned = [name for name in expected if name not in planned]
    wrong = []
    worst = 0.0
    counts = {}
    for name, (edge, layer, along) in planned.items():
        if name not in signals:
            continue
        shapes = signals[name]["shapes"]
        layers = {shape_layer for shape_layer, _ in shapes}
        box = shapes[0][1]
        found = edge_of(box, size)
        center = (box[1] + box[3]) / 2 if edge == "west" else (box[0] + box[2]) / 2
        offset = abs(center - along)
        worst = max(worst, offset)
        if layers != {layer} or found != edge or offset > PLACE_TOLERANCE:
            wrong.append(f"{name} on {found} {'/'.join(sorted(layers))} at {center:.3f}, planned {edge} {layer} "
                         f"at {along:.3f}")
        counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
    summary = ", ".join(f"{count} {edge} {layer}" for (edge, layer), count in sorted(counts.items()))
    record("pin places", not wrong and not unplanned,
           f"{len(wrong)} of {len(planned)} pins off their planned edge, layer or place (within "
           f"{PLACE_TOLERANCE} um), such as {wrong[:3]}; {len(unplanned)} ports without a plan {unplanned[:3]}"
           if wrong or unplanned
           else f"{summary}; the farthest pin lies {worst * 1000:.0f} nm from its planned place")

    # A drop-in replacement keeps the abstract of the part that it replaces, supply pins included.
    if arguments.reference_lef:
        reference_size, reference_pins = read_lef_pins(Path(arguments.reference_lef), arguments.top)
        differing = sorted(name for name in set(pins) | set(reference_pins) if pins.get(name) != reference_pins.get(name))
        record("LEF against the replaced part", size == reference_size and not differing,
               f"size {size[0]} by {size[1]} against {reference_size[0]} by {reference_size[1]}; {len(differing)} pins "
               f"differ in use, direction or shapes, such as {differing[:4]}"
               if size != reference_size or differing
               else f"size {size[0]} by {size[1]} and {len(pins)} pins with their use, direction and shapes equal to "
                    f"{arguments.reference_lef}")
    return ports


# TIMING SESSIONS
def library_lists(work, settings):
    names = {"slow": "SLOW_LIB_FILES", "fast": "FAST_LIB_FILES", "typical": "TYPICAL_LIB_FILES"}
    if not Path(settings).is_file():
        raise Unreadable(f"missing file {settings}")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "--no-print-directory", "-s", "-f", f"{flow_home}/Makefile",
               f"DESIGN_CONFIG={Path(settings).resolve()}", f"FLOW_HOME={flow_home}", f"WORK_HOME={work}",
               "TYPICAL_LIB_FILES=$(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)"] + [f"print-{name}" for name in names.values()]
    output = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=300).stdout
    lists = {}
    for corner, name in names.items():
        match = re.search(rf"^{name}: (.*)$", output, re.M)
        if not match or not match.group(1).split():
            raise Unreadable(f"the flow's settings give no {name}")
        path = Path(work) / f"libraries_{corner}.txt"
        path.write_text("\n".join(match.group(1).split()) + "\n")
        lists[corner] = path
    return lists


def run_session(name, environment, work):
    output = Path(work) / f"{name}.out"
    log = Path(work) / f"{name}.log"
    output.unlink(missing_ok=True)
    settings = dict(os.environ, VIEWS_ROOT=str(ROOT), VIEWS_WORK=str(Path(work) / name), VIEWS_OUTPUT=str(output),
                    VIEWS_SAMPLE="")
    settings.update(environment)
    try:
        with open(log, "w") as channel:
            status = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts" / "check_views.tcl")],
                                    env=settings, stdout=channel, stderr=subprocess.STDOUT, timeout=SESSION_LIMIT).returncode
    except subprocess.TimeoutExpired:
        return name, None, f"stopped after {SESSION_LIMIT} s, see {log}"
    if status != 0 or not output.is_file():
        return name, None, f"ended with {status}, see {log}"
    lines = output.read_text().splitlines()
    if not lines or lines[-1] != "done":
        return name, None, f"wrote no complete result, see {log}"
    return name, lines[:-1], ""


def parse_session(lines):
    parsed = {"worst": {}, "endpoints": {}, "ports": {}, "missing": []}
    for line in lines:
        fields = line.split()
        if fields[0] == "worst" and len(fields) == 3:
            parsed["worst"][fields[1]] = float(fields[2])
        elif fields[0] == "endpoint" and len(fields) == 4:
            if fields[2] == "missing":
                parsed["missing"].append(fields[3])
            else:
                parsed["endpoints"][(fields[1], fields[3])] = None if fields[2] == "none" else float(fields[2])
        elif fields[0] == "port" and len(fields) == 4:
            parsed["ports"][fields[3]] = tuple(None if value == "none" else float(value) for value in fields[1:3])
        elif fields[0] == "port" and fields[1] == "missing":
            parsed["missing"].append(fields[2])
        else:
            raise Unreadable(f"cannot read session line '{line}'")
    return parsed


# SIGN-OFF REFERENCE
def spef_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as spef:
        for line in spef:
            if not line.startswith((b"*DATE", b"*VENDOR", b"*PROGRAM", b"*VERSION")):
                digest.update(line)
    return digest.hexdigest()


def signoff_endpoints(signoff, mode, corner):
    path = Path(signoff) / "timing" / mode / CORNERS[corner] / "sta.tsv"
    endpoints = {}
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise Unreadable(f"{path}: cannot read '{line[:80]}'")
        _, side, _, is_port, slack, pin, start = fields
        if is_port == "1" or "/" not in start:
            key = (side, pin)
            endpoints[key] = min(endpoints.get(key, float("inf")), float(slack) * 1000.0)
    if not endpoints:
        raise Unreadable(f"{path}: no endpoint at a port")
    return endpoints


def sample_ports(ports, timed):
    sample = []
    for label, prefix in SAMPLED_INTERFACES:
        members = [name for name, _ in ports if re.match(prefix, name) and name in timed]
        if not members:
            raise Unreadable(f"sign-off timed no port of {label}")
        buses = {}
        for name in members:
            buses.setdefault(re.sub(r"\[\d+\]$", "", name), []).append(name)
        for bits in buses.values():
            sample += sorted({bits[0], bits[len(bits) // 2], bits[-1]}, key=bits.index)
    return sample


def write_wrapper(ports, path):
    buses = {}
    for name, direction in ports:
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    declarations = [f"  {direction} {'[%d:%d] ' % (max(bits), min(bits)) if bits else ''}{base};"
                    for base, (direction, bits) in buses.items()]
    connections = ",\n".join(f"    .{base}({base})" for base in buses)
    Path(path).write_text(f"module dce_views_top ({', '.join(buses)});\n" + "\n".join(declarations)
                          + f"\n  dce u_dce (\n{connections}\n  );\nendmodule\n")


def compare_signoff(mode, corner, parsed, figures, reference):
    name = f"{mode} {CORNERS[corner]} slack"
    for side, label in (("max", "setup"), ("min", "hold")):
        key = f"{label}_slack_{mode}_{CORNERS[corner]}_ns"
        if key not in figures or side not in parsed["worst"]:
            record(name, False, f"no {key} in the sign-off report or no worst {side} slack of the session")
            return
    gaps = [abs(parsed["worst"][side] - figures[f"{label}_slack_{mode}_{CORNERS[corner]}_ns"] * 1000.0)
            for side, label in (("max", "setup"), ("min", "hold"))]
    off = []
    largest = 0.0
    for key, slack in reference.items():
        mine = parsed["endpoints"].get(key)
        if mine is None or not math.isfinite(mine):
            off.append(f"{key[1]} ({key[0]}) not timed")
            continue
        gap = abs(mine - slack)
        largest = max(largest, gap)
        if gap > SIGNOFF_TOLERANCE:
            off.append(f"{key[1]} ({key[0]}) {mine:.1f} against {slack:.1f} ps")
    passed = max(gaps) <= SIGNOFF_TOLERANCE and not off and not parsed["missing"]
    detail = (f"setup {parsed['worst']['max']:.2f} and hold {parsed['worst']['min']:.2f} ps, sign-off "
              f"{figures[f'setup_slack_{mode}_{CORNERS[corner]}_ns'] * 1000:.2f} and "
              f"{figures[f'hold_slack_{mode}_{CORNERS[corner]}_ns'] * 1000:.2f}; {len(reference)} endpoints at ports "
              f"within {largest:.2f} ps")
    if not passed:
        detail += f"; off by more than {SIGNOFF_TOLERANCE} ps: {len(off)}, such as {off[:3]}"
        if parsed["missing"]:
            detail += f"; not found {parsed['missing'][:3]}"
    record(name, passed, detail)


def compare_view(corner, block, model, directions):
    name = f"Liberty {corner}"
    judged = []
    hold = 0.0
    for port, (block_max, block_min) in block["ports"].items():
        if port not in model["ports"]:
            judged.append((float("inf"), port, "not in the view's session"))
            continue
        model_max, model_min = model["ports"][port]
        checks = [("setup" if directions[port] == "input" else "clock to output late", block_max, model_max)]
        if directions[port] == "output":
            checks.append(("clock to output early", block_min, model_min))
        elif None not in (block_min, model_min) and math.isfinite(block_min - model_min):
            hold = max(hold, abs(block_min - model_min))
        for label, mine, theirs in checks:
            if mine is None or theirs is None or not math.isfinite(mine) or not math.isfinite(theirs):
                judged.append((float("inf"), port, f"{label} untimed (block {mine}, view {theirs})"))
            else:
                judged.append((abs(mine - theirs), port, f"{label} {theirs:.1f} against {mine:.1f} ps"))
    for port in block["missing"] + model["missing"]:
        if "/" not in port:
            judged.append((float("inf"), port, "not found"))
    if not judged:
        record(name, False, "no sampled port")
        return
    bad = sorted((entry for entry in judged if entry[0] > VIEW_TOLERANCE), reverse=True)
    worst = max(judged)
    detail = (f"{len(block['ports'])} ports of {len(SAMPLED_INTERFACES)} interfaces within {worst[0]:.1f} ps "
              f"(view against block: {worst[1]} {worst[2]}); input hold within {hold:.1f} ps, not judged")
    if bad:
        detail = f"{len(bad)} of {len(judged)} figures off by more than {VIEW_TOLERANCE} ps, such as " + \
                 "; ".join(f"{port} {text}" for _, port, text in bad[:3])
    record(name, not bad, detail)


def check_timing(arguments, ports):
    handoff = Path(arguments.handoff)
    work = Path(arguments.work)
    report = json.loads(read_text(Path(arguments.signoff) / "report.json"))
    figures = report.get("figures", {})
    extracted = Path(arguments.signoff) / "parasitics" / "SS.spef"
    for path in (extracted, handoff / "dce.spef"):
        if not path.is_file():
            raise Unreadable(f"missing file {path}")
    same = spef_digest(extracted) == spef_digest(handoff / "dce.spef")
    record("sign-off layout", same, f"{extracted} {'equals' if same else 'differs from'} the hand-off parasitics")
    if not same:
        return

    libraries = library_lists(work, arguments.settings)
    references = {(mode, corner): signoff_endpoints(arguments.signoff, mode, corner)
                  for mode in MODES for corner in CORNERS}
    timed = set()
    for line in read_text(Path(arguments.signoff) / "timing" / "func" / "SS" / "sta.tsv").splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 7:
            timed.update(name for name in (fields[5], fields[6]) if "/" not in name)
    sample = sample_ports(ports, timed)
    (work / "sample.txt").write_text("\n".join(sample) + "\n")
    write_wrapper(ports, work / "dce_views_top.v")

    sessions = {}
    for corner in CORNERS:
        for mode in MODES:
            endpoints = work / f"endpoints_{mode}_{corner}.txt"
            endpoints.write_text("".join(f"{side} {pin}\n" for side, pin in references[(mode, corner)]))
            sessions[f"block_{mode}_{corner}"] = {
                "VIEWS_KIND": "block", "VIEWS_LIBS": str(libraries[corner]), "VIEWS_NETLIST": str(handoff / "dce.v"),
                "VIEWS_SPEF": str(handoff / "dce.spef"), "VIEWS_SDC": str(handoff / f"dce_{mode}_{corner}.sdc"),
                "VIEWS_ENDPOINTS": str(endpoints), "VIEWS_SAMPLE": str(work / "sample.txt") if mode == "func" else ""}
        sessions[f"model_{corner}"] = {
            "VIEWS_KIND": "model", "VIEWS_LIBS": str(libraries[corner]), "VIEWS_MODEL": str(handoff / f"dce_{corner}.lib"),
            "VIEWS_NETLIST": str(work / "dce_views_top.v"), "VIEWS_SDC": str(handoff / f"dce_func_{corner}.sdc"),
            "VIEWS_SAMPLE": str(work / "sample.txt")}
    for environment in sessions.values():
        for key in ("VIEWS_NETLIST", "VIEWS_SPEF", "VIEWS_SDC", "VIEWS_MODEL"):
            if key in environment and not Path(environment[key]).is_file():
                raise Unreadable(f"missing file {environment[key]}")

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        finished = list(pool.map(lambda item: run_session(item[0], item[1], work), sessions.items()))
    parsed = {}
    for name, lines, problem in finished:
        if lines is None:
            record(f"session {name}", False, problem)
        else:
            parsed[name] = parse_session(lines)

    directions = dict(ports)
    for corner in CORNERS:
        for mode in MODES:
            if f"block_{mode}_{corner}" in parsed:
                compare_signoff(mode, corner, parsed[f"block_{mode}_{corner}"], figures, references[(mode, corner)])
        if f"block_func_{corner}" in parsed and f"model_{corner}" in parsed:
            compare_view(corner, parsed[f"block_func_{corner}"], parsed[f"model_{corner}"], directions)


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views against the RTL, the plan and sign-off.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off run of this layout")
    parser.add_argument("--floorplan", required=True, help="floorplan.mk of the floorplan step")
    parser.add_argument("--settings", default=str(ROOT / "flow" / "config.mk"), help="flow settings of the layout")
    parser.add_argument("--rtl", default=str(ROOT / "rtl" / "dce.sv"))
    parser.add_argument("--top", default="dce")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--reference-lef", help="LEF of the part that this layout replaces, which its LEF must equal")
    arguments = parser.parse_args()
    Path(arguments.work).mkdir(parents=True, exist_ok=True)

    ports = None
    for step in ("lef", "timing"):
        try:
            if step == "lef":
                ports = check_lef(arguments)
            elif ports is not None:
                check_timing(arguments, ports)
            else:
                record("timing", False, "not run, because the RTL's ports could not be read")
        except Unreadable as problem:
            record(step, False, str(problem))
        except (Exception, SystemExit) as problem:
            record(step, False, f"stopped by {type(problem).__name__}: {problem}")

    width = max(len(name) for name, _, _ in results)
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:<{width}}  {detail}")
    failures = sum(1 for _, passed, _ in results if not passed)
    print(f"check_views: {len(results) - failures} passed, {failures} failed")
    sys.exit(1 if failures or not results else 0)


if __name__ == "__main__":
    main()
