#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

VOLTAGE_SUFFIXES = ["R", "L", "SL"]
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), ", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    model_folder = Path(arguments.platform) / "verilog" / "stdcell"
    sources = sorted(model_folder.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [model_folder / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if len(sources) < 6 or missing:
        sys.exit(f"cell_models: kit models missing in {model_folder}: {missing}")

    primitives = {}
    modules = {}
    for path in sources:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.DOTALL | re.MULTILINE):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_R\b.*?^endmodule", text, re.DOTALL | re.MULTILINE):
            body = match.group(0)
            # Flops get 10 ps from clock to output, so a zero-delay clock tree cannot race the shift.
            if "altos_dff" in body:
                body = FLOP_OUTPUT.sub(r"\1buf #(0.01) (\2, ", body)
            modules[match.group(1)] = body

    if not modules:
        sys.exit("cell_models: no cell modules found")

    lines = ["`timescale 1ns/10ps", ""]
    lines.extend(primitives.values())
    for name, body in sorted(modules.items()):
        for suffix in VOLTAGE_SUFFIXES:
            lines.append(re.sub(rf"^module\s+{name}_R\b", f"module {name}_{suffix}", body, count=1, flags=re.MULTILINE))
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"cell_models: {len(modules)} cells in {len(VOLTAGE_SUFFIXES)} threshold voltages, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
