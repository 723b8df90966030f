#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 3.0    # points
ASPECT = 2.0                   # core height over width
ASPECT_TOLERANCE = 0.02
TOP_SIGNAL_LAYER = 7
CHAIN_COUNT = 16
CHAIN_EXCESS = 0.05            # longest chain over the scan flops shared evenly
ENABLE_FANOUT = 128            # scan enable pins on one net
WEST_LAYERS = {"M4", "M6"}

# West edge, north to south
WEST_INTERFACES = [
    ("token-in", ["tok_data", "tok_route", "tok_valid", "tok_ready"]),
    ("dispatch-out", ["dsp_data", "dsp_scale", "dsp_header", "dsp_valid", "dsp_ready"]),
    ("receive-in", ["rcv_data", "rcv_scale", "rcv_header", "rcv_valid", "rcv_ready"]),
    ("expert-out", ["exp_data", "exp_scale", "exp_header", "exp_valid", "exp_ready"]),
    ("return-in", ["ret_data", "ret_header", "ret_valid", "ret_ready"]),
    ("combine-out", ["cmb_data", "cmb_header", "cmb_valid", "cmb_ready"]),
]
NORTH_PORTS = re.compile(r"(clk|pclk|rst_n|presetn|apb_\w+|irq|scan_en|scan_in|scan_out)(\[\d+\])?$")

BANK = re.compile(r"u_acc_bank_(\d+)\b")
SLOT_BUFFER = re.compile(r"u_slot_buffer_(\d+)\b")
SYNCHRONIZER_STAGE = re.compile(r"first_stage|second_stage")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_CLASS = re.compile(r"WELLTAP|SPACER|ANTENNACELL|ENDCAP")
PASS_THROUGH = {"BUF": ("A", 0), "HB": ("A", 0), "INV": ("A", 1), "CKINV": ("A", 1)}   # timing repair also uses CKINVDC
DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

results = []


def record(name, passed, detail):
    results.append((name, passed, detail))


def fail(message):
    print(f"check_floorplan: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not path or not Path(path).is_file():
        fail(f"missing file {path}")
    return Path(path).read_text()


# INPUTS
def read_settings(paths):
    settings = {}
    pattern = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")
    for path in paths:
        for line in read_text(path).splitlines():
            match = pattern.match(line.split("#", 1)[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            if not size or not kind:
                fail(f"{path}: cannot read MACRO {match.group(1)}")
            outputs = set(re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+OUTPUT", body))
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "outputs": outputs,
            }
    if not masters:
        fail("no MACRO in the LEF files")
    return masters


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        fail(f"{path}: no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path, masters):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"path": path, "die": tuple(int(value) / scale for value in die.groups())}

    design["rows"] = []
    for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                                        text, re.M):
        left, bottom = int(x) / scale, int(y) / scale
        design["rows"].append((left, bottom, left + int(count) * int(step) / scale, bottom))

    design["components"] = {}
    for statement in section(text, "COMPONENTS", path):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match or match.group(2) not in masters:
            fail(f"{path}: cannot read component '{statement[:80]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        component = {"master": master, "placed": bool(place)}
        if place:
            component["x"] = int(place.group(2)) / scale
            component["y"] = int(place.group(3)) / scale
            component["orient"] = DEF_ORIENT.get(place.group(4), place.group(4))
        design["components"][name] = component

    design["pins"] = {}
    for statement in section(text, "PINS", path):
        name = statement.split()[1]
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        pin = {"direction": direction.group(1) if direction else ""}
        if layer and place:
            x, y = int(place.group(2)), int(place.group(3))
            pin["layer"] = layer.group(1)
            pin["box"] = tuple(value / scale for value in (x + int(layer.group(2)), y + int(layer.group(3)),
                                                          x + int(layer.group(4)), y + int(layer.group(5))))
        design["pins"][name] = pin

    design["nets"] = {}
    design["wire_layers"] = set()
    for statement in section(text, "NETS", path):
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])
        design["wire_layers"].update(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)", statement))
    return design


# HELPERS
def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else None


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def union_area(boxes):
    xs = sorted({box[0] for box in boxes} | {box[2] for box in boxes})
    ys = sorted({box[1] for box in boxes} | {box[3] for box in boxes})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                total += (right - left) * (top - bottom)
    return total


def component_box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def core_box(design, settings):
    if "CORE_AREA" in settings:
        values = [float(value) for value in settings["CORE_AREA"].split()]
        if len(values) != 4:
            fail(f"cannot read CORE_AREA '{settings['CORE_AREA']}'")
        return tuple(values)
    if not design["rows"]:
        fail(f"{design['path']}: no rows and no CORE_AREA setting")
    return (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + 0.27)


def halo_setting(settings):
    try:
        return float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
    except (KeyError, ValueError):
        fail("no numeric MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y in the settings")


def macros_of(design, masters):
    return {name: component for name, component in design["components"].items()
            if masters[component["master"]]["class"].startswith("BLOCK")}


# CHECKS
def check_outline(design, settings):
    core = core_box(design, settings)
    aspect = (core[3] - core[1]) / (core[2] - core[0])
    record("outline aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
           f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, height/width {aspect:.3f}")
    if "DIE_AREA" in settings:
        expected = tuple(float(value) for value in settings["DIE_AREA"].split())
        record("die area", all(abs(a - b) < 0.001 for a, b in zip(expected, design["die"])),
               f"DEF {design['die']}, settings {expected}")


def check_utilization(design, settings, masters):
    core = core_box(design, settings)
    halo_x, halo_y = halo_setting(settings)
    blocked = []
    for component in macros_of(design, masters).values():
        if not component["placed"]:
            record("utilization", False, "macros are not placed")
            return
        box = component_box(component, masters)
        grown = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        blocked.append((max(grown[0], core[0]), max(grown[1], core[1]), min(grown[2], core[2]), min(grown[3], core[3])))
    free = (core[2] - core[0]) * (core[3] - core[1]) - (union_area(blocked) if blocked else 0.0)
    cell_area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("CORE") and not PHYSICAL_CLASS.search(master["class"]) \
                and not PHYSICAL_ONLY.match(component["master"]):
            cell_area += master["width"] * master["height"]
    utilization = 100.0 * cell_area / free
    record("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1f}% of {free:.0f} um2 outside macros and halos ({cell_area:.0f} um2 of cells), "
           f"target {TARGET_UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}")


def check_macros(design, settings, masters):
    macros = macros_of(design, masters)
    core = core_box(design, settings)
    unplaced = [name for name, component in macros.items() if not component["placed"]]
    if len(macros) != 10 or unplaced:
        record("macro count", False, f"{len(macros)} macros, {len(unplaced)} not placed")
        return
    record("macro count", True, "10 macros placed")

    columns = sorted({component["x"] for component in macros.values()})
    if len(columns) != 2:
        record("macro columns", False, f"macros stand at {len(columns)} x positions, not 2 columns")
        return
    west_x, east_x = columns
    problems = []
    banks = {}
    slots = {}
    for name, component in macros.items():
        west = component["x"] == west_x
        wanted = "MY" if west else "R0"
        if component["orient"] != wanted:
            problems.append(f"{name} is {component['orient']}, its column wants {wanted}")
        bank = BANK.search(name)
        slot = SLOT_BUFFER.search(name)
        if bank:
            banks[int(bank.group(1))] = component
            if west != (int(bank.group(1)) < 4):
                problems.append(f"{name} stands in the wrong column")
        elif slot:
            slots[int(slot.group(1))] = component
        else:
            problems.append(f"{name} is neither a bank nor a slot buffer")
    if sorted(banks) != list(range(8)) or sorted(slots) != [0, 1]:
        problems.append(f"banks {sorted(banks)}, slot buffers {sorted(slots)}")
    else:
        for index in range(4):
            if banks[index]["y"] != banks[index + 4]["y"]:
                problems.append(f"bank {index} does not face bank {index + 4}")
            if index and banks[index]["y"] <= banks[index - 1]["y"]:
                problems.append(f"bank {index} is not north of bank {index - 1}")
        top_bank = max(component_box(component, masters)[3] for component in banks.values())
        if any(component["y"] < top_bank for component in slots.values()) or slots[0]["x"] == slots[1]["x"]:
            problems.append("the slot buffers do not form the top row")
    east_edge = max(component_box(component, masters)[2] for component in macros.values())
    if abs(east_edge - core[2]) > 0.001:
        problems.append(f"east column ends at {east_edge:.3f}, core edge at {core[2]:.3f}")
    record("macro places", not problems,
           "; ".join(problems) if problems else f"west column MY at x {west_x:.3f}, east column R0 flush at x {east_x:.3f}")


def check_halos(design, settings, masters, placed):
    halo_x, halo_y = halo_setting(settings)
    problems = []
    for name, component in macros_of(design, masters).items():
        box = component_box(component, masters)
        grown = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        rows = [row for row in design["rows"] if overlap(grown, (row[0], row[1], row[2], row[1] + 0.27))]
        if rows:
            problems.append(f"{len(rows)} rows inside the halo of {name}")
        if placed:
            cells = [other for other, part in design["components"].items()
                     if part["placed"] and masters[part["master"]]["class"].startswith("CORE")
                     and overlap(grown, component_box(part, masters))]
            if cells:
                problems.append(f"{len(cells)} cells inside the halo of {name}, such as {cells[0]}")
    record("macro halos", not problems,
           "; ".join(problems[:4]) if problems else f"no row{' or cell' if placed else ''} within {halo_x} x {halo_y} um of a macro")


def check_pins(design):
    die = design["die"]
    pins = design["pins"]
    unplaced = [name for name, pin in pins.items() if "box" not in pin]
    record("pins placed", not unplaced, f"{len(pins) - len(unplaced)} of {len(pins)} placed"
           + (f", such as {unplaced[0]} not" if unplaced else ""))

    def edge(pin):
        box = pin["box"]
        if abs(box[0] - die[0]) < 0.001:
            return "west"
        if abs(box[3] - die[3]) < 0.001:
            return "north"
        if abs(box[2] - die[2]) < 0.001:
            return "east"
        if abs(box[1] - die[1]) < 0.001:
            return "south"
        return "no"

    problems = []
    previous_south = None
    west_count = 0
    for label, buses in WEST_INTERFACES:
        members = [name for name in pins if re.sub(r"\[\d+\]$", "", name) in buses]
        if not members:
            problems.append(f"no pin of {label}")
            continue
        west_count += len(members)
        for name in members:
            pin = pins[name]
            if "box" not in pin:
                continue
            if edge(pin) != "west":
                problems.append(f"{name} is on the {edge(pin)} edge")
            if pin["layer"] not in WEST_LAYERS:
                problems.append(f"{name} is on {pin['layer']}")
        placed = [pins[name]["box"] for name in members if "box" in pins[name]]
        north = max(box[3] for box in placed)
        south = min(box[1] for box in placed)
        if previous_south is not None and north > previous_south:
            problems.append(f"{label} is not south of the interface before it")
        previous_south = south
        for bus in buses:
            bits = sorted((int(re.search(r"\[(\d+)\]$", name).group(1)), pins[name]["box"][1])
                          for name in members if name.startswith(bus + "[") and "box" in pins[name])
            if any(later[1] >= earlier[1] for earlier, later in zip(bits, bits[1:])):
                problems.append(f"{bus} is not LSB first from north to south")
    record("west pins", not problems, "; ".join(problems[:6]) if problems
           else f"{west_count} pins of six interfaces in order on M4 and M6")

    problems = []
    north_count = 0
    for name, pin in pins.items():
        if re.sub(r"\[\d+\]$", "", name) in {bus for _, buses in WEST_INTERFACES for bus in buses}:
            continue
        if not NORTH_PORTS.match(name):
            problems.append(f"{name} belongs to no edge")
        elif "box" in pin and edge(pin) != "north":
            problems.append(f"{name} is on the {edge(pin)} edge")
        north_count += 1
    record("north pins", not problems, "; ".join(problems[:6]) if problems
           else f"{north_count} clock, reset, APB, interrupt and scan pins")


def check_layers(design, settings):
    problems = []
    top = layer_number(settings.get("MAX_ROUTING_LAYER", ""))
    if top is None or top > TOP_SIGNAL_LAYER:
        problems.append(f"MAX_ROUTING_LAYER is '{settings.get('MAX_ROUTING_LAYER', '')}'")
    for name, pin in design["pins"].items():
        number = layer_number(pin.get("layer", "M1"))
        if number is None or number > TOP_SIGNAL_LAYER:
            problems.append(f"pin {name} on {pin['layer']}")
    for layer in design["wire_layers"]:
        number = layer_number(layer)
        if number is not None and number > TOP_SIGNAL_LAYER:
            problems.append(f"signal wires on {layer}")
    routed = "routed wires and " if design["wire_layers"] else ""
    record("routing layers", not problems, "; ".join(problems[:6]) if problems
           else f"{routed}pins on M{TOP_SIGNAL_LAYER} or below, MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']}")


def read_chains(path):
    chains = []
    for line in read_text(path).splitlines():
        header = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+)\s*$", line)
        if header:
            chains.append({"index": int(header.group(1)), "domain": header.group(2),
                           "length": int(header.group(3)), "flops": []})
        elif line.strip() and chains:
            chains[-1]["flops"].append(line.strip())
        elif line.strip():
            fail(f"{path}: cannot read '{line}'")
    return chains


def describe(endpoint):
    if endpoint is None:
        return "nothing"
    return f"port {endpoint[1]}" if endpoint[0] == "PIN" else f"{endpoint[0]}/{endpoint[1]}"


def check_chains(design, masters, chain_path):
    components = design["components"]
    scan_flops = {name for name, part in components.items() if part["master"].startswith("SDFH")}
    if chain_path is None:
        record("scan chains", False, f"no chain description given, {len(scan_flops)} scan flops")
        return
    chains = read_chains(chain_path)

    pin_net = {}
    driver = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            pin_net[(instance, pin)] = net
            if pin in masters[components[instance]["master"]]["outputs"]:
                driver[net] = (instance, pin)
    port_net = {pin: net for net, connections in design["nets"].items() for instance, pin in connections if instance == "PIN"}

    def source(instance, pin, through_gates=False):
        inversions = 0
        for _ in range(200):
            net = pin_net.get((instance, pin))
            if net is None or net not in driver:
                return None, inversions
            instance, pin = driver[net]
            if instance == "PIN":
                return ("PIN", pin), inversions
            master = components[instance]["master"]
            kind = next((prefix for prefix in PASS_THROUGH if master.startswith(prefix)), None)
            if kind:
                pin, step = PASS_THROUGH[kind]
                inversions += step
            elif through_gates and master.startswith("ICG"):
                pin = "CLK"
            else:
                return (instance, pin), inversions
        return None, inversions

    problems = []
    lengths = []
    domain_lengths = {}
    chained = set()
    for chain in chains:
        index, flops = chain["index"], chain["flops"]
        label = f"chain {index}"
        lengths.append(len(flops))
        domain_lengths.setdefault(chain["domain"], []).append(len(flops))
        if len(flops) != chain["length"]:
            problems.append(f"{label} lists {len(flops)} flops, its header {chain['length']}")
        missing = [flop for flop in flops if flop not in scan_flops]
        if missing:
            problems.append(f"{label}: {missing[0]} is not a scan flop")
            continue
        chained.update(flops)

        expected = ("PIN", f"scan_in[{index}]")
        domains = set()
        for flop in flops:
            found, inversions = source(flop, "SI")
            if found != expected or inversions % 2:
                problems.append(f"{label}: SI of {flop} comes from {describe(found)}, not {describe(expected)}")
                break
            expected = (flop, "QN")
            enable, inversions = source(flop, "SE")
            if enable != ("PIN", "scan_en") or inversions % 2:
                problems.append(f"{label}: SE of {flop} comes from {describe(enable)}")
                break
            clock, _ = source(flop, "CLK", through_gates=True)
            domains.add(clock[1] if clock and clock[0] == "PIN" else describe(clock))
        if domains != {chain["domain"]}:
            problems.append(f"{label} is stated {chain['domain']} and clocked by {sorted(domains)}")

        out_net = port_net.get(f"scan_out[{index}]")
        last = driver.get(out_net)
        inversions = 0
        while last and last[0] != "PIN" and any(components[last[0]]["master"].startswith(prefix) for prefix in PASS_THROUGH):
            master = components[last[0]]["master"]
            inversions += next(step for prefix, (_, step) in PASS_THROUGH.items() if master.startswith(prefix))
            last = driver.get(pin_net.get((last[0], "A")))
        if last != (flops[-1], "QN") or inversions % 2:
            problems.append(f"{label}: scan_out[{index}] is driven by {describe(last)} through {inversions} "
                            f"inverters, not by {flops[-1]}/QN through an even number")
        if SYNCHRONIZER_STAGE.search(flops[-1]):
            problems.append(f"{label} ends on the synchronizer stage {flops[-1]}")

    if sorted(chain["index"] for chain in chains) != list(range(CHAIN_COUNT)):
        problems.append(f"chains {sorted(chain['index'] for chain in chains)}, expected 0 to {CHAIN_COUNT - 1}")
    unchained = scan_flops - chained
    if unchained:
        problems.append(f"{len(unchained)} scan flops in no chain, such as {sorted(unchained)[0]}")
    plain = [name for name, part in components.items()
             if re.match(r"(DFF|DHL|DLL|SDFL)", part["master"])
             and not (part["master"].startswith("DFFASR") and SYNCHRONIZER_STAGE.search(name))]
    if plain:
        problems.append(f"{len(plain)} registers without scan, such as {plain[0]}")
    record("scan chains", not problems, "; ".join(problems[:6]) if problems
           else f"{len(chains)} chains through {len(chained)} flops, each from its scan_in to its scan_out on one clock")

    # An unbuffered enable puts every scan flop on one net, and repair leaves a few dozen.
    enable_nets = {}
    for flop in scan_flops:
        net = pin_net.get((flop, "SE"))
        enable_nets[net] = enable_nets.get(net, 0) + 1
    widest = max(enable_nets.values(), default=0)
    record("scan enable tree", widest <= ENABLE_FANOUT,
           f"{len(scan_flops)} SE pins on {len(enable_nets)} nets, at most {widest} on one, limit {ENABLE_FANOUT}")

    # Test time follows the longest chain. No chain mixes the clocks, so the pclk chain stays short,
    # and the clk chains are held to 5% over an even share of every scan flop.
    if lengths:
        share = len(scan_flops) / CHAIN_COUNT
        excess = max(lengths) / share - 1.0
        details = [f"longest {max(lengths)} flops against an even share of {share:.1f}, {100 * excess:.1f}% over"]
        for domain in sorted(domain_lengths):
            counts = domain_lengths[domain]
            details.append(f"{domain} {len(counts)} chains of {min(counts)} to {max(counts)} flops")
        record("scan balance", excess <= CHAIN_EXCESS, ", ".join(details) + f", limit {100 * CHAIN_EXCESS:.0f}%")


def read_pending(path):
    """Keys without a colon in the pending list name the project's own items that are known to miss."""
    keys = set()
    if path and Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                keys.add(fields[0])
    return keys


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    default_lefs = [str(platform / f"asap7sc7p5t_28_{voltage}_1x_220121a.lef") for voltage in ("R", "L", "SL")]
    default_lefs.append(str(platform / "fakeram7_64x256.lef"))

    parser = argparse.ArgumentParser(description="Floorplan, pin, layer and scan targets of the dce block.")
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan")
    parser.add_argument("--placed", help="DEF written after placement or later")
    parser.add_argument("--settings", action="append", required=True, help="flow settings (make syntax)")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (default: the kit's)")
    parser.add_argument("--chains", help="scan chain description")
    parser.add_argument("--pending", default=str(Path(__file__).resolve().parent.parent / "signoff" / "pending"),
                        help="pending list whose keys without a colon name known misses")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters = read_lef(arguments.lef or default_lefs)
    floorplan = read_def(arguments.floorplan, masters)

    check_outline(floorplan, settings)
    check_utilization(floorplan, settings, masters)
    latest = floorplan
    if arguments.placed:
        latest = read_def(arguments.placed, masters)
    elif arguments.chains:
        fail("--chains needs --placed")
    check_macros(latest, settings, masters)
    check_halos(latest, settings, masters, placed=bool(arguments.placed))
    check_pins(latest)
    check_layers(latest, settings)
    if arguments.placed:
        check_chains(latest, masters, arguments.chains)

    # A miss listed in the pending list is reported as open. A listed item that passes fails, so
    # that the row is removed.
    pending = read_pending(arguments.pending)
    width = max(len(name) for name, _, _ in results)
    failures = 0
    for name, passed, detail in results:
        listed = name.replace(" ", "_") in pending
        if passed and listed:
            verdict = "FAIL"
            detail += ", but listed in the pending list"
        elif passed:
            verdict = "PASS"
        elif listed:
            verdict = "OPEN"
        else:
            verdict = "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  {name:<{width}}  {detail}")
    opened = sum(1 for name, passed, _ in results if not passed and name.replace(" ", "_") in pending)
    print(f"check_floorplan: {len(results) - failures - opened} passed, {opened} open, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
