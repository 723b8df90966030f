#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

ORIGINAL = "u_original."
MUTANT = "u_mutant."
CLOCK_GATE = "ICGx1_ASAP7_75t_L"
MEMORY = "fakeram7_64x256"


def fail(message):
    sys.exit(f"prepare: {message}")


def binary(value, width=32):
    return format(value, f"0{width}b")


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        used = [bit for net in self.netnames.values() for bit in net["bits"]]
        used += [bit for port in module["ports"].values() for bit in port["bits"]]
        used += [bit for cell in self.cells.values() for bits in cell["connections"].values() for bit in bits]
        self.next_bit = 1 + max(bit for bit in used if isinstance(bit, int))

    def new_bits(self, width, name):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        self.netnames[name] = {"hide_name": 0, "bits": bits, "attributes": {}}
        return bits

    def add_cell(self, name, kind, parameters, connections, directions):
        if name in self.cells:
            fail(f"cell {name} exists already")
        self.cells[name] = {
            "hide_name": 1 if name.startswith("$") else 0,
            "type": kind,
            "parameters": parameters,
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }

    def binary_cell(self, name, kind, a, b):
        y = self.new_bits(1 if kind == "$eq" else len(a), name + "$y")
        self.add_cell(name, kind, {
            "A_SIGNED": binary(0), "B_SIGNED": binary(0),
            "A_WIDTH": binary(len(a)), "B_WIDTH": binary(len(b)), "Y_WIDTH": binary(len(y)),
        }, {"A": a, "B": b, "Y": y}, {"A": "input", "B": "input", "Y": "output"})
        return y

    def readers(self):
        uses = defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "output":
                    for bit in bits:
                        uses[bit].append((name, port))
        for name, port in self.module["ports"].items():
            if port["direction"] == "output":
                for bit in port["bits"]:
                    uses[bit].append(("port " + name, None))
        return uses

    def replace_bits(self, mapping):
        for cell in self.cells.values():
            for port, bits in cell["connections"].items():
                cell["connections"][port] = [mapping.get(bit, bit) for bit in bits]
        for net in self.netnames.values():
            net["bits"] = [mapping.get(bit, bit) for bit in net["bits"]]


# CLOCK GATES
# The cell's latch holds enable or test enable through the low phase, so a flop behind the gate
# takes data at exactly those rising edges where that OR was high in the cycle before. Each gated
# flop becomes an enabled flop on the free-running clock.
def ungate_clocks(netlist):
    gates = {}
    for name, cell in list(netlist.cells.items()):
        if cell["type"] != CLOCK_GATE:
            continue
        ports = cell["connections"]
        enable = netlist.binary_cell(name + "$enable", "$or", ports["ENA"], ports["SE"])
        gates[ports["GCLK"][0]] = (ports["CLK"][0], enable[0])
        del netlist.cells[name]

    def root(bit):
        clock, enable = bit, None
        while clock in gates:
            clock, gate_enable = gates[clock]
            enable = gate_enable if enable is None else netlist.binary_cell(
                f"$gate_chain${clock}${enable}", "$and", [enable], [gate_enable])[0]
        return clock, enable

    converted = 0
    for name, cell in list(netlist.cells.items()):
        ports = cell["connections"]
        if "CLK" not in ports or ports["CLK"][0] not in gates:
            continue
        clock, enable = root(ports["CLK"][0])
        if cell["type"] == "$dff":
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = binary(1)
        elif cell["type"] == "$dffe":
            own = ports["EN"]
            if int(cell["parameters"]["EN_POLARITY"], 2) == 0:
                own = netlist.binary_cell(name + "$enable_not", "$xor", own, ["1"])
                cell["parameters"]["EN_POLARITY"] = binary(1)
            enable = netlist.binary_cell(name + "$enable", "$and", own, [enable])[0]
        else:
            fail(f"flop {name} of type {cell['type']} behind a clock gate")
        ports["CLK"] = [clock]
        ports["EN"] = [enable]
        cell["port_directions"]["EN"] = "input"
        converted += 1

    for bit, uses in netlist.readers().items():
        if bit in gates:
            fail(f"gated clock bit {bit} drives {uses[0]}")
    print(f"prepare: {len(gates)} clock gates, {converted} gated flops made enabled flops")


# CUT UNITS
# Each cut unit of the original and its twin in the mutant drive one shared free value from their
# outputs, and every input of the pair is asserted equal. A cut unit is a fixed machine whose outputs
# depend only on its earlier inputs, so the first difference between the two sides shows at an
# asserted input before the real outputs could differ. The banks are cut this way, and so may be
# units that do not hold the mutated logic.
def cut_units(netlist, definitions, kinds):
    mapping = {}
    count = 0
    for name, cell in list(netlist.cells.items()):
        if cell["type"] not in kinds or not name.startswith(ORIGINAL):
            continue
        twin_name = MUTANT + name[len(ORIGINAL):]
        twin = netlist.cells.get(twin_name)
        if twin is None or twin["type"] != cell["type"]:
            fail(f"no twin for {name}")
        label = re.sub(r"[^A-Za-z0-9]+", "_", name[len(ORIGINAL):]).strip("_")

        for port, port_info in definitions[cell["type"]]["ports"].items():
            ours = cell["connections"][port]
            theirs = twin["connections"][port]
            if port_info["direction"] == "output":
                netlist.module["ports"][f"{label}_{port}"] = {"direction": "input", "bits": ours}
                mapping.update(zip(theirs, ours))
            elif ours != theirs:
                same = netlist.binary_cell(f"{label}_{port}$equal", "$eq", ours, theirs)
                netlist.add_cell(f"{label}_{port}_equal", "$assert", {},
                                 {"A": same, "EN": ["1"]}, {"A": "input", "EN": "input"})

        del netlist.cells[name]
        del netlist.cells[twin_name]
        count += 1

    if any(c["type"] in kinds for c in netlist.cells.values()):
        fail("a cut unit without a twin is left")
    netlist.replace_bits(mapping)
    print(f"prepare: {count} unit pairs cut ({', '.join(sorted(kinds))})")


# PULSE BETWEEN EDGES
# The model takes its inputs once a cycle, so rst_n alone cannot fall and rise again between two
# clock edges. Such a pulse clears the synchronizer's first stage and leaves nothing else behind,
# so a free input clears that stage where the second stage reads it. The stage's own next value
# still follows rst_n at the edge.
def clear_between_edges(netlist, stage_name, pulse_name):
    if stage_name not in netlist.netnames or pulse_name not in netlist.module["ports"]:
        fail(f"no stage {stage_name} or input {pulse_name}")
    stage = netlist.netnames[stage_name]["bits"]
    pulse = netlist.module["ports"][pulse_name]["bits"]
    if len(stage) != 1 or len(pulse) != 1:
        fail("the stage and the pulse must be single bits")

    uses = netlist.readers()[stage[0]]
    not_pulse = netlist.binary_cell("$pulse$not", "$xor", pulse, ["1"])
    seen = netlist.binary_cell("$pulse$seen", "$and", stage, not_pulse)
    for name, port in uses:
        if port is None:
            fail(f"stage {stage_name} drives {name}")
        bits = netlist.cells[name]["connections"][port]
        netlist.cells[name]["connections"][port] = [seen[0] if bit == stage[0] else bit for bit in bits]
    print(f"prepare: {pulse_name} clears {stage_name} at {len(uses)} inputs")


# POWER-UP STATE
# Flops without a reset start from the same arbitrary value in both units. The mutant's copy of
# each such flop reads the original's value in the first cycle and its own afterwards.
def share_power_up(netlist):
    names = defaultdict(list)
    for name, net in netlist.netnames.items():
        if not name.startswith("$"):
            for index, bit in enumerate(net["bits"]):
                names[bit].append((name, index))
    reset_value = {}
    for net in netlist.netnames.values():
        value = net["attributes"].get("init")
        if value is not None:
            value = value.rjust(len(net["bits"]), "x")[::-1]
            reset_value.update((bit, state) for bit, state in zip(net["bits"], value) if state in "01")

    flops = {}
    for name, cell in netlist.cells.items():
        if cell["type"] in ("$dff", "$dffe"):
            for bit in cell["connections"]["Q"]:
                flops[bit] = name

    def twin_bit(bit):
        for name, index in names[bit]:
            if name.startswith(MUTANT):
                twin = netlist.netnames.get(ORIGINAL + name[len(MUTANT):])
                if twin is not None and twin["bits"][index] in flops:
                    return twin["bits"][index]
        return None

    first = netlist.new_bits(1, "$power_up$first")
    netlist.add_cell("$power_up$initstate", "$initstate", {}, {"Y": first}, {"Y": "output"})

    shared = 0
    for name, cell in list(netlist.cells.items()):
        if cell["type"] not in ("$dff", "$dffe") or not name.startswith(("$driver$" + MUTANT, "$memory\\" + MUTANT)):
            continue
        q = cell["connections"]["Q"]
        twins = [twin_bit(bit) for bit in q]
        missing = [names[bit] for bit, twin in zip(q, twins) if twin is None]
        if missing:
            fail(f"no original flop for {name} bits {missing[:2]}")

        # Both sides must leave the reset with the same known bits, else the start states differ.
        if any(reset_value.get(bit, "x") != reset_value.get(twin, "x") for bit, twin in zip(q, twins)):
            fail(f"flop {name} leaves the reset unlike its original")
        if all(bit in reset_value for bit in q):
            continue
        own = netlist.new_bits(len(q), name + "$own")
        cell["connections"]["Q"] = own

        # An enabled flop must hold the shared value too, so its hold path reads it.
        if cell["type"] == "$dffe":
            load = netlist.new_bits(len(q), name + "$load")
            netlist.add_cell(name + "$hold", "$mux", {"WIDTH": binary(len(q))},
                             {"A": q, "B": cell["connections"]["D"], "S": cell["connections"]["EN"], "Y": load},
                             {"A": "input", "B": "input", "S": "input", "Y": "output"})
            cell["type"] = "$dff"
            cell["connections"]["D"] = load
            del cell["connections"]["EN"]
            del cell["parameters"]["EN_POLARITY"]
            del cell["port_directions"]["EN"]

        netlist.add_cell(name + "$power_up", "$mux", {"WIDTH": binary(len(q))},
                         {"A": own, "B": twins, "S": first, "Y": q},
                         {"A": "input", "B": "input", "S": "input", "Y": "output"})
        shared += len(q)

    unpaired = [n for n, c in netlist.cells.items()
                if c["type"] in ("$dff", "$dffe") and MUTANT in n and not n.startswith(("$driver$", "$memory\\"))]
    if unpaired:
        fail(f"flops with unexpected names {unpaired[:3]}")
    print(f"prepare: {shared} mutant flop bits share the original's power-up value")


# STEPS
# The cut comes first, so that a simulation of the reset can give the reset values as initial
# values. The flops that the reset leaves unknown are then shared.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["cut", "share"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cut", action="append", default=[], help="module to cut besides the banks")
    parser.add_argument("--pulse", nargs=2, metavar=("STAGE", "INPUT"), help="input that clears STAGE between edges")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)
    netlist = Netlist(design["modules"][args.top])

    if args.step == "cut":
        ungate_clocks(netlist)
        cut_units(netlist, design["modules"], {MEMORY, *args.cut})
        if args.pulse:
            clear_between_edges(netlist, *args.pulse)
    else:
        share_power_up(netlist)

    design["modules"] = {args.top: netlist.module}
    with open(args.target, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main()
