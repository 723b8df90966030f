#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import check_floorplan as layout  # noqa: E402

INTERFACES = [
    ("token-in", re.compile(r"tok_")),
    ("dispatch-out", re.compile(r"dsp_")),
    ("receive-in", re.compile(r"rcv_")),
    ("expert-out", re.compile(r"exp_")),
    ("return-in", re.compile(r"ret_")),
    ("combine-out", re.compile(r"cmb_")),
    ("APB", re.compile(r"apb_")),
    ("core clock", re.compile(r"clk$")),
    ("APB clock", re.compile(r"pclk$")),
    ("core reset", re.compile(r"rst_n$")),
    ("APB reset", re.compile(r"presetn$")),
    ("interrupt", re.compile(r"irq$")),
    ("scan", re.compile(r"scan_")),
]
CORNER_NAMES = {"slow": "SS", "fast": "FF", "typical": "TT"}
REGISTER = re.compile(r"^(DFF|SDF|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV)")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
EDGE_TOLERANCE = 0.001       # um


def fail(message):
    print(f"handoff_report: {message}", file=sys.stderr)
    sys.exit(1)


def interface_of(port):
    for name, pattern in INTERFACES:
        if pattern.match(port):
            return name
    fail(f"port {port} belongs to no interface")


def write(path, lines):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


# PINS AND CELLS
def edge_of(box, die):
    edges = [("west", abs(box[0] - die[0])), ("east", abs(box[2] - die[2])),
             ("south", abs(box[1] - die[1])), ("north", abs(box[3] - die[3]))]
    name, distance = min(edges, key=lambda edge: edge[1])
    return name if distance < EDGE_TOLERANCE else "inside"


# Along each edge, counterclockwise from the north-west corner
EDGE_ORDER = {"west": lambda box: (0, -box[1]), "south": lambda box: (1, box[0]), "east": lambda box: (2, box[1]),
              "north": lambda box: (3, -box[0]), "inside": lambda box: (4, box[0])}


def pin_table(design):
    placed = []
    for name, pin in design["pins"].items():
        if "box" not in pin:
            fail(f"pin {name} is not placed")
        edge = edge_of(pin["box"], design["die"])
        placed.append((EDGE_ORDER[edge](pin["box"]), name, pin, edge))
    rows = ["pin,direction,interface,edge,layer,x_um,y_um,width_um,height_um"]
    for _, name, pin, edge in sorted(placed):
        box = pin["box"]
        rows.append(",".join([name, pin["direction"].lower(), interface_of(name), edge,
                              pin["layer"], f"{(box[0] + box[2]) / 2:.3f}", f"{(box[1] + box[3]) / 2:.3f}",
                              f"{box[2] - box[0]:.3f}", f"{box[3] - box[1]:.3f}"]))
    return rows


def cell_report(design, masters, settings, run):
    counts = {}
    areas = {}
    threshold = {}

    def add(kind, master):
        counts[kind] = counts.get(kind, 0) + 1
        areas[kind] = areas.get(kind, 0.0) + master["width"] * master["height"]

    for component in design["components"].values():
        name = component["master"]
        master = masters[name]
        if master["class"].startswith("BLOCK"):
            add("macros", master)
        elif layout.PHYSICAL_CLASS.search(master["class"]) or layout.PHYSICAL_ONLY.match(name):
            add("taps, fill and decap", master)
        else:
            add("standard cells", master)
            add("  registers" if REGISTER.match(name) else "  clock gates" if CLOCK_GATE.match(name)
                else "  buffers and inverters" if BUFFER.match(name) else "  other logic", master)
            flavour = THRESHOLDS.get(name.rsplit("_", 1)[-1], name.rsplit("_", 1)[-1])
            threshold[flavour] = threshold.get(flavour, 0) + 1

    cells = counts.get("standard cells", 0)
    if not cells:
        fail("no standard cell in the DEF")
    core = layout.core_box(design, settings)
    halo_x, halo_y = layout.halo_setting(settings)
    blocked = []
    for component in layout.macros_of(design, masters).values():
        box = layout.component_box(component, masters)
        blocked.append((max(box[0] - halo_x, core[0]), max(box[1] - halo_y, core[1]),
                        min(box[2] + halo_x, core[2]), min(box[3] + halo_y, core[3])))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free = core_area - (layout.union_area(blocked) if blocked else 0.0)
    die = design["die"]

    lines = [f"Cells and utilization of the routed layout, run {run}", "",
             f"{'kind':<26} {'count':>8} {'area um2':>11}"]
    for kind in ("standard cells", "  registers", "  clock gates", "  buffers and inverters", "  other logic",
                 "macros", "taps, fill and decap"):
        lines.append(f"{kind:<26} {counts.get(kind, 0):>8} {areas.get(kind, 0.0):>11.1f}")
    lines += ["",
              f"die                 {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {(die[2] - die[0]) * (die[3] - die[1]):.0f} um2",
              f"core                {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.0f} um2",
              f"outside macros      {free:.0f} um2, with halos of {halo_x:g} x {halo_y:g} um",
              f"utilization         {100.0 * areas['standard cells'] / free:.1f}% of the core outside macros and "
              f"halos (standard cells without taps, fill and decap)",
              "", "Threshold voltage of the standard cells"]
    for flavour, count in sorted(threshold.items()):
        lines.append(f"  {flavour:<6} {count:>8} {100.0 * count / cells:6.1f}%")
    slvt = threshold.get("SLVT", 0)
    lines.append(f"SLVT share          {slvt} of {cells} cells, {100.0 * slvt / cells:.1f}% (the specification allows 32%)")
    return lines


def command_layout(arguments):
    settings = layout.read_settings(arguments.settings)
    masters = layout.read_lef(arguments.lef)
    design = layout.read_def(arguments.def_file, masters)
    pins = pin_table(design)
    write(arguments.pins, pins)
    write(arguments.cells, cell_report(design, masters, settings, arguments.run))
    print(f"handoff_report: {len(pins) - 1} pins, cells and utilization of {arguments.def_file}")


# SCAN CHAINS
def command_scan(arguments):
    chains = []
    for line in Path(arguments.chains).read_text().splitlines():
        header = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+)$", line)
        if header:
            chains.append({"index": int(header.group(1)), "clock": header.group(2), "length": int(header.group(3)),
                           "flops": []})
        elif line.strip():
            if not chains:
                fail(f"{arguments.chains}: a flop before the first chain")
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
    if not chains:
        fail(f"{arguments.chains}: no chain")
    lines = [f"Scan chains of run {arguments.run}, stitched in clock leaf order once the tree was built; "
             "each chain shifts from scan_in[N] to scan_out[N] with scan_en at 1", "",
             f"{'chain':>5}  {'clock':<5} {'flops':>6}  {'in':<12} {'out':<12} first and last flop"]
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"{arguments.chains}: chain {chain['index']} lists {len(chain['flops'])} flops, "
                 f"its header {chain['length']}")
        lines.append(f"{chain['index']:>5}  {chain['clock']:<5} {chain['length']:>6}  "
                     f"{'scan_in[%d]' % chain['index']:<12} {'scan_out[%d]' % chain['index']:<12} "
                     f"{chain['flops'][0]}  {chain['flops'][-1]}")
    lengths = [chain["length"] for chain in chains]
    lines += ["", f"{len(chains)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain"]
    for clock in sorted({chain["clock"] for chain in chains}):
        own = [chain["length"] for chain in chains if chain["clock"] == clock]
        lines.append(f"  {clock}: {len(own)} chain{'s' if len(own) > 1 else ''} of {min(own)} to {max(own)} flops")
    write(arguments.output, lines)


# IR DROP
def spef_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as spef:
        for line in spef:
            if not line.startswith((b"*DATE", b"*VENDOR", b"*PROGRAM", b"*VERSION")):
                digest.update(line)
    return digest.hexdigest()


def signoff_of_layout(signoff, spef):
    report = Path(signoff) / "report.json"
    extracted = Path(signoff) / "parasitics" / "SS.spef"
    if not report.is_file() or not extracted.is_file():
        return None, f"no sign-off report in {signoff}"
    if spef_digest(extracted) != spef_digest(spef):
        return None, f"the sign-off in {signoff} extracted another layout"
    return json.loads(report.read_text()), f"sign-off report {report}"


def command_ir(arguments):
    data, source = signoff_of_layout(arguments.signoff, arguments.spef)
    lines = [f"Static IR drop by rail, run {arguments.run}"]
    if data is not None:
        check = data.get("checks", {}).get("ir")
        if not check or not check.get("items"):
            fail(f"{source} has no IR drop items")
        lines += [f"From the {source}, its check 'ir' ({check['status']})", ""]
        for item in check["items"]:
            lines.append(f"  {item['name']:<10} {item['status']:<5} {item['text']}")
        lines += [f"  note: {note}" for note in check.get("notes", [])]
    else:
        log = Path(arguments.flow_log)
        if not log.is_file():
            fail(f"{source}, and no {log} of the flow's own analysis")
        blocks = re.findall(r"^Net\s+:\s+(\S+)\s*\nCorner\s+:\s+(\S+).*?^Worstcase IR drop:\s+(\S+).*?"
                            r"^Percentage drop\s+:\s+(\S+) %", log.read_text(), re.S | re.M)
        if not blocks:
            fail(f"{log}: no IR report")
        lines += [f"From the flow's own analyze_power_grid in {log}, because there is {source}.",
                  "It takes the power of the cells at default activity and feeds the grid at every top strap, so it "
                  "is an estimate.",
                  ""]
        for net, corner, drop, percent in blocks:
            lines.append(f"  {net:<5} {corner:<8} worst drop {float(drop) * 1000:.2f} mV, {percent}%")
    write(arguments.output, lines)


# MEASURED FIGURES
MEASURED = [
    ("latency.log", "Measured latencies", re.compile(r"^(LATENCY|\S+ latency|check_latency)")),
    ("stages.log", "Stage spread", re.compile(r"^(clk period|dispatch:|combine:|  \S|worst setup|clk:|pclk:|check_stages)")),
    ("routed.log", "Fanout, SLVT share and utilization after routing", re.compile(r"^(PASS|FAIL|check_routed|    )")),
]


def command_measured(arguments):
    routed = Path(arguments.database).stat().st_mtime
    lines = [f"Figures of the project's checks on the routed layout of run {arguments.run}, copied from "
             f"{arguments.logs}"]
    stale = []
    for name, title, pattern in MEASURED:
        log = Path(arguments.logs) / name
        lines += ["", title]
        if not log.is_file():
            lines.append(f"  not measured: no {log}")
            stale.append(name)
            continue
        written = log.stat().st_mtime
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(written))
        if written < routed:
            lines.append(f"  not measured on this layout: {log} ({stamp}) is older than {arguments.database}")
            stale.append(name)
            continue
        kept = [line.rstrip() for line in log.read_text().splitlines() if pattern.match(line)]
        if not kept:
            fail(f"{log}: no summary line")
        lines.append(f"  from {log}, written {stamp}")
        lines += ["  " + line for line in kept]
    write(arguments.output, lines)
    if stale:
        print(f"handoff_report: {', '.join(stale)} not of this layout; run 'make checks' and then 'make handoff'")


# MANIFEST
def describe(relative, handoff):
    corner = re.search(r"_(slow|fast|typical)\.", relative)
    corner_name = f"{corner.group(1)} corner ({CORNER_NAMES[corner.group(1)]})" if corner else ""
    if relative.endswith(".lib"):
        text = Path(handoff, relative).read_text(errors="replace")[:4000]
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
        pvt = f", {voltage.group(1)} V, {temperature.group(1)} C" if voltage and temperature else ""
        return f"timing view, {corner_name}{pvt}"
    mode = re.search(r"dce_(func|shift)_", relative)
    table = {
        "dce.gds": "layout, GDS",
        "dce.lef": "abstract, LEF",
        "dce.v": "netlist without physical-only cells",
        "dce.spef": "parasitics, one extraction for every corner",
        "dce_pins.csv": "pin placement",
        "reports/cells.rpt": "utilization, cell counts and SLVT share",
        "reports/scan_chains.rpt": "scan chains, ports and lengths",
        "reports/ir_drop.rpt": "static IR drop by rail",
        "reports/measured.rpt": "measured latencies, stage spread and fanout",
    }
    if relative in table:
        return table[relative]
    if mode:
        return f"constraints, {'functional' if mode.group(1) == 'func' else 'scan shift'} mode, {corner_name}"
    if relative.startswith("reports/clock_"):
        return f"clock insertion and skew, {corner_name}"
    return "other"


def git(*words):
    return subprocess.run(["git", "-C", str(ROOT), *words], check=True, capture_output=True, text=True).stdout


def command_manifest(arguments):
    handoff = Path(arguments.handoff)
    commit = git("rev-parse", "HEAD").strip()
    if git("status", "--porcelain").strip():
        commit += " dirty"
    run = Path(arguments.run_file).read_text().strip()
    measured = handoff / "reports" / "measured.rpt"
    stale = measured.is_file() and "not measured" in measured.read_text()

    files = sorted(path.relative_to(handoff).as_posix() for path in handoff.rglob("*")
                   if path.is_file() and path.name != "MANIFEST")
    for needed in arguments.expect:
        if needed not in files:
            fail(f"{handoff / needed} is missing")
    width = max(len(name) for name in files)
    lines = [f"Hand-off views and reports of the dce block, run {run}", f"commit {commit}", "",
             f"{'file':<{width}}  {'run':<8} {'sha256':<16} what"]
    for name in files:
        digest = hashlib.sha256((handoff / name).read_bytes()).hexdigest()[:16]
        label = "older" if name == "reports/measured.rpt" and stale else run
        lines.append(f"{name:<{width}}  {label:<8} {digest} {describe(name, handoff)}")
    lines += ["", "Notes", *[f"- {note}" for note in NOTES]]
    if stale:
        lines.append("- reports/measured.rpt: the checks have not run on this layout, so it holds no figure of it.")
    write(handoff / "MANIFEST", lines)
    print(f"handoff_report: MANIFEST of {len(files)} files, run {run}, commit {commit}")


NOTES = [
    "Each corner's timing view was written in a session with that corner alone loaded.",
    "The timing views were written without the port drivers and the OCV derates of the constraints. The top "
    "applies its own drivers and derates to the block's instance.",
    "The platform's extraction rules hold one process corner, so dce.spef serves every timing corner, as it does "
    "at sign-off.",
    "Each constraint file holds its corner's clock arrival at the registers, to which the port budgets are "
    "referred, as numbers. The arrivals differ by corner, hence one file per mode and corner.",
    "The SRAM has one typical view, which every corner reads.",
]


def main():
    parser = argparse.ArgumentParser(description="Pin placement, reports and manifest of the hand-off views.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("layout")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--settings", action="append", required=True)
    command.add_argument("--pins", required=True)
    command.add_argument("--cells", required=True)
    command.add_argument("--run", required=True)

    command = commands.add_parser("scan")
    command.add_argument("--chains", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--run", required=True)

    command = commands.add_parser("ir")
    command.add_argument("--signoff", required=True)
    command.add_argument("--spef", required=True)
    command.add_argument("--flow-log", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--run", required=True)

    command = commands.add_parser("measured")
    command.add_argument("--logs", required=True)
    command.add_argument("--database", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--run", required=True)

    command = commands.add_parser("manifest")
    command.add_argument("--handoff", required=True)
    command.add_argument("--run-file", required=True)
    command.add_argument("--expect", action="append", default=[])

    arguments = parser.parse_args()
    globals()[f"command_{arguments.command}"](arguments)


if __name__ == "__main__":
    main()
