#!/usr/bin/env python3
import argparse
import math
import re
from pathlib import Path

TARGET_UTILIZATION = 0.52
ASPECT = 2.0                 # height over width
CORE_MARGIN = 2.16           # a whole number of rows (0.27) and of M4 tracks (0.048)
HALO = 2.0                   # rows are cut this far round each macro
MACRO_GAP = 2.16             # between stacked macros, a whole number of rows and of M4 tracks
CHANNEL_SHARE = 2.0 / 3.0    # of the width left beside the two macro columns
ROW_MINIMUM = 14.0           # shorter rows beside a macro get no tap
NORTH_BAND_MINIMUM = 5.4     # configuration logic under the APB pins
EDGE_MARGIN = 3.0            # no pin within this distance of a core corner
INTERFACE_GAP = 2.0

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048

# West edge, north to south, in the NoC station's order
WEST_INTERFACES = [
    ("token-in", "tok_"),
    ("dispatch-out", "dsp_"),
    ("receive-in", "rcv_"),
    ("expert-out", "exp_"),
    ("return-in", "ret_"),
    ("combine-out", "cmb_"),
]

# North edge, west to east, as shares of the core width
NORTH_GROUPS = [
    ("scan", re.compile(r"scan_"), 0.05, 0.40),
    ("core clock and reset", re.compile(r"(clk|rst_n)$"), 0.46, 0.50),
    ("APB clock, reset, bus and interrupt", re.compile(r"(pclk|presetn|apb_|irq)"), 0.55, 0.97),
]

BANK = re.compile(r"u_combine\.u_acc_bank_(\d+)\.")
SCAN_TWIN = re.compile(r"^DFFHQNx(\d+)_(ASAP7_75t_\w+)$")
SLOT_BUFFER = re.compile(r"u_receive\.u_slot_buffer_(\d+)\.")


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def read_ports(netlist_text, top):
    header = re.search(r"module\s+%s\b.*?;(.*?)\bendmodule" % re.escape(top), netlist_text, re.S)
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;", header.group(1), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
        else:
            ports.append(name)
    return ports


def read_macros(netlist_text, master):
    return re.findall(r"^\s*%s\s+\\?(\S+)\s*\(" % re.escape(master), netlist_text, re.M)


def read_cell_area(cell_report, master):
    total = 0.0
    for count, area, cell in re.findall(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", cell_report, re.M):
        if cell not in (master, "cells"):
            total += float(area)
    return total


def read_cell_sizes(lef_texts):
    sizes = {}
    for text in lef_texts:
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = float(width) * float(height)
    return sizes


# The scan step swaps every DFFHQN for the SDFH of the same drive after the floorplan,
# so the outline is sized for the larger flop.
def read_scan_growth(cell_report, sizes):
    growth = 0.0
    flops = 0
    for count, _, cell in re.findall(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", cell_report, re.M):
        twin = SCAN_TWIN.match(cell)
        if not twin:
            continue
        scan_cell = f"SDFHx{twin.group(1)}_{twin.group(2)}"
        if cell not in sizes or scan_cell not in sizes:
            raise SystemExit(f"floorplan: no LEF size for {cell} or {scan_cell}")
        growth += int(count) * (sizes[scan_cell] - sizes[cell])
        flops += int(count)
    return growth, flops


def read_macro_size(lef_text, master):
    block = re.search(r"MACRO\s+%s\b(.*?)END\s+%s" % (master, master), lef_text, re.S).group(1)
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block).groups()
    return float(width), float(height)


def clipped(box, core):
    left, bottom, right, top = box
    return max(left, core[0]), max(bottom, core[1]), min(right, core[2]), min(top, core[3])


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def plan(width, macro_width, macro_height, rows):
    height = snap_up(width * ASPECT, ROW_HEIGHT)
    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + width, CORE_MARGIN + height)
    free_width = width - 2 * macro_width
    channel = free_width * CHANNEL_SHARE
    east_x = core[2] - macro_width
    west_x = snap(east_x - channel - macro_width, SITE_WIDTH)
    base_y = snap_up(core[1], M4_PITCH)
    # A pin at the top of an SRAM can only be reached with room below the macro above it.
    top_y = base_y + rows * macro_height + (rows - 1) * MACRO_GAP
    columns = [(west_x, base_y, west_x + macro_width, top_y), (east_x, base_y, core[2], top_y)]
    blocked = sum(area(clipped((c[0] - HALO, c[1] - HALO, c[2] + HALO, c[3] + HALO), core)) for c in columns)
    return {
        "width": width,
        "height": height,
        "core": core,
        "die": (0.0, 0.0, core[2] + CORE_MARGIN, core[3] + CORE_MARGIN),
        "west_x": west_x,
        "east_x": east_x,
        "base_y": base_y,
        "channel": east_x - west_x - macro_width,
        "strip": west_x - core[0],
        "north_band": core[3] - top_y - HALO,
        "free_area": width * height - blocked,
    }


def choose_outline(cell_area, macro_width, macro_height, rows):
    width = snap_up(2 * macro_width + 4 * HALO, SITE_WIDTH)
    while True:
        layout = plan(width, macro_width, macro_height, rows)
        fits = (layout["north_band"] >= NORTH_BAND_MINIMUM
                and layout["strip"] - HALO >= ROW_MINIMUM
                and layout["channel"] - 2 * HALO >= ROW_MINIMUM)
        if fits and cell_area / layout["free_area"] <= TARGET_UTILIZATION:
            layout["utilization"] = cell_area / layout["free_area"]
            return layout
        width = round(width + SITE_WIDTH, 4)


def macro_places(macros, layout, macro_height):
    places = []
    for name in macros:
        bank = BANK.search(name)
        slot = SLOT_BUFFER.search(name)
        if bank:
            index = int(bank.group(1))
            column, row = divmod(index, 4)
        elif slot:
            column, row = int(slot.group(1)), 4
        else:
            raise SystemExit(f"floorplan: no place for macro {name}")
        x = layout["west_x"] if column == 0 else layout["east_x"]
        orientation = "MY" if column == 0 else "R0"
        places.append((name, x, layout["base_y"] + row * (macro_height + MACRO_GAP), orientation))
    return places


def west_pins(ports, layout):
    groups = [(label, [port for port in ports if port.startswith(prefix)]) for label, prefix in WEST_INTERFACES]
    total = sum(len(members) for _, members in groups)
    core = layout["core"]
    span = core[3] - core[1] - 2 * EDGE_MARGIN - INTERFACE_GAP * (len(groups) - 1)
    pitch = span / total
    y = core[3] - EDGE_MARGIN
    pins = []
    for label, members in groups:
        if not members:
            raise SystemExit(f"floorplan: no port of {label}")
        for index, port in enumerate(members):
            layer = "M4" if index % 2 == 0 else "M6"
            pins.append((port, layer, 0.0, y - (index + 0.5) * pitch))
        y -= len(members) * pitch + INTERFACE_GAP
    return pins


def north_pins(ports, layout):
    core = layout["core"]
    top = layout["die"][3]
    pins = []
    for label, pattern, start, end in NORTH_GROUPS:
        members = [port for port in ports if pattern.match(port)]
        if not members:
            raise SystemExit(f"floorplan: no port of {label}")
        left = core[0] + start * layout["width"]
        pitch = (end - start) * layout["width"] / len(members)
        for index, port in enumerate(members):
            layer = "M5" if index % 2 == 0 else "M7"
            pins.append((port, layer, left + (index + 0.5) * pitch, top))
    return pins


def main():
    parser = argparse.ArgumentParser(description="Outline, macro places and pins of the dce block.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell report of synthesis")
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--cell-lef", action="append", required=True, help="standard cell LEF, once a Vt")
    parser.add_argument("--master", default="fakeram7_64x256")
    parser.add_argument("--top", default="dce")
    parser.add_argument("--output", required=True, help="folder for floorplan.mk and floorplan.tcl")
    arguments = parser.parse_args()

    netlist = Path(arguments.netlist).read_text()
    ports = read_ports(netlist, arguments.top)
    macros = read_macros(netlist, arguments.master)
    cell_report = Path(arguments.cells).read_text()
    synthesized_area = read_cell_area(cell_report, arguments.master)
    sizes = read_cell_sizes(Path(path).read_text() for path in arguments.cell_lef)
    scan_growth, scan_flops = read_scan_growth(cell_report, sizes)
    cell_area = synthesized_area + scan_growth
    macro_width, macro_height = read_macro_size(Path(arguments.macro_lef).read_text(), arguments.master)

    rows = 5
    if len(macros) != 2 * rows:
        raise SystemExit(f"floorplan: found {len(macros)} macros, the plan holds {2 * rows}")
    layout = choose_outline(cell_area, macro_width, macro_height, rows)

    placed = set()
    west = west_pins(ports, layout)
    north = north_pins(ports, layout)
    placed.update(pin[0] for pin in west + north)
    missing = [port for port in ports if port not in placed]
    if missing:
        raise SystemExit(f"floorplan: {len(missing)} ports have no edge, such as {missing[0]}")

    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    die = layout["die"]
    core = layout["core"]
    (output / "floorplan.mk").write_text(
        f"export DIE_AREA = {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n"
        f"export MACRO_PLACE_HALO = {HALO} {HALO}\n"
        f"export MACRO_ROWS_HALO_X = {HALO}\n"
        f"export MACRO_ROWS_HALO_Y = {HALO}\n")

    lines = ["# MACROS"]
    for name, x, y, orientation in macro_places(macros, layout, macro_height):
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation {orientation} -exact")
    lines.append("foreach macro [find_macros] {")
    lines.append("    $macro setPlacementStatus FIRM")
    lines.append("}")
    lines.append("")
    lines.append("# PINS")
    for port, layer, x, y in west + north:
        lines.append(f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     f"-force_to_die_boundary")
    (output / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    summary = [
        f"synthesized     {synthesized_area:10.1f} um2",
        f"scan swap       {scan_growth:10.1f} um2 for {scan_flops} flops",
        f"cell area       {cell_area:10.1f} um2",
        f"core            {layout['width']:.3f} x {layout['height']:.3f} um",
        f"die             {die[2]:.3f} x {die[3]:.3f} um",
        f"utilization     {100 * layout['utilization']:.1f} % outside macros and halos",
        f"west strip      {layout['strip']:.2f} um",
        f"channel         {layout['channel']:.2f} um",
        f"north band      {layout['north_band']:.2f} um",
        f"pins            {len(west)} west, {len(north)} north",
    ]
    (output / "floorplan.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
