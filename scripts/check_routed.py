#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

import check_floorplan as floorplan

FANOUT_LIMIT = 32              # sinks of a pipeline register, counted through buffers and inverters
SLVT_LIMIT = 32.0              # percent of the standard cells
PIPELINE_UNITS = ("u_dispatch.", "u_receive.", "u_combine.")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC)")
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")   # timing repair also uses CKINVDC
SHOWN = 12

results = []
listing = []


def record(name, passed, detail):
    results.append((name, passed, detail))


def plain_name(name):
    return name.replace("\\", "")


def check_fanout(design, masters):
    components = design["components"]
    driver_of = {}
    loads = {}
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") != "INPUT":
                    loads.setdefault(net, []).append((instance, pin))
                continue
            pin_net[(instance, pin)] = net
            if pin in masters[components[instance]["master"]]["outputs"]:
                driver_of[net] = instance
            else:
                loads.setdefault(net, []).append((instance, pin))

    # Scan inputs are loads in shift mode only, so they are left out.
    def sinks(net, depth):
        count = 0
        for instance, pin in loads.get(net, []):
            if instance != "PIN" and pin == "SI":
                continue
            master = components[instance]["master"] if instance != "PIN" else ""
            if master.startswith(PASS_THROUGH):
                if depth > 64:
                    floorplan.fail(f"buffer chain deeper than 64 behind {net}")
                for output in masters[master]["outputs"]:
                    onward = pin_net.get((instance, output))
                    if onward:
                        count += sinks(onward, depth + 1)
            else:
                count += 1
        return count

    registers = []
    for name, component in components.items():
        if not REGISTER.match(component["master"]) or not plain_name(name).startswith(PIPELINE_UNITS):
            continue
        for output in masters[component["master"]]["outputs"]:
            net = pin_net.get((name, output))
            if net:
                direct = sum(1 for instance, pin in loads.get(net, []) if not (instance != "PIN" and pin == "SI"))
                registers.append((sinks(net, 0), direct, plain_name(name)))
    if not registers:
        record("register fanout", False, "no register found in the pipeline units")
        return
    registers.sort(reverse=True)
    over = [entry for entry in registers if entry[0] > FANOUT_LIMIT]
    record("register fanout", not over,
           f"{len(registers)} pipeline registers, at most {registers[0][0]} sinks through buffers "
           f"({registers[0][2]}), at most {max(entry[1] for entry in registers)} loads on a register's own net, "
           f"{len(over)} over {FANOUT_LIMIT}")
    for count, direct, name in over[:SHOWN]:
        listing.append(f"    {count:5d} sinks, {direct:3d} on its own net  {name}")
    if len(over) > SHOWN:
        listing.append(f"    and {len(over) - SHOWN} more")


def check_cells(design, settings, masters):
    cells = 0
    slvt = 0
    cell_area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if not master["class"].startswith("CORE") or floorplan.PHYSICAL_CLASS.search(master["class"]) \
                or floorplan.PHYSICAL_ONLY.match(component["master"]):
            continue
        cells += 1
        cell_area += master["width"] * master["height"]
        if component["master"].endswith("_SL"):
            slvt += 1
    if not cells:
        record("SLVT share", False, "no standard cell found")
        return
    share = 100.0 * slvt / cells
    record("SLVT share", share <= SLVT_LIMIT, f"{slvt} of {cells} cells, {share:.1f}%, limit {SLVT_LIMIT:.0f}%")

    core = floorplan.core_box(design, settings)
    halo_x, halo_y = floorplan.halo_setting(settings)
    blocked = []
    for component in floorplan.macros_of(design, masters).values():
        box = floorplan.component_box(component, masters)
        blocked.append((max(box[0] - halo_x, core[0]), max(box[1] - halo_y, core[1]),
                        min(box[2] + halo_x, core[2]), min(box[3] + halo_y, core[3])))
    free = (core[2] - core[0]) * (core[3] - core[1]) - (floorplan.union_area(blocked) if blocked else 0.0)
    record("utilization", True, f"{100.0 * cell_area / free:.1f}% of {free:.0f} um2 outside macros and halos "
           f"({cell_area:.0f} um2 of cells without fill and taps); the floorplan check holds the starting figure")


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    default_lefs = [str(platform / f"asap7sc7p5t_28_{voltage}_1x_220121a.lef") for voltage in ("R", "L", "SL")]
    default_lefs.append(str(platform / "fakeram7_64x256.lef"))

    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--settings", action="append", required=True, help="flow settings (make syntax)")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (default: the kit's)")
    arguments = parser.parse_args()

    settings = floorplan.read_settings(arguments.settings)
    masters = floorplan.read_lef(arguments.lef or default_lefs)
    design = floorplan.read_def(arguments.def_file, masters)

    check_cells(design, settings, masters)
    check_fanout(design, masters)

    width = max(len(name) for name, _, _ in results)
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:<{width}}  {detail}")
    for line in listing:
        print(line)
    failures = sum(1 for _, passed, _ in results if not passed)
    print(f"check_routed: {len(results) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
